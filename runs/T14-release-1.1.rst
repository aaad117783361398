L8 and T14: clock trees and hold buffering recovered at their cause
=================================================================

Run L8 is the partition's layout and run T14 the top's, at commit
1a59d16. They follow the breakdowns of release 1.0 (layouts L5 and T10;
records "Hold buffers of release 1.0 by path class" and "Clock trees of
release 1.0") and the specification's clock plan. Every trial below was
built from synthesis at THREADS=6 in a scratch build folder; the commits
carry only the settings that were kept. Release 1.1 has not been made:
L8 misses the partition's drop limit, and the top has had no whole
sign-off run (section Open).

What the breakdowns showed
--------------------------

The top's 10,469 hold buffers of release 1.0 were 5,650 on inputs (3,435
on ``ul_in``), 2,319 on outputs (1,708 on ``ul_out``), 1,442 on scan
shift, 595 register to register and 409 into the tables. Three causes
stood out:

- On outputs the router's timer and sign-off's disagree by about 45 ps at
  the fast corner: the router checks an output's hold against the late
  arrival at the port budget's reference register, sign-off against its
  early arrival (``ul_out_data[5]`` in scan_capture at FF: 41.7 ps in the
  router's timer, 88.7 ps in sign-off, with the same reference register
  and the same parasitics). The 2,319 output buffers were not needed.
- On inputs about half of each hold requirement was the 5% derate on the
  clock path that the reference register and the capture register do not
  share, which grows with the insertion: 546 ps at SS at the top with the
  driver on the pin, of which 271 ps was the partition's own.
- Hold was repaired three times on three estimates, after the tree, on
  the global routes at 20 ps, and never on sign-off's parasitics. The
  router's extraction also leaves the cuts' resistance out, which put the
  top's mean clock arrival 16 ps ahead of sign-off's.

Changes kept
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commits
     - What it removed or gained
   * - outputs' minimum delay in mode flow equal to the reference
       register's late minus early arrival
     - a163974
     - the over-repair of output hold
   * - scan lockup latches may borrow nothing in mode flow
     - a163974
     - a setup figure of 0 whenever a latch borrowed
   * - both trees on SLVT buffers, the partition's leaves back on the LVT
       cell of the same size, the top's tree from ``BUFx24`` and
       ``BUFx12f`` to ``BUFx24`` only, no ``BUFx4`` ahead of the
       partitions' pins, no ``ICG*DC`` gate
     - ee83f81, 907299a
     - the partition's insertion and with it the top's (table below)
   * - no hold repair after the top's tree; 5 ps on the global routes
     - a163974, ee83f81
     - buffers added on placement estimates
   * - extraction of the routed and final top in OpenROAD with the cut
       resistances; clock balance and hold repair (3 ps) on the routed
       database; a final check of the window and the offset; a buffer
       back at an input that repair left bare
     - 7225fad, 74c8730, 1a59d16
     - the window and the offset judged and mended on sign-off's
       parasitics, hold repaired on them

Trials
------

Figures are the flow's final report on sign-off's extraction, mode flow,
at the slow corner for setup and the window, unless marked as sign-off's
slack check (``signoff run --only slack``). Cells are standard cells
outside fill, taps and end caps, by ``scripts/cell_breakdown.py``.
Trials c to s were built against the partition of the same folder, which
until trial i was release 1.0's tree with the delay cells of trial c.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the previous
     - Setup (ps)
     - Window / ``ctl_clk`` (ps)
     - Hold buffers
     - Cells
   * - release 1.0 (T10)
     -
     - +18.6 (sign-off)
     - 26.3 / 28.5
     - 10,469
     - 43,437
   * - c
     - top buffers ``BUFx12f`` to ``BUFx24``, output allowance, the
       kit's delay cells for hold, global-route margin 12 ps
     - +21.4 (sign-off)
     - 28.5 / 32.8 (sign-off)
     - 4,796
     - not counted
   * - e
     - no ``ICG*DC``; clock balance and hold on the routed database
     - 0.0 (sign-off, a lockup latch borrowing)
     - 17.7 / 2.9
     - 4,552
     - 37,780
   * - g
     - lockup latches borrow nothing; global-route margin 5 ps
     - -6.2 (sign-off, lockup latch into ``u_layer1``)
     - 21.2 / 3.3
     - 5,217
     - 38,547
   * - i
     - SLVT trees at both levels
     - -43.2 (sign-off, ``ifft2_ready`` into a clock gate)
     - 19.9 / 7.3
     - 3,784
     - 36,273
   * - j, k
     - clock gates copied by the tree builder; late registers moved up
       the tree after routing
     - -14.0 (sign-off, ``ul_in_data[40]``)
     - 91.6 / 2.3
     -
     -
   * - n
     - no delay cells for hold at either level, moves dropped
     - +9.7
     - 34.5 / 2.1
     - 7,214
     - 40,433
   * - o
     - delay cells again, setup repair after the hold ECO
     - +4.5
     - 35.6 / 3.9
     - 4,502
     - 38,120
   * - q = T11
     - n without gate copies, every top gate ``ICGx4`` before the tree
     - +28.7
     - 21.3 / 1.3
     - 7,229
     - 39,806
   * - r, s
     - q with delay cells at both levels, or in the partition alone
     - -38.9 (before the hold ECO), -46.2
     - 19.9 / 4.5, 19.9 / 7.2
     -
     -
   * - T12
     - q against partition L7 (its leaves by the tree builder's own
       LVT cluster buffer), density 0.60, gates held at ``ICGx4``
     - +20.5
     - 27.8 / 4.4
     - 6,386
     - 39,302
   * - T13
     - T12 against partition L8
     - not finished
     - 85.8 before the ECO
     -
     -
   * - vB
     - T13 with the gates free again
     - +15.3
     - 29.7 / 7.2
     -
     -
   * - vC = T14
     - q against partition L8, density 0.55, gates free
     - +25.5
     - 24.8 / 3.4
     - 6,918
     - 39,080

