Biobio-SBR
==========

Biobio-SBR is the downlink symbol reassembler of a radio-unit baseband ASIC
in ASAP7. It takes O-RAN split 7.2x C-plane descriptors and U-plane PRBs
with their headers removed, places every PRB of four downlink layers into
per-layer symbol buffers, and streams each finished symbol to the iFFT at
a core clock of 1.0625 GHz. The top `sbr_top` holds the ingress pipeline,
the descriptor tables, control and test logic and four copies of the
hardened partition `sbr_layer`, one per layer, each with eight SRAM banks.

![Routed top sbr_top with the four partitions in a row, run T8](doc/images/sbr_top.png)

The documents in doc/ are the specification (the plan with its floorplan,
clocking and the partition's layout), the interface description of ports
and registers, the design review of the plan, the integration notes, the
IR report and the scan and BIST map.

Targets and results
-------------------

The released top is run T10, the layout of commit 6d9e196, which is the
flow of run T8 with one `BUFx4` ahead of each partition's clock pin. Run
C2 is release 1.0: in a clean checkout of commit f6dc758 with an empty
build folder it ran `make -j2 signoff`, `make handoff` and then
`signoff run --release` at each level. It rebuilt both levels with DEFs
identical to those of T10 and of the partition's run L5. Both release runs
end SIGNOFF PASS, and the project's own checks pass on both levels. The
top's run inside `make signoff` was killed for memory and gave no verdict
(runs/C2-release.rst), so its whole sign-off run in C2 is the release run.
Every figure below comes from C2. SS is 0.63 V and 100 C with 5% derates.
Figures that rest on the kit's typical-only SRAM model, derated by 10%,
are estimates.

| Target | Limit | Partition `sbr_layer`, C2 | Top `sbr_top`, T10/C2 |
|---|---|---|---|
| Setup at SS, every mode | slack >= 0 at 941 ps | +80.8 ps | +18.6 ps |
| Hold at FF and SS | slack >= 0 | +9.8 ps at FF | +6.7 ps at FF |
| Flat timing, both levels, every mode, SS and FF | slack >= 0 | | setup +17.2 ps at SS, hold +6.4 ps at FF |
| Cells, synthesized and placed | planned 25,000 and 16,000 | 24,028 and 28,777 at `WQ_DEPTH` 3 | 21,250 and 43,437 |
| Die and core | about 1.3:1 at 52%, about 2.5:1 | die 154.8 x 200.9 um, core 30,336 um2 at 54.2% | die 764.1 x 303.75 um, core 229,588 um2 at 58.7%, 2.52:1, channels 11.93 um |
| Routing layers | M2 to M6, M2 to M7 with M8 and M9 for power | met | met |
| SLVT cells | at most 35% | 0% | 0% |
| Latency, ingress beat to bank write | at most 12 cycles | | 10 cycles |
| Readout rate, lowest port | at least 0.9 quad per cycle | 0.9642 | 0.9642 |
| Ingress rate over the burst | at least 0.84 PRB per cycle | 0.9386 | 0.9386 |
| Scan chains | 32, none over 1,200, within 5% | 8 segments of 959 to 960 | 32 chains of 1,171 to 1,172 flops, 0.09% |
| Memory BIST | under 20,000 core cycles | 5,515 cycles through the TAP (5,126 from start to done by design) | all 35 macros pass on the final netlists, 5,515 cycles through the TAP |
| Static IR drop at peak (estimate) | 0.4% and 2.0% | 0.318% | 1.9152% on VDD, 1.9154% on VSS |
| Port registers to mean clock arrival at SS | within 30 ps | 12.6 ps | 26.3 ps (21.7 ps at TT, 23.4 ps at FF) |
| Partitions' and `ctl_clk` mean clock arrival to the top's `clk` mean, flat timing | within 30 ps | | partitions 9.8 ps and `ctl_clk` 28.5 ps at SS, 16.7 ps and 19.5 ps at FF |
| Clock-pin slew at TT | at most 60 ps | 33.1 ps | 31.0 ps |
| DRC, LVS | clean | clean | clean |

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

Closed: the specification, interface description and review table; the
Murphi models of the partition's storage protocol; the RTL of both levels
at full size (`WQ_DEPTH` 3), frozen; the self-checking bench with its
reference model; the flow of both levels from RTL to GDS with scan, clock
trees, a power grid from the bumps and hand-off views, which run C2
repeated from a clean checkout; a whole `signoff run` that ends SIGNOFF
PASS for the partition (L5, and C2's release run) and for the top (T9 on
layout T8, and C2's release run on T10), with the top's levels check
reading the partition's run; the project's own checks on the final
netlists and layouts of C2 (scan shift through every chain, four-state
after reset, MBIST through the TAP, flat timing in every mode at both
corners, the targets check and the proofs). The buffers of T10 bring the
partitions' mean clock arrival within 9.8 ps of the top's at SS, where T8
missed with 39.5 ps.

Coverage (100% of lines, 98.9% of branches) and mutants (top 29 of 30
and 20 of 20, partition 29 of 30 and 19 of 20) run in CI.

RTL freeze: the RTL is frozen at the `rtl/` tree of commit 8b06a78 (the
specification, section Status, RTL freeze). A change to it from here on
needs a reason from a report, a review or a failing test, named in its
commit and in runs/.

Open: signoff/pending is empty, and both levels pass their release runs.
The port register window rests on this layout rather than on a rule of
the flow, and `ctl_clk` keeps 1.5 ps of its 30 ps (runs/T8-top-closure.rst).
The faults that the off-chain flops leave untested have not been counted
(review item R10).

Of the four mutants that survived L5 and T6, partition 33 is now caught
by the bench, and partition 32 and 105 and top 23 are proved to change
nothing at the ports under the specification's pin rules (`make formal`,
runs/mutants.rst); sign-off's own check still counts those three as
survivors.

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
