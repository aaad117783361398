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

The released top, layout T10, is layout T8 with one clock buffer ahead of
each partition's clock pin, and has had no power or IR run. The top's
sign-off run of C2 (commit f6dc758) was ended when the machine ran out of
memory, before its power and IR checks, so the top's rows and the picture
below stay those of run T9 on layout T8. The partition's sign-off run of
C2, on the DEF of run L5, gave the same figures as L5.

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
     - 54.93 mW
     - 2.00 mV, 0.318%
     - 0.4%
     - clock buffer of bank 0 (21.3, 97.5), between the two banks of the
       west column
     - L5 (commit c3e3db7), C2 (commit f6dc758)
   * - ``sbr_layer``
     - VSS
     - 54.93 mW
     - 1.84 mV, 0.292%
     - 0.4%
     - the same buffer (21.3, 97.2)
     - L5 (commit c3e3db7), C2 (commit f6dc758)
   * - ``sbr_top``
     - VDD
     - 266.0 mW
     - 12.07 mV, 1.915%
     - 2.0%
     - ``u_layer3``, at its node (662.8, 151.0)
     - T9 (commit 2487228) on layout T8
   * - ``sbr_top``
     - VSS
     - 266.0 mW
     - 12.07 mV, 1.915%
     - 2.0%
     - ``u_layer2``, at its node (496.0, 150.6)
     - T9 (commit 2487228) on layout T8

.. list-table:: Both levels added, against the limit
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - Sum at peak
     - Sum at 1.25 times peak
     - Limit
   * - VDD
     - 0.318%
     - 1.915%
     - 2.233%
     - 2.79%
     - 3%
   * - VSS
     - 0.292%
     - 1.915%
     - 2.207%
     - 2.76%
     - 3%

Each sum adds the worst drop of the two levels, although the partition's
worst point and the top's worst partition need not coincide, so the sums
are an upper bound. The margin is 0.21 and 0.24 points of the 3%.

The top's worst drop is that of run T7 on layout T6 to within a thousandth
of a point, although T8 has about 9,500 cells fewer. The worst points lie
at the partitions' nodes, whose current comes from run L5 in both runs.

.. list-table:: Power of run T9 by part
   :header-rows: 1

   * - Part
     - Power
   * - four partitions, each with the 54.93 mW of run L5
     - 219.71 mW
   * - three tables
     - 18.08 mW
   * - the top's own standard cells
     - 28.21 mW
   * - total
     - 266.00 mW

In run L5 the eight banks take 48.06 mW of the partition's 54.93 mW. The
instance power table of the run gives them 24.06 mW from their Liberty
view for the burst's activity, and the 3 mW a macro comes on top, so each
bank counts about 6 mW.

Where the worst points lie
==========================

.. figure:: images/ir_drop_top.png
   :width: 100%

   Worst static drop in each 3 um tile of the top, run T9. Each partition
   and table is filled with the drop at its one node, and the green
   squares are the bumps of the rail. Made by ``make doc-ir-map``
   (scripts/ir_map.py, which needs Python's matplotlib) from the IR
   results of run T9.

At the top the worst drop on both rails is at the partitions' nodes, near
their centres at y 151 um, between 5.3 and 12.1 mV. The top's own cells
see at most 4.8 mV on VDD, in the north strip over ``u_layer0`` at
(171.7, 261.1), and 4.1 mV on VSS, in the north strip over ``u_layer2`` at
(485.1, 281.9). They see 0.47 and 0.45 mV on average. Among the tables the
range-list table in the west region sees most, 5.46 mV on VDD and 4.55 mV
on VSS. The drop at one partition can differ much between
the rails, as at ``u_layer2`` with 6.5 mV on VDD and 12.1 mV on VSS.

In the partition the worst point is the clock buffer of bank 0, beside the
top edge of the lower bank of the west column. The mean drop over the
partition's cells is 0.14 mV on both rails.

What the analysis models
========================

The analysis is static, with ideal supplies. At the top each rail is fed
at 2,376 points, nine along each M9 strap of its rail under each bump's
16 um pad. The partition is fed over its 37 M6 supply straps a rail, with
no drop on them.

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