The kit's delay cells (``HB3xp67``, ``HB4xp67``) cut the hold buffers by
about 40% at the top and 44% in the partition, but in every trial with
them the top missed setup at the slow corner, on the ``ul_in`` inputs,
whose hold cells took up to four ``HB3xp67``, and on paths into the
partitions, whose own input paths grew. Three attempts (o, r, s) did not
recover it, so hold repair keeps to buffers.

Moving late port registers up the tree after routing, or copying their
buffer beside them, was judged on the next extraction and came out later,
not earlier (+38 and +124 ps): a copy loads the weak gate ahead of it
with a long wire. Delaying the early registers with delay cells at the
clock pin, judged on sign-off's parasitics before the cell goes in, works
and is kept. Holding the top's gates at ``ICGx4`` through the repairs
(T12, T13) helped at one density and hurt at the other, and was
reverted: the late side of the window is set by a few gated readout groups
in the east (``u_readout2.u_skid_pin`` in every trial), whose long
branches the tree builder estimates poorly.

The partition
-------------

.. list-table:: Partition layouts (whole sign-off runs of L6, L7 and L8)
   :header-rows: 1

   * - Layout
     - Tree
     - Drop VDD / VSS
     - Setup / hold (ps)
     - Power (mW)
   * - L5 (release 1.0)
     - LVT
     - 0.318%
     - +80.8 / +9.8
     - 54.93
   * - L6
     - SLVT
     - 0.504% / 0.473%
     - +47.7 / +9.2
     - 54.49
   * - L7
     - SLVT, leaves by an LVT cluster buffer (44 leaves instead of 86)
     - 0.428% / 0.406%
     - +74.4 / +9.3
     - 54.41
   * - L8
     - SLVT, leaves turned into the LVT cell of the same size
     - passes / 0.413%
     - +67.0 / +9.7
     - 54.20

The hot spots are clock buffers at the edges of the bank columns
(x = 56 to 58 um), where the grid also feeds the banks' 3 mW each: L8's
worst VSS node sits beside the trunk buffer ``clkbuf_4_6__f_clk``, which
draws 18.2 uW where release 1.0 drew 1.4 uW within 6 um.

Results
-------

Release 1.0's figures are those of run C2. L8's come from its whole
sign-off run (``signoff run signoff/sbr_layer.toml --record``), T14's from
``signoff run signoff/sbr_top.toml --only slack,clocks,electrical,sdc,
constrained,exceptions,power,ir,corners,parasitics``, which passes every
check it ran, and from flat timing of both levels (``make flat-timing``).
Insertion is sign-off's mean clock arrival at SS with its driver on the
pin; the records of the clock trees give it from the pin alone as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition L5
     - Partition L8
     - Top T10
     - Top T14
   * - setup at SS, func and mbist
     - +80.8 ps
     - +67.0 ps
     - +18.6 ps
     - +23.8 ps
   * - hold at FF
     - +9.8 ps
     - +9.7 ps
     - +6.7 ps
     - +10.1 ps
   * - flat timing, func: setup at SS, hold at FF
     -
     -
     - +17.2 ps, +6.4 ps
     - +25.4 ps, +9.4 ps
   * - standard cells (hold buffers)
     - 28,777 (2,268)
     - 28,585 (2,082)
     - 43,437 (10,469)
     - 39,080 (6,918)
   * - cell area
     - 5,094.6 um2
     - 4,971.8 um2
     - 6,340.2 um2
     - 5,616.7 um2
   * - mean insertion at SS (FF)
     - 271.1 ps (164.0 ps)
     - 214.4 ps (138.1 ps)
     - 546.2 ps (332.8 ps)
     - 373.7 ps (257.9 ps)
   * - tree levels, min / max / most
     - 7 / 8 / 7
     - 6 / 7 / 6
     - 10 / 12 / 11
     - 10 / 13 / 11
   * - power in the burst window
     - 54.93 mW
     - 54.20 mW
     - 265.9 mW
     - 261.2 mW
   * - clock network's power, share of the level's total
     - 3.73 mW, 6.8%
     - 3.06 mW, 5.7%
     - 7.17 mW, 2.7%
     - 5.93 mW, 2.3%
   * - static drop, VDD / VSS
     - 0.318%
     - 0.354% / 0.413%
     - 1.915% / 1.915%
     - 1.890% / 1.889%
   * - port registers from the mean at SS (FF)
     - 12.6 ps
     - 12.2 ps
     - 26.3 ps (23.4 ps)
     - 24.7 ps (17.1 ps)
   * - ``ctl_clk``'s mean from ``clk``'s at SS, sign-off's clock check
     -
     -
     - 37.3 ps
     - 3.2 ps
   * - clock-pin slew at TT
     - 33.1 ps
     - 36.2 ps
     - 31.0 ps
     - 45.0 ps

