T3 to T6: the top's power grid, sign-off and flat timing
========================================================

Static drop (T2 to T3)
----------------------

Run T2 missed the top's 2.0% share of static drop: 5.32% on VDD and
5.48% on VSS. Reading the analysis's current file showed why. The solver
draws each partition's whole current at the node of each of its 37 M6 pin
straps that lies nearest the partition's centre, so 87 mA of a partition
rise through one column of M7 straps, and from there the grid had single
1.6 um straps on M8 and M9 under each row and column of bumps, 50 um
apart for each rail. The kit gives M7, M8 and M9 the same sheet
resistance (0.40 ohm a square), so the upper layers help only by their
width, and the deck allows 2 um at most on M8 and M9.

The grid step was changed (flow/sbr_top/pdn.tcl) and first tried on T2's
routed database with the solver of sign-off's IR check:

- M9: a mesh of 1.7 um straps, VSS and VDD alternating every 2.75 um;
  each bump feeds every M9 strap of its rail under its 16 um pad (two or
  three), at nine points along the pad;
- M8: a pair of 1.7 um straps every 5.4 um straddling each VSS/VDD pin
  pair of the partitions' M6 pins, so that the current rises to M8
  through a fraction of a micron of M7.

The trial on T2's database gave 1.90% and 1.91%, with the worst points on
the partitions' nodes (11 to 12 mV) and the top's own cells at 4.4 mV.
Built from the floorplan (run T3), a first run of sign-off's checks alone
(``--only slack,ir,clocks``, while the partition's run L5 was rewriting
its report) read 0.86% with the worst point at a table macro and no
partition near the top of the list, so it did not count the partitions'
current. The whole runs T5 and T6, which count each partition with the
54.93 mW of its own run, read::

  PASS  drop/VDD: 1.9154 % (at most 2), 12.1 mV at u_layer3 (662.769, 151.017)
  PASS  drop/VSS: 1.9151 % (at most 2), 12.1 mV at u_layer2 (496.017, 150.633)

The margin is small because the solver takes a partition's current at
its centre column; the top's own cells see about 4 mV.

Whole sign-off of T3 (run T5)
-----------------------------

``signoff run signoff/sbr_top.toml -j 8`` at commit a1130a8 on T3's
layout passed whole in 46 minutes, levels and DRC included::

  PASS  levels, slack (114 items), clocks (40), ir, drc, lvs, routing,
        gatesim, mutants, coverage, equiv, rtl, crossings, power, ...
  SIGNOFF PASS sbr_top: 31 passed; not applicable: frozen, antenna, faults

Figures: setup 0.000 ns at SS, hold +1.95 ps at FF, power 264.6 mW, IR
drop 1.915%, port registers 46.3 ps from the mean at SS (sign-off's bar
47.05 ps).

Flat timing of T3 (both netlists, each partition instance with its own
parasitics, five modes, SS and FF) met setup everywhere and missed hold at
FF by 1.0 ps in func, scan_capture and mbist and by 6.2 ps in scan_shift,
all on ``ifft1_ready`` into ``u_readout1.u_skid_pin.in_ready``, a readout
skid register whose clock comes late. The flat script had first also
counted the partitions' registers into the mean arrival that the top's
port budgets count from; it now leaves them out, as the top's sign-off
does.

Hold margin (T6)
----------------

The repair on global routes now aims at 35 ps of hold (was 20). The
flow's final hold at FF went from 0.0 to +17.9 ps with setup unchanged at
0.0 ps, and the port registers' window from 46.4 to 36.3 ps (the
project's own measure at SS). It cost about 6,200 hold buffers (46,837 to
52,975 cells outside fill and taps; 135,126 um2, 59%).

Run T6 is that layout. Its whole sign-off run at commit 0b2618e passed
every check but record: the cell area had moved 6.6% from runs/signoff.csv
(6,788.6 against 6,365.9 um2), so run T7 repeats it whole with
``--record``. Figures of T6: setup 0.000 ns, hold +15.1 ps, IR drop
1.915%, power 265.5 mW, port registers 36.7 ps from the mean at SS, clock
slew 35.0 ps at TT. Flat timing of T6 (``make flat-timing``) passed in all
five modes at SS and FF::

  func         SS: setup 0.0 ps (TNS 0.0), hold 33.9 ps
  func         FF: setup 152.6 ps (TNS 0.0), hold 10.2 ps
  scan_shift   FF: setup 4787.9 ps (TNS 0.0), hold 12.3 ps
  scan_capture FF: setup 4682.1 ps (TNS 0.0), hold 10.2 ps
  tap          FF: setup 1882.0 ps (TNS 0.0), hold 32.1 ps
  flat_timing: PASS (with parasitics)

Port registers
--------------

The readout skid registers and their clock gates in the south-east come
out 20 to 45 ps later than the tree's placement estimate once routed; the
tree's own estimate had them within 21 ps. Three tries did not close the
plan's 30 ps: a clock wire estimate on M5 (no change: the tree builder
keeps its own estimate), taking late leaf buffers out on global routes
(four leaves qualified, no change in the window), and the tree builder's
own routed retune (undone by its own judge). A shorter longest wire
between tree cells brought the window to 22.7 ps at 70 um and 30.7 ps at
85 um, but lengthened the tree to 558 and 490 ps and cost 6.3 and 6.6 ps
of setup on the feed bus to ``u_layer3`` (the flow's own extraction), so
it was not kept. The item stays in signoff/pending.

Run T7
------

``signoff run signoff/sbr_top.toml -j 8 --record`` at commit 1f45d56 on
T6's layout ended ``SIGNOFF PASS sbr_top: 30 passed; not applicable:
frozen, antenna, faults, record`` in 45 minutes, with the figures of T6,
and wrote them to runs/signoff.csv.

The project's own checks on T6's final netlists (``make scan-shift xcheck
mbist-netlist targets``) passed: scan shift through all 8 partition
segments and all 32 top chains (1,171 to 1,172 flops), no unknown control
output after reset on the RTL and both netlists, MBIST through the TAP
with all 35 macros passing, and every target (outline, channels 11.93 um,
SLVT 0% of 168,076 cells, chains, BIST 5,515 cycles, latency 10 cycles,
clock levels 20.0 ps apart at SS and ctl_clk 12.9 ps from clk).

Run C1
------

``make signoff`` in a clean checkout of commit d8399a6 with an empty build
folder (``SIGNOFF_CORES=12``) took 73 minutes. It rebuilt the partition
and the top from the committed files; both final DEFs came out identical
(SHA-256) to those of L5 and T6. It ended::

  SIGNOFF PASS sbr_layer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS sbr_top: 31 passed; not applicable: frozen, antenna, faults
  scan_shift sbr_layer: PASS: 8 chains of 959 to 960 flops
  scan_shift sbr_top: PASS: 32 chains of 1171 to 1172 flops
  xcheck sbr_top RTL: PASS
  xcheck sbr_layer netlist: PASS
  xcheck sbr_top netlist: PASS
  mbist_netlist: PASS: 35 macros, 3 runs through the TAP
  flat_timing: PASS (with parasitics)
  targets: PASS, 0 targets missed or unread
  signoff: both levels run, own checks passed
