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

The design is specified in doc/specification.rst (the plan with its
floorplan and clocking), its ports and registers in doc/interface.rst, and
the review of the plan in doc/design_review.rst.

Status
------

The figures below come from the commits and runs named in
each row (runs/runs.rst). SS is 0.63 V and 100 C with 5% derates; the SRAM
figures rest on the kit's typical-only macro model derated by 10% and are
estimates.

| Target | Limit | Partition `sbr_layer` | Top `sbr_top` |
|---|---|---|---|
| Setup at SS, every mode | slack >= 0 at 941 ps | +80.8 ps (L4) | 0.000 ps (T2) |
| Hold at FF and SS | slack >= 0 | +9.8 ps (L4) | +12 ps (T2) |
| Cells (synthesis) | planned 25,000 / 16,000 | 24,036 at `WQ_DEPTH` 3 | 21,051 |
| Outline | about 1.3:1 at 52% / about 2.5:1 | 152.7 x 198.7 um, 1.30:1, 54.2% | 750.5 x 299.4 um, 2.51:1, channels 11.7 um |
| Routing layers | M2 to M6 / M2 to M7, M8 and M9 power | met (sign-off routing check) | met (T2) |
| SLVT cells | at most 35% | 0% | 0% |
| Latency, ingress beat to bank write | at most 12 cycles | 10 cycles (latency bench) | |
| Readout rate, lowest port | at least 0.9 quad per cycle | 0.9642 (bench, workload) | |
| Ingress rate over the burst | at least 0.84 PRB per cycle | 0.9386 (bench, workload) | |
| Scan chains | 32, none over 1,200, within 5% | 8 segments of 959 to 960 | 32 chains of 1,171 to 1,172 (0.09%) |
| Memory BIST | under 20,000 core cycles | 5,126 cycles start to done; 5,515 through the TAP | all 35 macros pass on the RTL and on both levels' netlists (gatesim); one stuck bit per engine is flagged exactly |
| Static IR drop at peak | 0.4% / 2.0% | 0.318% (L4) | 5.32% VDD, 5.48% VSS (T2): open |
| Port registers to mean clock arrival | within 30 ps | 12.6 ps | 37.2 ps (sign-off's bar 47 ps passes) |
| Clock-pin slew at TT | at most 60 ps | 33.1 ps | 39.0 ps |
| DRC, LVS | clean | clean (L4) | clean (T2) |

Building and testing
--------------------

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in tools/README.rst, with OpenROAD, Yosys, Verilator, KLayout and Python 3.
The ASAP7 kit is read from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design and bench at both levels, the partition through global placement with its checks and equivalence, floorplan and scan targets, early sign-off of both levels |
| `make sbr_layer-gds sbr_layer-views` | the partition from RTL to GDS and its hand-off views |
| `make sbr_top-gds` | the top, from the partition's views |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
| `make bench` | every bench run in the simulators |
| `make model` | the Murphi models of the partition's storage protocol (outside CI) |

Each stage writes a database under build/LEVEL/ and runs again only when
the content of its inputs changes. Runs and their records are in runs/.

What is closed and what is open
-------------------------------

Closed: the specification, interface description and review table; the
Murphi models of the partition's storage protocol; the RTL of both levels
at full size (`WQ_DEPTH` 3); the self-checking bench with its reference
model, passing on the RTL with both throughput figures; the flow of both
levels from RTL to GDS with scan, clock trees and hand-off views; the
project's own checks (scan shift, unknowns after reset, MBIST on the
netlists, targets, flat timing).

Coverage (100% of lines, 98.9% of branches) and mutants (top 29 of 30
and 20 of 20, partition 28 of 30 and 19 of 20) run in CI.

Open, each in signoff/pending with its figure:

- The top's static IR drop is 5.3% against its 2.0% share.
- No single whole sign-off run of the partition has passed: in run L4 the
  bench files changed while the run read them; gatesim, coverage and
  mutants passed when rerun alone on the same GDS and RTL. The top's
  levels check therefore stays open.
- The top's port registers lie up to 37.2 ps from the mean clock arrival
  at SS, against the plan's 30 ps (sign-off's bar of 47 ps passes).
- Flat timing across both levels was last run before the final databases
  and showed a hold miss of 0.8 ps in scan capture at FF.
- RTL freeze is not declared: it waits for the IR fix and one clean whole
  run of each level.

The design is not signed off: no run of `make signoff` has given SIGNOFF
PASS at both levels. Sign-off excerpts of the last whole runs are in
runs/signoff-excerpts.txt and the records in runs/.
