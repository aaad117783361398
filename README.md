Biobio-SBR
==========

Biobio-SBR is the downlink symbol reassembler of a radio-unit baseband ASIC
in ASAP7. It takes O-RAN split 7.2x C-plane descriptors and U-plane PRBs
with their headers removed, places every PRB of four downlink layers into
per-layer symbol buffers, and streams each finished symbol to the iFFT at
a core clock of 1.0625 GHz. The top `sbr_top` holds the ingress pipeline,
the descriptor tables, control and test logic and four copies of the
hardened partition `sbr_layer`, one per layer, each with eight SRAM banks.

![Routed top sbr_top with the four partitions in a row, layout T14](doc/images/sbr_top.png)

The documents in doc/ are the specification (the plan with its floorplan,
clocking and the partition's layout), the interface description of ports
and registers, the design review of the plan, the integration notes, the
IR report and the scan and BIST map.

Targets and results
-------------------

Release 1.0 is commit f6dc758 with layouts L5 (partition) and T10 (top),
made from a clean checkout in run C2; both levels end SIGNOFF PASS in
their release runs (runs/C2-release.rst). Release 1.1, which recovers the
clock trees and the hold buffering at their cause, is in progress at
commit 1a59d16 with layouts L8 and T14 (runs/T14-release-1.1.rst): L8 has
had a whole sign-off run, which misses the partition's drop limit on VSS
by 0.013 points, and T14 a sign-off run of its timing, clock, power and
drop checks, with flat timing of both levels. SS is 0.63 V and 100 C with
5% derates. Figures that rest on the kit's typical-only SRAM model,
derated by 10%, are estimates.

| Target | Limit | Partition 1.0, C2 | Partition L8 | Top 1.0, T10/C2 | Top T14 |
|---|---|---|---|---|---|
| Setup at SS, func and mbist | slack >= 0 at 941 ps; release 1.1 aims at +28 ps | +80.8 ps | +67.0 ps | +18.6 ps | +23.8 ps (sign-off slack check) |
| Hold at FF and SS | slack >= 0 | +9.8 ps at FF | +9.7 ps at FF | +6.7 ps at FF | +10.1 ps at FF |
| Flat timing, both levels, every mode, SS and FF | slack >= 0 | | | setup +17.2 ps at SS, hold +6.4 ps at FF | setup +25.4 ps at SS, hold +9.4 ps at FF |
| Cells, synthesized and placed | planned 25,000 and 16,000; release 1.1: partition at most 28,777 placed, top at most 34,000 | 24,028 and 28,777 | 24,028 and 28,585 | 21,250 and 43,437 | 21,250 and 39,080 |
| Hold buffers | release 1.1: top at most 4,000 | 2,268 | 2,082 | 10,469 | 6,918 |
| Mean clock insertion at SS, with the driver on the pin | plan within 10% (specification, Clock trees) | 271 ps | 214 ps (198 ps from the pin alone) | 546 ps | 374 ps (357 ps from the pin alone) |
| Power in the burst window | release 1.1: below release 1.0 | 54.93 mW | 54.20 mW | 265.9 mW | 261.2 mW |
| Static IR drop at peak (estimate) | 0.4% and 2.0% | 0.318% | VDD passes, VSS 0.413% | 1.9152% on VDD, 1.9154% on VSS | 1.890% on VDD, 1.889% on VSS |
| Port registers to mean clock arrival at SS | within 30 ps; release 1.1 at most 22 ps | 12.6 ps | 12.2 ps | 26.3 ps | 24.7 ps (17.1 ps at FF) |
| `ctl_clk` and partitions' mean arrival to the top's `clk` mean, flat timing | within 30 ps; release 1.1 at most 22 ps for `ctl_clk` at SS | | | `ctl_clk` 28.5 ps, partitions 9.8 ps at SS | `ctl_clk` 7.2 ps at SS and 14.8 ps at FF; partitions up to 32.4 ps at SS and 30.8 ps at FF, over the limit |
| Clock-pin slew at TT | at most 60 ps | 33.1 ps | 36.2 ps | 31.0 ps | 45.0 ps |
| SLVT cells | at most 35% | 0% | clock trunk only | 0% | clock tree only |
| Die and core | about 1.3:1 at 52%, about 2.5:1 | die 154.8 x 200.9 um, core 30,336 um2 at 54.2% | same | die 764.1 x 303.75 um, core 229,588 um2 at 58.7%, 2.52:1 | same |
| Latency, ingress beat to bank write | at most 12 cycles | | | 10 cycles | unchanged (RTL frozen) |
| Readout rate, lowest port | at least 0.9 quad per cycle | 0.9642 | 0.9642 | 0.9642 | unchanged |
| Ingress rate over the burst | at least 0.84 PRB per cycle | 0.9386 | 0.9386 | 0.9386 | unchanged |
| Scan chains | 32, none over 1,200, within 5% | 8 segments of 959 to 960 | same | 32 chains of 1,171 to 1,172 flops | 32 chains of 1,171 to 1,172 flops, shift simulation passes |
| Memory BIST | under 20,000 core cycles | 5,515 cycles through the TAP | same | all 35 macros pass on the final netlists | all 35 macros pass on L8 and T14's netlists, 5,515 cycles |
| DRC, LVS | clean | clean | clean | clean | not run on T14 |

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

Release 1.1, in progress at commit 1a59d16 (runs/T14-release-1.1.rst):

- The hold buffers of release 1.0 are broken down by path class, binding
  mode and corner, clock spread and derate share
  (runs/hold-breakdown-1.0.rst, `make doc-hold`), and each level's trees
  as built (runs/clock-trees-1.0.rst and runs/clock-trees-1.1.rst with
  pictures in runs/images, `make doc-clock-trees doc-clock-pictures`).
- The specification's section Clock trees holds the clock plan of both
  levels. Both trees as built lie within 10% of it at SS: the partition
  198 ps against 205 ps, the top 357 ps against 395 ps, from the pin alone.
- Causes removed: the router's timer over-repaired output hold by about
  45 ps (2,319 buffers in release 1.0); a borrowing lockup latch capped
  the setup figure at 0; the insertion, and with it the derate on every
  unshared clock path, is 32% shorter at the top and 21% in the partition
  (SLVT trunks, strong top buffers, every gate sized for the tree); hold
  is no longer repaired on placement estimates and is repaired last on
  sign-off's parasitics; the top's extractions after routing equal
  sign-off's; the port registers' window and `ctl_clk`'s offset are
  measured and mended on them, and the layout stops beyond 30 ps.
- L8 has had a whole sign-off run: 27 checks pass and the drop on VSS
  misses its 0.4% by 0.013 points. T14 passes sign-off's slack, clocks,
  electrical, sdc, constrained, exceptions, corners, parasitics, power and
  ir checks; flat timing of both levels passes in every mode at SS and FF.

Open (signoff/pending lists each with its best figure):

- The partition's drop on VSS, 0.413% against 0.4% (L8): the SLVT trunk
  buffers stand at the bank columns' edges, where the grid also feeds the
  banks.
- The top's cells, 39,080 against 34,000, and its hold buffers, 6,918
  against 4,000 (T14). The kit's delay cells took the hold buffers to
  3,784 but cost setup at the slow corner in three attempts.
- The top's setup at SS, +23.8 ps against +28 ps (T14; +28.7 ps in
  trial T11 against an earlier partition).
