==============================
Biobio-SBR integration notes
==============================

``sbr_top`` is delivered as a hard block of 764.154 by 303.75 um. It holds
four copies of the hardened partition ``sbr_layer`` (``u_layer0`` to
``u_layer3``), the three table macros and the top's own logic, and is
closed from M1 to M9. The chip connects to it through signal pins on M4
and M5 at its edges and through its own bumps, which land on the block's
M9 supply straps. Ports, registers and the outcome of every request are
given in the interface description. The design behind them is in the
specification.

The block is the layout of run T33, whose RTL, constraints and flow are
those of commit ee12e93 (release 1.3). Its clock tree step removes the
readout pins' placement region, and the global-route stage buffers every
clock net load that lies far from its driver. An ECO on the routed top
then balances the clocks on sign-off's extraction (section Clocks). The
partition is the layout of run L12, whose M5 supply straps are spaced
2.7 um apart and keep clear of the banks' pin edges. Run C8 built both
levels from a clean checkout of commit 2a7f3a8 with an empty build
folder, and the layouts came out byte-identical to those of runs C6 and
C7. Its ``make signoff`` ran the release run of each level
(``signoff run --release``, SIGNOFF PASS with 29 checks passed at the
partition and 31 at the top) and the project's own checks, and ended with
exit 0. ``make handoff`` then wrote the views in the same build. The
figures below come from run C8 unless they name another run, and each
names the step that gave it. Figures that rest on the SRAM macros' model
are marked as estimates, because the kit gives the macros a typical
Liberty view only, which timing uses at every corner with a derate of
10%.

Instantiation
=============

The block is the module ``sbr_top`` with no parameters. The chip carries
four of them. The final netlist ``sbr_top.v`` instantiates ``sbr_layer``
four times, the kit's ``fakeram_256x128`` twice (the section tables) and
``fakeram_256x64`` once (the range-list table), with the kit's RVT, LVT
and SLVT standard cells. The partition's netlist ``sbr_layer.v``
instantiates
``fakeram_256x128`` eight times (the banks). Both netlists also hold the
fill, decap and tap cells, which have no timing view. The kit's
behavioural model of the fakeram macros ORs each write into the stored
word, so a simulation of the netlists or of the RTL must use the project's
own models of the two macros (sim/).

The abstract ``sbr_top.lef`` is a ``CLASS BLOCK`` macro with its origin at
the lower left corner. The views were read back with the block unrotated
(R0), and the bump list is given for that orientation. A chip that
mirrors the block must move the bumps with it.

The GDS ``sbr_top.gds`` has the top cell ``sbr_top``, in which the
partition's own GDS is merged as the cell ``sbr_layer``. The kit draws no
layout for the fakeram macros, so their 35 instances are empty cells in
both levels' GDS.

Outline and pins
================

.. list-table:: Pins of ``sbr_top`` (from the abstract, checked against the routed DEF)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position along the edge
   * - west
     - ``cp_``, ``up_``
     - 355
     - M4
     - y 2.0 to 301.6 um
   * - east
     - ``ifft0_`` to ``ifft3_``
     - 540
     - M4
     - y 2.0 to 260.8 um
   * - north
     - ``ul_in_``
     - 513
     - M5
     - x 434.6 to 557.4 um, over ``u_layer2``
   * - south
     - ``ul_out_``
     - 513
     - M5
     - x 434.6 to 557.4 um
   * - south
     - ``s_axil_``, ``tap_``, clocks, resets, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 181
     - M5
     - x 2.0 to 411.5 um

Every pin is a rectangle of 0.024 by 0.084 um that touches the edge. The
partition's pins are on M5 only, 402 on its north edge (``prb_``) and 175
on its south edge.

Power and bumps
===============

The block has one supply, with the nets ``VDD`` and ``VSS``. Its supply pins
are the M9 straps of its grid, 1.7 um wide and running the full height of
the block (y 1.071 to 302.409 um), with ``VSS`` and ``VDD`` alternating
every 2.75 um. There are 137 ``VDD`` and 138 ``VSS`` straps (abstract of
run C8, read back against the routed DEF). M8 and M9 carry only power.
The top's M7 straps reach down to each partition's M6 supply straps, 37
for each rail.

