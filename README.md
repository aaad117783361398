Biobio-SBR
==========

Biobio-SBR is the downlink symbol reassembler of a radio-unit baseband ASIC
in ASAP7. It takes O-RAN split 7.2x C-plane descriptors and U-plane PRBs
with their headers removed, places every PRB of four downlink layers into
per-layer symbol buffers, and streams each finished symbol to the iFFT at
a core clock of 1.0625 GHz. The top `sbr_top` holds the ingress pipeline,
the descriptor tables, control and test logic and four copies of the
hardened partition `sbr_layer`, one per layer, each with eight SRAM banks.

![Routed top sbr_top with the four partitions in a row, layout T33 of release 1.3 (commit ee12e93, run C7)](doc/images/sbr_top.png)

The documents in doc/ are the specification (the plan with its floorplan,
clocking and the partition's layout), the interface description of ports
and registers, the design review of the plan, the integration notes, the
IR report, the scan and BIST map, and the description of the stuck-at
pattern generator and its files.

Targets and results
-------------------

Release 1.0 is commit f6dc758 with layouts L5 (partition) and T10 (top),
made from a clean checkout in run C2 (runs/C2-release.rst). Release 1.1
recovers the clock trees and the hold buffering at their cause and holds
the top's clock balance by the flow: commit c7a931e with layouts L9 and
T15, made from a clean checkout of the flow at commit 8396e28 in run C3
(runs/T15-release-1.1.rst). Release 1.2 adds the production stuck-at
test and fixes release 1.1's hand-off defects: commit dd42d7d with layouts
L9 and T17, made from a clean checkout of the flow at commit 4fe4eab in
run C4 (runs/C4-release-1.2.rst). Release 1.3 mends three
port-level defects, a throughput loss at a table opening and the bump
pitch: layouts L12 and T33, whose RTL, constraints and flow are those of
commit ee12e93, made from a clean checkout of commit 2a7f3a8 in run C8,
whose `make signoff` ran both levels' release runs and ended with exit 0
(runs/C8-release-1.3.rst; the same layouts passed sign-off record runs
C6 and C7, runs/C6-release-1.3.rst). Each column names the run that gave its
figures; flat timing and the scan and BIST simulations are the project's
own checks inside `make signoff` of the same run. SS is 0.63 V and 100 C
with 5% derates. Figures that rest on the kit's typical-only SRAM model,
derated by 10%, are estimates.

| Target | Limit | Partition 1.0, L5 (C2) | Partition 1.1, L9 (C3) | Top 1.0, T10 (C2) | Top 1.1, T15 (C3) | Partition 1.2, L9 (C4) | Top 1.2, T17 (C4) | Partition 1.3, L12 (C6, C8) | Top 1.3, T33 (C7, C8) |
|---|---|---|---|---|---|---|---|---|---|
| Setup at SS, func and mbist | slack >= 0 at 941 ps; release 1.1 at least +28 ps | +80.8 ps | +35.7 ps | +18.6 ps | +36.3 ps | +35.7 ps | +29.5 ps | +76.0 ps | +32.9 ps |
| Hold at FF and SS | slack >= 0 | +9.8 ps at FF | +9.8 ps at FF | +6.7 ps at FF | +6.0 ps at FF | +9.8 ps at FF | +8.5 ps at FF | +8.3 ps at FF | +6.0 ps at FF |
| Flat timing, both levels, every mode, SS and FF | slack >= 0 | | | setup +17.2 ps at SS, hold +6.4 ps at FF | setup +36.2 ps at SS, hold +6.4 ps at FF |  | setup +29.5 ps at SS, hold +8.5 ps at FF |  | setup +32.6 ps at SS, hold +6.0 ps at FF (C8) |
| Cells, synthesized and placed | planned 25,000 and 16,000; release 1.1: partition at most 28,777 placed, top at most 34,000 | 24,028 and 28,777 | 24,028 and 28,761 | 21,250 and 43,437 | 21,495 and 39,414, over 34,000 (pending) | 24,028 and 28,761 | 21,586 and 41,532, over 34,000 (pending) | 24,469 and 29,945 | 22,517 and 42,169, over 34,000 (pending) |
| Hold buffers | release 1.1: top at most 4,000 | 2,268 | 2,258 | 10,469 | 6,532, over 4,000 (pending) | 2,258 | 8,182, over 4,000 (pending) | 2,709 | 7,963, over 4,000 (pending) |
| Mean clock insertion at SS, with the driver on the pin | plan within 10% (specification, Clock trees) | 271 ps | 230 ps (212 ps from the pin alone, plan 205 ps) | 546 ps | 415 ps (397 ps from the pin alone, plan 395 ps) | 212 ps from the pin alone | 398 ps from the pin alone | 232 ps | 435 ps |
| Power in the burst window (clock network) | release 1.1: below release 1.0 | 54.93 mW (3.73 mW) | 54.27 mW (3.05 mW) | 265.9 mW (7.17 mW) | 261.3 mW (5.79 mW) | 54.27 mW (3.05 mW) | 261.47 mW (5.93 mW) | 54.24 mW (2.86 mW) | 262.16 mW (5.81 mW) |
| Static IR drop at peak (estimate) | 0.4% and 2.0% | 0.318% | 0.310% on VDD, 0.366% on VSS | 1.9152% on VDD, 1.9154% on VSS | 1.892% on VDD and VSS | 0.310% on VDD, 0.366% on VSS | 1.8925% | 0.302% on VDD, 0.255% on VSS | 1.911% on VDD, 1.804% on VSS |
| Port registers to mean clock arrival at SS | within 30 ps; release 1.1 at most 22 ps at the top | 12.6 ps | 22.4 ps | 26.3 ps | 21.9 ps (18.8 ps at FF) | 22.4 ps | 16.8 ps (16.6 ps at FF) | 21.2 ps | 18.8 ps |
| `ctl_clk` mean to `clk` mean at SS, sign-off's clocks check | within 30 ps; release 1.1 at most 22 ps | | | 37.3 ps (28.5 ps in flat timing) | 6.6 ps (20.8 ps at FF) |  | 4.6 ps (11.6 ps at FF); release 1.2 at most 22 ps at SS and FF |  | 4.0 ps at SS, 10.3 ps at FF (flat timing, C8); 7.4 ps in the final report |
| Partitions' mean arrival to the top's, flat timing | within 30 ps | | | 9.8 ps at SS | 4.6 ps at SS, 28.9 ps at FF (`u_layer0`) |  | 16.1 ps at SS, 19.2 ps at FF (`u_layer1`); release 1.2 at most 22 ps |  | 22.0 ps at SS (`u_layer1`), 13.1 ps at FF (`u_layer3`) (C8); release 1.2 at most 22 ps |
| Clock-pin slew at TT | at most 60 ps | 33.1 ps | 36.3 ps | 31.0 ps | 56.1 ps | 36.3 ps | 45.3 ps (second layout T18: 52.0 ps) | 39.1 ps | 41.2 ps |
| SLVT cells | at most 35% | 0% | 0.1% (18 clock trunk buffers) | 0% | 0.7% (274, clock trees); 0.2% of the chip | 0.1% (18 clock trunk buffers) | 4.0% (1,648 clock cells); 1.1% of the chip | 0.0% (4 cells) | 0.6% (259 clock cells) |
| Die and core | about 1.3:1 at 52%, about 2.5:1 | die 154.8 x 200.9 um, core 30,336 um2 at 54.2% | same die and core, 53.9% | die 764.1 x 303.75 um, core 229,588 um2 at 58.7%, 2.52:1 | same die and core, 58.3% | same die and core | same die and core | same die and core, 54.1% | same die and core, 58.5% |
| Latency, ingress beat to bank write | at most 12 cycles | | | 10 cycles | 10 cycles (RTL unchanged) |  | 10 cycles (RTL unchanged) |  | 10 cycles (latency bench) |
| Readout rate, lowest port | at least 0.9 quad per cycle | 0.9642 | 0.9642 | 0.9642 | 0.9642 | 0.9642 | 0.9642 | 0.9642 | 0.9642 |
| Ingress rate over the burst | at least 0.84 PRB per cycle | 0.9386 | 0.9386 | 0.9386 | 0.9386 | 0.9386 | 0.9386 | 0.9386 | 0.9386 |
| Scan chains | 32, none over 1,200, within 5% | 8 segments of 959 to 960 | 8 segments of 959 to 960 | 32 chains of 1,171 to 1,172 flops | 32 chains of 1,171 to 1,172 flops, shift simulation passes | 8 segments of 959 to 960 | 32 chains of 1,171 to 1,172 flops, shift simulation passes | 8 segments of 959 to 960 | 32 chains of 1,181 to 1,182 flops, shift simulation passes |
| Memory BIST | under 20,000 core cycles | 5,515 cycles through the TAP | 5,515 cycles | all 35 macros pass on the final netlists | 5,515 cycles; all 35 macros pass on the final netlists | 5,515 cycles | 5,515 cycles; all 35 macros pass on the final netlists | 5,515 cycles | 5,515 cycles; all 35 macros pass on the final netlists |
| DRC, LVS | clean | clean | clean | clean | clean | clean | clean | clean | clean |

Release 1.2's production test is generated by the project's own pattern
generator on the final netlists, flat, through the 32 chains (run G7,
the same command as `make handoff`'s, whose files it equals byte for byte;
runs/C4-release-1.2.rst). The generator's earlier runs on release 1.1's
netlists are in runs/G1-test-patterns.rst, runs/G2-test-patterns.rst,
runs/G4-test-patterns.rst and runs/G6-test-patterns.rst, and the
gate-level proofs in runs/test-proof-method.rst.

| Target | Limit | Release 1.2 | Release 1.3 |
|---|---|---|---|
| Stuck-at test coverage, whole block, stated protocol | at least 99.0% of the collapsed faults | 95.05% (G7), missed after three attempts (pending): 81.57% (G1, random patterns and path search), 84.02% (G2, shift windows and SAT), 94.68% (G6, patterns of three captures through the macros) | 95.22% (C8's `make handoff`), missed (pending) |
| Fault coverage | reported | 91.39% (G7) | 90.67% (C8) |
| Isolated protocol (functional ports at X, unstrobed) | reported beside the target | 93.35% test and 89.83% fault coverage (G8, G7's engine and netlists with every functional input at X and no functional output strobed); it loses 15,334 faults, 10,971 of them in the top's own logic: 8,320 AU (undriven inputs and unstrobed ports), 6,974 UD, 40 AB | not run |
| Test coverage by block | reported | top 94.77%, partition instances 95.03% to 95.18% (G7) | top 95.52%, partition instances 94.75% to 95.71% (C8) |
| Faults | uncollapsed and collapsed | 1,233,182 and 876,437: DT 801,011, TI 585, UU 646, BL 375, RE 32,095, AU 20, AB 184, UD 41,521 (G7) | 1,268,424 and 902,759: DT 818,543, TI 603, UU 657, BL 379, RE 41,481, AU 20, AB 161, UD 40,915 (C8) |
| Faults of the off-chain registers (R10) | counted with their class | 68 registers: DT 2, TI 108, UU 94, BL 56, RE 13, AU 13, UD 42 (G7) | 68 registers: DT 2, TI 106, UU 95, BL 53, RE 13, AU 13, UD 46 (C8) |
| Patterns and test time at 100 MHz, 32 chains | reported, with the memory BIST | 11,332 patterns (185 of three captures), 13,293,977 tester cycles, 132.94 ms; with the memory BIST through the TAP (about 6.7 us) 132.95 ms (G7) | 11,389 patterns (219 of three captures), 13,474,806 tester cycles, 134.75 ms (C8) |
| Gate-level proofs agree with the generator | every strobe of the good machine, every sampled fault | good machine passes on all 11,332 patterns of G7: full shift 12,353,177 strobes and capture only 435,810,618, none failed (112,948 and 2,303,007 masked); the fault sample of 1,000 and 200 has not run on a whole set (pending); of the 438 faults judged in 40 minutes on G7, 428 agree and 10 scan-enable faults stuck at 0 are credited to pattern 2 but fail at the chain test, as fault 893258 did on G3, a generator defect not fixed | not run |
| `scan_en` from its port to every scan enable, SS and FF | settles within the protocol's window | passes: setup +1,951.6 ps and hold +4,099.1 ps at SS, +3,899.8 ps and +4,048.0 ps at FF (C4) | passes: setup +2,618.7 ps and hold +4,140.6 ps at SS, +4,201.4 ps and +4,064.9 ps at FF (C8) |
| Protocol against the scan modes' constraints | no difference | passes: 31 comparisons (C4) | passes: 38 comparisons (C8) |
| Hand-off parasitics against sign-off's, mean clock | within 1 ps at SS, TT, FF | 0.0 ps on L9 and T17 (12.0 ps on T15) | not compared |
| Clock-pin slew at TT, released and second layout | at most 60 ps | 45.3 ps (T17), 52.0 ps (T18) | 41.2 ps (T33) |
| Partitions and `ctl_clk` from the top's `clk`, SS and FF | at most 22 ps | 19.2 ps (T17, C4), 19.7 ps (T18) at the worst | 22.0 ps (T33, C8) at the worst |
| Setup at SS, both levels | at least +28 ps | +29.5 ps (T17), +35.7 ps (L9) | +32.9 ps (T33), +76.0 ps (L12) |
| Both levels SIGNOFF PASS | make signoff, then release runs | `make signoff` exit 0 (the top's run repeated after the out-of-memory killer ended the first), then release runs: SIGNOFF PASS sbr_layer (29 passed) and sbr_top (31 passed) (C4) | `make signoff` exit 0 with both runs release runs: SIGNOFF PASS sbr_layer (29 passed) and sbr_top (31 passed) (C8) |

Building and testing
--------------------

The project needs the machine's `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in tools/README.rst, with OpenROAD, Yosys, Verilator, KLayout and Python 3,
and g++ with the development files of zlib and the CaDiCaL solver
(Debian's zlib1g-dev and libcadical-dev, which the CI script installs where
they are missing) for the pattern generator. The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants at both levels, the top's planted faults, the partition's BIST select bench, the partition through global placement with its checks and equivalence, floorplan and scan targets, early sign-off of both levels |
| `make sbr_layer-gds sbr_layer-views` | the partition from RTL to GDS and its hand-off views |
| `make sbr_top-gds` | the top, from the partition's views |
| `make handoff` | the views of both levels (GDS, abstract, netlist, Liberty and SPEF at SS, TT and FF, each mode's SDC, the top's bumps), read back against the layout and collected in build/handoff with a manifest |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on each and the project's own checks |
| `make bench` | every bench run in the simulators |
| `make bench-partition` | the partition's BIST select bench at `WQ_DEPTH` 3 and 1, in Verilator |
| `make model` | the Murphi models of the partition's storage protocol (outside CI) |
| `make checks`, `make checks-fail` | the project's own checks on the final netlists and layouts, and each of them once on a bad input |
| `make doc-pictures doc-maps doc-ir-map` | the layout pictures, the scan and BIST map and the drop map, from the final layouts and the last sign-off run |
| `make doc-cells doc-hold doc-paths doc-clock-trees doc-clock-pictures` | the records' tables: cells by what added them, hold buffers by path class, the worst path of each mode and corner, and each level's clock tree with its picture |
| `make atpg` | the stuck-at pattern set and fault list of the whole block, flat, on the final netlists, for the stated and the isolated protocol, with their comparison |
| `make atpg-circuits`, `make atpg-circuits-fails` | the small scan circuits on which every fault class of the generator is checked against exhaustive simulation (in CI), and that check on bad inputs |
| `make test-proof-good test-proof-faults test-proof-fails` | the gate-level proofs of the pattern set: the good machine in the full-shift and capture-only forms, the sampled faulty machines (hours, outside CI, resumable), and both on bad inputs |
| `make protocol test-views` | the scan test protocol against both scan modes' constraints, and the pattern set as STIL with the chain order for the hand-off |
| `make views-parasitics LEVEL=... PARASITICS_RUN=...` | the hand-off's parasitics against those of a sign-off run, by mean clock arrival at each corner |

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

Closed for release 1.2 (commit dd42d7d, runs/C4-release-1.2.rst):

- The scan test protocol in the specification, section Scan, with its
  values in one table that `make protocol` holds to both levels' scan
  modes (31 comparisons); `scan_en` timed flat from its port to all 42,804
  scan enables at SS and FF; the fault model, collapsing rules and classes
  in the specification.
- The project's own pattern generator and fault simulator (atpg/, CaDiCaL
  from Debian as its solver), with patterns of three captures that write
  a macro word, read it and observe it; the STIL writer and the hand-off's
  test views (STIL, chain order, fault list with classes, coverage
  report); the small circuits, a RAM among them, checked against
  exhaustive fault simulation in CI; the off-chain registers' faults
  counted (review item R10).
- The gate-level good machine: the capture-only form's X mismatch (3,833
  strobes on G2) was the kit's flop model turning a data change under an
  unknown clock edge into X; the generator now expects X there (run G4,
  runs/G4-test-patterns.rst), and compaction credits each fault to its
  first detecting pattern (run G5). On release 1.2's set (G7) both forms pass: 12,353,177
  strobes in the full-shift form and 435,810,618 in the capture-only form,
  none failed.
- Release 1.1's hand-off defects (runs/T17-layout-fixes.rst): the
  hand-off's parasitics are sign-off's (0.0 ps of mean clock difference at
  SS, TT and FF, against 12.0 ps); the ECO bounds its clock cells by slew
  (45.3 ps at TT on T17, 52.0 ps on the second layout T18, against T16's
  71.6 ps), which closes release 1.1's pending row on it; the partitions
  and `ctl_clk` lie within 22 ps of the top's `clk` at SS and FF on T17
  and T18. The ECO's resizing of late registers now stops on a count, not
  on wall-clock time, and the clean checkout rebuilt T17 byte for byte.
- T17's 1,650 hold buffers over T15 broken down by path class
  (runs/hold-breakdown-1.2.rst): 495 on partition pins to top registers,
  583 on the tables' macro inputs and 400 between the top's own
  registers; their link to the new clock balance is not traced.
- Both levels SIGNOFF PASS in `make signoff` from a clean checkout and in
  release runs, setup +29.5 ps (top) and +35.7 ps (partition) at SS.

Closed for release 1.3 (layouts L12 and T33, run C8 from a clean
checkout of commit 2a7f3a8; runs/D1-cplane-tables.rst,
runs/D3-bist-select.rst, runs/D4-writer-bubbles.rst,
runs/T21-release-1.3-layouts.rst, runs/C6-release-1.3.rst,
runs/C8-release-1.3.rst):

- Three port-level defects of release 1.2 mended at their cause, each
  with a test that fails on release 1.2's RTL and passes now: a layer that
  ends a slot before the slot's table opens no longer stops the C-plane
  (each layer's ends of symbol 13 are counted against the slot that the
  table holds, the counts move on over slots without sections, a lookup
  hits only inside the slot that its table holds, and a late packet is
  dropped), a malformed C-plane packet neither opens a table nor waits
  for one, and after BIST select falls, by MBIST_CTRL or by `trst_n`, a
  readout port sends only the quads that it held. The tests are the
  C-plane table bench (`tests/cplane_tb.sv`, nine cases, three of them from
  the review of these changes, findings V1 to V3 in doc/design_review.rst),
  the BIST select benches at the top and at the partition's ports, the
  credit probe and the bench of the C-plane to U-plane spacing; `make
  bench` at commit 3a86faf passed all 56 runs in both simulators, and
  `make ci` from a clean clone of that commit with an empty HOME passed
  every step (mutants: top 29 of 30 and 20 of 20).
  The reference model, the specification and the interface description
  state the new rules.
- A C-plane packet that opens a table costs the U-plane at most two
  bubbles again, as every other packet does (three with the mended writer
  before): its first decision cycle no longer holds the lookups. The
  C-plane bubble bench (`tests/cplane_bubble_tb.sv`) counts the beats lost
  to one packet for the held slot and for one that opens a table, for
  extensions 0 to 2; it failed with 3 before the mend and passes with 2.
  `make bench` on the mended writer passed all 58 runs in both simulators
  (record D4).
- The top's bumps keep the 50 um pitch: 90 bumps, 15 columns by 6 rows,
  `VDD` and `VSS` alternating, with 25 um pads and one column over the
  centre of `u_layer1`. Sign-off's IR check on layout T33 (run C7) reads
  1.911% on `VDD` and 1.804% on `VSS` against the top's 2.0% share (IR
  report).
- The partition of the mended RTL, L12 (M5 straps every 2.7 um, since L10
  read 0.438% of drop against the partition's 0.4%, and clear of the
  banks' pin edges), passed a whole sign-off record run from a clean
  checkout (run C6): SIGNOFF PASS, 28 passed, setup +76.0 ps at SS, hold
  +8.3 ps at FF, 54.24 mW, 0.302% of drop.
- The interface description states when the AXI4-Lite readies rise after
  each reset, that a `bist_start` pulse with the rising `bist_mode` is
  taken, the spacing from a C-plane packet to its first PRB (measured by a
  bench; one edge for extensions 0 and 1, not the three that had been
  assumed), that a copy marker leaves the input buffer head at once and
  that a copy symbol's `prb_rep` is ignored; the specification states that
  the workload's layers stay in step.

- Both levels SIGNOFF PASS from a clean checkout with an empty build
  folder: `make signoff` with both sign-off runs as release runs ended
  with exit 0 and every own check passing (run C8): SIGNOFF PASS
  sbr_layer (L12, 29 passed, setup +76.0 ps at SS, hold +8.3 ps at FF)
  and SIGNOFF PASS sbr_top (T33, 31 passed, setup +32.9 ps at SS, hold
  +6.0 ps at FF, port registers within 18.8 ps of the mean, 262.16 mW,
  static drop 1.911% on `VDD` and 1.804% on `VSS` against 2.0%); flat
  timing of both levels +32.6 ps at SS and +6.0 ps at FF; `make handoff`
  in the same build ended with exit 0 (32 views, test coverage 95.22%).
  On the way, run C5 (T31) failed `drc` on vias of the partition's M5
  straps beside the banks' pins (mended in the partition's grid, commit
  3ea6688; releases 1.0 to 1.2 have the same strap by their grid rule,
  pending row release-1.2:partition-drc), and run C6 (T32) failed
  `electrical` at one long clock net (mended on the global routes, commit
  ee12e93). The clock tree step removes the readout pins' region, which
  had kept every tree cell out of the east side (T29: port registers up
  to 117.2 ps after the mean).
- The bitmap mutant proofs, which release 1.3's storage reset had broken,
  pass under the interface's rule that no beat comes between BIST select
  and the next core reset (commit d68ca21), and partition mutant 6, new in
  release 1.3's draw, is proved to change nothing under the pin rule that
  the top gives (commit 27eef26; runs/mutants.rst, section Release 1.3).
- `.ci/run` from a clean clone of commit 452b4b2, with an empty HOME and
  only PATH set, ended with `ci: every step passed` in 37 minutes.

- The top's final report now fails on any pin over its transition or
  load limit at either corner, as run C6's one clock net over the slew
  limit had been met only in sign-off's `electrical` check. On T33 (run
  C8's database and parasitics) it reads 0 and 0, so the layout and the
  release are unchanged; with a 40 ps transition limit it fails
  (`make sbr_top-electrical-fails`). The partition's final report has no
  such check.
- A bench of the AXI4-Lite readies after a core reset
  (`tests/axil_reset_tb.sv`, beside the locked main bench) checks that
  `s_axil_awready`, `s_axil_wready` and `s_axil_arready` rise at the
  core's first `ctl_clk` edge out of reset after eight core resets of 16
  to 23 cycles that lose no request (interface description, Resets at the
  ports). A one-line fault in the AW channel's count of lost requests
  (`tests/faults/aw_cleared.patch`), which makes `s_axil_awready` rise up
  to three `ctl_clk` edges late and changes no response, fails it at six
  of the eight resets in both simulators (`make bench` at commit 84aced1
  passed all 60 items on the RTL); the patch is a planted fault of
  the top's sign-off configuration, and its `faults` check, which `make
  ci` runs, passed at commit 84aced1 (runs/mutants.rst, section The AW
  channel's count of lost requests). `.ci/run` from a clean clone of
  84aced1, with an empty HOME and only PATH set, ended with `ci: every
  step passed` in 35 minutes (top mutants 29 of 30 and 20 of 20, faults
  1 of 1). The edge at which the readies rise
  is not checked after a reset that clears requests from the skid
  buffers.

Open (signoff/pending lists each with its best figure and what limits it):

- Stuck-at test coverage 95.05% (G7) against 99.0%, after three attempts;
  95.22% on release 1.3's netlists (C8).
  The 41,521 UD faults lie behind the macros (21,736; the patterns of three
  captures write one word with the inputs held, so faults on a macro's
  address or enable, which need two different words, stay undetected), seen only while shifting and missed by the
  12 simulated shift windows (10,398), left undecided by the search at a
  clock gate's latch state (9,281), or with no test found (106). The
  32,095 RE proofs are confirmed on the small circuits only.
- The gate-level fault sample (1,000 counted faults and 200 others) has
  not run on a whole pattern set: about 6 hours on four processes at the
  measured rates (runs/test-proof-method.rst, section Budget). On G5's
  chain test and first 299 patterns 38 of 38 sampled faults agree, and
  fault 893258 (a `scan_en` buffer that also reaches two clock gates' test
  enables) fails at the chain test where the generator credits pattern 2:
  the shift windows count only elements stopped through the clock
  network, a defect of the generator that is not fixed. On G7's set the
  sample judged 438 faults in 40 minutes: 428 agree, and 10 scan enables
  stuck at 0 disagree in the same way (runs/C4-release-1.2.rst). The fault runs of
  `make test-proof-ci` need the final netlists, so they run outside CI.
- The top's cells, 41,532 on T17 against release 1.1's 34,000, and its
  hold buffers, 8,182 against 4,000; the kit's delay cells took them to
  3,784 in T14's trials but cost 39 to 46 ps of setup at SS in three
  attempts.
- T18's port-register window is 27.4 ps against 22 ps, so its final
  report fails (sign-off's clocks check passes it, within its 47 ps).
- Of the four mutants that survived L5 and T6, partition 33 is now caught
  by the bench, and partition 32 and 105 and top 23 are proved to change
  nothing at the ports under the interface's pin rules (`make formal`,
  runs/mutants.rst); since release 1.3 the proofs of 105 and 23 rest on
  the rule that no beat comes between BIST select and the next core reset.
  Partition mutant 6 of run C6's draw (the core reset's hold on
  `bist_mode_q`) is proved to change nothing while `bist_mode` is 0 in the
  last cycle of the partition's reset, as the top drives it. Sign-off's
  own check still counts these survivors.

Coverage (100% of lines at both levels, 98.9% of branches at the top and
98.2% in the partition) and mutants (top 29 of 30 and 20 of 20, partition
29 of 30 and 19 of 20) run in CI; the figures are those of run C3.

RTL freeze: the RTL is frozen at the `rtl/` tree of commit 8b06a78 (the
specification, section Status, RTL freeze). Releases 1.1 and 1.2 change no
RTL. Release 1.3 changes the C-plane writer, the feed's credit counters and
the partition's storage and readout resets, each for a failing test named
in its commit and its run record.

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

Release 1.2 is commit dd42d7d, the layouts of runs L9 (partition) and T17
(top), whose flow is that of commit 4fe4eab; the later commits add records
and documents only. Run C4 made it from a clean checkout with an empty
build folder (runs/C4-release-1.2.rst):

```
SIGNOFF PASS sbr_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sbr_top: 31 passed; not applicable: frozen, antenna, faults
```

All three are `signoff run --release` runs. `make signoff` of run C3 ended
with exit 0 and both levels SIGNOFF PASS with every own check passing,
and `make handoff` wrote the views of both levels with their manifest.
During the top's record run in `make signoff`, a picture target started
from another checkout rebuilt the stages in C3's build folder with
byte-identical results (runs/T15-release-1.1.rst, section Release 1.1);
the release runs ran on a build that nothing changed while they ran. In
run C4, `make signoff`'s first call passed the partition's run and every
own check but lost the top's run to the out-of-memory killer; its second
call, with those two taken as done, ran the top's again and ended with
exit 0. `make handoff` ran beside the release runs and changed none of
the files that they read (runs/C4-release-1.2.rst). Releases 1.0 and 1.1
stay buildable from their own commits.

Release 1.3 is the layouts L12 (partition) and T33 (top), whose RTL,
constraints and flow are those of commit ee12e93; commit 2a7f3a8 adds the
mutant proofs' rule and flat timing's sessions side by side, and the
later commits add records, documents, the proof of partition mutant 6
and the top final report's electrical check, which reads no pin over its
limit on T33 and changes no layout, and the bench of the AXI4-Lite readies
after a core reset with its planted fault, which changes no RTL. Run C8 made it from a clean checkout of commit 2a7f3a8 with an
empty build folder: `make signoff` with `SIGNOFF_RUN="signoff run
--release"` (the partition's run first, then the top's and the own
checks) ended with exit 0, and `make handoff` in the same build with exit
0 (runs/C8-release-1.3.rst):

```
SIGNOFF PASS sbr_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS sbr_top: 31 passed; not applicable: frozen, antenna, faults
```

The flow keeps no ECO patch or metal-change script: its ECO stage is part
of `make`.
