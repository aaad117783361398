Surviving mutants of the sign-off runs L5 and T6
================================================

Sign-off's mutants check passed at both levels (partition 28 of 30 and 19
of 20 in control logic; top 29 of 30 and 20 of 20). These survived, from
the runs' mutants.csv. The reasons below come from reading the RTL and the
bench; none is proved, and no test that kills them has been written yet,
so each stays an open weakness of the bench.

.. list-table::
   :header-rows: 1

   * - Run, number
     - Change
     - Why the bench does not catch it
   * - L5, 32
     - ``sbr_layer_write_queue.sv:67``: ``pop`` stuck at 1 in
       ``room = !entry_valid[DEPTH-1] || pop``
     - ``room`` only differs when the queue is full and not popped in the
       same cycle; the input stage, as read, does not offer a write to a
       full queue that is not being drained, so no run reaches it
   * - L5, 33
     - ``sbr_layer_write_queue.sv:74``: ``entry_valid[0]`` stuck at 0 in
       the ``holds_buffer`` term of queue 3
     - read as unreachable from the partition's ports, like 32; not
       analysed further
   * - L5, 105 (control); T6, 23
     - ``sbr_layer_bitmap.sv:28``: the reset of one bitmap register bit
       stuck inactive (``written`` in L5, ``repeated`` of ``u_layer1`` in
       T6)
     - read as masked by the reset's two-edge synchronizer, which holds
       the logic in reset for several cycles; no reset run sets that bit
       and then reads it after a reset, and no test for it has been
       written
   * - L5, 6
     - set aside by sign-off itself (the reset of ``bist_mode_q``)
     -
