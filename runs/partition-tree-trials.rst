Partition clock tree trials
===========================

The partition's clock pin sits on the south edge at x = 95.3 um, and its
farthest sink, a clock gate of the north-west logic at (25.0, 197.8) um, is
268 um away along the rows and columns. The tree builder starts its H-tree at
the centroid of the sinks, near y = 138 um, so the south-east logic beside
the pin is clocked up to the middle of the die and back, and every branch is
then padded to the slowest. Its buffers are lightly loaded (10 to 25 fF) and
each level costs 25 to 30 ps at the slow corner, mostly the cell's own delay.
The mean insertion is therefore set by the number of levels and the speed of
each cell rather than by the wire.

Every figure below comes from a full flow run in the build folder of the
partition-tree branch, measured on ``final.def`` with the flow's own
extraction (``flow/common/extract.tcl``) in func mode, unless it is marked as
an estimate. Estimates come from the tree step alone on the same placement,
with placement parasitics, followed by hold repair alone, and are only
compared with each other (the same step gives 278.3 ps for the first row).

.. list-table:: Full runs
   :header-rows: 1

   * - Change
     - Mean insertion SS
     - Mean insertion FF
     - Levels (buffers)
     - Clock buffers
     - Placed cells
     - Hold buffers
     - Flow setup / hold WNS
   * - none (previous commit)
     - 255.6 ps
     - 156.6 ps
     - 7 to 8
     - 204
     - 27,846
     - 1,345
     - 66.9 / 10.2 ps
   * - one tap per region beside the pin, a tree per region, early regions
       delayed to 10 ps short of the latest
     - 233.8 ps
     - 147.6 ps
     - 6 to 9
     - 167
     - 29,139
     - 2,699
     - 72.8 / 10.0 ps
   * - the same, every region delayed to the latest
     - 239.8 ps
     - 151.2 ps
     - 6 to 9
     - 169
     - 29,547
     - 3,059
     - 50.5 / 10.5 ps
   * - SLVT buffers, the tree otherwise unchanged (committed)
     - 205.5 ps
     - 134.2 ps
     - 6 to 7
     - 230
     - 27,749
     - 1,246
     - 60.6 / 9.6 ps

Placed cells leave out fill, decaps and tap cells. Clock buffers include the
eight bank clock buffers and exclude the 1,074 clock gates.

.. list-table:: Estimates of the tree step
   :header-rows: 1

   * - Change
     - Mean insertion SS
     - Clock buffers
     - Hold buffers, hold repair alone
   * - none
     - 278.3 ps
     - 196
     - 558
   * - sink clusters of 40 within 50 um
     - 276.6 ps
     - 140
     - not run
   * - sink clusters of 64 within 80 um, BUFx12f to BUFx24
     - 267.1 ps
     - 76
     - 1,053
   * - BUFx12f to BUFx24 alone
     - 267.9 ps
     - 93
     - 958
   * - the same with 150 or 300 um between buffers
     - 267.1 ps
     - 76
     - not run
   * - slew aim scaled by 1.2
     - 277.6 ps (77 ps slew at a register)
     - 126
     - not run
   * - SLVT buffers, the list of the first row
     - 222.6 ps
     - 222
     - 543
   * - SLVT, BUFx6f to BUFx12f
     - 227.0 ps
     - 106
     - 721
   * - SLVT buffers and SLVT clock gates
     - 233.7 ps
     - 135
     - 815

Fewer, larger leaves cut the levels by one at most and raised the hold
repair by 70 to 90%, so the builder's options were dropped.

The regional trunk put five tap buffers beside the pin, one for each logic
region (south-east, east column, west middle, north-west and the north
strip), moved each sink to the region whose centre is nearest, and built a
tree below each tap. In the tree step's estimate the south-east region
reached its registers at 188 ps against 258 ps for the north-west one, and
delay buffers ahead of the early taps closed that gap. Two things made it
lose. The regions share only the clock port, so every path between them
carries the full on-chip-variation derate, and the ``prb_`` input registers
sit in the north-west region, which is the latest, so their zero-delay hold
checks against the mean arrival need longer fixes. Hold buffers doubled and
the cells grew by 1,300 to 1,700.

SLVT buffers keep the structure and speed every level up. Insertion fell by
50.1 ps at SS, 33.4 ps at TT (192.3 to 158.9 ps) and 22.4 ps at FF, with 99
fewer hold buffers. The 230 clock buffers and 331 SLVT fill and decap cells
are 561 of 95,695 instances. The largest clock pin slew is 58.3 ps at SS and
50.3 ps at TT, on a clock gate's clock pin (55.9 and 44.9 ps before, at the
root's input). The tree's own estimate is 50.5 ps against the aim of 50 ps
at SS, and the extracted slew is over the aim, as it was before. The flow's setup WNS fell by 6.3 ps to 60.6 ps.
The worst path is the ``ifft_ready`` input into ``u_readout.ifft_valid``,
whose D pin got a delay cell from hold repair.

Sign-off, the scan modes and the top were not run on the new tree. The top
gains only once it is rebuilt against the partition's new timing views.