The chip places 90 bumps over the block on a 50 um grid of 15 columns and
6 rows, 45 for ``VDD`` and 45 for ``VSS``, with the rails alternating along
every row and column. Every bump is therefore 50 um from its neighbours and
70.7 um from the nearest bump of its own rail. The first column is at
x 29.292 um and the first row at y 26.875 um, with a ``VSS`` bump at
(29.292, 26.875) um. ``sbr_top_bumps.tsv`` lists every bump with its rail
and centre. Each bump's 25 um pad must land
on the four or five M9 straps of its rail that pass under it, along the
whole length of the pad, because the static IR analysis feeds the block
there. The drop figures are given in the IR report.

The abstract obstructs M1 to M9 over the whole outline. The chip must route
nothing over the block and reaches its supply only from above M9, through
the pads at the listed places.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Scan modes
     - Relation
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - core clock of both levels
   * - ``ctl_clk``
     - 1882 ps (531.25 MHz)
     - 10 ns
     - from the source of ``clk`` at half its rate, rising edges aligned
   * - ``tck``
     - 20 ns (50 MHz)
     - stopped
     - asynchronous to both

Paths between ``clk`` and ``ctl_clk`` are timed as synchronous with one
``clk`` period and have no synchronizer. The block's constraints take the
rising edges of the two as aligned at the pins, so any skew that the chip
puts between the two pins comes out of the margin of those paths. Setup
uncertainty is 28 ps and hold uncertainty 8 ps on every clock. The
``func`` constraints hold ``tck`` and ``trst_n`` low, as on a board that
keeps the TAP in reset, and the ``mbist`` mode times all three clocks
together.

The top's trees present the insertion delays below, measured from each
clock pin with no driving cell by the views step on the routed top of
layout T33 (run C8). They are the mean of the early and late arrival, with
5% derates, at the top's own flops (the three tables left out), and at the
clock pin of each partition. The partition's own tree adds its mean,
measured the same way on layout L12. Sign-off drives each clock pin with a
``BUFx4`` and extracts the layout itself. Its release run of the top gave
a mean arrival of 427.5, 341.9 and 297.3 ps for ``clk`` at SS, TT and FF,
and of 435.2, 341.5 and 290.0 ps for ``ctl_clk`` (run C8). Its clocks
check put every port register of ``clk`` within 18.8 ps of that mean at
SS and within 18.3 ps at FF.

.. list-table:: Insertion delay in ps (views step of run C8, layouts T33 and L12)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``clk`` at the top's 6,874 flops, mean
     - 401.0
     - 325.9
     - 286.8
   * - ``clk`` at the top's flops, earliest to latest
     - 381.4 to 424.3
     - 309.1 to 344.9
     - 270.8 to 305.1
   * - ``ctl_clk`` at the top's 233 flops, mean
     - 429.8
     - 337.9
     - 287.4
   * - ``clk`` at the partitions' clock pins
     - 188.9 to 198.1
     - 153.1 to 163.6
     - 134.0 to 146.8
   * - partition's own tree, mean at its 7,680 flops
     - 214.1
     - 165.1
     - 137.9
   * - ``clk`` at the partitions' flops, mean of each partition
     - 403.0 to 412.2
     - 318.2 to 328.7
     - 271.9 to 284.7
   * - ``clk`` at the three tables (estimate)
     - 358.9 to 398.3
     - 294.9 to 325.3
     - 261.7 to 287.4
   * - ``clk`` in the timing view, earliest and latest at zero input slew
     - 353.7, 459.8
     - 282.1, 358.0
     - 242.5, 312.0

The ECO on the routed top resized seven clock cells above late port
registers and placed five delay cells (``clock_delay*``) ahead of early
port registers. Buffers ahead of each partition's clock pin
(``*_clock_balance*``, two for ``u_layer0`` and ``u_layer1`` and one for
``u_layer2`` and ``u_layer3``) bring that partition's registers towards
the top's mean. They take the place of the single ``BUFx4`` that release
1.0 placed ahead of each partition's pin. Buffers at the root of
``ctl_clk`` (``ctl_clk_balance*``, 13 in the final netlist) align its
mean arrival with that of ``clk``. Sign-off puts it 7.8 ps later than
``clk`` at SS and 7.4 ps earlier at FF (run C8).

