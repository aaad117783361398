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
