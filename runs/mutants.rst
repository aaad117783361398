Surviving mutants of the sign-off runs L5 and T6
================================================

Sign-off's mutants check passed at both levels in L5 and T6 (partition 28
of 30 and 19 of 20 in control logic, top 29 of 30 and 20 of 20), with four
survivors. One is now caught by a bench run, and the other three are proved
to change nothing at the ports. Sign-off still counts those three as
survivors, because its own equivalence proof stops within a minute and
puts no rule on the test and reset pins.

.. list-table::
   :header-rows: 1

   * - Run, number
     - Change
     - Outcome
   * - L5, 33
     - ``sbr_layer_write_queue.sv:74``: ``entry_valid[0]`` stuck at 0 in
       the ``holds_buffer`` term for buffer 1 of queue 3
     - caught by bench run ``buffers`` (a write behind a read of its bank)
   * - L5, 32
     - ``sbr_layer_write_queue.sv:67``: ``pop`` stuck at 1 in
       ``room = !entry_valid[DEPTH-1] || pop`` of queue 0
     - equivalent for every input: proof ``queue_room``
   * - L5, 105 (control)
     - ``sbr_layer_bitmap.sv:28``: the reset's hold on the set of
       ``written[0][224]`` stuck inactive
     - equivalent while ``test_mode`` is static, a reset lasts two
       cycles or more and no beat comes between BIST select and the next
       core reset: proof ``bitmap_reset``, task ``written224``
   * - T6, 23
     - the same for ``repeated[0][233]`` of ``u_layer1``
     - the same proof, task ``repeated233``
   * - L5, 6
     - set aside by sign-off itself (the reset of ``bist_mode_q``)
     -
   * - C6 (L12), 6
     - the reset of ``bist_mode_q`` stuck inactive, which release 1.3's
       storage reset brings to the ports
     - equivalent while ``bist_mode`` is 0 in the last cycle of the
       partition's reset, as the top drives it: proof
       ``bist_select_reset`` (section Release 1.3 below)

Mutant 33: a readout that starts a cycle early
----------------------------------------------

Without entry 0 of queue 3, buffer 1 counts as drained while that queue
still holds its last write. That happens when reads of bank 3 held that
queue back, for example when the last quad of buffer 0, which lies in bank
3 when N mod 8 is 4, is read in the cycle of the write. If the readout is
waiting for buffer 1 then, it starts a cycle early. The bank read comes
at least three cycles after the start, when the write has long reached the
bank, so data and order at the port stay the same and only the start
moves. A bounded cover on the partition (SBY,
outside the repository) found the case with N = 4 and the specification's
input rules. The bench checked data and order, never the start cycle.

The bench run ``buffers`` now ends, after a core reset, with a sweep on
layer 0 at N = 12. Each pair of one-PRB symbols goes into an idle
partition. A is PRB 11, whose quad 35 is read last from bank 3 of buffer 0,
or PRB 10, read from banks 6, 7 and 0. B is PRB 5, with a write to bank 3
of buffer 1, and its beat follows A's by 33 to 43 cycles. At one offset B's
write meets the read of quad 35 and waits a cycle, so B is read a cycle
later than after PRB 10. The new ``gaps`` item checks exactly that: equal
gaps at the port from A's last quad to B's first, but one cycle more at a
single offset. The run prints::

  port 0 gaps with a read of the bank and without: 4/4 4/4 4/4 4/4 4/4 6/5 6/6 7/7 8/8 9/9 10/10

With mutant 33 the sixth pair reads 5/5 and the run fails with
``port 0: 0 offsets where B's write waited for A's read, expected 1``.
Both simulators give the same gaps. The window of offsets is set around
the one at which the write meets the read on this RTL (38 cycles). A change
of the ingress or readout latency moves that offset, and the check then
fails on 0 offsets until the window is moved.

Mutant 32: a queue that is full and not written
-----------------------------------------------

``room`` differs from the original only when the queue is full and does
not write its head, that is when the readout reads its bank in that cycle.
The readout never issues a read to a bank whose queue is full or that it
read in the cycle before, and a queue gains at most one entry in a cycle
in which it also writes its head, so a full queue is never read. The ports
cannot reach the state, and no test can catch the mutant.

``tests/formal/queue_room.sby`` (task ``prove``) checks this on the whole
partition, every input free (``test_mode`` and the resets included), every
register unknown at the start, the partition reset in the first two cycles
and the banks' read data free. In every queue it asserts ``room``, that a
full queue is not read, and that entries fill from entry 0 up. Abc pdr
closes it in 12 seconds. Task ``never_full`` asserts instead that no queue
ever fills, and gets a counterexample at step 24, so the queues do fill in
the proof.