By the table above the partitions' registers are clocked 2.0 to 11.2 ps
after the top's own at SS and 2.1 to 14.9 ps ahead of them at FF. Flat
timing of both levels in ``func`` puts them 14.7 to 22.0 ps after the
top's at SS, with ``u_layer1`` latest, and 0.0 to 13.1 ps ahead at FF,
with ``u_layer3`` furthest (run C8). In the same runs the mean of
``ctl_clk`` at the top's registers is 4.0 ps behind that of ``clk`` at SS
and 10.3 ps ahead at FF. The worst of these, 22.0 ps, is at the 22 ps
limit that release 1.2 set between the levels, and within the 30 ps that
the targets allow. In release 1.0 (run C2) flat timing put the
partitions within 9.8 ps of the top's registers at SS and 16.7 ps at FF.

``tck`` is held in the ``func`` mode of the timing views. Sign-off gave its
mean arrival in the ``mbist`` and ``tap`` modes as 160.2, 126.3 and
108.9 ps at SS, TT and FF (run C8 on layout T33, with a ``BUFx4`` on the
pin).

Resets
======

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer followed by two plain stages
(``sbr_reset_sync``). The logic of a domain is reset at the third edge of
its clock after the pin falls, and leaves reset at the fifth edge after the
pin rises, or the sixth when the release stage resolves late. Each
partition has its own synchronizer on ``rst_n``, so a partition can leave
reset one ``clk`` cycle after the top.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - Clock needed during the pulse
   * - ``rst_n``
     - core, both levels, and the pass-through
     - 16 ``clk`` cycles
     - ``clk``
   * - ``ctl_rst_n``
     - AXI4-Lite slave only
     - 8 ``ctl_clk`` cycles
     - ``ctl_clk``
   * - ``trst_n``
     - TAP only
     - 20 ns
     - none

The resets may be asserted and released in any order and may overlap. No
port accepts a transfer while the logic behind it is in reset. The AXI4-Lite
slave holds its ready outputs low while the core is in reset, so a register
access needs both ``rst_n`` and ``ctl_rst_n`` released, and a request
presented earlier waits with its valid high. After ``rst_n`` each partition
returns its six credits in its first six cycles out of reset, and only then
does the ingress send it PRBs. After ``trst_n`` rises the TAP stays in
Test-Logic-Reset for two ``tck`` edges, or three, and follows ``tap_tms``
from the next edge. In ``test_mode`` the synchronizers are bypassed, and
the tester must drive ``rst_n`` and ``ctl_rst_n`` in step with their clocks.

Port budgets
============

The budgets below are the delays left outside the block on each port, as
the specification and sign-off's configuration give them. They count from
the mean clock arrival at the block's port registers, so the block's
insertion delay does not consume them. Every minimum delay is 0. Sign-off
drives every input with a ``BUFx4_ASAP7_75t_L`` and loads every output
with 5 fF.

.. list-table:: Delay outside the block, input and output alike
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``, ``mbist``
     - ``scan_shift``, ``scan_capture``
     - ``tap``
   * - ``cp_``, ``up_``
     - ``clk``
     - 420 ps
     - 4 ns
     - 420 ps
   * - ``ifft0_`` to ``ifft3_``
     - ``clk``
     - 380 ps
     - 4 ns
     - 380 ps
   * - ``ul_in_``, ``ul_out_``
     - ``clk``
     - 470 ps
     - 4 ns
     - 470 ps
   * - ``s_axil_``
     - ``ctl_clk``
     - 750 ps
     - 4 ns
     - 750 ps
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 420 ps, not timed
     - 4 ns
     - 420 ps, not timed
   * - ``rst_n``, ``ctl_rst_n``
     - ``clk``, ``ctl_clk``
     - asynchronous, one period to the synchronizer
     - 4 ns
     - held low
   * - ``tap_``
     - ``tck``
     - 8 ns
     - 8 ns
     - 8 ns