- The port register window, 24.7 ps against 22 ps at SS (T14), and the
  second layout with one setting changed far from the clock: at a
  placement density of 0.60 the window came out at 29.7 ps (trial vB),
  and holding the gates at one size gave 27.8 ps at 0.60 and 48.2 ps at
  0.55 (trials T12 and t12). The late side is set by a few gated readout
  groups in the east whose long branches the tree builder estimates
  poorly; `ctl_clk`'s offset is 1.3 to 7.2 ps in every trial.
- The partitions' mean clock arrival lies up to 32.4 ps ahead of the top's
  at SS and 30.8 ps at FF in flat timing of L8 and T14, over the 30 ps
  that release 1.0 met with 9.8 ps. Release 1.1 took out the `BUFx4` ahead
  of each partition's clock pin, and the top's tree now reaches the pins
  about 30 ps before the partitions' timing view asks; the ECO does not
  yet balance them.
- Release 1.1 itself: no whole sign-off run of T14, no `make signoff`
  from a clean checkout, no `make handoff` and no release runs. On L8 and
  T14's netlists the scan shift through all 32 chains and MBIST through
  the TAP pass; the four-state check and the proofs were not rerun.
- The faults that the off-chain flops leave untested have not been
  counted (review item R10). Of the four mutants that survived L5 and
  T6, partition 33 is now caught by the bench, and partition 32 and 105
  and top 23 are proved to change nothing at the ports (`make formal`,
  runs/mutants.rst); sign-off's own check still counts those three.

Coverage (100% of lines, 98.9% of branches) and mutants (top 29 of 30
and 20 of 20, partition 29 of 30 and 19 of 20) run in CI.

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

Both are `signoff run --release` runs. The scan shift and memory BIST
simulations pass on the final netlists of both levels, and `make handoff`
wrote the views of both levels with their manifest.

Release 1.1 is being made from layouts L9 and T15 (the flow of commit
8396e28): run C3's `make signoff` from a clean checkout ended with exit 0,
both levels SIGNOFF PASS and every own check passing, and its figures are
in runs/signoff.csv; `make handoff` and the release runs follow. Release
1.0 stays buildable from its own commit.
