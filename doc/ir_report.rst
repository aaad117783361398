======================================
Biobio-SBR static IR drop at peak load
======================================

``sbr_top`` is fed from bumps that land on its M9 straps. The current of
every cell flows from the bumps through the top's grid down to its own
cells and to the M6 supply pins of the four partitions, and on through each
partition's grid to its cells. The drop seen by a cell in a partition is
therefore the top's drop at the partition's pins plus the partition's own.
The specification limits the static drop to 3% of each rail at 1.25 times
peak power, which is 2.4% at peak because drop is linear in current, and
shares it as 2.0% for the top (bumps to partition pins) and 0.4% for the
partition (pins to cells), as its section IR shares derives.

Peak load
=========

Peak draw is the repetition burst of the workload run, with every bank and
readout port active. Sign-off takes the switching activity of the top's
testbench (``test=workload``) between its burst marks, 23,008.5 to
33,127.1 ns of the run's 34,903.1 ns, in the ``func`` mode at SS (0.63 V,
100 C). Each active macro counts 3 mW on top of what its Liberty view
gives. Each partition enters the top's analysis with the power of its own
run on the same window.

Results
=======

The table holds the figures of the last sign-off run of each level, taken
from that run's report. When a level is run again, its rows are replaced
with the new run's figures (the checks ``power`` and ``ir`` of its
report) and the sums recomputed, and the picture below is redrawn from
the new top run's IR results with ``make doc-ir-map IR_RESULTS=FOLDER
IR_RUN=NAME``. Every figure rests on the macros' typical-only model and is
an estimate.

The partition's figures are those of its sign-off run on layout L12 (the
record run in the clean checkout of run C6), and the top's those of its
sign-off run on layout T33 (run C7), each partition counting with the
54.24 mW of its own run.

.. list-table:: Power and worst static drop at peak, SS, 0.63 V
   :header-rows: 1
   :widths: 10 7 12 14 10 31 16

   * - Level
     - Rail
     - Power
     - Worst drop
     - Share at peak
     - Where
     - Run
   * - ``sbr_layer``
     - VDD
     - 54.24 mW
     - 1.90 mV, 0.302%
     - 0.4%
     - clock buffer ``clkbuf_leaf_23_clk`` (98.6, 96.9), between the banks
     - L12
   * - ``sbr_layer``
     - VSS
     - 54.24 mW
     - 1.60 mV, 0.255%
     - 0.4%
     - a cell beside it (98.5, 96.7)
     - L12
   * - ``sbr_top``
     - VDD
     - 262 mW
     - 12.04 mV, 1.911%
     - 2.0%
     - ``u_layer3``, at its node (662.8, 151.0)
     - T33
   * - ``sbr_top``
     - VSS
     - 262 mW
     - 11.36 mV, 1.804%
     - 2.0%
     - ``u_layer2``, at its node (496.0, 150.6)
     - T33

.. list-table:: Both levels added, against the limit
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - Sum at peak
     - Sum at 1.25 times peak
     - Limit
   * - VDD
     - 0.302%
     - 1.911%
     - 2.213%
     - 2.77%
     - 3%
   * - VSS
     - 0.255%
     - 1.804%
     - 2.059%
     - 2.57%
     - 3%

Each sum adds the worst drop of the two levels, although the partition's
worst point and the top's worst partition need not coincide, so the sums
are an upper bound.

In run L11 the eight banks took 48.07 mW of the partition's 54.45 mW, their
Liberty power for the burst's activity and the 3 mW a macro, so each bank
counts about 6 mW.

Where the worst points lie
==========================

.. figure:: images/ir_drop_top.png
   :width: 100%

   Worst static drop in each 3 um tile of the top, sign-off run of layout
   T33. Each partition and table is filled with the drop at its one node,
   and the green squares are the bumps of the rail. Made by ``make
   doc-ir-map`` (scripts/ir_map.py, which needs Python's matplotlib) from
   that run's IR results.

At the top the worst drop on both rails is at the partitions' nodes, near
their centres at y 151 um, between 7.2 and 12.0 mV. The column of bumps
over ``u_layer1``'s centre gives it 10.0 and 8.9 mV, and ``u_layer3``,
whose centre lies 16.5 um from the nearest column, sees the most on VDD.
The top's own cells see at most 6.6 mV on VDD and 5.6 mV on VSS, at a
clock buffer in the east region (743.2, 153.6), and the range-list table
sees 5.7 mV on VDD and 4.5 mV on VSS.

In the partition the worst point is a clock trunk buffer between the banks.

What the analysis models
========================

The analysis is static, with ideal supplies. At the top each rail is fed
at nine points along each M9 strap of its rail under each bump's 25 um
pad, 1,809 points on VDD and 1,890 on VSS. The partition is fed over its
37 M6 supply straps a rail, with no drop on them.

At the top each partition is one instance with the power of its own run.
The solver draws a partition's whole current at the node of each of its
M6 pin straps nearest its centre, which puts that current on one column of
the top's grid, as the run record of T3 to T6 describes. The top's drop at the
partitions is therefore pessimistic, while the partition's own analysis
feeds it evenly along its straps. The two analyses meet at the partition's
pins with these two different models.

The macros' power is their typical Liberty power at the burst's activity
plus the 3 mW a macro, at the SS supply. The activity comes from a
simulation without cell delays, so glitch power is left out.

The analysis leaves out dynamic drop and decoupling, the resistance of the
bumps, the package and the chip's grid above M9, electromigration (the kit
states no current limits), and every corner but SS.
