#!/usr/bin/env python3
"""Drop map of a level from sign-off's static IR results: the worst drop in
each tile of the die for VDD and VSS, with the hardened blocks and macros
outlined, the bumps, and the worst node of each rail."""

import argparse
import csv
import os
import re
import sys

import matplotlib

matplotlib.use('Agg')
import matplotlib.pyplot as plt  # noqa: E402
import numpy  # noqa: E402
from matplotlib.patches import Rectangle  # noqa: E402


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ['MACRO']:
                    macro = words[1]
                elif words[:1] == ['SIZE'] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_placement(path, sizes):
    die = None
    units = None
    outlines = []
    inside = False
    component = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('DIEAREA'):
                numbers = [int(value) for value in re.findall(r'-?\d+', line)]
                die = tuple(value / units for value in numbers[:4])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = component.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ('E', 'W', 'FE', 'FW'):
                        width, height = height, width
                    outlines.append((match.group(1), match.group(2), int(match.group(3)) / units,
                                     int(match.group(4)) / units, width, height))
    if die is None:
        raise RuntimeError(f'{path}: no die area')
    return die, outlines


def read_drops(path, net, supply):
    xs, ys, drops, names = [], [], [], []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row['Voltage'])
            xs.append(float(row['X location']))
            ys.append(float(row['Y location']))
            drops.append((supply - voltage if net == 'VDD' else voltage) * 1e3)
            names.append(row['Instance'])
    if not drops:
        raise RuntimeError(f'{path}: no nodes')
    return numpy.array(xs), numpy.array(ys), numpy.array(drops), names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--ir', required=True, help="sign-off's ir folder of the run, with NET.voltage.csv")
    parser.add_argument('--def', dest='def_path', required=True, help='the DEF that the run judged')
    parser.add_argument('--lef', nargs='+', required=True, help='abstracts of the blocks and macros to outline')
    parser.add_argument('--bumps', help='net, x and y of each bump')
    parser.add_argument('--supply', type=float, default=0.63)
    parser.add_argument('--tile', type=float, default=3.0, help='tile edge in um')
    parser.add_argument('--run', required=True, help='the run named in the title')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    die, outlines = read_placement(args.def_path, read_sizes(args.lef))
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = int(numpy.ceil(width / args.tile)), int(numpy.ceil(height / args.tile))
    bumps = []
    if args.bumps:
        with open(args.bumps) as handle:
            next(handle)
            bumps = [line.split() for line in handle if line.strip()]

    figure, axes = plt.subplots(2, 1, figsize=(11, 9.2), constrained_layout=True)
    for axis, net in zip(axes, ('VDD', 'VSS')):
        xs, ys, drops, names = read_drops(os.path.join(args.ir, f'{net}.voltage.csv'), net, args.supply)
        tiles = numpy.full((rows, columns), numpy.nan)
        column = numpy.clip(((xs - die[0]) / args.tile).astype(int), 0, columns - 1)
        row = numpy.clip(((ys - die[1]) / args.tile).astype(int), 0, rows - 1)
        worst = numpy.zeros((rows, columns))
        numpy.maximum.at(worst, (row, column), drops)
        seen = numpy.zeros((rows, columns), dtype=bool)
        seen[row, column] = True
        tiles[seen] = worst[seen]
        image = axis.imshow(tiles, origin='lower', extent=(die[0], die[2], die[1], die[3]), cmap='inferno_r',
                            vmin=0, vmax=float(drops.max()), interpolation='nearest')
        # the analysis sees a block or macro as one node, so its outline is
        # filled with that node's drop
        nodes = {name: index for index, name in enumerate(names)}
        for name, master, x, y, block_width, block_height in outlines:
            colour = image.cmap(image.norm(drops[nodes[name]])) if name in nodes else 'none'
            axis.add_patch(Rectangle((x, y), block_width, block_height, facecolor=colour, alpha=0.45,
                                     linewidth=0.8, edgecolor='tab:blue'))
            if name in nodes:
                index = nodes[name]
                label = name.replace('u_ingress.', '').replace('.u_macro', '')
                axis.plot(xs[index], ys[index], marker='o', markersize=6, markerfacecolor='none',
                          markeredgecolor='tab:blue')
                axis.annotate(f'{label} {drops[index]:.1f} mV', (xs[index], ys[index]), xytext=(5, 5),
                              textcoords='offset points', fontsize=7, color='navy')
        rail = [(float(x), float(y)) for bump_net, x, y in bumps if bump_net == net]
        if rail:
            axis.scatter(*zip(*rail), s=6, marker='s', color='tab:green', label=f'{net} bumps')
            axis.legend(loc='upper right', fontsize=7, framealpha=0.8)
        peak = int(drops.argmax())
        axis.plot(xs[peak], ys[peak], marker='x', markersize=9, color='white')
        axis.set_title(f'{net}: worst {drops[peak]:.2f} mV ({100 * drops[peak] / 1e3 / args.supply:.3f}% of '
                       f'{args.supply} V) at {names[peak]} ({xs[peak]:.1f}, {ys[peak]:.1f})', fontsize=9)
        axis.set_xlabel('x (um)', fontsize=8)
        axis.set_ylabel('y (um)', fontsize=8)
        axis.tick_params(labelsize=7)
        colorbar = figure.colorbar(image, ax=axis, shrink=0.9)
        colorbar.set_label(f'worst drop in a {args.tile:g} um tile (mV)', fontsize=8)
        colorbar.ax.tick_params(labelsize=7)
    figure.suptitle(f'Static IR drop at peak load, run {args.run}', fontsize=10)
    figure.text(0.01, 0.003, f'generated by scripts/ir_map.py from {args.ir}', fontsize=6, color='gray')
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    figure.savefig(args.out, dpi=110)
    print(f'ir_map: {args.out}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f'ir_map: FAIL: {error}')
        sys.exit(1)