The clock network's power counts the tree's buffers and the clock gates;
the registers' own clock pins draw inside the registers' rows of
sign-off's power table and cannot be separated. ``ctl_clk``'s offset of
release 1.0 here is from sign-off's clock check (546.2 against 508.9 ps);
flat timing of C2 read 28.5 ps.

Clock plan against the trees as built
--------------------------------------

The specification's plan gives 205 ps for the partition and 395 ps for
the top at SS, from the pin alone. L8's tree has 197.9 ps (3.5% under)
and T14's 356.6 ps (9.7% under), both within the plan's 10%. The top
comes in under because the tree reaches the partitions' pins at 127 to
133 ps, not 190 ps, so the partitions' registers sit at about 325 to
331 ps and the top's own registers, which the tree balances with them,
settle lower than planned.

The window and the offset on two layouts
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setting
     - Window at SS
     - ``ctl_clk`` offset at SS
     - Setup at SS
   * - T14
     - placement density 0.55
     - 24.7 ps (sign-off)
     - 3.2 ps (sign-off)
     - +23.8 ps (sign-off)
   * - vB
     - placement density 0.60, all else as T14
     - 29.7 ps (flow)
     - 7.2 ps (flow)
     - +15.3 ps (flow)

Both lie within 30 ps, and the offset within 22 ps on both; the window
misses 22 ps on both. The ECO brings every early port register within
15 ps of the mean in every trial, and ``ctl_clk`` within 8 ps; the late
side it cannot mend, and it moved from 20 to 112 ps over the trials, set
each time by gated readout groups in the east (``u_readout2.u_skid_pin``
most often), whose long branches the tree builder's estimate misses
after routing.

The project's checks on L8 and T14
-----------------------------------

``make flat-timing`` passes in every mode at SS and FF: func setup
+25.4 ps at SS and hold +9.4 ps at FF. ``make targets`` passes every
target but the partitions' clock levels: in flat timing their mean arrival
lies up to 32.4 ps ahead of the top's at SS (``u_layer1``, 370.6 against
403.0 ps) and 30.8 ps at FF, over 30 ps; ``ctl_clk`` lies 7.2 ps from
``clk`` at SS and 14.8 ps at FF. Release 1.0 met the levels with a
``BUFx4`` ahead of each partition's clock pin (9.8 ps at SS), which
release 1.1 took out; the top's tree now reaches the pins about 30 ps
before the partitions' timing view asks, and the ECO does not balance
them yet. The scan shift through all 32 chains (1,171 to 1,172 flops)
and MBIST through the TAP (35 macros, 5,515 cycles) pass on the final
netlists. The chain tracer first stopped on chain 16 at a
``CKINVDCx20`` that setup repair had put on it; the netlist reader now
takes the kit's ``CKINVDC`` cells as inverters (commit eaaa794).

A trial that gave the partition's trunk buffers within 8 um of a bank
the LVT cell brought L8's drop on VSS to 0.366%, but the top built
against it ended with a window of 31.3 ps and setup 8.6 ps short in the
flow's final timing, and was not kept.

Not run
-------

T14 has had no whole sign-off run: its bench, coverage, mutants, gate
simulation, equivalence, rtl, structure, crossings, placement, macros,
grid, routing, DRC, LVS and levels checks were not run on it, and the
levels check could not pass while L8 misses its drop limit. The
four-state check and the proofs of ``make checks`` were not rerun on L8
and T14. No ``make signoff`` from a clean checkout, no ``make handoff``
and no release run were made.
