T8 to T10: the top closed with margin
====================================

Run T8 is the top's layout at commit 2487228, run T9 its whole sign-off
run with ``--record``, and run T10 the layout at commit 6d9e196, which adds
one clock buffer ahead of each partition. They follow a reading of T6 and T7 that found four things: setup read
exactly 0.000 ps in func and mbist, the top placed 52,968 standard cells
against 21,250 synthesized, hold repair on global routes aimed at 35 ps on
every path, and the port registers lay up to 36.7 ps from the mean clock
arrival against the plan's 30 ps.

The zero setup slack
--------------------

The 0.000 ps of T6 is time borrowing at a scan lockup latch. Sign-off's
func SS report (T7, ``timing/func/SS/setup.rpt``) ends its ``clk`` group
on the latch at the scan input of a partition segment::

  Startpoint: u_readout3.u_skid_pin.skid_data[130]$_DFFE_PP_
  Endpoint: scan_lockup_17 (negative level-sensitive latch clocked by clk)
    0.5610 ^ u_readout3.u_skid_pin.skid_data[130]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_L)
    ... 4 rebuffer and 5 load_slew buffers along 275 um ...
    0.9497 ^ scan_lockup_17/D (DLLx1_ASAP7_75t_R)
    0.0485    0.9497   time borrowed from endpoint
    0.0000   slack (MET)

The latch opens on the falling edge, and the last top flop of chain 17
lies in the south-east, 275 um from the scan input of ``u_layer2``, so
its data arrive after the latch opens and borrow 48.5 ps, which the timer
reports as zero slack. The same holds in mbist. Every other endpoint of
T6 had slack left. The flat timing script now reports setup at every
endpoint but the lockup latches, with hold into and out of them
(commit f4221c6). On T6 it read:

