D1: C-plane tables that stayed busy for good
============================================

Release 1.2 (dd42d7d) had two faults in the C-plane writer
(``sbr_ingress_writer``), each of which stops the C-plane until ``rst_n``.

An end passed before the opening was lost. The busy rule kept one end flag
for each layer and parity, and the opening of a table cleared its four
flags. A layer with no section in a slot may send its 14 markers before the
slot's first C-plane packet, and its end of symbol 13 was then forgotten
when that packet opened the table. The table stayed busy, and the next
slot of the parity waited at its header for good
(``cplane_early_end``: STATUS read 1 after every layer had ended slot S, and
slot S+2's first header was never taken). Each layer and parity now keeps a
4-bit count, up for each end of symbol 13 and down by the number of slots of
the parity that an opening moves the table on. The table is busy while some
count is below 1. The U-plane carries only the parity, so the step is taken
from the C-plane's slot numbers. This is why the interface now states that
slot numbers count up by one, empty slots included, and gives the counts'
limits.

A malformed packet could open a table, or wait for one. The opening was
decided from the header's slot field alone, and every opening header waited
in the port register until its table was free. A malformed header with a
stray slot number (S+100) either opened table 0 and cleared its flags, so
that slot S+2 then waited for ends that had already passed
(``cplane_bad_slot_a``), or waited for a table that only the packets
behind it could free (``cplane_bad_slot_b``). A packet that would open a
table is now taken whole and judged first. A malformed one is dropped at
its last beat without opening or waiting, and a well-formed one waits in
the writer, opens the table and is then written. The ranges of a
range-list packet that opens a table are held in the writer (15 entries of
start and count, as a shift register read at one end) and written after the
opening. The old slot therefore reads its own ranges to its end
(``cplane_range_open``).

The reference model got both rules. It also treated an RBG mask of zero as
an empty allocation, where the specification's Drops section has it
malformed, and now agrees with the specification and the RTL there. The
locked cases regenerate byte for byte unchanged.

Tests
-----

The cases are new files under ``tests/cases`` (``cplane_*``), written by
the generator from the model. They run in the new bench
``tests/cplane_tb.sv``, which fails a packet that is not taken within
30,000 cycles. The RTL of release 1.2 was taken from dd42d7d into a copy
outside the worktree. Both were run in Verilator with the same bench and
case files.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Release 1.2
     - Mended writer
   * - ``cplane_early_end``
     - ``STATUS is 1, expected 0`` (cycle 27,315), then ``C-plane hang: 4 of
       6 packets taken after 30000 cycles, cp_tready 0``, 14 symbols of
       layer 3 missing, ``BENCH FAIL: 4 errors``
     - 3 checks, 168 symbols, ``BENCH PASS`` at 57,445 cycles
   * - ``cplane_bad_slot_a``
     - ``STATUS is 1, expected 0``, then ``C-plane hang: 5 of 7 packets
       taken``, ``BENCH FAIL: 7 errors``
     - CP_BAD 1, 168 symbols, ``BENCH PASS``
   * - ``cplane_bad_slot_b``
     - ``C-plane hang: 3 of 5 packets taken``, 7 of 14 symbols a port,
       ``BENCH FAIL: 6 errors``
     - CP_BAD 1, 56 symbols, ``BENCH PASS``
   * - ``cplane_bad_late``
     - ``C-plane hang: 3 of 12 packets taken``, ``BENCH FAIL: 6 errors``
     - CP_BAD 7, 112 symbols, ``BENCH PASS``
   * - ``cplane_empty_slot``
     - ``BENCH PASS``
     - ``BENCH PASS``
   * - ``cplane_range_open``
     - ``BENCH PASS``
     - ``BENCH PASS``

The last two cases guard the new mechanism and pass on both. Release 1.2
waits at the header, so it never writes ranges early and never steps over
an empty slot. On the mended RTL, ``make bench`` ends with ``40 passed, 0
failed`` (the model, the cases against their generator, and every bench run
in Verilator and in the second simulator), and sign-off's design and bench
checks pass (``bench 17 of 17 items passed``). Sign-off runs the new bench
only in its coverage and mutants, which were not run here.

Size and timing
---------------

``sbr_ingress`` was synthesized alone at SS with the flow's cell set and
settings, ideal clocks and zero delay at its ports, before and after. The
top as a whole was not synthesized, because its build needs the partition's
views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Mended
   * - cells
     - 11,035
     - 12,079
   * - registers
     - 3,147
     - 3,459
   * - slack at 941 ps by synthesis's layout estimate
     - +9 ps
     - +5 ps, latest path in the expansion stage
   * - worst writer path (ideal wires)
     - -49 ps, ``lookup_hit``
     - +2.6 ps, ``total``

The held ranges account for 270 of the 312 new registers and the end counts
for 32, in place of 8 end flags. The growth is 1,044 cells, about 2.5% of
the top's 41,532 placed cells on T17, which were already over the target.
The held ranges are read at one end of a shift register, since a 15:1 read
mux cost more cells. The negated step is registered in the cycle before the
opening, and the replay select is a flop of its own, because both had put
the writer's paths at or below zero slack before. The decision cycle's
select is unchanged, so an opening packet's judging cycle holds U-plane
lookups as a decision cycle does.

Not checked
-----------

The top was not rebuilt through layout, so its placed cell count and
sign-off timing are not known for the mended writer. The specification's
table of the top's registers (runs T2 to T8) is not updated. Coverage and
mutants were not run. The counts' limits (six slots of a parity ahead,
seven empty slots in a row) are stated but have no case that crosses them.