In ``func``, ``mbist`` and ``tap`` the scan inputs reach only scan inputs,
which ``scan_en`` low deselects, and ``scan_out`` is read only while
shifting, so those paths are false there. ``trst_n`` is held low in
``func`` and the scan modes, and in ``mbist`` and ``tap`` it is
asynchronous with one ``tck`` period to its synchronizer. ``tap_tdo``
changes on the falling edge of ``tck``, which leaves 2 ns after the 8 ns
budget. In ``tap`` the core clocks are held and the core ports keep their
functional budgets.

.. list-table:: Worst slack at the ports, ``func`` and ``mbist`` (release run of the top in run C8, layout T33)
   :header-rows: 1

   * - Check
     - Slack
     - Path
   * - input setup, SS
     - +32.9 ps
     - ``ul_in_data[366]`` to the first pass-through stage
       (``u_ul_stage1``)
   * - input hold, FF
     - +9.0 ps
     - ``tap_tdi`` to the TAP's data register (``u_tap.dr_shift``), in
       ``mbist``
   * - output setup, SS
     - +105.4 ps
     - readout skid buffer at the pins (``u_readout2.u_skid_pin``) to
       ``ifft2_data[25]``
   * - output hold, FF
     - +50.8 ps
     - second pass-through stage (``u_ul_stage2``) to ``ul_out_data[196]``

The input setup figure is also the worst setup of the whole block in
these modes. The worst input hold on a core port is +13.1 ps at FF, from
``s_axil_wdata[26]`` to the AXI4-Lite write skid buffer
(``u_axil.u_w_skid``). The worst hold of the block, +6.0 ps at FF, lies
between two registers of the first pass-through stage on their scan
input (``u_ul_stage1.out_data[269]`` to ``out_data[270]``). Release 1.1
(run C3 on layout T15) read +36.3, +6.0, +135.0 and +48.7 ps on the four
checks of the table.

Scan
====

The block has 32 chains, from ``scan_in[c]`` to ``scan_out[c]``. Each chain
holds 1,181 or 1,182 flops: a top segment of 221 to 223 flops, a ``DLLx1``
lockup latch, and segment c mod 8 of partition c / 8 (959 or 960 flops).
Chains 6 and 7 hold two more lockup latches, where their top segment
passes between ``clk`` and ``ctl_clk`` (36 latches in all). Chains 23 to
31 have an odd length and shift their data out inverted, because the
kit's scan flop has an inverted output only. These counts are those of
the hand-off's chain order in run C8. The Scan and BIST map gives every
chain with its blocks and latches.

.. list-table:: Tester settings
   :header-rows: 1

   * - Signal
     - ``scan_shift``
     - ``scan_capture``
   * - ``clk``, ``ctl_clk``
     - 10 ns, rising edges aligned
     - 10 ns, rising edges aligned
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``tck``, ``trst_n``
     - 0
     - 0
   * - inputs
     - change 4.0 ns after the rising edge
     - change 4.0 ns after the rising edge
   * - outputs
     - strobed 4.0 ns before the next rising edge
     - strobed 4.0 ns before the next rising edge

``scan_en`` is also the test enable of every clock gate, so every flop
shifts in ``scan_shift``. The TAP's registers and the asynchronous stages of
the reset synchronizers are on no chain. The pattern generator counts 68
flops off the chains in run C8.

Production test
===============

The block's stuck-at pattern set applies at the block's own pins, with
the protocol that the specification gives in its section Scan. The chip's
production test must give the tester the pins below for the whole of the
scan test.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Pin
     - Value
     - Notes
   * - ``clk``, ``ctl_clk``
     - 10 ns pulses
     - One source, rising edges aligned, high for the first 5 ns. Both
       pulse in every shift and capture cycle.
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - driven, strobed
     - One tester channel each way per chain, driven 4.0 ns after the
       rising edge and strobed 4.0 ns before the next.
   * - ``test_mode``
     - 1
     - Held for the whole test.
   * - ``scan_en``
     - 1 in shift, 0 in capture
     - Changes 4.0 ns after the last shift edge and after the last capture
       edge of a pattern.
   * - ``rst_n``, ``ctl_rst_n``
     - 1 in shift, driven in capture
     - A pattern can pulse either low in a capture cycle.
   * - ``tck``, ``trst_n``
     - 0
     - Held for the whole test, so the TAP stays in reset.
   * - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - any, not strobed
     - The TAP takes no part in the scan test.