.. list-table:: T6, func at SS, worst setup by kind of endpoint (the layout's own extraction)
   :header-rows: 1

   * - Endpoints
     - Worst setup slack
   * - lockup latches (borrowing)
     - 0.0 ps (``scan_lockup_17/D``)
   * - clock gate enables
     - +21.8 ps (``clockgate$_712/ENA``)
   * - output ports
     - +32.0 ps (``ifft0_user[3]``)
   * - flops
     - +39.7 ps
   * - macro pins
     - +44.8 ps (+28.4 ps in mbist, ``u_ingress.u_table0.u_macro/wd_in[126]``)
   * - partition pins
     - +59.7 ps
   * - all but the lockup latches, flat timing of both levels
     - +22.5 ps

Repair did spend cells on the borrowing paths: the D paths of T6's 36
lockup latches hold 35 setup repair buffers, 59 slew buffers and 8 hold
buffers (102 cells, about 9 um2). A trial that took the latches' D pins
out of the flow's setup repair (trials A, B and D below) showed that this
is needed: the time a latch borrows is lost to the path behind it, and
sign-off's func SS then missed by 0.5 to 65 ps from ``scan_lockup_17/Q``
or ``scan_lockup_19/Q`` to a partition's ``scan_in``. The exception was
dropped. In T8 the latch paths do not borrow at SS, and the worst setup
slack of sign-off is an ordinary endpoint.

Cells added to the top
----------------------

``scripts/cell_breakdown.py`` (``make doc-cells``) counts, stage by stage,
the cells that each step added, by the names and masters that the tools
give them. Condensed for T6 and T8 (cells at the final stage, standard
cells outside fill, taps and end caps):

.. list-table::
   :header-rows: 1

   * - Added by
     - T6
     - T8
   * - synthesis, logic and flops
     - 20,210
     - 20,076
   * - synthesis, clock gates
     - 1,008
     - 1,008
   * - tie cells
     - 28
     - 28
   * - scan lockup latches and scan enable tree
     - 408
     - 408
   * - buffers of timing-driven global placement
     - 4,629
     - 3,345
   * - port buffers
     - 1,994
     - 1,994
   * - slew, capacitance and fanout repair
     - 8,401
     - 632
   * - long-wire repeaters
     - 59
     - 0
   * - setup repair (buffers, clones, rebuilt logic)
     - 921
     - 4,991
   * - hold repair
     - 14,983
     - 10,469
   * - clock trees and their balance buffers
     - 327
     - 395
   * - other (87 inverter pairs that setup repair names ``rebuffer``)
     - 0
     - 87
   * - total
     - 52,968
     - 43,433
   * - their area (um2)
     - 6,788.6
     - 6,339.8

Three settings did not serve the function:

- The router's repairs buffer nets that run over or into hardened blocks
  against crosstalk (``RSZ-9972``), which no sign-off check or limit asks
  for. In T6 that was 6,970 buffers on global routes and most of the 1,334
  at placement. It is now off (tools/layout.tcl).
- Hold repair on global routes aimed at 35 ps on every path (about 6,200
  buffers) to cure a hold miss of 1 to 6 ps that flat timing of T3 found
  on ``ifft?_ready`` into late readout skid registers. The margin is back
  at 20 ps, and the four ready inputs get 15 ps more in the flow's
  constraints alone (constraints/sbr_top.sdc, mode ``flow``).
- The tree builder put skew on purpose into the tree for setup: the readout
  skid registers in the south-east were clocked up to 37 ps late, which
  widened the port register window and made their input hold harder. The
  tree is now built without looking at data paths and evened out on the
  global routes by skew alone. This costs setup repair: 4,991 cells
  against 921, which are the price of clocking every port register near
  the mean.

The setting that let repair pay 20% of area for 1% of period was removed.
The repair's own closing report on T6 (``RSZ-9963``, "closing came to
-2.83% of the period for -0.20% of area") shows that it did not spend
area there, and the top meets setup at the default price. A trial with
the setting and the same tree (trial P below) came out with 5,895 um2 and
+26.3 ps against 6,340 um2 and +17.9 ps without it, but with the port
registers 34.4 ps from the mean.

Trials
------

Each trial was built from the floorplan with the flow at THREADS=6, and
judged by sign-off's slack check (``signoff run --only slack``, its own
extraction). Window is the farthest port register from the mean clock
arrival at SS, taken from that check's arrivals as sign-off's clocks
check takes it (T6 read 36.7 ps both ways). All trials have the crosstalk
buffering off and the hold margin at 20 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells
     - Setup, func SS (ps)
     - Hold, func FF (ps)
     - Window (ps)
   * - A
     - latches' D pins out of setup repair
     - 40,987
     - -23.0
     - +11.2
     - 32.6
   * - B
     - A, default area price
     - 40,870
     - -64.7
     - +14.5
     - 21.1
   * - D
     - A, tree cells at most 70 um apart
     - 41,857
     - -0.5
     - +10.3
     - 28.3
   * - E
     - A without the latch exception
     - 43,621
     - 0.0 (borrowed)
     - +15.3
     - 62.4
   * - F
     - D without the latch exception
     - 41,295
     - +42.8
     - +14.6
     - 42.6
   * - G
     - E, tree built without looking at data paths
     - 42,619
     - +15.7
     - +9.6
     - 31.7
   * - H
     - G, tree cells at most 70 um apart
     - 44,111
     - 0.0 (borrowed)
     - +11.4
     - 37.9
   * - K
     - G, tree evened out on global routes
     - 43,086
     - +19.6
     - +9.3
     - 30.6
   * - M, N
     - clock gates copied beside their registers (with E, with G)
     - 41,105, 46,092
     - 0.0, -147.6
     - +12.4, +14.3
     - 43.7, 96.6
   * - P
     - K, routed tree evened out once more after routing
     - 43,089
     - +26.3
     - +9.9
     - 34.4
   * - Q
     - K at the default area price (T8)
     - 43,433
     - +17.9
     - +7.1
     - 21.8

The window moved by tens of ps between trials that differ in a setting
far from the clock, so its margin rests on this layout rather than on a
rule of the flow. The flow repeats exactly at a fixed thread count, which
run C2 (runs C2-release) confirms from a clean checkout. The routed evening of trial P
read 38.2 to 17.3 ps in the router's own timing but 34.4 ps in
sign-off's, so it was not kept.

Run T9
------

``signoff run signoff/sbr_top.toml -j 6 --record`` at commit 2487228 on
T8's layout ended ``SIGNOFF PASS`` with 30 checks in 68 minutes (DRC took
most of it, beside other runs) and wrote its figures to runs/signoff.csv:
setup +17.9 ps at func and mbist SS (``ifft2_ready`` into the clock gate of
``u_readout2.u_skid_pin``), hold +7.1 ps at FF (``up_tdata[88]``), port
registers 21.8 ps from the mean at SS (``u_readout3.u_skid_pin.out_data[132]``),
16.6 ps at TT and 18.9 ps at FF, clock-pin slew 32.7 ps at TT, power
266.0 mW, static drop 1.9152% on VDD and 1.9154% on VSS. The mutants check
there still ran the bench of T7.

Clock levels (T10)
------------------

