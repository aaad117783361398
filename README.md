Biobio-SBR
==========

Biobio-SBR is the downlink symbol reassembler of a radio-unit baseband ASIC
in ASAP7. It takes O-RAN split 7.2x C-plane descriptors and U-plane PRBs
with their headers removed, places every PRB of four downlink layers into
per-layer symbol buffers, and streams each finished symbol to the iFFT at
a core clock of 1.0625 GHz. The top `sbr_top` holds the ingress pipeline,
the descriptor tables, control and test logic and four copies of the
hardened partition `sbr_layer`, one per layer, each with eight SRAM banks.

![Placed and routed partition sbr_layer](doc/images/sbr_layer.png)

![Placed and routed top sbr_top, run T6](doc/images/sbr_top.png)

The design is specified in doc/specification.rst (the plan with its
floorplan and clocking), its ports and registers in doc/interface.rst, and
the review of the plan in doc/design_review.rst. The scan chain and memory
BIST map of the routed levels (run T6) is doc/scan_bist_map.rst, with every
flop and latch of every chain and its place in doc/scan_map.tsv.

Status
------

The figures below come from the commits and runs named in each row
(runs/runs.rst): L5 is the partition's whole sign-off run at commit
c3e3db7, T6 the top's layout at commit 0b2618e and T7 the top's whole
sign-off run on it at commit 1f45d56, which wrote runs/signoff.csv; C1 is
`make signoff` from a clean checkout of d8399a6. SS
is 0.63 V and 100 C with 5% derates; the SRAM figures rest on the kit's
typical-only macro model derated by 10% and are estimates. Both levels end
SIGNOFF PASS. The RTL is frozen (see below).

| Target | Limit | Partition `sbr_layer` | Top `sbr_top` |
|---|---|---|---|
| Setup at SS, every mode | slack >= 0 at 941 ps | +80.8 ps (L5) | 0.000 ps (T6) |
| Hold at FF and SS | slack >= 0 | +9.8 ps (L5) | +15.1 ps (T6) |
| Flat timing, both levels, every mode, SS and FF | slack >= 0 | | setup 0.0 ps, hold +10.2 ps at FF (T6) |
| Cells (synthesis) | planned 25,000 / 16,000 | 24,028 at `WQ_DEPTH` 3 | 21,250 |
| Die / core | about 1.3:1 at 52% / about 2.5:1 | die 154.8 x 200.9 um (31,100 um2), core 30,336 um2 at 54.2% | die 764.1 x 303.75 um (232,095 um2), core 229,588 um2, 2.51:1, channels 11.9 um |
| Routing layers | M2 to M6 / M2 to M7, M8 and M9 power | met (sign-off routing check) | met (T6) |
| SLVT cells | at most 35% | 0% | 0% |
| Latency, ingress beat to bank write | at most 12 cycles | 10 cycles (latency bench) | |
| Readout rate, lowest port | at least 0.9 quad per cycle | 0.9642 (bench, workload) | |
| Ingress rate over the burst | at least 0.84 PRB per cycle | 0.9386 (bench, workload) | |
| Scan chains | 32, none over 1,200, within 5% | 8 segments of 959 to 960 | 32 chains of 1,171 to 1,172 (0.09%) |
| Memory BIST | under 20,000 core cycles | 5,126 cycles start to done; 5,515 through the TAP | all 35 macros pass on the RTL and on both levels' netlists (gatesim); one stuck bit per engine is flagged exactly |
| Static IR drop at peak | 0.4% / 2.0% | 0.318% (L5) | 1.915% VDD, 1.915% VSS (T6), worst at the partitions' centres |
| Port registers to mean clock arrival | within 30 ps | 12.6 ps | 36.7 ps (T6): open; sign-off's bar 47.05 ps passes |
| Clock-pin slew at TT | at most 60 ps | 33.1 ps | 35.0 ps (T6) |
| DRC, LVS | clean | clean (L5) | clean (T6) |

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
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
| `make bench` | every bench run in the simulators |
| `make model` | the Murphi models of the partition's storage protocol (outside CI) |
| `make checks`, `make checks-fail` | the project's own checks on the final netlists and layouts, and each of them once on a bad input |
| `make doc-pictures doc-maps` | the layout pictures and the scan and BIST map, from the final layouts |

Each stage writes a database under build/LEVEL/ and runs again only when
the content of its inputs changes. Runs and their records are in runs/.

What is closed and what is open
-------------------------------

Closed: the specification, interface description and review table; the
Murphi models of the partition's storage protocol; the RTL of both levels
at full size (`WQ_DEPTH` 3), frozen; the self-checking bench with its
reference model; the flow of both levels from RTL to GDS with scan, clock
trees, a power grid from the bumps and hand-off views; the project's own
checks (scan shift, unknowns after reset, MBIST on the netlists, targets,
flat timing); a whole `signoff run` of each level that ends SIGNOFF PASS
(L5, T7), with the top's levels check reading L5.

Coverage (100% of lines, 98.9% of branches) and mutants (top 29 of 30
and 20 of 20, partition 29 of 30 and 19 of 20) run in CI.

RTL freeze: the RTL is frozen at the `rtl/` tree of commit 8b06a78 (the
specification, section Status, RTL freeze). A change to it from here on
needs a reason from a report, a review or a failing test, named in its
commit and in runs/.

Open, in signoff/pending with its figure:

- The top's port registers lie up to 36.7 ps from the mean clock arrival at
  SS (the readout skid registers in the south-east), against the plan's
  30 ps; sign-off's own bar (5% of the period, 47 ps) passes. What was
  tried is in runs/T3-top-grid.rst.

Of the four mutants that survived L5 and T6, partition 33 is now caught
by the bench, and partition 32 and 105 and top 23 are proved to change
nothing at the ports under the specification's pin rules (`make formal`,
runs/mutants.rst); sign-off's own check still counts those three as
survivors.

`make signoff` from a clean checkout of commit d8399a6 (run C1, an empty
build folder, 73 minutes) rebuilt both levels from the committed files,
with the same DEFs as L5 and T6, and ended with SIGNOFF PASS at both levels
(28 and 31 checks) and every own check passing. Sign-off excerpts of the
last whole runs are in runs/signoff-excerpts.txt and the records in runs/.