The chain order, the flop count of each chain and the inversions are those
of the hand-off netlist, and the pattern set's scan structures repeat them.

Functional ports
----------------

The chip's production test reaches the block's functional ports (the
``cp_``, ``up_``, ``ifft``, ``ul_`` and ``s_axil_`` ports) through the
chip's own logic, not through the 32 tester channels. The pattern set is
generated for two assumptions about them.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Protocol
     - Functional inputs
     - Functional outputs
   * - stated
     - Driven by the chip's test in every capture cycle, 4.0 ns after the
       rising edge, with the pattern's values, and held at the first
       capture cycle's values while the chains shift.
     - Strobed by the chip's test 4.0 ns before each capture edge where
       the pattern gives a value.
   * - isolated
     - At X: driven to any value, which the patterns do not rely on.
     - Not strobed.

The stated protocol needs chip logic that drives and observes the ports in
step with ``clk`` and ``ctl_clk`` at 10 ns, such as wrapper cells on the
chip side. The coverage target of the block is set on it. Where the chip
provides no such logic, the isolated figure applies, and the faults that
only the functional ports reach stay untested. Among them are the hold
buffers that the layout added on the top's input ports.

.. list-table:: Coverage of the two protocols on release 1.2's final netlists (runs G7 and G8)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Stated
     - Isolated
   * - test coverage
     - 95.05%
     - 93.35%
   * - fault coverage
     - 91.39%
     - 89.83%
   * - faults detected (collapsed)
     - 801,011
     - 787,293
   * - test coverage of the top's own logic
     - 94.77%
     - 86.73%
   * - faults that the isolated protocol loses, by the class that they take
     -
     - 15,334: 8,320 AU (undriven inputs and unstrobed ports, all in the
       top), 6,974 UD, 40 AB

The stated figures are those of release 1.2's hand-off pattern set, which
run G7 repeats byte for byte. On release 1.3's final netlists the
hand-off's pattern set of run C8 gives 95.22% test coverage and 90.67%
fault coverage, with 818,543 collapsed faults detected and 95.52% test
coverage of the top's own logic. The isolated protocol has not been run
on release 1.3's netlists. Release 1.1's netlists gave 81.57% and 79.93%
with the generator's first pattern set (run G1).

Test views
----------

``make handoff`` collects four test files of ``sbr_top`` beside the layout
views and lists them in the manifest. In run C8 they are 1,002.8 MB of
the hand-off, the STIL alone 915.4 MB.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - STIL
     - The pattern set in STIL (IEEE 1450-1999): the signals, the signal
       groups, one scan structure for each of the 32 chains with its
       length, scan-in and scan-out signals, inversion and cells, one
       waveform table with the timing above, the procedures
       ``test_setup``, ``load_unload`` and one capture procedure for each
       number of capture cycles, and the patterns with their expected
       responses, masked with X where the response is unknown.
   * - chain order
     - One line for each flop of each chain, from ``scan_in``, with its
       instance path and the inversion on its way in and out.
   * - fault list
     - Every stuck-at fault with its class (detected, tied, unused,
       blocked, redundant, untestable, aborted or undetected) and the
       pattern that first detects it.
   * - coverage
     - Test and fault coverage of the pattern set for the top and each
       partition instance, the fault count of each class, and the causes
       of the faults left undetected.

