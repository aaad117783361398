T21 to T32: the mended RTL laid out, and the 50 um bump array
==============================================================

Release 1.3 mends three functional defects of release 1.2 (records D1 and
D3) and the top's bump map, which broke the 50 um bump pitch. The RTL
changes need a new layout of both levels, and the bump map a new grid and
IR run at the top. This record holds those layouts, from the working build
of this session, and what each decided. None of them is a clean-checkout
run. Top layouts T21 to T28 carry the RTL of commit ebaf069, T29 and T30
that of commit 1c4296b with the C-plane writer's mends of review findings
V1 to V3 (record D1), and T31 also the writer's mend of record D4. The
partition's RTL has not changed since L10.

Bump array
----------

Release 1.2's grid script put a bump at every other point of a 25 um grid,
VDD and VSS as a checkerboard, so every bump had four neighbours of the
other rail 35.4 um away: 180 bumps, against the 90 that a 50 um array
holds over 764.1 x 303.75 um. The script now places 15 columns and 6 rows
on a 50 um grid, the rails alternating along every row and column, so every
bump is 50 um from each neighbour and 70.7 um from the nearest of its own
rail (45 bumps a rail).

With half the feed points the top's static drop rose above its 2.0% share.
Sign-off's power and IR checks on layout T21 (the mended RTL, partition L10
at 54.33 mW each), with the 16 um pads of release 1.2:

::

   Net VDD  Total power 2.63e-01 W  Worstcase IR drop 1.37e-02 V  Percentage drop 2.17 %
   Net VSS  Percentage drop 2.00 %

The grid was then tried on T21's routed database with the power grid step
alone (its ``PDN_INPUT`` form, which replaces only the grid and the feed
points) and sign-off's power and IR checks on each result. VDD, the worse
rail:

.. list-table:: Static drop on VDD of the top, layout T21 with the grid replaced
   :header-rows: 1

   * - Trial
     - Pad
     - Bump columns
     - Drop on VDD
   * - T21 as built
     - 16 um
     - centred on the die
     - 2.17%
   * - v4
     - 16 um
     - moved 2.8 um to stand over the centre of ``u_layer1``
     - 2.15%
   * - v1
     - 25 um
     - centred on the die
     - 1.96%
   * - v2
     - 25 um
     - moved 2.8 um to stand over the centre of ``u_layer1``
     - 1.91%

The pad sets the length of sign-off's feed lines along the M9 straps, and
a pad of half the pitch is the usual size at 50 um. Sign-off draws each
partition's current at its centre line, and the four partition centres lie
16.75 um apart in phase on the 50 um grid, so a column can stand over one
of them at most. The grid script now takes pads of 25 um and moves the
centred array by the least amount that puts a column over a partition's
centre (v2). A first trial (T20, release 1.2's RTL with the new array and
16 um pads) read 0.99%, but only because its partition run was partial, so
sign-off counted the partitions at 0 mW; it is no figure.

Partition: L10 and L11
----------------------

L10 is the partition of the mended RTL with release 1.2's flow. Its whole
sign-off run in the working build passed every check but two: ``record``,
whose figures are those of release 1.2 and change with any new layout, and
``ir``:

::

   FAIL  ir           1 of 2 items passed, 2476 s
           fail drop/VDD: 0.43762 % (at most 0.4), 2.76 mV at clkbuf_3_7__f_clk (96.768, 80.19)

L9 had read 0.310%. The power is the same (54.33 against 54.27 mW), so the
drop sits where the layout put a strong clock buffer between the banks,
far along its 18 nm M2 rail from the nearest M5 strap of its rail (straps
every 5.4 um). L11 sets the M5 straps every 2.7 um, so that no cell is more
than 1.35 um along its rail from one. L11's power and IR checks read 0.351%
on VDD and 0.33% on VSS, and its whole sign-off run (``signoff run
--record`` in a working checkout of commit 0f0044d) passed:

::

   SIGNOFF PASS sbr_layer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition sign-off figures
   :header-rows: 1

   * - Figure
     - L9 (release 1.2)
     - L10
     - L11
   * - Setup at SS
     - +35.7 ps
     - +61.2 ps
     - +75.7 ps
   * - Hold at FF
     - +9.8 ps
     - +9.7 ps
     - +8.2 ps
   * - Cells, synthesized and placed
     - 24,028 and 28,761
     - 24,459 and 29,135
     - 24,459 and 29,640
   * - Power in the burst window
     - 54.27 mW
     - 54.33 mW
     - 54.45 mW
   * - Static drop on VDD
     - 0.310%
     - 0.438% (fails)
     - 0.351%
   * - Mutants, all and control
     -
     - 93.3% and 95.0%
     - 93.3% and 95.0%

