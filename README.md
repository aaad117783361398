Biobio-SBR
==========

Biobio-SBR is the downlink symbol reassembler of a radio-unit baseband ASIC
in ASAP7. It takes O-RAN split 7.2x C-plane descriptors and U-plane PRBs
with their headers removed, places every PRB of four downlink layers into
per-layer symbol buffers, and streams each finished symbol to the iFFT at
a core clock of 1.0625 GHz. The top `sbr_top` holds the ingress pipeline,
the descriptor tables, control and test logic and four copies of the
hardened partition `sbr_layer`, one per layer, each with eight SRAM banks.

![Routed top sbr_top with the four partitions in a row, layout T15 of release 1.1](doc/images/sbr_top.png)

The documents in doc/ are the specification (the plan with its floorplan,
clocking and the partition's layout), the interface description of ports
and registers, the design review of the plan, the integration notes, the
IR report and the scan and BIST map.

Targets and results
-------------------

Release 1.0 is commit f6dc758 with layouts L5 (partition) and T10 (top),
made from a clean checkout in run C2 (runs/C2-release.rst). Release 1.1
recovers the clock trees and the hold buffering at their cause and holds
the top's clock balance by the flow: commit c7a931e with layouts L9 and
T15, made from a clean checkout of the flow at commit 8396e28 in run C3
(runs/T15-release-1.1.rst). Each column names the run that gave its
figures; flat timing and the scan and BIST simulations are the project's
own checks inside `make signoff` of the same run. SS is 0.63 V and 100 C
with 5% derates. Figures that rest on the kit's typical-only SRAM model,
derated by 10%, are estimates.

| Target | Limit | Partition 1.0, L5 (C2) | Partition 1.1, L9 (C3) | Top 1.0, T10 (C2) | Top 1.1, T15 (C3) |
|---|---|---|---|---|---|
| Setup at SS, func and mbist | slack >= 0 at 941 ps; release 1.1 at least +28 ps | +80.8 ps | +35.7 ps | +18.6 ps | +36.3 ps |
| Hold at FF and SS | slack >= 0 | +9.8 ps at FF | +9.8 ps at FF | +6.7 ps at FF | +6.0 ps at FF |
| Flat timing, both levels, every mode, SS and FF | slack >= 0 | | | setup +17.2 ps at SS, hold +6.4 ps at FF | setup +36.2 ps at SS, hold +6.4 ps at FF |
| Cells, synthesized and placed | planned 25,000 and 16,000; release 1.1: partition at most 28,777 placed, top at most 34,000 | 24,028 and 28,777 | 24,028 and 28,761 | 21,250 and 43,437 | 21,495 and 39,414, over 34,000 (pending) |
| Hold buffers | release 1.1: top at most 4,000 | 2,268 | 2,258 | 10,469 | 6,532, over 4,000 (pending) |
| Mean clock insertion at SS, with the driver on the pin | plan within 10% (specification, Clock trees) | 271 ps | 230 ps (212 ps from the pin alone, plan 205 ps) | 546 ps | 415 ps (397 ps from the pin alone, plan 395 ps) |
| Power in the burst window (clock network) | release 1.1: below release 1.0 | 54.93 mW (3.73 mW) | 54.27 mW (3.05 mW) | 265.9 mW (7.17 mW) | 261.3 mW (5.79 mW) |
| Static IR drop at peak (estimate) | 0.4% and 2.0% | 0.318% | 0.310% on VDD, 0.366% on VSS | 1.9152% on VDD, 1.9154% on VSS | 1.892% on VDD and VSS |
| Port registers to mean clock arrival at SS | within 30 ps; release 1.1 at most 22 ps at the top | 12.6 ps | 22.4 ps | 26.3 ps | 21.9 ps (18.8 ps at FF) |
| `ctl_clk` mean to `clk` mean at SS, sign-off's clocks check | within 30 ps; release 1.1 at most 22 ps | | | 37.3 ps (28.5 ps in flat timing) | 6.6 ps (20.8 ps at FF) |
| Partitions' mean arrival to the top's, flat timing | within 30 ps | | | 9.8 ps at SS | 4.6 ps at SS, 28.9 ps at FF (`u_layer0`) |
| Clock-pin slew at TT | at most 60 ps | 33.1 ps | 36.3 ps | 31.0 ps | 56.1 ps |
| SLVT cells | at most 35% | 0% | 0.1% (18 clock trunk buffers) | 0% | 0.7% (274, clock trees); 0.2% of the chip |
| Die and core | about 1.3:1 at 52%, about 2.5:1 | die 154.8 x 200.9 um, core 30,336 um2 at 54.2% | same die and core, 53.9% | die 764.1 x 303.75 um, core 229,588 um2 at 58.7%, 2.52:1 | same die and core, 58.3% |
| Latency, ingress beat to bank write | at most 12 cycles | | | 10 cycles | 10 cycles (RTL unchanged) |
| Readout rate, lowest port | at least 0.9 quad per cycle | 0.9642 | 0.9642 | 0.9642 | 0.9642 |
| Ingress rate over the burst | at least 0.84 PRB per cycle | 0.9386 | 0.9386 | 0.9386 | 0.9386 |
| Scan chains | 32, none over 1,200, within 5% | 8 segments of 959 to 960 | 8 segments of 959 to 960 | 32 chains of 1,171 to 1,172 flops | 32 chains of 1,171 to 1,172 flops, shift simulation passes |
| Memory BIST | under 20,000 core cycles | 5,515 cycles through the TAP | 5,515 cycles | all 35 macros pass on the final netlists | 5,515 cycles; all 35 macros pass on the final netlists |
| DRC, LVS | clean | clean | clean | clean | clean |

Building and testing
--------------------

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in tools/README.rst, with OpenROAD, Yosys, Verilator, KLayout and Python 3.
The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the partition through global placement with its checks and equivalence, floorplan and scan targets, early sign-off of both levels |
| `make sbr_layer-gds sbr_layer-views` | the partition from RTL to GDS and its hand-off views |
| `make sbr_top-gds` | the top, from the partition's views |
| `make handoff` | the views of both levels (GDS, abstract, netlist, Liberty and SPEF at SS, TT and FF, each mode's SDC, the top's bumps), read back against the layout and collected in build/handoff with a manifest |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
| `make bench` | every bench run in the simulators |
| `make model` | the Murphi models of the partition's storage protocol (outside CI) |
| `make checks`, `make checks-fail` | the project's own checks on the final netlists and layouts, and each of them once on a bad input |
| `make doc-pictures doc-maps doc-ir-map` | the layout pictures, the scan and BIST map and the drop map, from the final layouts and the last sign-off run |
| `make doc-cells doc-hold doc-paths doc-clock-trees doc-clock-pictures` | the records' tables: cells by what added them, hold buffers by path class, the worst path of each mode and corner, and each level's clock tree with its picture |

Each stage writes a database under build/LEVEL/ and runs again only when
the content of its inputs changes. Runs and their records are in runs/.

What is closed and what is open
-------------------------------

Closed for release 1.0 (commit f6dc758): the specification, interface
description and review table; the Murphi models of the partition's
storage protocol; the RTL of both levels at full size (`WQ_DEPTH` 3),
frozen; the self-checking bench with its reference model; the flow of
both levels from RTL to GDS with scan, clock trees, a power grid from the
bumps and hand-off views; whole sign-off runs that end SIGNOFF PASS at both
levels (C2's release runs on L5 and T10); the project's own checks on C2's
final netlists and layouts.

Closed for release 1.1 (commit c7a931e, runs/T15-release-1.1.rst):

- The hold buffers of release 1.0 are broken down by path class, binding
  mode and corner, clock spread and derate share
  (runs/hold-breakdown-1.0.rst, and for release 1.1
  runs/hold-breakdown-1.1.rst, `make doc-hold`), the cells of both levels
  by what added them (`make doc-cells`), and each level's trees as built
  (runs/clock-trees-1.0.rst and runs/clock-trees-1.1.rst with pictures in
  runs/images, `make doc-clock-trees doc-clock-pictures`).
- The specification's section Clock trees holds the clock plan of both
  levels. Both trees as built lie within 10% of it at SS, from the pin
  alone: the partition 212 ps against 205 ps, the top 397 ps
  against 395 ps.
- Causes removed: the router's timer over-repaired output hold by about
  45 ps (2,319 buffers in release 1.0); a borrowing lockup latch capped
  the setup figure at 0; the insertion, and with it the derate on every
  unshared clock path, is 24% shorter at the top and 15% in the partition
  (SLVT trunks, strong top buffers, every gate sized for the tree); hold
  is no longer repaired on placement estimates and is repaired last on
  sign-off's parasitics; the top's extractions after routing, on which the
  ECO and the final report judge, equal sign-off's.
- The clock balance is held by the flow: on the routed top, with
  sign-off's parasitics, the ECO resizes the clock cells above late port
  registers, delays early ones, buffers each partition's clock pin to the
  top's mean and brings `ctl_clk` to `clk`, and the layout stops beyond
  30 ps. Window 21.9 ps and `ctl_clk` 6.6 ps at SS on T15; 27.6 ps and
  1.3 ps on T16, the same flow at placement density 0.60.
- Setup at SS +36.3 ps (top) and +35.7 ps (partition), hold positive at
  both, power below release 1.0 at both levels, the partition's cells
  below release 1.0's, both levels SIGNOFF PASS in release runs.

Open (signoff/pending lists each with its best figure and what limits it):

- The top's cells, 39,414 against 34,000, and its hold buffers, 6,532
  against 4,000 (T15). 5,154 of the hold buffers sit on the input ports,
  where half of the hold requirement is the derate on the clock path that
  the port budget's reference register and the capturing register do not
  share (runs/hold-breakdown-1.1.rst). The kit's delay cells took them to
  3,784 in T14's trials but cost 39 to 46 ps of setup at SS in three
  attempts.
- The ECO's delay cells and resized clock cells are chosen by their delay
  alone. On T16 one `BUFx2` delay cell drives a 29-load leaf at 71.6 ps
  of slew at TT, over the 60 ps limit; T15's worst, at such a cell, is
  56.1 ps. A slew bound in that choice changes T15 and was left for after
  release 1.1.
- The ECO balances the clock levels at SS. At FF flat timing puts the
  partitions 28.9 ps ahead of the top's registers, 1.1 ps inside the
  30 ps.
- The views step extracts the routed top without the cuts' resistance,
  so the top's handed-off timing views put the mean of `clk` 12 ps
  earlier at SS than sign-off's extraction does (384.3 against 396.7 ps
  from the pin).
- The faults that the off-chain flops leave untested have not been
  counted (review item R10). Of the four mutants that survived L5 and
  T6, partition 33 is now caught by the bench, and partition 32 and 105
  and top 23 are proved to change nothing at the ports (`make formal`,
  runs/mutants.rst); sign-off's own check still counts those three.

Coverage (100% of lines at both levels, 98.9% of branches at the top and
98.2% in the partition) and mutants (top 29 of 30 and 20 of 20, partition
29 of 30 and 19 of 20) run in CI; the figures are those of run C3.

RTL freeze: the RTL is frozen at the `rtl/` tree of commit 8b06a78 (the
specification, section Status, RTL freeze). Release 1.1 changes no RTL.

Releases
--------

Release 1.0 is commit f6dc758, the layouts of runs L5 (partition) and T10
(top). Run C2 made it from a clean checkout with an empty build folder
(runs/C2-release.rst):

```
SIGNOFF PASS sbr_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sbr_top: 31 passed; not applicable: frozen, antenna, faults
```

Release 1.1 is commit c7a931e, the layouts of runs L9 (partition) and T15
(top), whose flow is that of commit 8396e28; the later commits add records
and documents only. Run C3 made it from a clean checkout with an empty
build folder (runs/T15-release-1.1.rst, section Release 1.1):

```
SIGNOFF PASS sbr_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sbr_top: 31 passed; not applicable: frozen, antenna, faults
```

Both are `signoff run --release` runs. `make signoff` of run C3 ended
with exit 0 and both levels SIGNOFF PASS with every own check passing,
and `make handoff` wrote the views of both levels with their manifest.
During the top's record run in `make signoff`, a picture target started
from another checkout rebuilt the stages in C3's build folder with
byte-identical results (runs/T15-release-1.1.rst, section Release 1.1);
the release runs ran on a build that nothing changed while they ran.
Release 1.0 stays buildable from its own commit.
