===========================
Biobio-SBR design review
===========================

The plan was reviewed before design by readers who had no part in it and had
only the requirements and the plan. They worked concrete cases through it
(areas and pin counts against the floorplan, budgets across the boundary and
the corners, the clock and power plans and the design's own hazards) and
reported only faults that they could show. Findings R1 to R15 come from that
review. A second review of the plan gave cases S1 to S6, each of which held
for the plan. Finding M1 is not from a review. It comes from the protocol
models of the partition's storage. Every fix below is in the specification.

The last column names the test or run that shows each fix. Every bench run
named there passes on the RTL and on the synthesized and final netlists in
the sign-off runs L5 and C2 (partition) and T9 (top, on layout T8), and the
protocol models (``make model``) find no error at queues of one and two
entries. The released top, layout T10, adds one clock buffer ahead of each
partition to T8, and C2's release run passes the bench on its synthesized
and final netlists. Where a finding is shown by a figure, the
row gives it with its run. Under R15 the port register window is met, with
the top's port registers within 26.3 ps of the mean clock arrival at the
slow corner on T10 (arrivals of sign-off's slack check) against 30 ps. The
balance of the levels is met too, since flat timing of T10 in run C2 puts
the partitions' mean arrival within 9.8 ps of the top's at the slow corner.
Layout T8 had 21.8 ps and 39.5 ps. Under R10 the faults of the off-chain
registers are now counted and classed by the pattern generator (run G7
on release 1.2's netlists: 68 registers, their collapsed pin faults DT 2,
TI 108, UU 94, BL 56, RE 13, AU 13 and UD 42).

Findings P1 to P5 come from a review, by reading, of the plan for the
production test of release 1.2. Findings V1 to V4 come from a review, by
reading, of release 1.3's changes to the C-plane writer's busy rule and
opening, and to the partition's storage under BIST select. The review
found the BIST select change to hold, with the select registered into the
ingress hold and each partition on one edge.

Recomputed and found to hold: the partition and top outlines, the pins per
edge, the strip and M7 capacity, the one-cycle bank read (under 500 of
941 ps), the latency, the BIST length (5,120 cycles of March C- against
20,000), the credit loop of the feed and the bit counts of beats,
descriptors and feeds.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 31 23

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Test or run
   * - R1
     - high
     - Layer 0 sends symbols 0 to 3 back to back. Symbol 3 writes buffer 1
       while symbol 1, finished but not yet read, still holds it, since only
       a buffer being read made the writer wait. The iFFT holding ready low
       across two short symbols does the same.
     - Each buffer has a write side and a read side. A PRB leaves the input
       buffer head only when the last pass of the read side has read past
       it, and a finished symbol whose readout has not started holds every
       PRB.
     - bench run ``buffers`` (four back-to-back symbols on one layer,
       ready low across two short symbols), ``murphi`` at three symbols in
       flight that take a buffer
   * - R2
     - high
     - A repeated PRB's copy set its written bit when it entered the
       queues, and the readout of the older symbol in that buffer then
       cleared it, so the copy symbol read zeros, or stale data where the
       older symbol had skipped the PRB.
     - The hand-over check and the bitmap update are made at the head,
       before the bit is set and before any quad is queued. Since S5 the
       copy is no longer written at all and has its own repeat bitmap.
     - bench run ``buffers`` (repetition with the readout running), against
       the reference model, and ``murphi``
   * - R3
     - high
     - With ready low, bank 2's queue fills with a copy that waits for the
       readout, and the readout then needs bank 2 while the full queue has
       priority. Nothing moves, credits stop and all four layers stall.
     - Waiting happens only at the head, so a queued write never waits for
       the readout and the full-queue priority always makes progress.
     - ``murphi`` deadlock check with queues of one and two
       (``pipeline_depth1``, ``pipeline_depth2``, ``messages_depth1`` and
       ``messages_depth2`` find no deadlock, and ``pipeline_r3`` gives this
       one under the old rule), and bench run ``backpressure`` with
       repetition and ready held low for 300 cycles at the start of a
       readout
   * - R4
     - high
     - The iFFT's ready reached the partition through two registers, so two
       more quads came after ready fell, and a two-entry skid buffer held
       only one of them.
     - Every valid/ready boundary has a two-entry skid buffer on its
       receiving side whose ready is a flop, and the sender uses that ready
       in the same cycle.
     - bench run ``backpressure`` (random and single-cycle ready drops on
       all four ports, every quad checked)
   * - R5
     - high
     - AXI4-Lite writes were acknowledged and lost while only ``rst_n`` was
       asserted and in the first cycles after it, since the configuration
       registers are in the core domain.
     - The slave holds its ready outputs low while the core is in reset and
       answers a transaction that it had accepted with SLVERR.
     - bench runs ``reset_core``, ``reset_ctl`` and ``reset_all`` (each
       reset alone during AXI4-Lite traffic, a write in every cycle after
       the release, read back)
   * - R6
     - medium
     - Mask expansion lost its place when the MAC interleaved packets of
       different layers, because one incremental state served all sections
       and the beat carried no index.
     - ``up_tuser`` carries the PRB's index in its section. The expansion
       state is kept per layer and re-derived from the section start when
       the index does not follow.
     - bench run ``workload`` (sections of two layers interleaved packet by
       packet, against the reference model)
   * - R7
     - medium
     - Section IDs are numbered per layer, so section 5 of layer 0 and of
       layer 1 shared a row and the second overwrote the first.
     - Rows are keyed by layer and the low six ID bits. A descriptor for a
       row already valid in the slot is dropped and counted in CP_DUP.
     - bench run ``errors`` (one ID on two layers in a slot, a duplicate on
       one layer)
   * - R8
     - medium
     - A layer with no section in a slot could not receive its
       end-of-symbol markers, which were steered through the section table,
       so its port went silent. The feed had no end or marker field.
     - The layer is in ``up_tuser``, markers are steered by it, and the
       feed carries end-of-symbol and marker flags.
     - bench run ``rank2`` (a rank-2 slot with 14 zero-filled symbols of
       819 quads on ``ifft2`` and ``ifft3``)
   * - R9
     - medium
     - A PRB address beyond 272 wrapped into the other buffer's rows, and a
       lookup of an empty row used a stale descriptor, so a bad section
       wrote into the other symbol.
     - A valid flop per row, cleared by reset and when the slot's table is
       opened. PRBs with no valid descriptor, beyond the allocation or at or
       above N are dropped and counted.
     - bench run ``errors`` (neighbouring symbols and drop counters
       checked)
   * - R10
     - medium
     - The TAP's registers were on the scan chains, but ``tck`` stops in
       the scan modes, so the chains through them passed nothing.
     - The TAP's registers stay off the chains. Their count, 60 flops with
       the asynchronous stages of the reset synchronizers, is given in the
       specification, section Scan. The faults on their pins are counted
       and classed by the fault simulation of the production patterns.
     - ``scan_shift`` through all 32 chains of T6's final netlist (run
       T7's checks), and the scan modes' timing at sign-off, where every
       register clock pin has a clock (runs L5 and T7); their faults'
       classes in run G1 (runs/G1-test-patterns.rst)
   * - R11
     - high
     - The repeated layer's copies into symbol t+1 waited for the readout
       of t-1, whose port is busy about 96% of the time. With 50-PRB
       packets in turn the shared ingress stalled about 200 cycles a symbol
       pair, falling to about 0.70 PRB a cycle and each port to about 0.86
       quad a cycle.
     - The plan ran three packet orders and held a storage change in
       reserve. The specification adopts it: a repeated symbol is stored
       once and read twice, so no copy waits for a readout (see S5). The
       protocol models show that copies written into the next buffer are
       also correct with the other fixes, so the change is for throughput
       alone.
     - bench run ``workload`` in the three packet orders and with the skip
       pattern of S5. In runs L5 and T7 the lowest port reads 0.9642 quad a
       cycle with PRBs interleaved, 0.9642 with 50-PRB packets in turn and
       0.9679 with whole symbols, and ``ingress_rate_peak`` is 0.9386.
   * - R12
     - medium
     - Offered at exactly 0.84, the best ingress reading is 820/976 =
       0.8402, and one lost cycle gives 0.8393, so the figure had no
       margin.
     - The workload has a burst phase with a saturating source, and
       ``ingress_rate_peak`` is the accepted rate over that burst.
     - bench run ``workload`` (``FIGURE ingress_rate_peak``), 0.9386 PRB a
       cycle in runs L5 and T7
   * - R13
     - medium
     - The banks alone draw 0.8 W/mm² over a partition, so the top's drop
       from bumps to partition pins is about 1.9% with one source point a
       bump, over a 1.6% share, while the partition's own drop is about
       0.15% against 0.8%.
     - The split is 2.0% for the top and 0.4% for the partition (2.4% at
       peak is 3% at 1.25 times peak). Bumps are given as pads with source
       points along the straps under them, and full-width M8 and M9 straps
       run under every bump. Since run T3 these are meshes of 1.7 um straps
       on M8 and M9.
     - ``ir`` at both levels on the burst's activity: 0.318% in the
       partition (run L5) and 1.915% at the top (run T9 on layout T8),
       against 0.4% and 2.0%. Run T2, with single straps under the bump
       rows, read 5.32% on VDD and 5.48% on VSS. The figures rest on the
       typical-only macro model and are estimates.
   * - R14
     - medium
     - Counting data bits gives about 7,200 flops a partition and 5,000 in
       the top, so at three queue entries a chain holds about 1,195 flops
       against the limit of 1,200.
     - The bank input registers are removed (each SRAM input is a
       multiplexer with a registered select), which saves 1,024 flops a
       partition and one cycle of latency. The repeat bitmaps of S5 take
       back 546, and flops are counted at every synthesis.
     - flop count of every synthesis (6,520 a partition at ``WQ_DEPTH`` 2
       in run L1, 7,680 at 3 in run L5), and ``scan_shift``, which counts
       each stitched chain. At ``WQ_DEPTH`` 3 the chains hold 1,171 to
       1,172 flops (run T7's checks on T6's netlist).
   * - R15
     - not a fault
     - The port budgets were said to be consumed by a 300 to 380 ps
       insertion delay, so that ``ul_out_`` would miss 470 ps.
     - None needed, since sign-off counts port budgets from the mean clock
       arrival at the port registers. Kept as rules: port registers within
       30 ps of the mean, the top's tree balanced to the partitions'
       insertion delay, flat timing on the boundary paths.
     - sign-off port budgets at both levels (runs L5, C2 and T9, and the
       slack check of C2 on T10), and ``flat_timing``, which passes in all
       five modes at both corners on T8 and on T10 (run C2). The
       partition's port registers lie within 12.6 ps of the mean (runs L5
       and C2) and the top's within 26.3 ps at the slow corner on T10
       (21.8 ps in run T9, 36.7 ps in run T6). In flat timing of T10 the
       partitions' mean clock arrival lies within 9.8 ps of the top's at
       the slow corner, where T8 had 39.5 ps, and ``ctl_clk`` within
       28.5 ps (targets check of run C2).
   * - S1
     - high
     - The chip powers up with ``trst_n`` low and ``tck`` never toggling.
       With synchronous reset the TAP keeps its power-up state, and MBIST
       control may hold BIST select at 1, so the wrappers take the BIST
       inputs and nothing is stored. The scan modes also stop ``tck``. Case
       analysis and a bench that runs ``tck`` both hide it.
     - The TAP state, instruction and MBIST control registers are cleared
       asynchronously by ``trst_n`` through the synchronizer's release
       output, without ``tck``. They are off the chains, so the lack of an
       asynchronous-clear scan flop does not matter.
     - bench run ``reset_all`` (``trst_n`` pulsed with ``tck`` stopped, then
       traffic) and bench run ``mbist``
   * - S2
     - high
     - The C-plane packet of layer 2's last section in symbol 4 is lost.
       The symbol's last PRB, carrying the end of symbol, is dropped with
       its flag, so symbol 4 never finishes. Symbol 6 waits at the head for
       its buffer forever, the credits run out and the shared ingress stops
       all four layers until reset.
     - A dropped beat that carries the end of symbol is sent to its
       partition as a marker, so the symbol finishes with zeros for the
       missing PRBs.
     - bench run ``errors`` (the packet of a layer's last section in a
       symbol left out)
   * - S3
     - high
     - Symbol 0 is being read from buffer 0 at PRB 100 and symbol 1 is
       finished in buffer 1. Symbol 2 has only PRBs 0 to 49, which pass the
       PRB check, and finishes while buffer 0 is still read, so it is lost
       when that readout ends. An empty symbol 3 passes its marker while
       symbol 1 is unread, and only one of the two is sent.
     - A beat that ends a symbol leaves the head only when its buffer's read
       side is empty, so one buffer never holds two finished symbols. The
       copy symbol, which takes no buffer, is exempt.
     - bench run ``buffers`` (short and empty symbols behind a slow
       readout), and ``murphi``
   * - S4
     - medium
     - ``ctl_rst_n`` falls just before the edge that loads an accepted
       write's valid and data flops for the crossing. The synchronizer's
       output falls at an arbitrary time, some flops load 0 and the valid
       flop loads 1, and the core writes a partly cleared value. Timing and
       RTL simulation do not see it, and ``rst_n`` disturbs the slave the
       same way.
     - Each synchronizer is followed by two plain flops on its clock, so
       that assertion is synchronous too, and the minimum reset lengths
       include them.
     - bench runs ``reset_core``, ``reset_ctl`` and ``reset_all`` (each
       reset at its minimum length in each cycle of a transfer between the
       clocks)
   * - S5
     - high
     - Layer 0 is repeated with PRBs 0 to 67 skipped and 50-PRB packets in
       turn. The copies of symbol t+2 wait for the readout of t+1, the first
       packet blocks the ingress until cycle 1155 and t+2 finishes at about
       1910, so the port sends 1638 quads in 1910 cycles, 0.86. An evenly
       spread skip gives about 0.93 and hides it.
     - A repeated symbol is stored once and read twice, the copy symbol
       taking no buffer. This skip pattern is added to the workload. Copies
       written into the next buffer would be correct too (see R11), so the
       change serves throughput.
     - bench run ``workload`` with this pattern, whose lowest port reads
       0.9711 quad a cycle in runs L5 and T7, and bench run ``buffers``
   * - S6
     - medium
     - Sections 5 and 69 of layer 0 in one slot both map to row 5. Section
       69's descriptor is dropped as a duplicate, but its PRBs find row 5
       valid and are written to section 5's addresses with no drop counted.
       The same happens when only section 69's packet is lost.
     - The row stores section ID bits 11 to 6, which are compared at
       lookup, and a mismatch counts as no valid descriptor.
     - bench run ``errors`` (IDs 5 and 69 on one layer in a slot, and
       section 69's packet alone)
   * - M1
     - high
     - PRB 0 of symbol 0 carries its end of symbol, symbol 1 is a marker,
       and PRB 0 of symbol 2 follows. Symbol 0's end leaves the head while
       its writes are still queued, so it is on neither side of buffer 0,
       whose read side is still empty. Symbol 2's PRB 0 passes the
       hand-over check in the cycle in which symbol 0 finishes, sets the
       written bit again and overwrites the quads that symbol 0 will read.
     - A symbol holds its buffer from the moment its end leaves the head,
       and its readout starts once its queued writes have drained. A PRB
       of the next symbol for that buffer waits until the last pass has
       read past it.
     - bench run ``buffers`` (this drain case), and ``murphi``
       (``pipeline_open_drain`` and ``messages_open_drain`` give the
       counterexample under the old rule)
   * - P1
     - high
     - A fault on a scan flop's scan input or scan enable, on the
       ``scan_en`` tree, a lockup latch or a buffer between ``QN`` and the
       next ``SI`` changes only what is shifted. A fault simulator that
       starts each capture from the loaded state never detects it, and
       counts it as untestable although a flush finds it.
     - The pattern set starts with a chain test, a flush through every
       chain, and the fault simulator simulates load and unload and
       credits the faults seen while shifting to it.
     - ``make atpg-circuits``: on the small circuits, the scan-enable and
       clock faults that exhaustive simulation detects only in the shift
       are credited to the flush or to a pattern's shift, and no fault
       class disagrees (run G2); the gate-level proof runs the faults
       credited to the chain test in the full-shift form
   * - P2
     - high
     - The SRAM wrappers' enables do not depend on ``scan_en``
       (``bist_mode ? bist_ce : ce``), so every shift edge reads or writes
       the macros at addresses set by the shifting flops. Patterns that
       expect a word or a read output known from before the load fail on
       silicon.
     - A macro's words and outputs are unknown after each load. A read
       counts only for a word written in the same pattern after its last
       shift, so the macros' shadow logic needs patterns that write in one
       capture and read in the next.
     - run G1 classed the macros' shadow logic AU (66,956 faults); run G7
       on release 1.2's netlists has 185 patterns of three captures
       (write, read, observe), no macro cause left in AU, and both forms
       of the gate-level good machine pass on its 11,332 patterns
       (capture-only 435,810,618 strobes, none failed), since the
       generator takes a flop under an unknown clock edge as X (run G4)
   * - P3
     - medium
     - Each faulty machine of the gate-level proof, shifted through the
       real chains, takes about 1,172 cycles a pattern over some 155,000
       cells. Unbudgeted, a run of 1,200 faults outlasts a session, and a
       stopped run starts again from the first fault.
     - Faults credited to a capture run in the capture-only form, the rate
       is measured on the scan shift check first, the process count is
       fitted to memory, and one result line is written per fault, so that
       a stopped run resumes.
     - runs/test-proof-method.rst, section Budget: rates measured on the
       scan shift check and on the first pattern set, one bench a fault,
       one result line a fault, a stopped run resumed past its 511 and 524
       judged faults
   * - P4
     - high
     - A sample drawn from all faults is mostly detected faults, and a pass
       rule on the detected share passes a generator that calls some
       undetectable faults detected, or never samples a fault that it
       calls tied or redundant.
     - The sample is drawn from the faults that the test coverage counts,
       with at least 200 more from those classed TI, UU, BL and RE. It
       passes only on agreement fault by fault: each DT fault fails at the
       pattern that it is credited to, and no other sampled fault fails.
     - ``make test-proof-faults`` on the first pattern set: 784 of 1,200
       sampled faults judged fault by fault, 8 disagreements listed; seven
       were causes in the bench or the first engine and are fixed, and one
       (fault 893258, credited one pattern late) is a generator defect
       still open. The whole sample has not run on release 1.2's set, so
       this row stays open (runs/test-proof-method.rst)
   * - P5
     - high
     - ``scan_en`` is held by case analysis in both scan modes, so no
       sign-off mode times its tree to the scan enables of the flops and
       clock gates. A slow branch would make the first capture edge, or the
       first shift edge after it, take the wrong input unseen.
     - Flat timing times ``scan_en`` from the port to every scan enable at
       SS and FF with that case analysis removed, against the change time
       that the protocol gives, and fails outside the setup and hold
       window of the edges on either side.
     - flat timing's ``scan_enable`` mode on release 1.2 (run C4): all
       42,804 scan enables, setup +1,951.6 ps and hold +4,099.1 ps at SS,
       +3,899.8 and +4,048.0 ps at FF (release 1.1: +2187.1 and +4115.7 ps
       at SS); ``make scan-enable-fails`` fails a change at 9.99 ns
   * - V1
     - high
     - Table 0 opens for slot 10. Slots 12 to 24 have no sections, so each
       layer ends eight slots of the parity before slot 26's packet. A
       count of ends that saturates at 7 loses one, and from then on the
       table opens each slot of the parity one slot late. A cell without
       downlink traffic for a few dozen slots does this.
     - When every layer has ended the held slot and the next slot of its
       parity, that slot had no packet: the four counts drop by one and
       the recorded slot moves on by one slot of the parity, also before
       the parity's first opening. The counts then bound only how far the
       layers drift apart.
     - C-plane table bench ``cplane_empty_run`` (20 empty slots of one
       parity, C-plane half a slot ahead): hangs on release 1.3's first
       mend, passes now (runs/D1-cplane-tables.rst)
   * - V2
     - medium
     - Layer 0 runs a slot ahead of layer 3. Slot 12's packet for section
       1 waits for table 0, which layer 3 still holds for slot 10, and
       layer 0's PRBs of slot 12 find slot 10's row for section 1 and are
       written at its addresses, with no drop counted.
     - A lookup hits only while its layer's count for the beat's parity is
       0, that is, while the layer is inside the slot that the table holds.
       Other PRBs are dropped as UP_NODESC.
     - C-plane table bench ``cplane_layer_ahead``: 674 errors on the first
       mend, UP_NODESC 224 and a pass now
   * - V3
     - medium
     - A late, well-formed packet for slot 10 while table 0 holds slot 12
       counts as an opening 127 slots of the parity on, clears slot 12's
       rows and stalls both parities for many slots.
     - A packet whose slot lies 64 or more slots of its parity behind the
       held one, or that names the held slot after every layer has ended
       it, is late: it is dropped and counted in CP_BAD and opens nothing.
     - C-plane table bench ``cplane_late_packet``: hangs on the first mend,
       CP_BAD 2 and then 4 and a pass now
   * - V4
     - low
     - Under U-plane prefetch on every cycle, the held ranges of a
       range-list packet that opens a table each wait up to 15 cycles for
       the table's port, so its descriptor comes later than the fixed edge
       that the source rule gave.
     - The source rule adds one edge for each cycle that a held range
       waits, as it does for other packets.
     - documents only; not measured under contention