Empty runs, a layer ahead and late packets
------------------------------------------

The busy rule above had three faults of its own.

A run of slots without sections overflowed the end counts. The counts
saturate at 7, so a run of seven or more empty slots of a parity after the
held one lost ends, and the next opening's step took the counts below
what had passed. The table then waited for an end that had already gone
by, and the slot after the run stopped the C-plane (``cplane_empty_run``:
twenty empty slots of parity 0, C-plane half a slot ahead). The writer now
normalises the counts. Once every layer's count of a parity is 2 or more,
every layer has ended the recorded slot and the next one of its parity,
which therefore had no packet. The writer takes one from the four counts
and moves the recorded slot on by one slot of the parity. This is a
registered pulse, at most every second cycle, held off while a packet of
that parity is in its decision, waiting or opening cycle so that it never
meets an opening's step. It applies to a parity not yet opened as well,
from its first slot. The counter now bounds only how far the layers are
apart and how far one opening moves the table, and the source rule of at
most seven empty slots is gone.

A layer one slot ahead met the old slot's descriptors. The stage-2 check
took the valid flop, the upper ID bits and the symbol range, so a layer
that had ended the held slot and sent the next slot's PRBs, while its
packet waited for a layer behind, had them written at the held slot's
allocation with no drop counted (``cplane_layer_ahead``). A lookup now
hits only while its layer's count for the beat's parity is 0. The flag is
read in stage 1 from the count registers, registered beside the valid flop
and ANDed after the two flops, so the 512:1 read is as before. An end of
symbol 13 is counted at the edge after its beat enters the feed register,
and a layer's next slot of the same parity comes a whole slot of the other
parity later, so the registered count is never stale for it.

A late packet opened a table. A well-formed packet for a slot behind the
held one had a step of 127, clamped to 15, cleared the held slot's valid
flops and took the counts to -8, which stopped both parities
(``cplane_late_packet``). A packet whose step is 64 or more, or whose slot
is the recorded one when every layer has ended it, is now late. It is
judged at its header and dropped in CP_BAD like a malformed packet, since
it cannot be written to any table. With normalisation, a packet for a slot
that every layer ended without an opening is late either way: its slot is
the recorded one, or behind it. A packet for the slot that the
normalisation moved on to carries the recorded slot number, not one behind
it, which is why the second condition is there.