Each vector of the STIL starts at a rising clock edge, as in the tester
cycle of the specification, so the inputs that a vector applies are taken
by the next vector's edge and its strobes see the state after its own edge.
The ``load_unload`` procedure therefore starts with the vector that pulses
the last edge of the pattern before it, and a capture procedure starts
with the vector that pulses the last shift edge. Each pattern then takes
L plus its capture cycles, L being the longest chain, and the set ends
with one more load for the last unload. The test time at 10 ns is the sum
of these cycles, with the memory BIST through the TAP added.

An expected value that the pattern file gives on an output that the
protocol does not strobe (``tap_tdo``) is masked in the STIL, and the
writer reports how many it masked.

``make test-views`` writes the STIL and the chain order from the pattern
generator's pattern file and reads the STIL back, so that every chain,
length, signal, pattern and expected bit is compared with the pattern file,
and every chain's cells, order and inversion with the chains traced through
the final netlists.

Memory BIST through the TAP
===========================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, and every
register shifts least significant bit first. BIST runs on ``clk`` at its
functional period, with ``rst_n`` released, ``test_mode`` and ``scan_en``
at 0 and ``tck`` at up to 50 MHz. The sequence below is the one that the
testbench runs and that the netlist simulation of both levels repeats
three times with all 35 macros passing (the project's MBIST check on the
final netlists of run C8, layouts L12 and T33).

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Step
     - Action
     - Expected
   * - 1
     - Hold ``trst_n`` low for at least 20 ns, release it, keep
       ``tap_tms`` high for three ``tck`` edges, then low for one to reach
       Run-Test/Idle.
     - A data register scan returns IDCODE 0x1534_2001.
   * - 2
     - Shift the instruction 1000 (MBIST_CTRL).
     - The instruction register captures xx01.
   * - 3
     - Shift the data register with 11 (BIST select and start).
     - The engines start five ``clk`` edges after Update-DR.
   * - 4
     - Wait at least 5,200 ``clk`` cycles.
     - BIST takes 5,126 ``clk`` cycles from the core's start pulse.
   * - 5
     - Shift the instruction 1001 (MBIST_STATUS), then shift its 36-bit
       data register. Repeat the data scan until bit 35 reads 1.
     - 0x8_0000_0000: done (bit 35) at 1 and the 35 fail flags at 0. The
       testbench reads done 5,515 ``clk`` cycles after the start's
       Update-DR, polling included.
   * - 6
     - Shift MBIST_CTRL with 00.
     - BIST select falls and done reads 0. Each readout port has sent at
       most the five quads that it held when select rose, and sends
       nothing more.
   * - 7
     - Reset the core through ``rst_n`` before traffic.
     - The memories' contents are lost.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - Bits
     - Fail flag
   * - [7:0], [15:8], [23:16], [31:24]
     - banks 0 to 7 of ``u_layer0`` to ``u_layer3``
   * - [32], [33]
     - section tables 0 and 1
   * - [34]
     - range-list table
   * - [35]
     - done

A cell stuck at 0 in bank 3 of ``u_layer2`` reads as fail flags
0x0_0008_0000 (bit 19), which the netlist simulation's run on a bad input
shows. The fail flags read 0 while done is 0.

Views
=====

``make handoff`` builds the views of both levels from their final databases,
reads each one back, and copies them into build/handoff with
``manifest.tsv``, which gives each file's level, view, corner or mode, size,
SHA-256 and the commit whose files the build matched. A missing or empty
view stops it before anything is copied. It also runs the pattern
generator on the final netlists, which took 66 minutes at six threads in
run C8. Each timing view is written in a session with its corner alone,
from the ``func`` constraints without ``set_driving_cell``. In release 1.0
a trial of the top's SS view with the driving cells kept gave the same
file, byte for byte. The views below are those of run C8, 32 files of
1,644.0 MB with the test files. They were written from layouts whose
final DEFs have the same SHA-256 as those that the release runs of C8
read. The partition's GDS, abstract and three Liberty views, and the
top's GDS, also have the same SHA-256 as the files that those runs read.
No sign-off run has read the top's other views. The manifest gives the
commit as 2a7f3a8, not marked dirty.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Supply
     - Temperature
     - Used for
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold, power and IR drop
   * - TT
     - 0.70 V
     - 25 C
     - clock slew
   * - FF
     - 0.77 V
     - 0 C
     - hold

