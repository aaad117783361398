Run G2: shift simulation and SAT search, on release 1.1's netlists
==================================================================

Run G2 is the pattern generator on the same netlists as run G1 (T15 with
four copies of L9, flat), stated protocol, seed 1, six threads, with eight
shift windows and four added shift patterns::

  make atpg-stated ATPG_THREADS=6 ATPG_OPTIONS="--shift-windows 8 --shift-patterns 4" \
    ATPG_TOP_NETLIST=<T15 final.v> ATPG_LAYER_NETLIST=<L9 final.v>

It took 49.5 minutes. Its engine lies between commits ab9e231 and 1f9a5c0:
it has the shift simulation of every window and the SAT search of commit
1f9a5c0, but not yet its static compaction, its finer rule for a clock
gate's latch in the SAT search, or the ``full shift`` cause in the fault
list. The whole block has not been run with the engine of commit 1f9a5c0.

What changed against G1
-----------------------

- Faults that can disturb the shift (293,847 collapsed) are credited only
  where a simulated load, capture and unload shows a wrong known bit at a
  scan output. 282,745 of them are detected, 269,510 by the chain test,
  97,069 of those only with the power-up values of the elements that the
  fault stops tried in every combination.
- PODEM's leftovers go to a dual-rail three-valued SAT instance of the
  capture frame. An unsatisfiable instance with no unknown source proves
  the fault redundant, for example ``u_layer0/_27283_`` (``OA332x1``),
  whose ``A2`` and ``A3`` share one net, so that either stuck at 0 cannot
  be seen.

.. list-table:: Collapsed faults by class, stated protocol
   :header-rows: 1

   * - Block
     - DT
     - RE
     - AU
     - AB
     - UD
     - Test coverage (G1)
     - Fault coverage
   * - top
     - 134,383
     - 2,002
     - 4,748
     - 11
     - 6,612
     - 92.20% (89.05%)
     - 89.99%
   * - ``u_layer0``
     - 148,216
     - 1,834
     - 15,576
     - 45
     - 16,041
     - 82.40% (79.96%)
     - 81.56%
   * - ``u_layer1``
     - 148,677
     - 1,834
     - 15,576
     - 55
     - 16,056
     - 82.43% (80.10%)
     - 81.60%
   * - ``u_layer2``
     - 148,664
     - 1,834
     - 15,576
     - 56
     - 16,142
     - 82.39% (80.14%)
     - 81.56%
   * - ``u_layer3``
     - 147,828
     - 1,834
     - 15,576
     - 50
     - 16,313
     - 82.23% (79.98%)
     - 81.40%
   * - all
     - 727,768
     - 9,338
     - 67,052
     - 217
     - 71,164
     - 84.02% (81.57%)
     - 82.97%

TI, UU and BL are unchanged (593, 641 and 374). The set has 9,825 patterns
and takes 11,525,896 tester cycles, 115.3 ms at 10 ns, without the memory
BIST. The off-chain registers' collapsed faults are DT 2, TI 107, UU 94,
BL 53, RE 13, AU 13 and UD 46.

What limits it
--------------

- AU, 67,052: the macros' shadow logic (35,156 faults whose effect reaches
  only a macro, 17,544 and 2,654 set only by a macro, 11,200 on the macro
  outputs). Only patterns that write in one capture and read in the next
  reach them, and the generator makes none yet.
- UD, 71,164: about 41,000 are unsatisfiable instances set aside because a
  clock gate's held latch value took part, which the engine of commit
  1f9a5c0 counts only where the latch can close (on the partition alone
  its UD fell from about 16,000 to 9,062); 9,188 are scan-enable stuck-at-0
  faults whose data stays unknown or equals the scan input in the windows
  tried; the rest disturb the shift or were left undecided.
- AB, 217: SAT instances over 20,000 gates.

Checks and what was not run
---------------------------

``make atpg-circuits`` passes on all three small circuits with the engine
of commit 1f9a5c0 (23 disagreements in G1), ``atpg-circuits-sat`` passes
with SAT deciding every target, ``atpg-threads`` gives the same files at
one and two threads, and the failing cases reject their bad inputs. The
partition alone with that engine reaches 84.70% test coverage with 1,719
patterns after compaction (its ports driven and strobed directly, which
is not the test of the partition inside the block).

The good machine of the gate-level proof (``make test-proof-good`` on
G2's patterns and release 1.1's netlists, 298 s) passes in the full-shift
form, 4,958,356 strobes of 129 patterns with 23,144 masked, and fails in
the capture-only form: of 377,722,055 strobes of all 9,825 patterns,
3,833 expect a known value where the simulation gives X, the first in
pattern 7 at ``u_ingress.u_expand.resolved_base[1]``, whose clock gate
``clockgate$_374`` takes its enable from the range-list table's output
through ``_22901_`` and ``_22910_``. The generator's flop model takes an
unknown clock as a possible edge, so the cause, in the generator's
evaluation of these cones or in the cell models' handling of X, has not
been found.

Not run: the whole block with the engine of commit 1f9a5c0, the isolated
protocol with either, and the faulty machines on G2's patterns. The 9,299
faults proved redundant by SAT are confirmed only on the small circuits.

Run G3: the committed engine on the same netlists
-------------------------------------------------

Run G3 is the engine of commit 1f9a5c0 (static compaction, the finer rule
for a clock gate's latch in the SAT search, the ``full shift`` cause) with
G2's command and netlists. It took 51 minutes at six threads.

.. list-table:: Collapsed faults by class, stated protocol
   :header-rows: 1

   * - Block
     - DT
     - RE
     - AU
     - AB
     - UD
     - Test coverage
     - Fault coverage
   * - top
     - 134,459
     - 3,120
     - 5,480
     - 11
     - 4,686
     - 92.96%
     - 90.04%
   * - ``u_layer0`` to ``u_layer3``
     - 148,191 to 148,869
     - 7,092 each
     - 17,742 each
     - 45 to 56
     - 8,323 to 8,621
     - 84.92% to 85.05%
     - 81.60% to 81.72%
   * - all
     - 728,790
     - 31,488
     - 76,448
     - 217
     - 38,596
     - 86.34%
     - 83.09%

Compaction kept 6,812 of 9,821 patterns: the set has 6,816 patterns and
takes 7,996,339 tester cycles, 80.0 ms at 10 ns, without the memory BIST.
Against G2, 32,568 undetected faults became RE (31,449 of the 31,488 by
an unsatisfiable SAT instance) or AU (9,472 more with a macro in the
instance). Since RE leaves the test coverage's denominator, 2.2 of G3's
2.3 points over G2 rest on these proofs: with G2's RE count, G3's 728,790
detected faults would give 84.14%. They are confirmed
exhaustively on the small circuits only; the gate-level sample of faults
classed TI, UU, BL or RE has not been run on G3's fault list, and until it
has, G3's RE count is the weakest part of its figure. The isolated
protocol and the gate-level proofs were not run on G3.