The interface's spacing rule for a range-list packet that opens a table
now adds one edge for each cycle that a held range waits for the table.
The stage-2 prefetch is still made for a beat without a valid descriptor.

The reference model got the three rules first. The locked cases
regenerate byte for byte unchanged, and the model's self-test has a run of
twenty empty slots, two late packets and a layer ahead.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Writer of 38a4199
     - Mended writer
   * - ``cplane_empty_run``
     - ``C-plane hang: 33 of 34 packets taken after 30000 cycles,
       cp_tready 0`` (cycle 119,089), 609 of 658 symbols a port,
       ``BENCH FAIL: 6 errors``
     - 1 check, 2,632 symbols, ``BENCH PASS`` at 98,943 cycles
   * - ``cplane_layer_ahead``
     - layer 0's slot S+2 PRBs read out at slot S's addresses (port 0
       symbol 28 on), ``up_nodesc=0`` where 224 is expected,
       ``BENCH FAIL: 674 errors``
     - UP_NODESC 224, 280 symbols, ``BENCH PASS`` at 21,787 cycles
   * - ``cplane_late_packet``
     - ``C-plane hang: 15 of 17 packets taken after 30000 cycles,
       cp_tready 0`` (cycle 34,772), 35 of 126 symbols a port,
       ``BENCH FAIL: 6 errors``
     - CP_BAD 2 then 4, 504 symbols, ``BENCH PASS`` at 28,979 cycles

The six earlier ``cplane_*`` cases pass on the mended writer. The cases
run at N = 48 to keep the bench short.

On the mended RTL, ``scripts/run_bench.sh`` ends with ``56 passed, 0
failed``, the three new cases included in Verilator and in the second
simulator. Sign-off's lock, design, bench, coverage and mutants checks pass
(``bench 17 of 17 items passed``, lines 99.3%, branches 98.3%, mutants all
96.7% with 29 of 30 caught, control 100% with 20 of 20 caught). The one
survivor is in ``sbr_layer_bitmap``, outside the writer. ``signoff lock``
passes. The nine C-plane cases take 19.5 s of Verilator time, and the
whole bench about 36 s.

``sbr_ingress`` was synthesized alone at SS with the flow's cell set and
settings, ideal clocks and unconstrained ports, with the writer of
38a4199 and with the mended one. These constraints differ from the
earlier table's, so its figures are not comparable with these.

.. list-table::
   :header-rows: 1

   * - Figure
     - 38a4199
     - Mended
   * - cells
     - 12,250
     - 12,478
   * - registers
     - 3,459
     - 3,462
   * - slack at 941 ps by synthesis's layout estimate
     - +2.7 ps, the writer's ``duplicate_seen``
     - +5.2 ps, the expansion stage; ``duplicate_seen`` +6.0 ps
   * - worst slack before repair (wires by fan-out)
     - -54.7 ps, ``u_feed.credit_ok``
     - -231.0 ps, clock-gate enables of the stall from ``u_feed``'s stage 5

The three new registers are the two normalisation pulses and the lookup's
count flag. The 228 cells are the late check's subtraction, the two
7-bit incrementers of the recorded slots and the count flag's 8:1 select.
The worst path before repair is in the stall chain, not in the writer,
and is unbuffered there (a NOR2 driving 52 loads); its size moves with the
netlist's structure from run to run.

Not checked, for this part: the top was not rebuilt through layout, so its
placed cell count and sign-off timing are unknown, and the stall chain's
path was not looked at after repair. A normalisation that falls between a
packet's header and its opening judges the packet on the old recorded
slot. This opens the slot with a step of 0 and is harmless by reasoning,
but no case makes it. The nine-slot limit of one opening's step and the
seven-slot limit before the first packet are stated and have no case that
crosses them. A packet for the held slot after every layer has ended it
was written before and is now counted in CP_BAD, and no locked case has
one. The stage-2 prefetch is not gated on a valid descriptor. Equivalence
and gate-level simulation were not run.
