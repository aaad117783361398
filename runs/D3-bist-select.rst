D3: BIST select falling during traffic
======================================

On the RTL of release 1.2 (commit dd42d7d), a readout that BIST select
stopped went on after select fell and sent the banks' March words to the
iFFT as symbol data. The partition only paused its readout while its
registered select ``bist_mode_q`` was high: ``sbr_layer_readout`` gated the
issue, the start of a pass and the register load with it. The pass, the
hand-over state, the bitmaps, the write queues and the input buffer were
cleared by the core reset alone. When select fell, through MBIST_CTRL 00 or
through ``trst_n``, the pass resumed over banks that BIST had overwritten,
and the bitmaps still marked every PRB of the stopped symbols as written.
The documented sequence resets the core after BIST, but there is always a
gap between select falling and that reset, and ``trst_n`` can drop select
during a run.

Cause and fix
-------------

``sbr_layer`` now drives the reset term of the input block, the hand-over,
the bitmap and the write queues from ``rst_sync_n && !bist_mode_q``, and the
readout clears its pass state, read stage and ring of pending reads on
``!rst_n || bist_mode``. The readout register (``ifft_valid``,
``ifft_last``, ``ifft_sym`` and the quad) keeps the core reset alone, so the
quad in it is delivered, as are the four in the top's skid buffers. The
``bist_mode`` terms on the issue and on the start of a pass are gone, since
the clear wins at the same edge. No port of ``sbr_layer`` changed.

The input block's credit logic is cleared with the rest, so a partition
returns its six credits when select falls, as after its reset. The ingress's
credit counters, which used to keep counting through BIST, are now held by
the ingress's BIST hold as well (``sbr_ingress_feed`` lost its
``credit_rst_n`` input). That hold and the partition's ``bist_mode_q`` both
register the controller's ``bist_mode`` on the same edge, so the two sides
clear together and a beat or pulse in flight at that edge is dropped on
both. Every change is to a synchronous reset term, and no register gained an
asynchronous clear.

Tests
-----

``tests/bist_select_tb.sv`` drives ``sbr_top`` as the input of the defect
describes: one layer-0 section over PRBs 0 to 272, symbols 0 and 1 sent
whole, ``ifft0_ready`` low 400 cycles later during the readout of symbol 0,
MBIST_CTRL 11 through the TAP, then MBIST_CTRL 00 after 6,000 cycles
(``+select_fall=ctrl``, with MBIST_STATUS read as done and passing first)
or ``trst_n`` 2,000 cycles into the run (``+select_fall=trst``), and
``ifft0_ready`` high for 3,000 cycles with no reset. It expects exactly the
five quads that the readout register and the two skid buffers held, in
order and with the right data, ``ifft0_last`` and ``ifft0_user``. After a
core reset it sends three symbols with ``ifft0_ready`` low for 1,500
cycles, so that the third waits at the input buffer head and the credits
run out, and checks all 2,457 quads. Under ``make bench`` the bench is built
with ``tests/credit_probe.sv``, which checks at every edge outside reset
that each layer's six entries are all in the credit loop (the top's count,
a beat on the feed, a pulse on ``prb_credit``, the credits owed, and the
partition's input register, buffer and head).

``tests/layer_bist_select_tb.sv`` drives ``sbr_layer`` at its ports with
N = 40, at ``WQ_DEPTH`` 3 and 1. It models the top's credit counter with
the same clear, sends three symbols with ``ifft_ready`` low, runs BIST to
done, drops ``bist_mode`` without a reset and raises ``ifft_ready``. It
expects the one quad of the readout register, no credit pulse while select
is high, exactly six after it falls, and then three more symbols read out
correctly without a reset.

On the RTL of release 1.2:

.. code-block:: text

   select fell by ctrl: 981 quads after select fell, 976 wrong, 5 held when it rose
   ERROR at cycle 9200: port 0 quad 662 of symbol 0: user 0 last 0 data aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaa, expected 0000c000000000004000c000c000c000
   ERROR at cycle 12194: 981 quads left port 0 after select fell, expected the 5 held ones
   BENCH FAIL: 5 errors

   select fell by trst: 981 quads after select fell, 976 wrong, 5 held when it rose
   ERROR at cycle 3887: port 0 quad 662 of symbol 0: user 0 last 0 data ffffffffffffffffffffffffffffffff, expected 0000c000000000004000c000c000c000
   ERROR at cycle 6881: 981 quads left port 0 after select fell, expected the 5 held ones
   BENCH FAIL: 5 errors

   partition with WQ_DEPTH 3
   ERROR at cycle 5610: 0 credits returned after select fell, expected 6
   ERROR at cycle 5612: quad 1 of symbol 0: sym 0 last 0 data aaaaaaaaaaaaaaaaaaaaaaaaaaaaaaaa, expected dce1729bac787c0705c7b99dfec31059
   after select fell: 240 quads, 239 wrong, 1 held in the readout register
   BENCH FAIL: 6 errors

