#!/usr/bin/env python3
"""Picture of one level's clock trees from a record of
scripts/clock_tree_report.tcl: a line from every tree cell to each cell or
register that it drives, coloured by the driver's level."""

import argparse
import collections
import sys

import matplotlib
matplotlib.use('Agg')
import matplotlib.pyplot as plot
from matplotlib.collections import LineCollection
from matplotlib.patches import Rectangle
from PIL import Image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--records', required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--title', default='')
    args = parser.parse_args()

    records = collections.defaultdict(list)
    with open(args.records) as handle:
        for line in handle:
            words = line.split()
            if words:
                records[words[0]].append(words[1:])
    if not records['die'] or not records['cell'] or not records['register']:
        print(f'clock_tree_picture: FAIL: {args.records} holds no clock tree')
        return 1

    level = records['source'][0][0]
    x0, y0, x1, y1 = map(float, records['die'][0])
    places = {}
    stages = {}
    for clock, name, master, role, stage, area, x, y, driver in records['cell']:
        places[name] = (float(x), float(y))
        stages[name] = int(stage)
    for clock, x, y in records['port']:
        places[clock] = (float(x), float(y))
        stages[clock] = 0

    # lines by the level of their driver
    lines = collections.defaultdict(list)
    for clock, name, master, role, stage, area, x, y, driver in records['cell']:
        lines[stages[driver]].append([places[driver], (float(x), float(y))])
    for kind in ('register', 'macro'):
        for item in records[kind]:
            driver = item[5]
            lines[stages[driver]].append([places[driver], (float(item[3]), float(item[4]))])
    deepest = max(lines)

    width = 12.0
    figure, axes = plot.subplots(figsize=(width, width * (y1 - y0) / (x1 - x0) + 1.2), dpi=100)
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, color='black', linewidth=1))
    for name, master, bx0, by0, bx1, by1 in records['block']:
        bx0, by0, bx1, by1 = map(float, (bx0, by0, bx1, by1))
        axes.add_patch(Rectangle((bx0, by0), bx1 - bx0, by1 - by0, color='0.85', zorder=0))
        axes.text((bx0 + bx1) / 2, (by0 + by1) / 2, name.split('.')[-2] if '.' in name else name,
                  ha='center', va='center', fontsize=7, color='0.45', zorder=0)
    colours = plot.get_cmap('viridis_r')
    for stage in sorted(lines):
        thickness = 1.6 if stage < 3 else (0.8 if stage < deepest - 1 else 0.3)
        axes.add_collection(LineCollection(lines[stage], colors=[colours(stage / max(deepest, 1))],
                                           linewidths=thickness, label=f'from level {stage}', zorder=1 + stage))
    roots = [name for name, stage in stages.items() if stage == 1]
    axes.scatter([places[name][0] for name in roots], [places[name][1] for name in roots], marker='o', s=60,
                 facecolors='none', edgecolors='red', linewidths=1.5, zorder=50, label='root buffer')
    for index, (clock, x, y) in enumerate(records['port']):
        axes.scatter([float(x)], [float(y)], marker='^', s=90, color='red', zorder=51)
        axes.annotate(clock, (float(x), float(y)), textcoords='offset points', xytext=(4, 6 + 10 * index), fontsize=8,
                      color='red')
    axes.set_xlim(x0 - 2, x1 + 2)
    axes.set_ylim(y0 - 2, y1 + 2)
    axes.set_aspect('equal')
    axes.set_xlabel('um')
    axes.set_title(args.title or f'{level}: clock trees, driver to load, coloured by level (port: triangle)', fontsize=10)
    axes.legend(loc='upper left', bbox_to_anchor=(1.01, 1.0), fontsize=7, frameon=False)
    figure.tight_layout()
    figure.savefig(args.output, dpi=100)

    # a palette of 128 colours keeps the picture small
    Image.open(args.output).convert('RGB').quantize(128).save(args.output, optimize=True)
    print(f'clock_tree_picture: {args.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