.. list-table:: Views of each level, as read back by ``make handoff``
   :header-rows: 1
   :widths: 16 20 30 34

   * - View
     - Size (top, partition)
     - What it models
     - What the read-back checked
   * - GDS
     - 145.1 MB, 49.7 MB
     - The routed layout with the kit's cells, and at the top the
       partition merged in. The SRAM macros are empty cells.
     - One top cell of the level's name, drawn within the die. At the top,
       four placements of ``sbr_layer`` with its own shapes.
   * - abstract (LEF)
     - 347 kB, 94 kB
     - The outline, the signal pins, the supply straps as pins, and
       obstructions over every layer in use.
     - The outline equals the DEF's die. Every signal pin has the DEF's
       direction, layer and shape and lies on the outline. The supply pins
       equal the DEF's and are straps of its grid. Every layer in the DEF
       is obstructed over the whole outline.
   * - netlist
     - 18.8 MB, 6.6 MB
     - The final netlist, with fill and tap cells.
     - Its ports and their directions equal the DEF's signal pins.
   * - Liberty, SS, TT, FF
     - 5.1 to 5.2 MB, 1.5 MB
     - The ``func`` mode, as port checks, arcs and clock tree delays.
       Paths through a macro are estimates.
     - The open timing tool reads and links it through a wrapper, with
       pins and directions equal to the netlist's ports. The output slack
       grows from SS to TT to FF, so no view carries another corner's
       clock to output.
   * - SPEF, SS, TT, FF
     - 76.3 MB, 55.4 MB
     - The routed parasitics, from the kit's one set of extraction rules.
     - The timing tool reads it onto the netlist and annotates every
       driver with a load (12 drivers of the top have no load).
   * - SDC, each mode
     - 0.6 to 0.9 MB, 0.25 to 0.26 MB
     - The level's constraints of that mode with every name resolved,
       driving cells included.
     - The timing tool reads it on the netlist with no warning and finds
       its clocks.
   * - bumps (top)
     - 1.8 kB
     - The rail and centre of each bump.
     - Every bump lies over at least two M9 straps of its rail within a
       16 um pad, narrower than the 25 um pad of the grid.

The timing views model the ``func`` mode only. Their arcs through the
macros, the power and the IR drop rest on the macros' typical view and are
estimates. The three SPEF files of a level come from the kit's one set of
extraction rules. In run C8 each level's TT and FF files differ from its
SS file only in the date line of the header, one line of 2.75 million at
the top. The model writer leaves out path exceptions given with ``-to`` or
``-through``, so the views keep arcs that the constraints declare false,
such as 630 to 980 ps from ``clk`` to ``scan_out`` at SS (zero input slew,
least load). The chip's
constraints must carry those exceptions, as the mode SDC files do. The
views hold no arc for the ``tap_`` ports, since ``tck`` is held in
``func``.

What is open
============

- The sign-off figures in these notes come from the release runs
  (``signoff run --release``) of both levels in run C8, on layouts
  byte-identical to those of runs C6 and C7. The hand-off's parasitics
  have not been compared with those of these runs by mean clock arrival.
- Scan, ``mbist`` and ``tap`` timing at the chip needs the netlist, the
  SPEF and that mode's SDC, since the timing views model ``func`` alone.
- The SRAM macros have no layout in the kit, so the chip's DRC and LVS
  must treat them as the block's sign-off did. Their timing and power rest
  on a typical-only model.
- The views were read back with the block unrotated only, and nothing of
  the chip (flat timing, bumps and package, DRC) has been run with them.
  The read-back of the bumps checks the straps within a 16 um pad, not
  the 25 um pad that the grid and the IR analysis take.
- Sign-off's mutants check counts four survivors (partition 6, 32 and
  105, top 23), which proofs show to change nothing at the ports under
  the interface description's pin rules, as the README lists. The proof
  of partition mutant 6 came after commit 2a7f3a8 and is not among run
  C8's own checks.
- The pattern set covers 95.22% of the collapsed stuck-at faults in run
  C8, against the specification's 99.0%.