Top: T21 to T27
---------------

T21 is the top of the mended RTL on L10's views with release 1.2's flow.
Its final report stopped the GDS on two misses, both at the pin-side skid
buffer of readout port 2:

::

   final slow: setup WNS -21.7 ps, hold WNS 21.8 ps
   final: clk port registers within 22.6 ps of the mean (u_readout2.u_skid_pin.out_data[62]$_DFFE_PP_/CLK), ctl_clk -8.7 ps ahead of clk, at slow
   Error: final_report.tcl, 62 final: clock balance over 22 ps: port registers at slow

The failing path runs from ``ifft2_ready`` (input delay 380 ps) through
sixteen inverters westward to the load-enable gate at x 582.7 um, in the
channel between ``u_layer2`` and ``u_layer3``, and back through seven to
the clock gate of the port's 133 output registers at x 742.4 um, which its
gated branch clocks 140 ps ahead of those registers (310.7 against
about 450 ps). The port's output registers lay spread over x 579 to 744 um
and y 48 to 255 um, and its handshake registers in the channel at
x 581 um, 183 um from ``ifft2_valid``; in T20 (release 1.2's RTL) they lay
in the east region. Each attempt below changed one thing and was judged on
the ECO's and the final report's figures.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Outcome
   * - T22
     - ECO setup repair allowed to move cells
     - database identical to T21's
   * - T23
     - the four ports' pin-side skid buffers fenced in quarters of the east
       region, south to north
     - worse, stopped at routing: -426 ps after the tree, -154 ps on global
       routes, the layer-side to pin-side registers of port 2 -103 ps
   * - T24
     - ECO setup repair with its last steps, which may change the tree
     - database identical to T21's
   * - T25
     - T21's flow on L11's views
     - after the ECO -4.6 ps, port registers up to 60.6 ps late (port 2's
       output registers again)
   * - T26
     - T25 with the handshake registers of the four pin-side skid buffers
       in the east region
     - -0.8 ps on global routes, after the ECO -76.4 ps with port
       registers up to 64.7 ps late
   * - T27
     - T25 with every cell of the four pin-side skid buffers in the east
       region (an inclusive region), and the new grid
     - +22.1 ps at SS in the ECO's timing and +6.1 ps in the final report,
       hold +8.2 ps at FF, but the output registers of the compact skid
       buffers, each under one clock gate, are clocked up to 84.4 ps after
       the mean, and the final report stops the GDS
   * - T28
     - T27 with synthesis's clock gates limited to 32 registers each, so
       that no skid buffer's output registers hang on one gate
     - after the ECO -15.0 ps at SS and port registers up to 93.3 ps after
       the mean (99.7 ps before the ECO); not adopted

The late registers of T27 and T28 are the four ports' output registers in
the east region, the far end of the tree from the clock pin at the south
mouth of the channel west of ``u_layer2``. Splitting their clock gates did
not bring them earlier, so the lateness lies in the tree's branch to the
east region rather than below the gates. That branch, balanced against the
rest with the skid buffers held there, is the next step; it has not been
tried.

Top: T29 to T31
---------------

T29 is the committed flow of commit 1c4296b (T27's, with the writer's
mends of findings V1 to V3) on L11. After the ECO setup at SS was +30.8 ps,
but the port registers lay -17.7 to +117.2 ps from the mean, readout port
3's output registers the latest. Their clock path on the routed database
with sign-off's extraction, from the root:

::

   clkbuf_6_5_0_clk    (733.8,  48.2)  out 223.9 ps
   clkbuf_7_6_0_clk    (732.6, 255.8)  out 306.2 ps
   clkbuf_8_5_0_clk    (732.5,  48.2)  out 369.3 ps
   clkbuf_9_6__f_clk   (730.6,  48.7)  out 386.4 ps
   clkbuf_leaf_78_clk  (731.5,  48.2)  out 409.4 ps
   clockgate$_837      (730.5, 256.1)  out 535.6 ps
   u_readout3.u_skid_pin.out_data[15]  138.5 ps after the mean at SS

The branch runs up and down the 200 um east side three times. No cell of
the tree stood in the readout pins' region (x from 742.2 um): the tree
builder places none of its cells in an inclusive region that is not
theirs, so every buffer of the east branch went to the corners of the north
and south strips beside ``u_layer3``. The placer did the same to the
region's other cells: of the cells on nets of a few pins with the region's
registers, 2,448 stood along its west edge and 35 inside it, and the
clock gates of the output registers stood in the strips' corners.

T30 removes the region at the start of the clock tree step, after the
placement that it is for, and changes nothing else. T30b, in addition, put
every unnamed cell on a net of at most eight pins with the region's
registers into the region (2,361 cells); it pulled the pass-through's north
stage registers up to 63.7 ps after the mean and left setup at +4.4 ps
after the ECO, and was not adopted. T31 is T30's flow (commit d0b4aa9) on
the RTL with the writer's mend of record D4.

.. list-table:: Top layouts T29 to T31 (flow figures; T30's slack also from sign-off)
   :header-rows: 1

   * - Figure
     - T29
     - T30
     - T31
   * - Tree: latency range, worst clock-pin transition (builder's estimate)
     - 161 to 560 ps, 91.9 ps
     - 159 to 429 ps, 50.7 ps
     - 176 to 452 ps, 50.6 ps
   * - Setup at SS after the tree
     - -148.4 ps
     - +29.5 ps
     - +17.2 ps
   * - Port registers from the mean at SS, before the ECO
     - -32.5 to +138.5 ps
     - -18.2 to +21.0 ps
     - -37.4 to +22.9 ps
   * - Final report: setup at SS, hold at FF
     - (ECO: +30.8, +8.5 ps)
     - +34.1 ps, +8.0 ps (sign-off slack: +34.3, +8.0 ps)
     - +32.7 ps, +7.7 ps
   * - Final report: port register window at SS and FF
     - (ECO: 117.2 and 108.3 ps)
     - 17.3 and 14.7 ps
     - 15.8 and 20.0 ps
   * - Final report: worst clock-pin transition at SS
     - (ECO: 85.0 ps)
     - 56.2 ps
     - 72.9 ps

Partition L12 and top T32
-------------------------

The top's sign-off run on T31 (run C5) failed its DRC at the west pin edge
of banks 2 and 3 in every partition, where an M5 strap of L11 put vias
39 nm from the wires on the pins (runs/C5-release-1.3.rst). L12 is L11 with
the M5 strap pairs from an offset of 1.8 um instead of 0.3 um, clear of
every bank's pin edge, and T32 is T31's flow on L12. Both were built in the
clean checkout of run C6.

.. list-table:: L11 and L12, T31 and T32
   :header-rows: 1

   * - Figure
     - L11
     - L12
     - T31
     - T32
   * - Setup at SS (sign-off; T32 final report)
     - +75.7 ps
     - +76.0 ps
     - +32.5 ps
     - +32.6 ps
   * - Hold at FF (sign-off; T32 final report)
     - +8.2 ps
     - +8.3 ps
     - +7.7 ps
     - +8.7 ps
   * - Port registers from the mean, final report, SS and FF
     -
     -
     - 15.8 and 20.0 ps
     - 14.0 and 15.3 ps
   * - Worst clock-pin transition at SS, final report
     -
     -
     - 72.9 ps
     - 55.8 ps
   * - Hold buffers
     -
     - 2,709
     - 9,397
     - 8,403
   * - Static drop on VDD and VSS (sign-off)
     - 0.351% and 0.328%
     - 0.302% and 0.255%
     - 1.918% and 1.811%
     -
   * - M4 via pads within 40 nm of a bank's pin column (scan of the GDS)
     - 218
     - 0
     -
     -

What was not run
----------------

The layouts up to T32 were working-build runs. L12 and T33 were built and
signed off from clean checkouts (runs C6 and C7, runs/C6-release-1.3.rst):
SIGNOFF PASS at both levels. Their ``make signoff`` stopped at the bitmap
mutant proofs. Run C8 then rebuilt both byte for byte from a clean
checkout of commit 2a7f3a8, whose proofs pass, and its ``make signoff``
with release runs and its ``make handoff`` ended with exit 0
(runs/C8-release-1.3.rst).
