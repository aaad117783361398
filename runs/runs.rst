Runs
====

Each row is one run of the flow that decided something. Setup and hold are
the worst slacks at SS (setup) and FF or SS (hold) with 5% derates and the
specification's uncertainty; before the clock tree the clocks are ideal.
Overflow counts global-route edges over capacity; DRC counts violations
beyond those of a stock block.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - L1
     - 93089f9
     - sbr_layer, WQ_DEPTH 2
     - detailed placement, trial global route
     - +59.3 (placed), -2.4 (routed estimate)
     - 0
     - +16.4 (ideal clock)
     - 3 edges
     - not run
     - 22,948 cells, 53.1%
   * - T1
     - b95dd32
     - sbr_top on L1's placed views
     - detailed placement
     - +39.2
     - 0
     - +19.4 func, -1.1 scan (ideal clock)
     - 1 track
     - not run
     - 30,782 cells
   * - L2
     - d9d377d
     - sbr_layer, WQ_DEPTH 3
     - detailed placement, trial global route
     - +123.5 (placed), +122.8 (routed estimate)
     - 0
     - +19.3 func, +6.0 scan (ideal clock)
     - 5 tracks
     - not run
     - 24,036 cells synthesized, 53%
   * - L3
     - d9d377d with the back-end stages
     - sbr_layer
     - GDS and a full sign-off run
     - +80.8
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 28,777 placed cells, 54.2%
   * - L4
     - 1621506 (bench), 94e141e (layout)
     - sbr_layer
     - whole sign-off run, then gatesim, coverage and mutants alone
     - +80.8
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 28,777 placed cells, 54.2%, 54.9 mW, IR 0.318%
   * - T2
     - 6884105 to 1b0f058
     - sbr_top
     - GDS and a whole sign-off run
     - 0.0
     - 0
     - +12 (FF)
     - 0
     - 0 router violations
     - 46,821 placed cells, 58.7%, IR 5.3% (limit 2.0%)
   * - L5
     - c3e3db7
     - sbr_layer
     - layout rebuilt from the committed files (unchanged), whole sign-off run: SIGNOFF PASS
     - +80.8
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 28,777 placed cells, 54.2%, 54.9 mW, IR 0.318%
   * - T3, T5
     - 8837565 (layout), a1130a8 (sign-off)
     - sbr_top, M8/M9 meshes
     - GDS and a whole sign-off run (T5): SIGNOFF PASS; flat timing missed hold at FF by 1.0 to 6.2 ps
     - 0.0
     - 0
     - +1.95 (FF)
     - 0
     - 0
     - 46,837 cells, IR 1.915%, port registers 46.3 ps
   * - T6
     - 0b2618e
     - sbr_top, hold margin 35 ps on global routes
     - GDS, whole sign-off run (all checks pass but record), flat timing passes
     - 0.0
     - 0
     - +15.1 (FF)
     - 0
     - 0
     - 52,975 cells, 59%, 265.5 mW, IR 1.915%, port registers 36.7 ps
   * - T7
     - 1f45d56 (sign-off) on T6's layout
     - sbr_top
     - whole sign-off run with --record: SIGNOFF PASS
     - 0.0
     - 0
     - +15.1 (FF)
     - 0
     - 0
     - as T6; figures written to runs/signoff.csv
   * - C1
     - d8399a6
     - both levels
     - make signoff from a clean checkout: both levels to GDS, SIGNOFF PASS at both, own checks pass
     - +80.8 / 0.0
     - 0
     - +9.8 / +15.1 (FF)
     - 0
     - 0
     - DEFs identical to L5 and T6
   * - T8
     - 2487228
     - sbr_top, balanced tree evened out on global routes, hold margin 20 ps, no crosstalk buffering
     - GDS, flat timing passes, targets miss the clock levels (39.5 ps)
     - +17.9
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 43,433 cells, 58.7%, port registers 21.8 ps
   * - T9
     - 2487228 (sign-off) on T8's layout
     - sbr_top
     - whole sign-off run with --record: SIGNOFF PASS
     - +17.9
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 266.0 mW, IR 1.915%; figures written to runs/signoff.csv
   * - T10
     - 6d9e196
     - sbr_top, a clock buffer ahead of each partition
     - GDS, sign-off's slack check passes, flat timing in func passes
     - +18.6
     - 0
     - +6.7 (FF)
     - 0
     - not run alone
     - 43,437 cells, port registers 26.3 ps, levels 9.8 ps
   * - C2
     - f6dc758
     - both levels, release 1.0
     - clean checkout: make signoff (partition SIGNOFF PASS, own checks pass, the top's run killed for memory), make handoff, signoff run --release at each level
     - +80.8 / +18.6
     - 0
     - +9.8 / +6.7 (FF)
     - 0
     - 0
     - DEFs identical to L5 and T10; release runs SIGNOFF PASS at both levels; 265.9 mW, IR 1.915%, port registers 26.3 ps
   * - L6
     - 43df926
     - sbr_layer, SLVT clock tree
     - GDS and a whole sign-off run
     - +47.7
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 28,390 cells; drop 0.504% VDD, over 0.4%
   * - L7, T12
     - 8e55928, 27c4a77
     - both levels, the partition's leaves by an LVT cluster buffer, top density 0.60
     - partition whole sign-off run; top to the flow's final timing
     - +74.4 / +20.5 (flow)
     - 0
     - +9.3 / +9.2 (FF)
     - 0
     - 0
     - partition drop 0.428%; top window 27.8 ps, 39,302 cells
   * - L8, T14
     - 1a59d16
     - both levels, release 1.1 candidate
     - partition whole sign-off run; top sign-off of timing, clocks, power and drop; flat timing of both
     - +67.0 / +23.8
     - 0
     - +9.7 / +10.1 (FF)
     - 0
     - not run on T14
     - partition drop VSS 0.413%; top 39,080 cells, 6,918 hold buffers, window 24.7 ps, ctl_clk 3.2 ps, 261.2 mW, IR 1.890%

   * - L9
     - 5a311f5
     - sbr_layer, trunk buffers within 8 um of a bank on LVT
     - GDS and whole sign-off runs (trial, then run C3)
     - +35.7
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 28,761 cells, 2,258 hold buffers; drop 0.310% VDD, 0.366% VSS; 54.27 mW; window 22.4 ps
   * - T15
     - 8396e28
     - sbr_top, clock balance and setup by the ECO on sign-off's parasitics
     - GDS and whole sign-off run (run C3)
     - +36.3
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 39,414 cells, 6,532 hold buffers; window 21.9 ps, ctl_clk 6.6 ps; 261.3 mW, IR 1.892%
   * - T16
     - 8396e28 with place_density 0.60
     - sbr_top, second layout of release 1.1
     - GDS; sign-off's slack and clocks checks
     - +29.8
     - 0
     - +8.9 (FF)
     - 0
     - not run
     - window 27.6 ps, ctl_clk 1.3 ps; clock slew 71.6 ps at TT over 60 ps at one ECO delay cell
   * - C3
     - c7a931e (flow of 8396e28)
     - both levels, release 1.1
     - clean checkout: make signoff (exit 0, both levels SIGNOFF PASS, own checks pass), make handoff, signoff run --release at each level
     - +35.7 / +36.3
     - 0
     - +9.8 / +6.0 (FF)
     - 0
     - 0
     - DEFs identical to L9 and T15; release runs SIGNOFF PASS at both levels (29 and 31 checks); 54.27 mW and 261.3 mW
   * - T17
     - dfd4146
     - sbr_top, layout fixes: sign-off's parasitics in the views, ECO clock cells bounded by slew, balance at SS and FF
     - GDS; sign-off's slack, clocks and electrical checks; flat timing
     - +29.5
     - 0
     - +8.5 (FF)
     - 0
     - not run
     - 41,532 cells, 8,182 hold buffers; window 16.8 ps; ctl_clk +4.6/-11.6 ps and partitions -19.2 ps at worst at SS/FF; clock slew 45.3 ps at TT
   * - T18
     - dfd4146 with TOP_PLACE_DENSITY=0.60
     - sbr_top, second layout of the fixes
     - ECO and final report (fails on the window); sign-off's slack, clocks and electrical checks; flat timing
     - +33.7
     - 0
     - +7.0 (FF)
     - 0
     - not run
     - window 27.4 ps over 22 ps; ctl_clk -0.5/-15.9 ps; partitions within 16 ps; clock slew 52.0 ps at TT
   * - G1
     - ab9e231
     - pattern generator on release 1.1's final netlists (T15 with four L9), stated and isolated protocols
     - 10,655 patterns, fault list with classes
     - 
     - 
     - 
     - 
     - 
     - test coverage 81.57% (isolated 79.93%), 877,147 collapsed faults, 125.0 ms of test
   * - G2
     - between ab9e231 and 1f9a5c0
     - pattern generator with shift windows and SAT, release 1.1's final netlists, stated protocol
     - 9,825 patterns, fault list with classes; good machine in the gate-level proof
     - 
     - 
     - 
     - 
     - 
     - test coverage 84.02%, AB 217, RE 9,338; capture-only form 3,833 strobes simulated X
   * - S12
     - dfd4146 (layouts L9 with new views and T17)
     - both levels, whole sign-off runs in the working build
     - signoff run of each level
     - +35.7 / +29.5
     - 0
     - +9.8 / +8.5 (FF)
     - 0
     - 0
     - L9 SIGNOFF PASS (29); T17 30 checks pass, record fails on cell area 5,735 against 5,608.3 um2; 261.47 mW, IR 1.8925%
   * - G3
     - 1f9a5c0
     - pattern generator as committed (compaction, finer latch rule), release 1.1's final netlists, stated protocol
     - 6,816 patterns, fault list with classes
     - 
     - 
     - 
     - 
     - 
     - test coverage 86.34%, fault coverage 83.09%, RE 31,488 (SAT), 80.0 ms of test
   * - G4
     - 0f27224
     - pattern generator with X for a flop under an uncertain clock edge, release 1.1's netlists, stated protocol
     - 6,781 patterns, fault list with classes; good machine in the gate-level proof
     - 
     - 
     - 
     - 
     - 
     - test coverage 86.31%, fault coverage 83.05%, 79.6 ms of test
   * - G5
     - 91e1e27
     - G4's engine crediting each fault to its first detecting pattern, release 1.1's netlists, stated protocol
     - G4's 6,781 patterns, fault list with the new credits; faulty machines on the first 300 patterns
     - 
     - 
     - 
     - 
     - 
     - classes as G4; sampled capture credits at median pattern 15 (G4: 6,760)
   * - G6a
     - 7085fbc
     - pattern generator with patterns of three captures through the macros and deferred tests, release 1.1's final netlists, stated protocol
     - 10,838 patterns (220 of three captures), fault list with classes
     - 
     - 
     - 
     - 
     - 
     - test coverage 94.31%, fault coverage 90.75%, AU 20, 127.1 ms of test, 74.7 min
   * - G6
     - 2e8eda2
     - as G6a, with each deferred test kept, release 1.1's final netlists, stated protocol
     - 11,284 patterns (199 of three captures), fault list with classes
     - 
     - 
     - 
     - 
     - 
     - test coverage 94.68%, fault coverage 91.11%, UD 44,702, 132.4 ms of test, 53.8 min
   * - T19
     - 4fe4eab
     - sbr_top, the ECO's late-register resizing bounded by 60 registers a pass instead of 600 s
     - final database in the working build
     - +29.5 (as T17)
     - 0
     - +8.5 (FF)
     - 0
     - not run
     - final DEF and netlist byte-identical to T17; passes of 26 and 19 registers
   * - C4
     - dd42d7d (flow of 4fe4eab)
     - both levels, release 1.2
     - clean checkout: make signoff (the top's run repeated after the out-of-memory killer ended it), make handoff, signoff run --release at each level
     - +35.7 / +29.5
     - 0
     - +9.8 / +8.5 (FF)
     - 0
     - 0
     - DEFs identical to L9 and T17; 41,532 top cells, 8,182 hold buffers; 261.47 mW, IR 1.8925%
   * - G7
     - dd42d7d
     - pattern generator as released (three captures, X under an uncertain clock edge, first-pattern credits), release 1.2's final netlists, stated protocol
     - 11,332 patterns (185 of three captures), fault list with classes; equal to make handoff's; good machine in both forms
     - 
     - 
     - 
     - 
     - 
     - test coverage 95.05%, fault coverage 91.39%, UD 41,521, 132.94 ms of test, 55.8 min
   * - G8
     - dd42d7d
     - as G7, isolated protocol
     - 11,314 patterns, fault list with classes
     - 
     - 
     - 
     - 
     - 
     - test coverage 93.35%, fault coverage 89.83%, 15,334 faults lost against G7
   * - L10
     - ebaf069
     - sbr_layer, mended RTL, release 1.2's flow
     - whole sign-off run in the working build
     - +61.2
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 24,459 cells synthesized, 29,135 placed; 54.33 mW; static drop 0.438% on VDD over the 0.4% share (fails), record fails on the new layout's figures
   * - L11
     - 6ee7754
     - sbr_layer, M5 straps every 2.7 um
     - whole sign-off record run in a working checkout of 0f0044d
     - +75.7
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; 29,640 placed cells; 54.45 mW; static drop 0.351% (VDD), 0.33% (VSS)
   * - T20
     - dd42d7d with the 50 um bump array
     - sbr_top, release 1.2's RTL
     - GDS; power and IR checks with a partial partition run
     - +31.2 (flow)
     - 0
     - +8.6 (FF, flow)
     - 0
     - 0
     - the IR figure (0.99%) counts the partitions at 0 mW and is no figure
   * - T21
     - ef64d4f
     - sbr_top, mended RTL on L10, release 1.2's floorplan
     - final database; final report stops the GDS; sign-off's power and IR checks
     - -21.7 (flow)
     - -25.8
     - +8.3 (FF, flow)
     - 0
     - 0
     - ifft2_ready to clockgate$_649/ENA; window 22.6 ps over 22; 263 mW, static drop 2.17% (VDD) and 2.00% (VSS) with 16 um pads; grid trials on its database v1 1.96%, v2 1.91% and 1.81%, v4 2.15%
   * - T22, T24
     - ef64d4f with ECO variants
     - sbr_top, ECO setup repair with cell moves (T22), with its last steps (T24)
     - ECO
     - -22.2 (ECO)
     - 
     - +8.3 (FF)
     - 
     - 
     - databases identical to T21's
   * - T23
     - ef64d4f with the pin-side skid buffers fenced in quarter bands
     - sbr_top
     - global route, stopped
     - -154.1 (global route)
     - 
     - 
     - 
     - 
     - layer-side to pin-side registers of port 2 -103 ps
   * - T25
     - 6ee7754
     - sbr_top on L11, release 1.2's floorplan
     - ECO
     - -4.6 (ECO)
     - 
     - +8.2 (FF)
     - 0
     - 0
     - port registers up to 60.6 ps after the mean
   * - T26
     - 6ee7754 with the handshake registers in the east region
     - sbr_top on L11
     - ECO
     - -76.4 (ECO)
     - 
     - +9.6 (FF)
     - 0
     - 0
     - -0.8 ps on global routes; port registers up to 64.7 ps after the mean
   * - T27
     - 0e8f56f
     - sbr_top on L11, pin-side skid buffers in the east region, 25 um pads
     - final database; final report stops the GDS
     - +6.1 (final report; +22.1 in the ECO)
     - 
     - +8.2 (FF)
     - 0
     - 0
     - port registers up to 84.4 ps after the mean (compact output registers under one clock gate each); clock-pin transition 79.5 ps at SS
   * - T28
     - 0e8f56f with clock gates of at most 32 registers in synthesis
     - sbr_top on L11
     - ECO
     - -15.0 (ECO)
     - 
     - +13.2 (SS)
     - 0
     - 0
     - port registers up to 93.3 ps after the mean; not adopted
   * - T29
     - 1c4296b
     - sbr_top on L11
     - final database
     - +30.8 (ECO)
     - 
     - +8.5 (FF)
     - 0
     - 0
     - port registers up to 117.2 ps after the mean: the tree kept its cells out of the readout pins' region and ran the east branch up and down the east side
   * - T30
     - 1c4296b with the readout pins' region removed before the tree
     - sbr_top on L11
     - final report
     - +34.1 (final report; sign-off slack +34.3)
     - 
     - +8.0 (FF)
     - 0
     - 0
     - port registers within 17.3 ps of the mean at SS, 14.7 ps at FF
   * - T30b
     - T30 with the region's neighbouring unnamed cells in the region
     - sbr_top on L11
     - ECO
     - +4.4 (ECO)
     - 
     - +7.9 (FF)
     - 0
     - 0
     - pass-through registers up to 63.7 ps after the mean; not adopted
   * - T31
     - d0b4aa9
     - sbr_top on L11
     - final report
     - +32.7 (final report)
     - 
     - +7.7 (FF)
     - 0
     - 0
     - port registers within 15.8 ps of the mean at SS, 20.0 ps at FF; the RTL with the writer's mend of record D4
   * - L12
     - 3ea6688
     - sbr_layer, M5 strap pairs from 1.8 um
     - sign-off record in run C6 (clean checkout)
     - +76.0 (sign-off)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 28 passed; 54.24 mW; static drop 0.302% on VDD; no M4 via pad within 40 nm of a bank's pin column
   * - T32
     - 3ea6688
     - sbr_top on L12
     - final report, in run C6 (clean checkout)
     - +32.6 (final report)
     - 
     - +8.7 (FF)
     - 0
     - 0
     - port registers within 14.0 ps of the mean at SS, 15.3 ps at FF; 8,403 hold buffers
   * - T33a
     - 5495153 (buffer in the ECO; reverted)
     - sbr_top on L12
     - final report
     - -73.2 (final report)
     - 
     - +5.7 (FF)
     - 0
     - 0
     - the buffered gated branch came 100 ps earlier than the hold repair had assumed
   * - T33
     - ee12e93
     - sbr_top on L12
     - sign-off record in run C7 (clean checkout)
     - +32.9 (sign-off)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - SIGNOFF PASS, 30 passed; port registers within 18.8 ps of the mean; 262.16 mW; 1.911% of drop; 7,963 hold buffers
   * - C8
     - 2a7f3a8
     - sbr_layer L12 and sbr_top T33, rebuilt byte-identical
     - release runs in make signoff, clean checkout; make handoff
     - +76.0 and +32.9 (sign-off)
     - 0
     - +8.3 and +6.0 (FF)
     - 0
     - 0
     - SIGNOFF PASS at both levels (29 and 31 passed), own checks passed, make signoff and make handoff exit 0; release 1.3

Records
-------

.. toctree::

   L1-partition-placement
   L2-write-queue-depth
   L3-partition-signoff
   L4-partition-rerun
   T2-top-signoff
   L5-partition-signoff
   T3-top-grid
   T8-top-closure
   C2-release
   partition-tree-trials
   hold-breakdown-1.0
   hold-breakdown-1.1
   clock-trees-1.0
   clock-trees-1.1
   T14-release-1.1
   T15-release-1.1
   T17-layout-fixes
   G1-test-patterns
   G2-test-patterns
   G4-test-patterns
   G6-test-patterns
   C4-release-1.2
   hold-breakdown-1.2
   test-proof-method
   mutants
   D1-cplane-tables
   D3-bist-select
   D4-writer-bubbles
   C5-release-1.3
   C6-release-1.3
   C8-release-1.3
   T21-release-1.3-layouts