Mutants 105 and 23: a set in the first cycle of a reset
-------------------------------------------------------

These are not lost resets. The mutated net is the reset's hold on the set
of one bit, so in the first cycle of a reset, while the input buffer's head
is still valid, a PRB at the head can set that bit. The next cycle of reset
clears it again, and by then the head is empty. With ``test_mode`` at 0
the partition's reset synchronizer holds its logic in reset for at least
two cycles after any pulse. With ``test_mode`` at 1 the pin goes straight
through, so only a one-cycle pulse on ``rst_n`` in test mode keeps the
bit. The specification asks for 16 cycles.

A reset in mid-symbol therefore cannot catch these mutants, but the test
was written as asked. Bench run ``reset_core`` now ends with a core reset
after every layer has written all 273 PRBs with the repetition flag into
buffer 0 and sent no end. A repeated one-PRB symbol in that buffer must
then read zeros elsewhere in both passes, against the bench model and the
reference model's streams. It passes, and fails on a copy of the RTL whose
bitmaps are cleared only by the first reset (tried outside the repository).

``tests/formal/bitmap_reset.sby`` puts a second bitmap, with the mutation,
beside the partition's own and drives it with the same signals. Nothing
else reads a bitmap, so if both give the same ``look_bit`` in every cycle,
the mutant partition follows the original cycle for cycle, and at the top
the same holds for ``u_layer1``, whose reset and test pins are the top's.
The harness keeps ``test_mode`` static and every reset pulse at two cycles
or more, and otherwise leaves the inputs free, with every register unknown
at the start. Helper invariants state where the bitmaps may differ and how
the reset synchronizer carries a reset into the next cycle. Abc pdr proves
the 15 assertions of each task in about 2.5 minutes (6 minutes for
``repeated233`` beside a whole sign-off run).
Task ``one_cycle_reset`` drops the pulse rule and gets a counterexample at
step 6: with ``test_mode`` at 1, PRB 224 of buffer 0 at the head and a
one-cycle reset, the mutant's bit stays set.

Release 1.3: the storage reset by BIST select
---------------------------------------------

Since release 1.3 the bitmaps, like the rest of the partition's storage,
take ``store_rst_n``, which is low while the registered BIST select
(``bist_mode_q``) is 1. A select that lasts a single cycle is a storage
reset of a single cycle, whatever the reset pins do: with PRB 224 of
buffer 0 at the head in that cycle, mutant 105 keeps its bit set, and the
proofs of the earlier harness failed at their helper invariant that a
differing bit lives only in a reset cycle (step 5). The top's select can
pulse for one cycle at a partition, since ``trst_n`` may clear MBIST_CTRL
at any time after its Update-DR.

No test at the ports can kill the two mutants: the interface description
(Where requests meet, BIST select set during traffic and BIST select
cleared during a run) says that the traffic in flight is lost and that
the core must be reset before traffic, and a core reset of two cycles or
more clears the mutant's bit, with the input buffer, the hand-over and the
readout empty until then. The harness therefore takes that rule as its
third parameter, ``BIST_RESET_RULE``: once the registered select has been
1, no beat arrives after it falls until a core reset reaches the
partition's logic (beats while it is 1 are discarded and stay allowed).
That the top forwards no beat over that time rests on the source rule and
on the top clearing its ingress and credit counters with the select; no
proof at the top shows it.
The helper invariant now reads that a differing bit lives only in a reset
cycle or after a select with no core reset since, and three more state
that the input buffer, the hand-over and the readout stay as their reset
left them over that time. Abc pdr proves every assertion of
``written224`` in 292 s and of ``repeated233`` in 247 s (commit d68ca21,
the two side by side beside a flat timing run). Without the three new
invariants neither task had closed after 26 minutes, when they were
stopped. Task ``traffic_after_bist`` drops the BIST rule and gets a
counterexample at step 5 in 34 s (``make formal-fails`` at commit
1fdc35c): a beat taken after a one-cycle select, before any core reset,
takes the input register out of its reset state, against the invariant
that the rule carries. With the earlier invariants
alone it failed at step 7, where such a beat reached the input buffer's
head with the mutant's bit differing. ``queue_room``'s bad input took
30.5 minutes to its counterexample (step 23) in the same call.