The project's targets check failed on T8: flat timing put the partitions'
registers 26 to 40 ps ahead of the top's at SS (``u_layer1`` 527.2 ps
against 566.7 ps), against the 30 ps that the specification allows between
levels; T6 had 20.0 ps. The tree builder balances each partition's clock
pin with the insertion of its timing view, and did so (the pins at 224 to
241 ps, the top's mean at 536.8 ps when the tree was built). The evening on
global routes then delayed the top's early branches, and its mean with
them, by about 30 ps, while the partition pins kept their place. Route now
puts one BUFx4 ahead of each partition's clock pin, beside the pin.

.. list-table:: Flat timing, mean clock arrival at SS (ps)
   :header-rows: 1

   * - Level
     - T6
     - T8
     - T10
   * - top, ``clk``
     - 464.4
     - 566.7
     - 569.4
   * - ``u_layer0`` to ``u_layer3``
     - 444.4 to 464.4
     - 527.2 to 540.7
     - 566.8 to 579.2
   * - ``ctl_clk`` at the top
     - 451.5
     - 540.9
     - 540.9

T10's ``ctl_clk`` lies 28.5 ps from ``clk``, inside the 30 ps but with
little room. A first trial of the buffers (with an estimate of parasitics
left in after the insertion, which changed nothing but the router's path
through the design) read 20.6 ps for the port registers; T10 reads 26.3 ps
(sign-off's slack check, ``build/so_q`` of the trial).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T6 (T7)
     - T8 (T9)
     - T10
   * - standard cells outside fill and taps
     - 52,968
     - 43,433
     - 43,437
   * - their area (um2)
     - 6,788.6
     - 6,339.8
     - 6,340.2
   * - hold repair buffers
     - 14,983
     - 10,469
     - 10,469
   * - setup, func and mbist SS, sign-off
     - 0.000 ps (borrowed)
     - +17.9 ps
     - +18.6 ps (slack check)
   * - setup at every endpoint but lockup latches, flat, func SS
     - +22.5 ps
     - +21.2 ps
     - +17.2 ps
   * - hold at FF, sign-off
     - +15.1 ps
     - +7.1 ps
     - +6.7 ps (slack check)
   * - port registers from the mean, SS
     - 36.7 ps
     - 21.8 ps
     - 26.3 ps
   * - partitions' registers from the top's, flat, SS
     - 20.0 ps
     - 39.5 ps
     - 9.8 ps
   * - power in the burst window
     - 265.5 mW
     - 266.0 mW
     - 265.9 mW (C2)
   * - static drop, VDD and VSS
     - 1.915%, 1.915%
     - 1.915%, 1.915%
     - 1.915%, 1.915% (C2)

Flat timing of T8 passed in every mode at both corners (``make
flat-timing``)::

  func         SS: setup 21.2 ps, hold 27.7 ps;  FF: setup 231.0 ps, hold 7.9 ps
  scan_shift   SS: setup 4611.9 ps, hold 36.3 ps; FF: setup 4800.7 ps, hold 12.3 ps
  scan_capture SS: setup 4464.7 ps, hold 27.7 ps; FF: setup 4738.3 ps, hold 7.9 ps
  mbist        SS: setup 21.2 ps, hold 27.7 ps;  FF: setup 231.0 ps, hold 7.9 ps
  tap          SS: setup 1784.2 ps, hold 38.4 ps; FF: setup 1888.6 ps, hold 15.2 ps

Hold in scan_shift into the lockup latches read 105.4 ps at SS and 43.9 ps
at FF on T6, 83.1 ps and 34.0 ps on T8; out of them 5,130 and 5,057 ps on
T6, 5,129 and 5,059 ps on T8. T10's flat timing in func (a trial run of
the script) read setup +17.2 ps at SS and hold +6.4 ps at FF. The own
checks on T8's netlists passed (scan shift through 32 chains and 8
segments, four-state after reset, MBIST through the TAP with 35 macros in
5,515 cycles). T10's figures in every mode come from the clean-checkout run
C2.

Not done
--------

- T10 had no whole sign-off run of its own before C2, whose release run
  passed with every figure within 2% of T9's record.
- The window of the port registers is not held by a rule of the flow (see
  Trials), and ``ctl_clk`` keeps 1.5 ps of the 30 ps between clocks.
- The flow's own measure of the port registers (the router's timer on its
  own extraction) read 17.3 ps where sign-off read 34.4 ps on trial P; no
  measure in the flow matches sign-off's, so the figure is read from
  sign-off's slack check.
