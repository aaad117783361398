D4: a table opening cost the U-plane three bubbles
==================================================

On the writer of commit 1c4296b, a C-plane packet that opened a table cost
the U-plane three bubbles, where the specification, section C-plane writer,
allows two for every packet. Release 1.2's writer (dd42d7d) cost two.

Since the mends of D1, a packet that would open a table is taken whole and
judged first, so it passes DECIDE twice in ``sbr_ingress_writer``: once
before WAIT_FREE and again after OPEN (and REPLAY for a range list), before
WRITE. Both cycles asserted ``desc_slot`` (``state == DECIDE &&
!range_request``), which gives the valid flops' read port to the writer and
holds every stage-1 lookup through ``desc_conflict`` in ``sbr_ingress``. The
first read was never used. For a well-formed packet the second decision
overwrites ``duplicate_seen``, and a malformed one goes from its first
decision straight to WRITE, where only ``drop_bad`` is formed.

``desc_slot`` now also requires ``!opening``. OPEN clears ``opening``, so the
second decision reads the cleared row as before. The states, their timing,
the busy counts, late and malformed packets and the held ranges are
unchanged.

Test
----

``tests/cplane_bubble_tb.sv`` resets the core for each trial and sets N to
8. Slot S (even) has a layer-0 section and slot S+1 a layer-1 section. All
four layers send the 14 markers of slot S and layers 0 to 2 those of slot
S+1, so table 0 is free and table 1 is held by layer 3. STATUS must read 2
and every counter 0. A layer-0 beat of section 60 without a descriptor is
then offered at every edge of a 300-cycle window, and one packet is sent
from edge 150: for slot S+1 (the held table) or for slot S+2 (which opens
table 0), of extension 0, 1 (one mask beat) or 2 (two ranges). The bench
counts the edges at which ``up_tvalid`` is high and ``up_tready`` low. It
expects 0 without a packet and at most 2 with one. A PRB of the packet's
section must then be read out at its address, CP_DUP and CP_BAD must be 0
and UP_NODESC must equal the stream's beats, so a packet that was dropped
or never taken fails.

The stream's rows get an extension-0 descriptor before the first reset. The
stage-2 prefetch reads a row's extension field whatever its valid flop
holds, and in the four-state simulator the macro model's unknown contents
made the range-list trials lose 3 and 5 beats through the range-list
table's urgency hold, which is not what the bench measures.

On the writer of 1c4296b, in Verilator and in the second simulator:

.. code-block:: text

   no packet: lost beats 0
   extension 0, slot S+1, table held: lost beats 1 (edges 153), last beat taken at edge 150
   extension 0, slot S+2, opens table 0: lost beats 3 (edges 153 156 157), last beat taken at edge 150
   ERROR: extension 0, slot S+2, opens table 0: 3 beats lost, at most 2 allowed
   extension 1, slot S+1, table held: lost beats 1 (edges 154), last beat taken at edge 151
   extension 1, slot S+2, opens table 0: lost beats 3 (edges 154 157 158), last beat taken at edge 151
   ERROR: extension 1, slot S+2, opens table 0: 3 beats lost, at most 2 allowed
   extension 2, slot S+1, table held: lost beats 1 (edges 157), last beat taken at edge 152
   extension 2, slot S+2, opens table 0: lost beats 3 (edges 155 175 176), last beat taken at edge 152
   ERROR: extension 2, slot S+2, opens table 0: 3 beats lost, at most 2 allowed
   BENCH FAIL: 3 errors

Edge 153 is the first decision, 156 the second and 157 the write. After the
mend:

.. code-block:: text

   extension 0, slot S+2, opens table 0: lost beats 2 (edges 156 157), last beat taken at edge 150
   extension 1, slot S+2, opens table 0: lost beats 2 (edges 157 158), last beat taken at edge 151
   extension 2, slot S+2, opens table 0: lost beats 2 (edges 175 176), last beat taken at edge 152
   BENCH PASS

.. list-table:: Beats lost in the window
   :header-rows: 1

   * - Packet
     - Release 1.2 (dd42d7d)
     - 1c4296b
     - Mended writer
   * - none
     - 0
     - 0
     - 0
   * - extension 0, slot S+1
     - 1
     - 1
     - 1
   * - extension 0, slot S+2, opens table 0
     - 2
     - 3
     - 2
   * - extension 1, slot S+1
     - 1
     - 1
     - 1
   * - extension 1, slot S+2, opens table 0
     - 2
     - 3
     - 2
   * - extension 2, slot S+1
     - 1
     - 1
     - 1
   * - extension 2, slot S+2, opens table 0
     - 2
     - 3
     - 2

A packet for slot S+1 loses one beat because its write cycle is on table 1
and the stream looks up table 0. Release 1.2's RTL was exported from
dd42d7d into a copy under ``build/`` and run with the same bench in
Verilator.

Runs
----

.. code-block:: text

   scripts/run_bench.sh "U-plane bubbles"
   scripts/run_bench.sh
   signoff run signoff/sbr_top.toml --only design,bench,coverage -j 6
   signoff run signoff/sbr_top.toml --only design,bench,mutants -j 6

``scripts/run_bench.sh`` on the mended RTL ended with ``58 passed, 0
failed`` in Verilator and the second simulator, the new bench included. The
C-plane to U-plane spacing bench prints the same table, line for line, on
the writer of 1c4296b and on the mended one, so the spacing rule of the
interface description still holds. Sign-off's design, bench and coverage
checks passed, with the new bench taken as an extra bench of the top (lines
99.5%, branches 98.5%, and 99.3% and 98.3% by the main bench alone). The
mutants check passed at 29 of 30 drawn (96.7%) and 20 of 20 in control
logic, with the same survivor in ``sbr_layer_bitmap`` as in D1.

``sbr_ingress`` was synthesized alone at SS with the flow's script, cell set
and settings, an ideal 941 ps clock and unconstrained ports, with both
writers.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1c4296b
     - Mended
   * - cells, registers
     - 12,528, 3,462
     - 12,681, 3,462
   * - worst slack by synthesis's layout estimate
     - +4.1 ps, the expansion stage
     - +2.1 ps, the writer's ``total``
   * - ``duplicate_seen`` by the same estimate
     - not among the four worst, so at least +5.1 ps
     - +2.6 ps, from ``state`` through ``desc_slot``

The new term sits on the select of the valid flops' read mux, which is on
the path to ``duplicate_seen`` and to the lookup's valid register. The cell
count moves with the mapping from run to run, as in D1.

Not checked: layout, sign-off timing, gate-level simulation and equivalence
of the changed top. The thinner estimate on ``duplicate_seen`` needs the
next layout to confirm. The bench's stream looks up table 0 only, so a
packet for the held slot is not measured against lookups of its own parity
(two bubbles by the rule). A stream on a row whose stale descriptor has
extension 2 prefetches at every beat and can hold a range-list packet's
entries until they take the table, each then holding stage 2 for one cycle.
The specification gives that hold apart from the two bubbles, and no case
measures it together with them. The reference model has no cycle timing,
so it has no bubble count to change.