The partition at ``WQ_DEPTH`` 1 gives the same lines. The credit probe finds
the old RTL's loop balanced, since neither side was cleared by BIST. With
the partition's clear in place but the ingress's counters not held, it
fails, and this is what the ingress change is for:

.. code-block:: text

   ERROR: sbr_bist_select_tb.dut.u_credit_probe0: credit loop holds 12 entries, not 6
   BENCH FAIL: credit loop of sbr_bist_select_tb.dut.u_credit_probe0 out of balance in 10477 of 17493 cycles

After the mend:

.. code-block:: text

   select fell by ctrl: 5 quads after select fell, 0 wrong, 5 held when it rose
   after the core reset: 2457 quads, 0 wrong, 0 symbols not read out
   BENCH PASS
   select fell by trst: 5 quads after select fell, 0 wrong, 5 held when it rose
   after the core reset: 2457 quads, 0 wrong, 0 symbols not read out
   BENCH PASS
   partition with WQ_DEPTH 3
   after select fell: 1 quads, 0 wrong, 1 held in the readout register
   without a reset after select fell: 360 quads, 0 wrong, 0 symbols not read out
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - After the mend
   * - quads on ``ifft0`` after select fell (MBIST_CTRL 00), five held
     - 981, 976 of them BIST words
     - 5, all correct
   * - quads on ``ifft0`` after select fell (``trst_n``), five held
     - 981, 976 of them BIST words
     - 5, all correct
   * - quads at the partition's port after select fell, one held
     - 240, 239 of them BIST words
     - 1, correct
   * - credit pulses after ``bist_mode`` fell, no reset
     - 0
     - 6
   * - ``make bench``
     - not run with the new benches
     - 36 passed, 0 failed
   * - synthesis of ``sbr_layer`` (cells, area)
     - 24,036 cells, 14,964.2 um2
     - 24,477 cells, 14,973.9 um2
   * - worst slack before repair, synthesis estimate
     - -299.3 ps
     - -230.5 ps

Both syntheses ran with the flow's script and settings on four threads, the
old one on an export of the release's RTL. Their twenty worst paths are the
input buffer's head and hand-over paths, and ``bist_mode_q`` starts none of
them. In the synthesis estimate the clear is now the tightest register path
that it lists, from ``bist_mode_q`` through one OR into the reset tree that
``rst_sync_n`` already drove, to the repeat bitmap at +6.6 ps. The release's
tightest there was ``u_readout.prb`` into a write queue entry at +5.8 ps.
The mapping differs throughout, so the 441 extra cells (9.7 um2) are not
attributed to one cause.

Runs
----

``make bench`` passed 36 of 36 in Verilator and the simulator, the locked
bench's ``mbist``, ``mbist_fault``, ``reset_core``, ``reset_ctl`` and
``reset_all`` runs among them, and the generated cases matched their
generator. ``signoff run --only lock,design,bench,coverage`` passed for
both levels, with the new bench listed as an extra bench of the top. Its
first coverage build failed on a ``fork`` in the bench, which Verilator's
coverage build does not compile, and the bench now raises the ready from a
process of its own. ``--only lock,design,bench,mutants`` passed for the
top, at 29 of 30 drawn mutants (96.7%) and 20 of 20 in control logic. The
one survivor keeps ``u_layer1``'s bitmap out of the new clear (its reset
input stuck at 1): the new top bench uses layer 0 alone, and no run of the
locked bench lets select fall over a written bitmap in layer 1. The
four-state check of ``sbr_top``'s RTL (``make xcheck-sbr_top-rtl``) and of
the partition's new synthesized netlist passed.

Not checked: mutants of the partition, gate-level simulation, equivalence
and layout of the changed partition, and the sign-off timing of the clear,
which only a new layout gives. The partition bench runs under ``make
bench`` and ``make ci`` only, since it sets ``WQ_DEPTH``. Traffic between
select falling and the core reset at the top is outside the interface and
was not tested there.