Sign-off's mutant draw on release 1.3's partition (run C6) has a new
survivor beside 32 and 105: mutant 6, the core reset's hold on
``bist_mode_q`` stuck inactive, so that the register follows the pin
through a reset. It changes the ports only when ``bist_mode`` is 1 at the
partition in the last cycle of its reset: the partition then skips the
single cycle of registered select 0 that otherwise follows the reset, in
which it returns one credit pulse and holds its BIST engine in reset. The
top never drives that: the partitions' ``bist_mode`` is the BIST control's
select register, which the top's core reset clears. That reset and each
partition's come from the same pin through synchronizers of the same kind,
whose releases come within one edge of each other (only the first release
stage can resolve late), and the select register loads the select only at
the edge after its own release, so the pin is 0 in the partition's last
reset cycle either way. The interface description now states this as
the pin's rule (``bist_mode``, Partition ports), so no test at the ports
can kill the mutant, and a proof shows that it changes nothing under the
rule.

``tests/formal/bist_select_reset.sby`` binds a shadow register, the
mutant's ``bist_mode_q``, beside the partition's own, with every input
free but for the rule. It asserts that out of reset the two agree, and
that in a reset cycle in which they differ every reader of the select
gives the same result either way: the storage and the BIST engine are in
reset, the readout's pass is cleared and its register loads nothing, and
neither side of any bank's select mux asks for an access, so no bank
changes (the macro's contents and read data move only with its enable,
which the proof's free read data do not model). Abc pdr proves it in 18 s
(task ``prove``), a cover task reaches a differing cycle with the pin at
1 (``reach``, step 3), and task ``no_release_rule`` drops the rule and
fails at step 3, where the selects differ out of reset.

The proofs run with ``make formal`` (part of ``make checks``) and their bad
inputs with ``make formal-fails``::

  SBY [build/formal/queue_room_prove] DONE (PASS, rc=0)
  SBY [build/formal/bitmap_written224] DONE (PASS, rc=0)
  SBY [build/formal/bitmap_repeated233] DONE (PASS, rc=0)
  SBY [build/formal/bist_select_prove] DONE (PASS, rc=0)
  SBY [build/formal/bist_select_reach] DONE (PASS, rc=0)
  formal-fails: the check rejected the bad input, as it must (log build/formal/queue_never_full.txt)
  formal-fails: the check rejected the bad input, as it must (log build/formal/one_cycle_reset.txt)
  formal-fails: the check rejected the bad input, as it must (log build/formal/traffic_after_bist.txt)
  formal-fails: the check rejected the bad input, as it must (log build/formal/no_release_rule.txt)

Mutant-check runs at commit b5cb745
-----------------------------------

``signoff run signoff/sbr_layer.toml --only design,bench,coverage,mutants
--out build/so_layer`` and the same for ``signoff/sbr_top.toml`` with
``--out build/so_top`` drew the same mutants as L5 and T6 (numbers, places
and changes alike in ``mutants.csv``)::

  sbr_layer (build/so_layer):
  PASS  bench        15 of 15 items passed, 58 s
  PASS  coverage     3 of 3 items passed, 62 s
  PASS  mutants      2 of 2 items passed, 306 s
          note: survivor 32 (all): rtl/sbr_layer_write_queue.sv:67: g_queue[0].u_queue.pop stuck at 1 ...
          note: survivor 105 (control): rtl/sbr_layer_bitmap.sv:28: g_queue[0].u_queue.rst_n stuck at 1 ...
  SIGNOFF PARTIAL sbr_layer (not signed off): 4 passed
  mutants.csv: 33,all,caught,test=buffers,"rtl/sbr_layer_write_queue.sv:74: ..."

  sbr_top (build/so_top):
  PASS  bench        17 of 17 items passed, 55 s
  PASS  coverage     3 of 3 items passed, 66 s
  PASS  mutants      2 of 2 items passed, 715 s
          note: survivor 23 (all): rtl/sbr_layer_bitmap.sv:28: u_layer1.g_queue[0].u_queue.rst_n stuck at 1 ...
  SIGNOFF PARTIAL sbr_top (not signed off): 4 passed

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All
     - Control
     - Survivors
   * - partition
     - L5
     - 28 of 30
     - 19 of 20
     - 32, 33, 105
   * - partition
     - ``build/so_layer``
     - 29 of 30
     - 19 of 20
     - 32, 105 (proved)
   * - top
     - T6, T7
     - 29 of 30
     - 20 of 20
     - 23
   * - top
     - ``build/so_top``
     - 29 of 30
     - 20 of 20
     - 23 (proved)

Coverage did not drop: the partition stays at 100% of lines and 98.17% of
branches, the top at 100% and 98.91%. The two runs add 4,100 cycles
(``buffers``, 17,943 to 22,082) and 3,400 cycles (``reset_core``, 16,048 to
19,430), a few tenths of a second each in Verilator. Another whole
sign-off run shared the machine with the two runs above, so the same
checks were run again side by side with those of commit 8ad3e60 (an
archive of it under the build folder), with the same cores each. The check
times did not change measurably:

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - 8ad3e60
     - b5cb745
   * - partition
     - bench
     - 78 s
     - 79 s
   * - partition
     - mutants
     - 316 s
     - 304 s
   * - top
     - bench
     - 34 s
     - 34 s
   * - top
     - mutants
     - 607 s
     - 606 s

The gatesim check (``--only gatesim``) also passes with the new runs on the
synthesized and final netlists, 24 of 24 items at each level
(``build/so_layer_gatesim``, 289 s, and ``build/so_top_gatesim``, 186 s).

Not checked: the proofs cover the partition's RTL and not the netlists,
and sign-off's own proofs, which cannot be given the pin rules from here,
still report the three as survivors. No bench run resets the core for a
single cycle in test mode, since the specification gives no outcome there.

The AW channel's count of lost requests
---------------------------------------

The fault ``sbr_axil_slave.sv:221`` with ``aw_valid || !aw_pop`` in place
of ``aw_valid && !aw_pop`` (``tests/faults/aw_cleared.patch``) acts only
while the AW skid buffer is in reset, that is while the core is in reset
or the channel has lost requests to answer. It then counts a lost request
in every ``ctl_clk`` cycle in which the buffer's output is empty and no
write starts, so the channel's two-bit count runs round during a core
reset, and the buffer, which stays in reset while that count is not 0,
leaves it only when the count is back at 0. ``s_axil_awready`` therefore
rises 0 to 3 ``ctl_clk`` edges after ``s_axil_wready`` and
``s_axil_arready``, by the number of edges at which the slave saw the core
in reset, modulo 4. The interface description (Resets at the ports) has
the three readies rise at the first ``ctl_clk`` edge at which the core is
out of reset and the channel's lost requests are answered. A master that
holds valid until ready, as AXI4-Lite allows and as every bench master
does, sees the same responses and register values, so only the edge at
which the readies rise shows the fault.

Read from the RTL and not simulated: a request that the reset really
clears is counted in the same running count, and if the slave is still
waiting for the master to take an earlier response when that count
returns to 0, the lost write is never answered.

The main bench is locked by the specification, so the check is a bench of
its own, ``tests/axil_reset_tb.sv`` (top ``sbr_axil_reset_tb``, an extra
bench of the top for sign-off's coverage and mutants checks, and a run of
``make bench``). It applies eight core resets of 16 to 23 ``clk`` cycles
with the AXI4-Lite channels idle, so that no request is lost; the slave
then sees the core in reset for 9 to 12 ``ctl_clk`` edges, every count
modulo 4. Each of the three readies must rise at the first ``ctl_clk``
edge at or after the ``clk`` edge at which ``cp_tready`` rises, which is
the core's first edge out of reset; a write of CONFIG and its read-back
follow. On the RTL both simulators print (``make bench`` at commit
84aced1, 60 of 60 items passed)::

  pulse length:AW/W/AR ready rise after the core's first ctl_clk edge out of reset, in clk edges: 16:0/0/0 17:0/0/0 18:0/0/0 19:0/0/0 20:0/0/0 21:0/0/0 22:0/0/0 23:0/0/0
  BENCH PASS

With the fault the bench fails at six of the eight resets, in both
simulators alike (two ``clk`` edges to each ``ctl_clk`` edge)::

  ERROR at 90.436 ns: core reset of 16 cycles: s_axil_awready rose 6 clk edge(s) after the core's first ctl_clk edge out of reset
  ...
  pulse length:AW/W/AR ready rise after the core's first ctl_clk edge out of reset, in clk edges: 16:6/0/0 17:6/0/0 18:4/0/0 19:4/0/0 20:2/0/0 21:2/0/0 22:0/0/0 23:0/0/0
  BENCH FAIL: 6 errors

The patch is a ``[[fault]]`` of the top's sign-off configuration: its
``faults`` check runs the bench's command (``scripts/run_bench.sh
--verilator-only 'AXI4-Lite readies after a core reset'``) on a clean copy
of the project, where it passes, and on a copy with the patch, where it
must fail and print ``s_axil_awready rose``. ``make ci`` runs that check.
At commit 84aced1 (``signoff run signoff/sbr_top.toml --only faults``,
179 s)::

  PASS  faults       1 of 1 items passed, 179 s
          pass aw_cleared: the command exited with 1 and printed 's_axil_awready rose'

Not checked: the lost-write case above was not simulated on the faulty
RTL, and the edge at which the readies rise is checked only after resets
that lose no request, not after one that clears requests from the skid
buffers.
