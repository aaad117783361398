L9 and T15: release 1.1
=======================

Run L9 is the partition's layout at commit 5a311f5 and run T15 the top's
at commit 8396e28. They are the layouts of release 1.1, commit c7a931e,
which run C3 made from a clean checkout (section Release 1.1). They
follow layouts L8 and T14 (record "L8 and T14: clock trees and hold
buffering recovered at their cause"), which missed the partition's drop
limit, the partitions' clock levels, the top's setup target and the port
register window. Trials were built from synthesis at THREADS=6 in the
project's build folder.

What stood between L8/T14 and a release
---------------------------------------

- L8's static drop on VSS read 0.413% against 0.4%, beside an SLVT trunk
  buffer at the edge of a bank column, where the grid also feeds the bank.
- In flat timing of L8 and T14 the partitions' registers were clocked up
  to 32.4 ps ahead of the top's at SS. The top's tree reaches each
  partition's clock pin by the insertion of its timing view on estimated
  wires; after routing, the top's mean arrival moved later, and release
  1.1 had taken out the ``BUFx4`` ahead of each pin that release 1.0 used.
- The window's late side was a few gated readout groups. A probe of the
  routed top (layout T15 before its ECO) showed why: the repairs after the
  tree leave many of the top's clock gates at ``ICGx1`` or ``ICGx2``
  (``clockgate$_718`` was ``ICGx1`` in RVT, driving a four-level branch),
  and the tree builder gives some registers a leaf buffer of their own
  (``clkbuf_leaf_0__08479_``, a ``BUFx12f`` driving one flop), which adds a
  level.
- The flow's own window counted every register that an input reaches,
  ``scan_en`` included, so all 6,559 of the top's registers; sign-off
  counts the 2,204 port registers of the functional mode.

Changes kept
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - What it gained
   * - the partition's clock trunk buffers within 8 um of a bank take the
       LVT cell of the same size
     - 5a311f5
     - drop on VSS 0.413% to 0.366% (L9's whole sign-off run); the
       partition's insertion from the pin 197.9 to 209.6 ps at SS
   * - on the routed top, with sign-off's parasitics: clock cells above
       late port registers resized (two passes), each partition's clock
       pin buffered to the top's mean, the window judged on the
       functional mode's port registers, setup repaired to a 30 ps margin
       without moving cells or touching the tree, hold again; the final
       report fails on a partition over 30 ps from the top's mean
     - ecd49b4
     - window 31.7 to 21.9 ps, partitions 27 to 44 ps early to within
       1.2 ps, setup +7.3 to +37.1 ps (flow's final report, slow corner)
   * - slew, capacitance and fanout repaired on the routed top's
       extraction
     - 8396e28
     - sign-off's electrical check: one 125 um net into
       ``u_layer2/prb_data[346]`` read 351 ps against the 320 ps slew
       limit after routing

Trials of the top's ECO
-----------------------

All trials start from the same routed top (T15 up to its route stage,
against partition L9). Figures are the flow's final report on sign-off's
extraction at the slow corner, hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO against the previous
     - Window (ps)
     - Partitions from the top's mean (ps)
     - Setup / hold (ps)
   * - before the ECO
     -
     - -23.8 to +31.7 (every register), -23.8 to +24.1 (functional mode)
     - -43.1 to -27.2
     - +7.3 / +6.8
   * - e4
     - late gates and buffers upsized where the window narrows; partition
       pins buffered
     - 23.9 (every register)
     - -0.8 to +0.9
     - -8.6 / +7.2
   * - e5
     - setup repair to 30 ps, then hold
     - 23.9
     - -0.8 to +0.9
     - +30.0 / +7.2
   * - e6
     - judged by the lateness summed over all registers
     - 24.8 and widening, stopped after 100 resizes
     -
     -
   * - e7
     - the functional mode's port registers; lateness past 18 ps, the
       window not to widen
     - 23.6
     - -0.7 to +0.9
     - +31.4 / +8.3
   * - e8
     - setup floor 0 instead of 20 ps during the resizing
     - 23.6 (no change)
     -
     -
   * - e9 = T15
     - smaller SLVT sizes allowed (a leaf with one flop is faster on
       ``BUFx6f``), a second pass after the delay cells and the balance
     - 21.9
     - -0.5 to +1.2
     - +37.1 / +6.5

Sign-off's slack, clocks, electrical, power and drop checks on e9 passed
all but electrical, which failed on the net named above; the repair of
commit 8396e28 put two buffers on it and changed nothing else that the
final report shows (setup +37.2 ps, hold +6.5 ps, window 21.9 ps).

The partition L9
----------------

L9 is L8 with the clock trunk buffers that stand within 8 um of a bank on
the LVT cell of the same size. Its whole sign-off run (run C3, ``make
signoff``) passes every check: drop 0.310% on VDD and 0.366% on VSS,
setup +35.7 ps at SS, hold +9.8 ps at FF, 54.27 mW in the burst window.
The trunk is slower by those cells: the mean insertion from the pin rose
from 197.9 to 212.3 ps at SS on sign-off's extraction, and the port registers' window from 12.2 to
22.4 ps, within the partition's 30 ps.

.. list-table:: Cells of L9 by what added them (``scripts/cell_breakdown.py`` on run C3's build)
   :header-rows: 1

   * - Cause
     - Cells
     - Added at
   * - synthesized logic, flops and clock gates
     - 23,892 (24,026 synthesized, 134 removed in placement)
     - synthesis
   * - buffers of timing-driven global placement
     - 1,664 (2,104 placed, 440 removed)
     - global and detailed placement
   * - input and output port buffers
     - 418 and 152
     - detailed placement
   * - setup repair buffers
     - 132
     - detailed placement
   * - slew, capacitance and fanout buffers, scan output buffers, tie cells
     - 8, 5 and 2
     - placement
   * - hold repair buffers
     - 2,258 (1,699 after the tree, 559 on the global routes)
     - clock tree, global route
   * - clock tree buffers and the banks' clock buffers
     - 222 and 8
     - clock tree
   * - standard cells outside fill, taps and end caps
     - 28,761 (release 1.0: 28,777), 5,000.4 um2
     -

Of the 4,733 cells that the layout adds to synthesis, 2,258 are hold
buffers, 1,664 buffers of global placement, 570 port buffers and 230 clock
buffers; setup repair added 132 and placement took 134 out of the logic.

The top T15
-----------

.. list-table:: Cells of T15 by what added them (``scripts/cell_breakdown.py`` on run C3's build)
   :header-rows: 1

   * - Cause
     - Cells
     - Added at
   * - synthesized logic, flops and clock gates
     - 21,215 (21,493 synthesized, 278 removed by the repairs)
     - synthesis
   * - hold repair buffers
     - 6,532 (1 at placement, 77 after the tree, 5,991 on the global routes, 463 in the
       ECO on sign-off's parasitics)
     - clock tree, global route, ECO
   * - setup repair buffers, clones and rebuilt logic
     - 5,077
     - placement to global route
   * - buffers of timing-driven global placement, with 44 inverters of
       the same names that the breakdown leaves unclassified
     - 3,376 and 44 (8,623 placed, 5,203 removed)
     - global placement to global route
   * - input and output port buffers
     - 839 and 1,125
     - detailed placement
   * - slew, capacitance and fanout buffers
     - 436
     - placement to ECO
   * - scan lockup latches and the scan enable tree
     - 36 and 372
     - global placement
   * - clock tree buffers, the tables' clock buffers and ``ctl_clk``'s root
       buffers
     - 271, 3 and 11
     - clock tree, ECO
   * - the ECO's delay cells ahead of early port registers, and buffers
       ahead of the partitions' clock pins
     - 45 and 4
     - ECO
   * - tie cells
     - 28
     - placement
   * - standard cells outside fill, taps and end caps
     - 39,414 (release 1.0: 43,437), 5,608.3 um2
     -

Release 1.1 asks for at most 34,000 cells and 4,000 hold buffers; T15
misses both (signoff/pending). The hold buffers are 3,937 fewer than in
release 1.0 and the cells 4,023 fewer. By path class (record "Hold
buffers of release 1.1 by path class") 5,154 of T15's hold buffers sit on
the input ports, where 53% of the hold requirement is the derate on the
clock path that the port budget's reference register and the capturing
register do not share; the 2,319 on the output ports of release 1.0 are
gone. The kit's delay cells cut the hold buffers to 3,784 in T14's
trial i, and three attempts with them missed setup at SS by 39 to 46 ps
(record "L8 and T14", section Trials). Setup repair's 5,077 cells were
placed before the ECO, against the release's +28 ps at SS; the ECO's own
setup repair to a 30 ps margin added none that the breakdown counts.

The window and the offset on two layouts
----------------------------------------

T16 is commit 8396e28 with ``place_density`` 0.60 instead of 0.55 in the
top's flow settings (``flow/sbr_top/config.tcl``), against the same
partition L9, built from synthesis in a build folder of its own. The
figures are sign-off's clocks and slack checks (``signoff run
signoff/sbr_top.toml --only slack,clocks``) on each layout; T15's are
those of run C3.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setting
     - Window at SS (FF)
     - ``ctl_clk`` offset at SS (FF)
     - Partitions from the top's mean, flow
     - Setup at SS / hold at FF
   * - T15
     - placement density 0.55
     - 21.9 ps (18.8 ps)
     - 6.6 ps (20.8 ps)
     - -0.5 to +1.2 ps
     - +36.3 / +6.0 ps
   * - T16
     - placement density 0.60, all else as T15
     - 27.6 ps (33.8 ps)
     - 1.3 ps (15.8 ps)
     - -3.6 to +2.2 ps
     - +29.8 / +8.9 ps

Before the ECO the two stood at 24.1 and 47.3 ps (window, functional
mode's port registers), ``ctl_clk`` at 8.9 and 23.0 ps, and the partitions
27 to 43 and 30 to 42 ps ahead of the top's mean: the flow, not the
layout, holds the balance. Both meet 30 ps at SS; T15 meets the release's
22 ps. The window is set on both by the gated readout groups
(``u_readout2.u_skid_pin`` on T15, ``u_readout1.u_skid_pin`` on T16), on
which the resizing stops when setup at SS would get worse.

T16 fails sign-off's clock slew limit at TT: 71.6 ps against 60 ps at the
clock pins of 44 registers, among them ``u_table_bist.addr[3]``. The leaf
net ``clknet_leaf_93_clk`` there (29 loads) is driven by one of the ECO's
delay cells, ``clock_delay34346``, a ``BUFx2``: the ECO chooses the delay
cell by its delay and does not bound the slew that it drives. T15's worst
clock slew, 56.1 ps at TT, is also at such a cell, 3.9 ps within the
limit. The fix is a slew bound in the choice of the delay cell and of the
resized clock cells; it changes T15 and was not taken into release 1.1
(signoff/pending, ``release-1.1:clock-slew-eco``).

Results
-------

Release 1.0's figures are those of run C2. L9's and T15's come from the
whole sign-off runs of run C3 (``make signoff``, each level ``signoff run
--record``), the flat timing from the project's checks in the same run,
the cells from ``scripts/cell_breakdown.py`` on C3's build. Insertion is
sign-off's mean clock arrival at SS with its driver on the pin; the record
"Clock trees of release 1.1" gives it from the pin alone as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition L5
     - Partition L9
     - Top T10
     - Top T15
   * - setup at SS, func and mbist
     - +80.8 ps
     - +35.7 ps
     - +18.6 ps
     - +36.3 ps
   * - hold at FF
     - +9.8 ps
     - +9.8 ps
     - +6.7 ps
     - +6.0 ps
   * - flat timing, func: setup at SS, hold at FF
     -
     -
     - +17.2 ps, +6.4 ps
     - +36.2 ps, +6.4 ps
   * - standard cells (hold buffers)
     - 28,777 (2,268)
     - 28,761 (2,258)
     - 43,437 (10,469)
     - 39,414 (6,532)
   * - cell area
     - 5,094.6 um2
     - 5,000.4 um2
     - 6,340.2 um2
     - 5,608.3 um2
   * - mean insertion at SS (FF)
     - 271.1 ps (164.0 ps)
     - 230.3 ps (142.9 ps)
     - 546.2 ps (332.8 ps)
     - 415.2 ps (285.9 ps)
   * - tree levels, min / max / most
     - 7 / 8 / 7
     - 6 / 7 / 6
     - 10 / 12 / 11
     - 11 / 14 / 13
   * - power in the burst window
     - 54.93 mW
     - 54.27 mW
     - 265.9 mW
     - 261.3 mW
   * - clock network's power, share of the level's total
     - 3.73 mW, 6.8%
     - 3.05 mW, 5.6%
     - 7.17 mW, 2.7%
     - 5.79 mW, 2.2%
   * - static drop, VDD / VSS
     - 0.318%
     - 0.310% / 0.366%
     - 1.915% / 1.915%
     - 1.892% / 1.892%
   * - port registers from the mean at SS (FF)
     - 12.6 ps
     - 22.4 ps
     - 26.3 ps (23.4 ps)
     - 21.9 ps (18.8 ps)
   * - ``ctl_clk``'s mean from ``clk``'s at SS (FF), sign-off's clocks
       check
     -
     -
     - 37.3 ps
     - 6.6 ps (20.8 ps)
   * - clock-pin slew at TT
     - 33.1 ps
     - 36.3 ps
     - 31.0 ps
     - 56.1 ps

The clock network's power counts the tree's buffers and the clock gates;
the registers' own clock pins draw inside the registers' rows of
sign-off's power table and cannot be separated. Every target of release
1.1 is met but the top's cells and hold buffers (section The top T15).

Clock plan against the trees as built
-------------------------------------

The specification's plan gives 205 ps for the partition and 395 ps for
the top at SS, from the pin alone. On sign-off's extraction L9's tree has
212.3 ps (3.6% over) and T15's 396.7 ps (0.4% over), both within the
plan's 10% (record "Clock trees of release 1.1", generated from run C3's
build). The partition's trunk buffers near the banks on LVT cost it
about 14 ps against L8. The top's tree reaches the partitions' pins at
171.9 to 177.8 ps, against the plan's 190 ps, and the ECO's buffers ahead
of the pins are part of that figure; the top's own registers sit at 375.3
to 429.0 ps in 11 to 14 levels, the late end on the gated readout groups.

The project's checks on L9 and T15
----------------------------------

In run C3's ``make signoff``: the scan shift passes through the
partition's 8 segments (959 to 960 flops) and the top's 32 chains (1,171
to 1,172 flops); the four-state check passes on the top's RTL and on both
final netlists; MBIST passes through the TAP on the final netlists (35
macros, 5,515 cycles); the three proofs of ``make formal`` close (abc
pdr); flat timing of both levels passes in every mode at SS and FF (func:
setup +36.2 ps at SS, hold +6.4 ps at FF); ``make targets`` passes all
targets. In flat timing the partitions' mean clock arrival lies 4.6 ps
from the top's at SS and 28.9 ps at FF (``u_layer0`` in both), and
``ctl_clk`` 3.0 ps from ``clk`` at SS and 24.2 ps at FF. The ECO balances
at SS only; at FF the partitions' own trees, the top's delay cells and
buffers scale differently, and the 30 ps between levels is met there with
1.1 ps to spare. A balance judged at both corners is not in the flow.

Release 1.1 (run C3)
--------------------

Run C3 cloned commit 8396e28 into an empty folder, with ``build`` a link
to an empty folder, and ran ``make signoff SIGNOFF_RUN='signoff run
--record'``. The first attempt built both levels from the committed
files and passed the partition's whole sign-off run; the machine was
restarted during the top's run, which ended it. The second ``make
signoff`` in the same checkout and build folder rebuilt nothing, ran both
whole sign-off runs again and the project's checks, and ended with
exit 0::

  SIGNOFF PASS sbr_layer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS sbr_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
  scan_shift sbr_layer: PASS: 8 chains of 959 to 960 flops
  scan_shift sbr_top: PASS: 32 chains of 1171 to 1172 flops
  xcheck sbr_top RTL: PASS
  xcheck sbr_layer netlist: PASS
  xcheck sbr_top netlist: PASS
  mbist_netlist: PASS: 35 macros, 3 runs through the TAP
  flat_timing: PASS (with parasitics)
  targets: PASS, 0 targets missed or unread
  signoff: both levels run, own checks passed

The lock is not applicable there because the clone does not stand beside
the specification's lock; the release runs below compare it. The record
runs wrote the figures of L9 and T15 to runs/signoff.csv (commit
c7a931e; the partition's rows were unchanged). The final DEFs of both
levels are identical (SHA-256) to those of the trial builds of L9 and
T15.

While the top's sign-off run was under way, ``make doc-pictures`` was
started from another checkout with ``BUILD`` set to C3's build folder. Its
stage records hold the build path, so every stage of both levels counted
as changed and was built again there, between 16:39 and 16:48 UTC, under
the running sign-off run. The stages came out byte-identical (final DEF,
netlist and the partition's timing views by SHA-256; the top's SPEF
differs in its date line only), and the sign-off run passed; whether it
read any file while it was being written was not traced, so the release
runs below, on a build that nothing changed while they ran, are the
sign-off of record. ``make handoff`` in C3's checkout then found the
records changed again and rebuilt the stages once more, with the same
results, read each view back and wrote the manifest (28 views, 675.5 MB,
exit 0). A build folder is now given to one checkout only.

Release runs
~~~~~~~~~~~~

In a clean checkout of commit c7a931e, which adds the record runs' figures
to runs/signoff.csv, beside the specification's lock and on C3's build
folder, ``signoff run --release`` of each level, one after the other::

  SIGNOFF PASS sbr_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sbr_top: 31 passed; not applicable: frozen, antenna, faults

Both compare the lock, the bench among the locked files, and their record
check found every figure within its tolerance of runs/signoff.csv. The
top's release run reads setup +36.3 ps at SS, hold
+6.0 ps at FF, 261.26 mW, drop 1.892%, port registers
21.9 ps from the mean and clock-pin slew 56.1 ps at TT, DRC
and LVS clean. A first release run of the partition at commit 8396e28
had passed as well (29 checks).

Open
----

- The top's cells, 39,414 against release 1.1's 34,000, and its hold
  buffers, 6,532 against 4,000 (signoff/pending). The kit's delay cells
  cut the hold buffers to 3,784 in T14's trial i, and three attempts with
  them (trials o, r and s) missed setup at SS by 39 to 46 ps. 5,154 of
  the hold buffers sit on the input ports (record "Hold buffers of
  release 1.1 by path class").
- The ECO chooses its clock delay cells and the sizes of the clock cells
  by delay alone. On T16 a ``BUFx2`` delay cell drives a leaf of 29 loads
  at 71.6 ps of slew at TT, over the 60 ps limit; T15's worst is 56.1 ps.
- The ECO balances the levels at SS; at FF flat timing puts the
  partitions 28.9 ps ahead of the top's registers, within the 30 ps by
  1.1 ps.
- The views step extracts the routed top without the cuts' resistance,
  which sign-off sets: the top's handed-off views put the mean of ``clk``
  at 384.3 ps at SS, sign-off's extraction at 396.7 ps from the pin.
- The faults that the off-chain flops leave untested are not counted
  (review item R10), as in release 1.0.
