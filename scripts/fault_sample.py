"""Fault samples for the gate-level proofs, and the lower confidence bound of
the coverage that a sample shows."""

import math
import random

COUNTED = ('DT', 'AU', 'AB', 'UD')
OTHER = ('TI', 'UU', 'BL', 'RE')


def sample_faults(faults, counted_size, other_size, seed):
    """Collapsed faults drawn without replacement: counted_size of those that
    test coverage counts and other_size of the rest, with a fixed seed."""
    representatives = [fault for fault in faults if fault['representative'] == fault['id']]
    counted = [fault for fault in representatives if fault['class'] in COUNTED]
    other = [fault for fault in representatives if fault['class'] in OTHER]
    generator = random.Random(seed)
    return (generator.sample(counted, min(counted_size, len(counted))),
            generator.sample(other, min(other_size, len(other))))


def tail(n, k, p):
    """Probability of at least k successes in n trials of probability p."""
    if p <= 0.0:
        return 1.0 if k <= 0 else 0.0
    if p >= 1.0:
        return 1.0
    total = 0.0
    for i in range(k, n + 1):
        total += math.exp(math.lgamma(n + 1) - math.lgamma(i + 1) - math.lgamma(n - i + 1)
                          + i * math.log(p) + (n - i) * math.log1p(-p))
    return total


def lower_bound(n, r, alpha):
    """Conservative lower bound at level 1 - alpha of the fraction detected,
    when r of n sampled faults are not: the d at which n - r or more
    detections have probability alpha (the alpha percentile of the beta
    distribution with parameters n - r and r + 1)."""
    if not 0 <= r <= n or n == 0:
        raise ValueError(f'{r} undetected of {n} sampled')
    if r == n:
        return 0.0
    low, high = 0.0, 1.0
    for _ in range(200):
        middle = (low + high) / 2
        if tail(n, n - r, middle) < alpha:
            low = middle
        else:
            high = middle
    return low
