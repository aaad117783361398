==========================
Biobio-SBR specification
==========================

Biobio-SBR is the downlink symbol reassembler of a radio-unit baseband ASIC in
ASAP7. It takes O-RAN split 7.2x C-plane descriptors and U-plane PRBs with
their headers removed, places every PRB of four downlink layers into
per-layer symbol buffers, and streams each finished symbol to the iFFT. The
core clock is 1.0625 GHz.

The design has two levels. The partition ``sbr_layer`` serves one layer. It
is hardened once and placed four times as ``u_layer0`` to ``u_layer3``, each
instance serving the layer of the same number. The top ``sbr_top`` holds the
ingress pipeline, the descriptor tables, the readout skid buffers, the
512-bit uplink pass-through, the AXI4-Lite slave, the TAP, the memory BIST
controller and the four partitions. Ports and registers, with their formats
and the outcome of every request that can meet another, are given in the
interface description.

Overview
========

C-plane descriptors arrive on a 64-bit AXI4-Stream, one packet per section.
The C-plane writer keeps them in two section tables, one for each slot
parity, and puts the frequency-range lists of range-list sections into a
range-list table whose halves belong to the two parities.

U-plane PRBs arrive one per beat on a 256-bit AXI4-Stream in 9-bit block
floating point. For each beat the top looks up the section's descriptor,
expands the section's allocation to find the PRB's address, decompresses
the twelve resource elements to 16-bit I and Q, and sends the PRB on a
broadcast feed to the partition of its layer.

A partition writes each PRB as three quads of four resource elements into
eight banks that together hold two symbols of 273 PRBs. It keeps a written
bitmap for each buffer and streams each finished symbol to its readout port
in quad order, sending zeros for PRBs that were not written. A PRB that its
section marks for repetition is written once and read again as part of the
next symbol.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Macro
     - Wrapper
     - Count
     - Contents
   * - Bank
     - ``fakeram_256x128``
     - ``sbr_sram_256x128``
     - 8 a partition, 32 in all
     - two symbols of 819 quads
   * - Section table
     - ``fakeram_256x128``
     - ``sbr_sram_256x128``
     - 2
     - one descriptor a row, one table a slot parity
   * - Range-list table
     - ``fakeram_256x64``
     - ``sbr_sram_256x64``
     - 1
     - one frequency range a row, 128 rows a slot parity

Every macro sits behind its wrapper, which holds the BIST input multiplexer.
A read returns data on the clock edge after the one that issued it, and the
macro holds it until its next read. A write leaves the read data unchanged,
which the partition's readout relies on. The kit's behavioural model ORs
writes into the stored word, so simulation uses the project's own model of
each macro. The kit ships a typical Liberty view only, with 218 ps clock to
output and 50 ps setup and hold, so timing derates these macros by 10% and
every figure that rests on them is an estimate.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Scan modes
     - Domain
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - core, both levels
   * - ``ctl_clk``
     - 1882 ps (531.25 MHz)
     - 10 ns
     - AXI4-Lite slave, top only
   * - ``tck``
     - 20 ns (50 MHz)
     - stopped
     - TAP, top only

``ctl_clk`` comes from the same source as ``clk`` at half its rate, with
rising edges aligned. Paths between the two domains are timed as
synchronous and need no synchronizer. A path launched by either clock and
captured by the other has one ``clk`` period. The two trees are balanced
against each other at the top.

``tck`` is asynchronous to both. The two MBIST control bits cross from the
TAP to the core through ``sbr_sync`` two-flop synchronizers. In the other
direction the done flag crosses through a synchronizer in the ``tck``
domain, and the 35 fail flags are sampled as held data. They are stable
from the last compare, one cycle before done rises, until the next start,
and the TAP captures them only while its synchronized done is high. Every
path between ``tck`` and ``clk``, in either direction, is bounded by a
maximum delay of one ``clk`` period (941 ps) and has no hold check.

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock. No
other clock is created, virtual clocks included.

Clock trees
-----------

Each level has one tree for ``clk``, which reaches the flops directly or
through the clock gates and is balanced with the gated branches. The top
has small trees of its own for ``ctl_clk`` and ``tck``. The top's ``clk``
tree reaches each partition's clock pin early by the partition's insertion
delay, as its timing view gives it, so that the partitions' registers are
clocked with the top's own. Every figure of the plan is at the slow corner.

The top's insertion is the partition's insertion plus the way from the
top's pin to the partitions' pins, and the derates of 5% act on the whole
of it wherever two registers share only the root. The plan therefore keeps
the partition's own insertion as short as its floorplan allows, so that
the top does not have to delay its registers to match it, and builds both
trees from super-low-threshold buffers. These are the only SLVT cells of
the design. They are about 16% faster than the low-threshold ones at the
slow corner, and a few hundred of them sit in the trees and their rows'
fill, far below the 35% limit. The partition's leaves take the LVT cell of
the same size once the tree is built, since an SLVT leaf draws about 45%
more internal power and raised the drop at the busiest leaf over the
partition's 0.4%.

.. list-table:: Clock plan for ``clk``
   :header-rows: 1

   * - Figure
     - Partition ``sbr_layer``
     - Top ``sbr_top``
   * - clock pin
     - south edge, 95.3 um from the west edge
     - south edge at x = 411.5 um, at the mouth of the channel west of
       ``u_layer2``
   * - sinks
     - 7,680 flops, about 1,340 on ``clk`` and the rest behind 1,074 clock
       gates, and the 8 bank clock pins
     - 6,559 flops, most behind 1,008 clock gates, the lockup latches, the
       3 table clock pins and the 4 partition clock pins
   * - farthest sink from the pin
     - 268 um, a clock gate in the north-west
     - 627 um to the top's own flops in the north-west; 116, 154, 283 and
       321 um to the clock pins of ``u_layer1``, ``u_layer2``,
       ``u_layer0`` and ``u_layer3``
   * - wires
     - estimated on M5, routed on M2 to M6 with the upper levels on M5 and
       M6
     - routed on M5 to M7
   * - cells
     - SLVT ``BUFx16f`` at the root and ``BUFx4`` to ``BUFx12f`` below,
       each leaf then on the LVT cell of the same size
     - SLVT ``BUFx24`` at the root and ``BUFx12f`` to ``BUFx24`` below
   * - levels
     - 6 to 7 buffers, then the clock gate where there is one
     - about 5 buffers to the partition pins, 8 to 11 to the top's flops
   * - planned mean insertion
     - 205 ps: six levels of about 30 ps and the gate
     - 395 ps: the partition pins at about 190 ps, which four trunk levels
       of 45 to 50 ps reach at 283 and 321 um, plus the partition's 205 ps
   * - tolerance of the plan
     - 10%
     - 10%
   * - mean insertion as built, from the pin alone (with sign-off's
       driver on the pin)
     - 212.3 ps (230.3 ps), layout L9 of release 1.1, 3.6% over the
       plan
     - 396.7 ps (415.2 ps), layout T15 of release 1.1, 0.4% over the
       plan

The partition's pin sits in the middle of its south edge and its logic
fills a central column and a north band between the bank columns. The tree
builder starts its tree at the sinks' centre, so every level is short and
lightly loaded, and cell delay rather than wire sets the insertion. The
SLVT buffers bring each level from about 40 to about 30 ps. A tree of its
own, with one tap for each region of logic, was tried and left: the regions
then share only the root, so every path between them carries the full
derate, and hold repair doubled.

The top's own flops lie up to 627 um from the pin, in the west region, the
north strip and the south strip, and would be clocked at about 350 ps by a
tree of their own. The partitions' 205 ps and the 190 ps to their pins set
the mean instead, and the tree builder delays the near branches to meet
it. The tree is built balanced, and the tree builder spends no skew on data
paths. Synthesis infers every clock gate as ``ICGx1``, which drives the
branch below it too weakly: after routing, gated branches ended 30 ps and
more after the mean, and a gate whose registers lie apart was clocked high
in the tree, so that its enable from ``ifft2_ready`` missed setup by 43 ps.
Before the tree is built, every gate of the top takes ``ICGx4``. Clock
gates take no ``ICG*DC`` variant, whose enable setup is about 50 ps longer
at the slow corner.

The bank and table clock pins are taken off the clock before the tree is
built, since the tree would otherwise spend a level on them. Each is then
driven by its own copy of the leaf buffer nearest to it, fed from the same
net, so that it is clocked with the flops around it. The banks need 50 ps
of input hold, so they are clocked mostly early.

Clock balance of the top
~~~~~~~~~~~~~~~~~~~~~~~~

The port registers must lie within 30 ps of the mean arrival of ``clk``,
and ``ctl_clk``'s mean within 30 ps of ``clk``'s (section Boundary budgets).
The partitions' registers must be clocked with the top's own, to the same
30 ps, or the budgets at their pins no longer hold. The layout aims at
22 ps for the port registers and ``ctl_clk`` and fails beyond 30 ps on any
of the three. Routing moves the arrivals by tens of ps from what the tree
builder estimated, so the top balances its clocks on the routed database,
with parasitics extracted as sign-off extracts them. The port registers are
those of the functional mode, where ``test_mode``, ``scan_en``, ``tck`` and
``trst_n`` are held; the mean is that of all the top's registers.

- Port registers clocked more than 18 ps after the mean: the clock cells
  above them, from the register up, take another size (SLVT clock buffers
  from ``BUFx4`` to ``BUFx24``, since a leaf that drives one or two flops
  is faster on a small one; clock gates ``ICGx2`` to ``ICGx5`` in LVT) where
  that narrows the window, or lessens the lateness past 18 ps summed over
  the port registers without widening it, and leaves setup at the slow
  corner no worse than before or than 0. Synthesis and the repairs after
  the tree leave many gates at ``ICGx1`` or ``ICGx2``, and the gated
  readout groups are the late side of the window. The step runs once
  more after the three below, which move the mean.
- Port registers clocked more than 15 ps ahead of the mean get a delay
  cell: one after the driver of a clock net whose flops are all early, or
  one at the register's own clock pin.
- Each partition's registers are placed at the arrival at its clock pin
  plus the insertion that its timing view gives there (midway between the
  view's early and late clock tree paths, at the pin's transition). A
  partition clocked more than 8 ps ahead of the top's mean gets buffers
  ahead of its clock pin, one more while it is early by more than half a
  buffer, and the last takes the size that fits best. The tree builder
  reaches the pins by the views' insertion on estimated wires, and routing
  and the delay cells move the top's mean later: the partitions were 27 to
  44 ps early before the balance in layout T15.
- Buffers at the root of ``ctl_clk`` are added until its mean arrival meets
  that of ``clk``, and the first of them takes the size that fits best.
- Slew, capacitance and fanout are repaired on the extracted wires: in
  layout T15 a 125 um net into ``u_layer2`` left the global routes within
  its limit and ended 31 ps over the 320 ps slew limit after routing.
- Hold is repaired with a margin of 3 ps, setup at the slow corner with a
  margin of 30 ps (sizes and buffers only: no buffer taken out, no cell
  moved, the clock tree left as it is), hold again, and the layout is
  routed again.

The last extraction reports the three figures, and the layout stops if
any is over 30 ps. The router's own extraction leaves the vias' resistance out
and put the top's mean arrival 16 ps ahead of sign-off's, so the layout's
extractions after routing come from OpenROAD with the cut resistances of
the platform's estimates, which gives sign-off's parasitics.

Resets
======

Each domain has its own active-low reset pin: ``rst_n`` for the core,
``ctl_rst_n`` for the AXI4-Lite slave and ``trst_n`` for the TAP. Each pin
is asserted asynchronously and enters ``sbr_reset_sync``, which has two
stages with an asynchronous clear that release the reset on the clock,
followed by two plain stages, so that assertion and release both reach the
logic on a clock edge. The first output (``rst_release_n``) clears at once
with the pin and releases two edges after it. The second (``rst_sync_n``)
follows it by two more edges and is the synchronous reset of the domain. In
``test_mode`` both outputs follow the pin.

Each partition takes the ``rst_n`` pin into its own synchronizer, and the
top has three (``u_rst_core``, ``u_rst_ctl``, ``u_rst_tap``). Every register
except the TAP's and the synchronizers' own uses a synchronous reset from
``rst_sync_n``, because ASAP7 has no scan flop with an asynchronous clear.
The TAP state, instruction, MBIST control and ``tap_tdo`` registers are
cleared through ``rst_release_n`` of ``u_rst_tap``, so ``trst_n`` clears them
without ``tck``. They are off the scan chains, so the missing
asynchronous-clear scan flop does not matter there.

Counted from the pin, the logic of a domain is reset at the third edge of
its clock after the pin falls, and leaves reset at the fifth edge after the
pin rises, or the sixth when the release stage resolves late. Two
synchronizers on one pin can therefore release one cycle apart, as the top
and a partition can.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 12 88

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets the whole core: the ingress pipeline and its expansion and
       copy-symbol state, the tables' valid flops and slot registers,
       the credit counters, the drop counters, the configuration (``N``
       back to 273), the partitions with their buffers, bitmaps and
       queues, the readout skid buffers, the BIST controller and
       engines, and the pass-through valid bits. Memory contents are
       kept but no longer reachable, because every row is invalid and
       every bitmap bit is clear. ``cp_tready`` and ``up_tready`` are
       low while the logic is in reset and rise at its first edge out of
       reset, and the readout valid and last bits are low. The top's
       credit counters start at zero and each partition returns its six
       credits after its own reset ends, so no PRB is sent into a
       partition that is still in reset. The AXI4-Lite slave keeps its
       ready outputs low while the core is in reset, and answers every
       request that it has taken and not yet answered with SLVERR (read
       data 0). A channel's ready stays low until those answers have
       been given.
   * - ``ctl_rst_n``
     - Resets the AXI4-Lite slave only. A transaction in flight and the
       requests waiting in the slave's skid buffers are abandoned with
       no response. A write already handed to the core completes there.
       The request toggle that carries a transaction to the core is
       cleared by the core's reset only, together with the core's
       acknowledge toggle, so ``ctl_rst_n`` alone can neither create nor
       lose a request in the core.
   * - ``trst_n``
     - Resets the TAP only: the controller goes to Test-Logic-Reset, the
       instruction becomes IDCODE and the MBIST control register clears.
       BIST select then falls in the core at the third ``clk`` edge, which
       stops a BIST run. As after any BIST run, the core must then be reset
       before traffic.

No port accepts a transfer while the logic behind it is in reset. A port can
still complete a transfer at the first three edges after the pin falls,
before the reset has reached its logic. Such a transfer is lost with the
rest of the traffic in flight. The AXI4-Lite slave's readies are registered
and follow the core's reset one ``ctl_clk`` edge late, so a transfer that
it accepts at that edge is answered with SLVERR.

Minimum reset lengths
---------------------

A pulse of the minimum length holds a domain's synchronous reset for at
least two more edges than the pulse has cycles, because assertion takes two
edges less through the synchronizer than release does. A 16-cycle ``rst_n``
pulse therefore holds the core in reset for at least 18 ``clk`` edges, 9 of
them ``ctl_clk`` edges, and an 8-cycle ``ctl_rst_n`` pulse holds the slave
in reset for at least 10 ``ctl_clk`` edges.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum
     - What it must cover
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every core register with a reset clears at the first edge. The
       slave must see the core in reset at one ``ctl_clk`` edge to answer a
       waiting transaction with SLVERR, and does so within two ``clk``
       edges. The TAP-to-core synchronizers, which have no reset, flush in
       two edges. The partitions' synchronizers may release one cycle after
       the top's. Four edges cover all of this, and 18 leave a wide
       margin.
   * - ``ctl_rst_n``
     - 8 ``ctl_clk`` cycles
     - The slave's registers clear at the first edge of the reset and its
       readies are low after it. A request already handed to the core is
       served at the next ``clk`` edge. One edge covers the slave, and the
       8 cycles match 16 ``clk`` cycles.
   * - ``trst_n``
     - 20 ns
     - The TAP registers clear asynchronously within the cells' minimum
       pulse width. The cleared BIST select reaches the core after three
       ``clk`` edges (2.8 ns). One ``tck`` period covers both, with or
       without ``tck`` running.

``clk`` must run for the whole of the ``rst_n`` pulse and ``ctl_clk`` for
the whole of the ``ctl_rst_n`` pulse, since those resets act on clock
edges. A longer pulse has the same effect, and resets may overlap in any
order.

Modes and case analysis
=======================

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks running
     - Case analysis
     - Levels
   * - ``func``
     - ``clk``, ``ctl_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select = 0, ``tck`` = 0,
       ``trst_n`` = 0
     - both
   * - ``scan_shift``
     - ``clk``, ``ctl_clk``, both at 10 ns
     - ``test_mode`` = 1, ``scan_en`` = 1, ``tck`` = 0, ``trst_n`` = 0
     - both
   * - ``scan_capture``
     - ``clk``, ``ctl_clk``, both at 10 ns
     - ``test_mode`` = 1, ``scan_en`` = 0, ``tck`` = 0, ``trst_n`` = 0
     - both
   * - ``mbist``
     - ``clk``, ``ctl_clk``, ``tck``
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST select = 1
     - both
   * - ``tap``
     - ``tck``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``clk`` = 0, ``ctl_clk`` = 0,
       ``rst_n`` = 0, ``ctl_rst_n`` = 0
     - top only

Every clock of a level is defined in every mode, with the periods of the
section Clocks. A clock that a mode stops is held at 0 by case analysis on
its port rather than left undefined, since an undefined clock would leave
the ports timed against it without a delay. ``trst_n`` is held low wherever
``tck`` is stopped, and the ``tap`` mode holds both core domains in reset.
Case analysis on ``tck``, ``ctl_clk`` and the resets applies at the top,
which alone has those ports.

BIST select is a register at each level. At the top it is
``u_mbist_ctrl.bist_mode_q``, which drives the top's wrappers, the ingress
and the partitions' ``bist_mode`` inputs, and case analysis is set on its
output. In the partition it is ``bist_mode_q``, the input register of
``bist_mode``, which drives the partition's wrappers, the clear of its
storage and readout, and its BIST engine. The partition's constraints hold
the port and leave the register free, because held at 1 it closes the
clock gates of the functional registers and leaves them unclocked. Both
inputs of the bank multiplexers, and the clear, are therefore timed in
``func`` and in ``mbist``, which is pessimistic.

The functional port budgets apply in ``func`` and ``mbist`` and are given
in the section Sizes and margins. In ``tap`` the core ports keep them,
although their clocks are held. The scan ports carry the ingress budget
(420 ps) in those modes, but their paths are not timed there, because
``scan_en`` = 0 deselects every scan input and ``scan_out`` is read only
while shifting.

In the scan modes the tester drives the inputs 4.0 ns after the clock and
strobes the outputs 4.0 ns before the next edge, 40% of the 10 ns period
each way. This applies to every top port of ``clk`` and ``ctl_clk``, scan
ports and resets included, against its own clock. The ``tap_`` ports keep
8 ns in every mode. The partition's ports keep the top's 55% share in the
scan modes, 5.5 ns in and out. Every minimum delay is 0.

Data formats
============

A resource element (RE) is one 16-bit I and one 16-bit Q sample, 32 bits
with I in the low half. A PRB is 12 REs (384 bits). A quad is four REs (128
bits) and a PRB is three quads, quad k holding REs 4k to 4k+3. A symbol
holds ``N`` PRBs, set by the CONFIG register from 1 to 273 (273 after
reset), and is read out as 3N quads. A slot is 14 symbols, numbered 0 to 13.
The bit layouts of the U-plane beat, ``up_tuser``, the C-plane packet, the
feed and the readout quad, and the decompression rule, are given in the
interface description.

The section table row is addressed by ``{layer, section_id[5:0]}``, 64
sections a layer, in the table of the slot parity. A valid flop per row (512
in all) marks it written in the current slot. The compression header and
the range count are checked on arrival and not stored. Fields that a
section's extension type does not use hold arbitrary values.

.. list-table:: Section table row
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [5:0]
     - section ID bits 11 to 6
   * - [9:6]
     - first symbol
   * - [13:10]
     - last symbol (start symbol + number of symbols - 1)
   * - [22:14]
     - start PRB
   * - [24:23]
     - extension type
   * - [25]
     - repetition
   * - [53:26]
     - RBG mask (extension 1)
   * - [56:54]
     - RBG size code (extension 1)
   * - [63:57]
     - first range row within the parity's half (extension 2)
   * - [76:64]
     - allocation total: the PRB count (extension 0), the number of set
       mask bits shifted left by the size code (extension 1), or the sum of
       the range counts (extension 2)
   * - [127:77]
     - 0

A range-list row holds one frequency range. Rows 0 to 127 belong to parity
0 and rows 128 to 255 to parity 1. Each parity has an allocator that hands
out rows in order, is advanced only when a range-list descriptor is
written, and is reset when its table is opened, so rows are not reused
within a slot.

.. list-table:: Range-list row
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - [8:0]
     - start PRB of the range
   * - [17:9]
     - PRB count of the range
   * - [26:18]
     - PRBs in the section's earlier ranges, modulo 512
   * - [39:27]
     - PRBs in the section's ranges up to and including this one
   * - [63:40]
     - 0

A bank word is one quad. The mapping of quads to banks and rows is given in
the section Partition storage.

Top pipeline
============

The U-plane path is six stages, each one register holding at most one beat.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Stage
     - Register
     - Work on the way to the next stage
   * - 1
     - port register (output of the two-entry skid buffer)
     - Read of the beat's parity table at ``{layer, section_id[5:0]}``
       and of the row's valid flop through one 512:1 multiplexer, and of
       whether the layer is inside the slot that the table holds. A marker
       makes no read.
   * - 2
     - descriptor (the table's read data)
     - Checks for no valid descriptor, the layer outside the held slot
       included, and for an index beyond the allocation. For a range-list section, the range that the beat will
       need is prefetched from the range-list table.
   * - 3
     - expansion
     - One step of the layer's expansion state, or a walk from the section
       start.
   * - 4
     - address (base and offset)
     - The address is base + offset and is checked against ``N``. The
       copy-symbol check is made.
   * - 5
     - drop and credit
     - The credit check. Decompression runs on the data path.
   * - 6
     - feed register
     - The beat is on the feed for one cycle.

The beat is loaded into the feed register at the fifth edge after the edge
that accepts it. The pipeline stalls in four ways:

* A beat in stage 5 that goes to a partition without credit holds the
  whole pipeline, every layer included, until a credit returns.
* A walk in stage 3 holds stages 1 to 3, while the beats ahead go on.
* A range entry that has waited 15 cycles holds stages 1 and 2 for one
  cycle.
* The writer's descriptor write holds stage 1 for up to two cycles.

The feed is one broadcast bus of 384 data bits with the symbol, the address,
the repetition, end-of-symbol and marker flags, and one valid a partition,
so only one bus crosses the top. ``feed_valid`` is high for one cycle on the
partition of the beat's layer. The address and data of a marker are
arbitrary. Each partition has an input buffer of six entries and returns a
credit for each entry that leaves it. The top keeps a 3-bit credit counter
for each layer, which is held at zero while the ingress is in reset or held
by BIST select, counts each credit pulse up and each beat sent down, and
drives a registered non-zero flag that the credit check reads. The
partition's side is in the section Credits.

C-plane writer
--------------

The C-plane writer takes one packet at a time through its own two-entry
skid buffer (``cp_tready``). It checks the packet, writes the ranges of a
range-list section into its parity's half of the range-list table, and then
writes the descriptor into the section table of the slot's parity. The rules
for a malformed or duplicate packet are in the section Drops.

A table is opened by a well-formed packet whose slot number differs from
the one that its parity's table holds, or by the first well-formed packet of
its parity since reset. A packet is late, and malformed (section Drops),
when its slot is behind the one that its parity's table records, a step
(defined below) of 64 or more, or when it is for the recorded slot and
every layer has ended that slot. Packets before the first opening after
reset are never late. A packet that would open a table is taken whole and
checked before anything is opened. If it is malformed it is dropped like any other (section
Drops), and the table is left as it was. If it is well formed, the writer
waits with it until the table is free, then opens the table for one cycle.
Opening clears the parity's 256 valid flops and its range allocator, clears
the expansion state of every layer that points into that parity, and
records the slot number. The packet's descriptor is then written as any
other. Packets behind it wait, and ``cp_tready`` falls once the skid buffer
is full. U-plane traffic goes on.

A table is busy from its opening until each of the four layers has passed
the end of symbol 13 of the slot that it holds. A layer passes a symbol when
a beat that ends it (a PRB with the end-of-symbol flag, a marker, or a
dropped beat sent as a marker) is loaded into the feed register. The beat
carries only the slot parity, so the writer keeps a count for each layer
and parity: one up for each end of symbol 13 of that parity that the layer
passes, and down by the number of slots of that parity that an opening
moves the table on, the step ((X - Y) >> 1) mod 128 for slot X after slot
Y, taken as 15 when it is above 15. The table is busy while some layer's
count is below 1. An end that a layer
passes before the opening of its slot is therefore counted for that slot,
and a slot of the parity that has no section, and so no opening, still has
to be ended by every layer before the next slot of the parity is free. The
first opening after reset, for slot X0, moves no count, and the first
opening of the other parity counts its step from slot X0 + 1, so that ends
passed before any packet count for the first slot of each parity.

Once every layer's count of a parity is 2 or more, every layer has ended
the recorded slot and the next slot of the parity, which therefore had no
opening. The writer then takes one from the four counts and moves the
recorded slot on by one slot of the parity, as an opening of that slot
would, but leaves the valid flops alone. It does so from the first opening
after reset on, for a parity not yet opened too, at most every second
cycle, and not while a packet of that parity is in its decision, waiting or
opening cycle. A run of slots without sections is therefore followed
whatever its length. The counts are 4-bit and saturate at -8 and 7, which
bounds how far the layers may be apart and how far one opening may move the
table on, as the source rules in the interface description give. STATUS
shows the busy flags one cycle late.

A lookup finds a descriptor only while its layer's count for the beat's
parity is 0, that is while the layer is inside the slot that the table
holds. The count is read in the cycle in which the beat is in stage 1 and
registered beside the row's valid flop. A layer's end of symbol 13 is
counted at the edge after its beat is loaded into the feed register, long
before the layer's next slot of that parity, since a slot of the other
parity comes between.

The ranges of a range-list packet that opens a table cannot go into the
range-list table while the old slot of that parity can still read its rows.
The writer holds them, up to 15 starts and counts, and writes them in order
after the opening, at most one a cycle when the table's port is free. The
held ranges move one place a cycle towards the entry that the writes read,
so the packet waits at least 15 - c cycles after its last beat for a count
of c ranges before it opens the table. Range checks of a packet that opens
a table count all 128 rows of its parity as free.

An opening adds three cycles to a packet of extension 0 or 1 whose table is
free: a cycle in which the packet is judged, one of waiting and the
opening cycle itself. A range-list packet adds the wait for its held ranges
and their writes. A packet that opens no table is never held.

After a packet's last beat, the writer waits until its last range entry is
written. It then reads the row's valid flop in a decision cycle and writes
the row and its valid flop in the next cycle. The writer has priority on the
section tables. The decision cycle holds every lookup in stage 1, because
the valid flops have one read port, and the write cycle holds lookups of
the same parity, because they share the SRAM's port. A packet thus costs
the U-plane at most two bubbles. The cycle in which a packet that opens a
table is judged reads no valid flop and holds no lookup, since the packet
reaches its decision cycle after the opening. A beat sees the descriptor
when its lookup comes after the write cycle.

The range-list table has one port for three users. In order of priority
they are the walk in stage 3, the prefetch in stage 2 and the writer's
range entries. The walk comes first because its beat holds the pipeline
until it ends, and the prefetch comes next because its data is needed in
the following cycle. U-plane traffic on range-list sections can prefetch in
every cycle, however, and would then keep the writer out for as long as it
lasts, stalling the C-plane stream and leaving the sections behind it
without descriptors. A range entry that has waited 15 cycles therefore
holds stage 2 for one cycle and is written in that cycle, or after the walk
if one is running. The writer takes one range beat at a time and writes
every range of a packet before its descriptor.

Mask expansion
==============

The k-th PRB of a section goes to the k-th entry of the section's
allocation list:

* Extension 0: PRBs start to start + count - 1.
* Extension 1: for each set bit b of the RBG mask in ascending order, PRBs
  start + b·S to start + b·S + S - 1, where S is 1, 2, 4, 8 or 16 for size
  codes 0 to 4.
* Extension 2: the PRBs of each range in order.

Extension 0 needs no state, since the address is start + k. For extensions
1 and 2, each layer keeps one expansion state, for the last section that it
stepped: the parity and row, the next index, the current RBG group or
range, the offset within it and the PRBs left in it. Packets of different
layers can therefore interleave. A beat follows its layer's state when it
has the same parity and row and its index is the last index plus one. It
then takes one step. Within a group or range the offset advances. At the
end of a group, a 28-bit search finds the next set bit of the mask in the
same cycle, and at the end of a range the next range comes from the stage-2
prefetch. A beat with index 0 starts from the section head without a walk.
Markers and beats dropped in stage 2 leave the state alone.

A beat that neither follows nor has index 0, such as the first beat after a
lost packet of the same section, is re-derived by a walk from the section
start. For extension 1 the walk passes one set mask bit a cycle, and the
beat is held in stage 3 for (k >> size code) + 2 cycles more than in order.
For extension 2 it reads one range a cycle from the first, until the range
whose cumulative end is above k, and the beat is held r + 2 cycles more,
where r is the index of that range. The result is the same as in order, and
the state is left as the step would have left it. Re-derivation is outside
the latency bound.

The repetition flag of the descriptor goes with each PRB of the section.
The copy of a repeated PRB is the same PRB in the next symbol (symbol 13
repeats into symbol 0 of the next slot).

Drops
=====

A marker is never dropped. It is forwarded by its layer field with no
lookup, and its symbol number is not checked. A PRB beat is dropped, and
counted once, for the first of these reasons that applies:

1. No valid descriptor: the row's valid flop is clear, the beat's layer is
   not inside the slot that the table holds (section C-plane writer), the
   row's upper section ID bits differ from the beat's, or the beat's symbol
   is outside the section's symbols (UP_NODESC). A PRB whose symbol number is above 13
   always falls here.
2. An index k at or beyond the section's allocation total (UP_RANGE).
3. An address at or above ``N`` (UP_ADDR).
4. A symbol that is the layer's copy symbol, as the section Repetition
   defines it (UP_COPY).

A dropped beat that carries the end of its symbol is sent to its partition
as a marker for that symbol, so the symbol still finishes and is read out
with zeros where PRBs are missing. A dropped beat without the end of symbol
is not sent and uses no credit. Each drop gives its counter a pulse one
cycle after the beat leaves stage 5.

A C-plane packet is malformed, dropped and counted in CP_BAD when any of
these holds:

* The extension type is 3.
* The number of symbols is 0, or the start symbol plus the number of
  symbols is above 14.
* The compression header is not 0x91 (9-bit BFP).
* Extension 0 has a PRB count of 0.
* Extension 1 has an RBG size code above 4 or an empty mask.
* Extension 2 has a range count of 0, a range with a PRB count of 0, or
  more ranges than rows left in its parity's half of the range-list table.
* ``cp_tlast`` is not on the expected last beat, which is the header for
  extension 0, the mask beat for extension 1 and the last range for
  extension 2. Beats after the expected last are taken and discarded up to
  ``cp_tlast``.
* The packet is late, as the section C-plane writer defines it. It is
  judged at its header and counted here, since its slot is as wrong for the
  table as a malformed field.

A malformed packet never opens a table and never waits for one, whatever
its slot number, and the packets behind it go on at once. This holds for a
fault that shows only on a later beat too, because a packet that would open
a table is judged whole before the opening.

A well-formed descriptor whose row is already valid in the same slot is
dropped and counted in CP_DUP, and the first descriptor stays. The
duplicate check is made at the end of the packet, so a malformed packet
counts in CP_BAD and never in CP_DUP. Both counters get their pulse one
cycle after the writer's write cycle. A dropped packet writes no descriptor
and does not advance the range allocator. Ranges that it wrote before the
fault was found, or before the duplicate check, lie in rows beyond the
allocator that no descriptor points to, and later range-list packets of
the slot reuse them. After a bad range beat no further range of the packet is
written.

Repetition
==========

A repeated symbol is stored once and read twice. A PRB that arrives with
the repetition flag is written into its own symbol's buffer, and also sets
its bit in that buffer's repeat bitmap and the buffer's has-copy flag. The
next symbol of the layer is then the copy symbol. It takes no buffer. Its
end finishes it as the second pass of its source buffer, which is read
again with the repeat bitmap, PRBs without a repeat bit reading as zeros.
The readout therefore carries two symbols for each source symbol of a
repeated layer, and the ingress never waits for a readout to make room for
a copy. Writing the copies into the next buffer instead would also be
correct under the hand-over rules of the section Partition storage, as the
protocol models show. Reading the buffer twice is chosen for throughput
(design review, findings R11 and S5).

The top finds the copy symbol by symbol number. When a PRB with the
repetition flag is sent to a partition, the layer's copy symbol becomes
that PRB's symbol plus one (13 wraps to 0). It stays set until a beat of
that symbol carrying the end of symbol leaves stage 5. A repeated PRB that
is dropped sets nothing. The top drops every PRB of the copy symbol, so the
copy symbol reaches the partition as its end-of-symbol marker alone.

The partition finds the copy symbol by position, as the symbol after one in
which it took a PRB with ``prb_rep``. Its end, a marker or a PRB with the
end-of-symbol flag, lets the second pass follow the first, and leaves the
input buffer head as the section Hand-over rule gives. A PRB that reaches
the partition in the copy symbol is taken and credited but not written.
The second pass carries the source symbol's number plus one (13 wraps to
0).

Partition storage
=================

Bank mapping
------------

Each partition has two buffers of one symbol. Quad q = 3p + k of PRB p in
buffer b is stored in bank (q + 4b) mod 8 at row 128b + floor(q/8). A
symbol uses rows 0 to 102 of buffer 0 or 128 to 230 of buffer 1, so the two
buffers never share a row. The three quads of a PRB go to three adjacent
banks. The readout walks q in order and so visits each bank once in eight
cycles.

Symbols and buffers
-------------------

The partition delimits symbols by position. A symbol runs from the first
beat after an end of symbol to the next end of symbol, and ``prb_sym`` is
not compared between beats. A marker ends a symbol even when ``prb_eos`` is
0. The symbol is read out under the ``prb_sym`` of the beat that ended it.

A buffer has a write side, holding the symbol that is filling it, and a read
side, holding a symbol whose end has left the input buffer head and which
waits for readout or is being read. Both sides can be occupied at once,
since a new symbol fills a buffer behind the readout of the old one.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Read side
     - Meaning
   * - empty
     - no symbol to read
   * - draining
     - the symbol's end has left the input buffer head, and some of its
       writes are still in the queues
   * - finished
     - every write of the symbol has reached its bank, and its readout has
       not started
   * - pass 1
     - the symbol is being read
   * - waiting for copy
     - pass 1 has ended, the symbol's has-copy flag is set, and the copy
       symbol's end has not yet left the head
   * - pass 2
     - the copy symbol is being read from the same buffer

A new symbol that is not a copy symbol takes the next buffer in alternation,
starting with buffer 0 after reset whatever the first symbol's number. For a
layer without repetition that starts at symbol 0, the buffer is the
symbol's parity. When its end leaves the head, the symbol moves from the
write side to the read side, which the rule for the end of a symbol has
kept empty for it, and holds the buffer from then on. It finishes once its
last queued write has reached its bank, and only then can its readout
start.

The has-copy flag belongs to the symbol being written and not to the
buffer, because the two sides of one buffer can hold different symbols. It
passes to the read side with the symbol. From then on the buffer's last
pass is pass 2 when the flag is set, whether or not the copy symbol's end
has arrived, and pass 1 otherwise. The read side becomes empty when its
last pass ends.

Hand-over rule
--------------

The check is made at the input buffer head, before any bitmap bit is set and
before any quad enters the queues.

* A PRB for buffer b may leave the head only when b's read side is empty or
  its last pass has read past that PRB. The last pass has read past PRB p
  when the readout is running on b in its last pass and its current PRB is
  above p, so all three quads of p have been issued. A draining or
  finished symbol whose readout has not started, and a buffer waiting for
  its copy, hold every PRB.
* A beat that carries the end of a symbol, whether a marker or a PRB, may
  leave only when the read side of its buffer is empty. One buffer
  therefore never holds two finished symbols. A PRB with the end of its
  symbol must meet this rule and the one above.
* The end of the copy symbol leaves the head at once and marks the second
  pass of its source symbol's buffer ready. It is exempt from the rule for
  the end of a symbol, because it completes the symbol on the read side,
  whose last pass cannot start without it. The second pass still starts
  only after the first, which needs the source symbol's writes drained, so
  the order at the readout port is the same as if the end waited for the
  source symbol to finish. The protocol models hold the end at the head
  until then, so this form is covered by the bench alone. The other beats
  of the copy symbol leave the head at once.
* The head also waits until every bank that it writes has room in its
  queue.

A queued write therefore never waits for the readout, and the full-queue
rule below always makes progress. A PRB that the last pass has read past
may leave the head from the next cycle on, and its write reaches the bank
after the read of the old quad.

A symbol takes the read side of its buffer as soon as its end leaves the
head, while its writes may still be in the queues. Otherwise such a symbol
would be on neither side, and the next symbol for that buffer could pass
the check and overwrite it.

Bitmaps
-------

Each buffer has a written bitmap and a repeat bitmap of 273 bits. When a PRB
leaves the head, it sets its bit in the written bitmap of its buffer, and
its bit in the repeat bitmap if it carries the repetition flag. Both bits of
a PRB are cleared when its third quad is issued in the buffer's last pass,
and pass 1 of a buffer with a copy clears nothing. A PRB without a repeat
bit therefore keeps its written bit until pass 2 reads past it, although
pass 2 sends zeros there, and a new symbol's PRB waits for pass 2 at every
PRB. Because a new symbol's PRB passes the head only after that clear, each
bit belongs to the old symbol until the readout has passed it and to the new
symbol after, and one bitmap serves both sides. The readout looks up the bit
of its next PRB two cycles ahead, through a select of one bit in each 32-bit
group and then of the group.

Write queues and read priority
------------------------------

Each bank has a write queue of ``WQ_DEPTH`` entries (parameter, default 3,
accepted 1 to 3), each entry holding a quad and its row. The default of 3
brings the partition nearest the planned 25,000 cells (run L2, section Sizes
and margins). The head entry drives the macro. Entries leave in order, so of two writes to one word the
later stays. The input buffer head may push into a queue that holds fewer
than ``WQ_DEPTH`` entries or that writes its head in the same cycle.

Each SRAM input is driven through a two-input multiplexer whose select is a
register, from either the readout address register or the head of that
bank's queue. There is no separate bank input register. A read to a bank is
issued only while that bank's queue holds fewer than ``WQ_DEPTH`` entries.
The decision is made one cycle before the read edge, since the select is
registered, and the queue head waits in the read cycle. When the queue is
full, its head is written first and the read is issued once the queue has
room again.

At two or more entries the full-queue rule still acts in two cases. The
last quad of one pass and the first quad of the next share a bank when N
mod 8 is 3 (pass 2 of the same buffer after pass 1) or 7 (the other
buffer). Inside a pass, where the readout visits each bank once in eight
cycles, a queue stays full while the head pushes into it in every cycle in
which the queue's head is written, as a run of PRBs eight apart can.

A read and a write never meet on a word whose data either needs, because a
symbol is read only after its writes have left the queues and a new symbol's
write waits at the head until the readout has passed the word.

Readout
-------

The readout serves the two buffers in alternation, starting with buffer 0
after reset, which is the order in which symbols finish. A pass starts when
its buffer is ready, that is when the symbol has finished for pass 1, or
when pass 1 has ended and the copy symbol's end has left the head for
pass 2. Three cycles go to the lookup of PRB 0's bit, and the pass then
walks q = 0 to 3N - 1, issuing at most one quad a cycle. A quad whose PRB
bit is clear (the written bit in pass 1, the repeat bit in pass 2) is
issued as zeros with no bank access. The last quad carries the last flag,
and every quad carries the symbol number.

Reads in flight stay in the macros. Up to four quads can be issued and not
yet loaded into the readout register. Each waits in its bank's output
register, which the macro holds until that bank's next read, so a bank is
not read again while one of its quads is waiting. A ring of four entries
keeps the bank of each quad in order. The readout register loads the oldest
quad through the 8:1 AND-OR select of the banks' outputs, and a zero quad
has an empty select, so the zero fill adds no gate to the read path. The
bank read reaches the readout register in one cycle, through the SRAM's
clock-to-output and that select. The register loads when it is empty or
its quad is taken in the same cycle.

Every valid/ready boundary, at the top's ports and between the levels, has
a two-entry skid buffer on its receiving side whose ready is a flop output,
and the sending side uses that ready within the same cycle. Each readout
passes from the partition's readout register into a skid buffer in the top
next to the partition, and then into one next to the east pins, so no quad
is lost when the iFFT drops ready for one cycle or for many.

The partition registers every input, ``bist_mode``, ``bist_start`` and
``cfg_num_prb`` included. It does not check ``prb_addr`` against ``N`` or
the fill of its input buffer, because the top drops such PRBs and keeps to
its credits. A ``cfg_num_prb`` outside 1 to 273 is not supported.

The hand-over, end-of-symbol and bitmap rules are model-checked in Murphi
(``make model``) at two banks, queues of one and two, symbols of two PRBs,
three symbols in flight, one repetition and a readout that can stall. The
three symbols are those that take a buffer. A copy symbol takes none and is
not counted, so up to six symbol numbers are live. The models found that a
draining symbol must hold its buffer (section Hand-over rule), and they
judge queue room on the occupancy at the start of the cycle. Their sizes,
results and what they leave out are given in Storage protocol models.

Credits
-------

After its reset ends, a partition sends six credit pulses in its first six
cycles, and then one for each entry that leaves its input buffer head. A
counter merges the two, so a pop during the first six cycles extends the
run of pulses by one. The input buffer is a head register and five entries
behind it.

The same six pulses follow the fall of the registered ``bist_mode``, which
holds the credit logic as in reset (section BIST select). The top's
counters are held at zero by the ingress's own register of BIST select,
which takes the same signal on the same edge as the partition's, so both
sides clear on one edge. A beat sent in the cycle before it is discarded
by the partition, and a pulse returned in that cycle is not counted by the
top, so the counts agree when select falls.

BIST select
-----------

While the registered ``bist_mode`` is 1, the partition holds its input
register and input buffer, its credit logic, the hand-over and buffer
state, the bitmaps, the write queues, and the readout's pass, read stage
and ring of pending reads as in reset, because BIST overwrites the banks.
The clear drives the reset term that these registers already have, and the
data registers without a reset (queue and buffer entries, the readout
register's quad) take no new term. The readout register is left out. A quad
in it stays valid until ``ifft_ready`` takes it, and nothing is loaded
behind it. When ``bist_mode`` falls, the partition is empty and idle, as
after its own reset, and sends its six credits. The symbols in flight when
select rose are lost.

Latency
=======

The latency from an accepted U-plane beat to the SRAM write edge is at most
12 cycles without conflicts. By design it is 10, and the latency testbench
measures 10 on the frozen RTL (the targets check of run C2).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register or event
   * - 1
     - port register (beat accepted)
   * - 2
     - descriptor
   * - 3
     - expansion
   * - 4
     - address
   * - 5
     - drop and credit
   * - 6
     - feed register
   * - 7
     - partition input register
   * - 8
     - input buffer head
   * - 9
     - write queue head
   * - 10
     - SRAM write edge

A conflict is a stall for credits, a held head, a full queue, a
re-derivation, a range entry or a descriptor write, and each adds its own
cycles. Removing the bank input registers saved one cycle here and leaves
two cycles of margin.

MBIST and TAP
=============

Each partition has a March C- engine (``sbr_mbist_engine``, eight memories)
over its eight banks in parallel. The top has one engine for its two
section tables and the range-list table, which compares the lower 64 bits
of the range-list table's word only. Each engine runs the six elements of
March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) over
256 addresses, first with a solid background and then with a
checkerboard. For a 0 the checkerboard word has its even bits set at even
addresses (0x5555...) and its odd bits set at odd addresses (0xAAAA...),
and a 1 is its complement. Every read is compared in the cycle after the
macro returns it, and a mismatch sets that macro's fail flag.

The MBIST controller (``u_mbist_ctrl``) synchronizes the two bits of the
TAP's MBIST control register into ``clk`` and registers BIST select as
``bist_mode_q``. Each write of the control register with its start bit set
gives a start pulse one ``tck`` period long. The controller takes the rising
edge of the synchronized start two cycles late, so that a select written in
the same update has reached ``bist_mode_q``. It then gives a one-cycle start
if BIST select is high, and ignores the edge otherwise. All five engines
take the pulse on the same ``clk`` edge. Each partition registers it at its
input, and the controller passes the tables' engine a copy delayed by one
register (``table_start``). Done is registered in the controller as the
AND of BIST select and the done flags of all five engines. An engine is
held in reset while its BIST select is low, so leaving BIST clears done and
the fail flags. A new start clears them too, and done falls at the third
``clk`` edge after the start pulse.

One cycle after BIST select rises, the ingress is held in reset, its credit
counters included. ``cp_tready`` and ``up_tready`` fall, the pipeline
empties, and the tables' valid flops, the expansion state and the copy
state clear. On the same edge each partition clears its storage and readout
state and keeps only the quad in its readout register (section BIST
select). That quad and the two in each readout skid buffer are delivered
once the iFFT takes them, and the readout ports then stay idle, whether
select falls through MBIST_CTRL or through ``trst_n``. Memory contents are
lost, so the core must be reset before traffic after BIST.

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the
instructions IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS. Its codes and
data registers are given in the interface description. The instruction and
MBIST control registers update on the falling edge of ``tck``, and
Test-Logic-Reset loads IDCODE and clears the control register. ``tap_tms``
and ``tap_tdi`` go straight into the state and shift registers. ``tap_tdo``
is driven 0 outside the shift states, since the block has no output enable,
and the TAP has no boundary-scan register, since the block has no pads.

Scan
====

Every register is a scan flop except the TAP's and the two asynchronous
stages of each reset synchronizer. The TAP controller, its instruction
register and its data registers run on ``tck``, which the scan modes stop,
so they stay off the chains. Their count is given below. The stuck-at
faults that they leave untested are classed by the fault simulation of the
production pattern set (subsection Faults and coverage).

There are 32 chains at the top, the number of the package's tester
channels. Chain c starts at ``scan_in[c]``, passes a top segment of about a
thirty-second of the top's scan flops, then a lockup latch, then segment
c mod 8 of partition c / 8 (integer division), and ends at ``scan_out[c]``.
Each partition has eight segments of equal length, within one flop, with
ports ``scan_in[7:0]`` and ``scan_out[7:0]`` on its south edge. The RTL
ties the partition's ``scan_out`` low and connects no chain. The flow
stitches the segments after global placement, in the order of their
places, and the hand-off netlists carry the stitched chains.

A lockup latch (``DLLx1``, transparent while its clock is low) is clocked by
the launching segment's clock. It stands between every top segment and its
partition segment, and wherever a chain passes between the ``clk`` and
``ctl_clk`` trees. It holds the shifted bit through the next rising edge,
which gives hold margin of half a shift period across trees at both
corners. No chain ends on the first stage of a synchronizer.

Chains are balanced to within 5% and none exceeds 1,200 flops. Since the
partition segments are equal, the balance is set by the top segments. The
lengths at each ``WQ_DEPTH`` are derived in the section Sizes and margins,
and the flop count is checked against the limit at every synthesis.

In runs L5 and C2 each partition has eight segments of 959 or 960 flops.
The top of runs T8 and T10 has 32 chains of 1,171 or 1,172 flops. Each has
a top segment of 211 to 213 flops, then a ``DLLx1`` lockup latch on
``clk``, then its partition segment. The ``ctl_clk`` flops lie on chains 6
and 7, each of which passes from ``clk`` to ``ctl_clk`` and back, with a
lockup latch at each passage. The TAP's registers and the asynchronous
stages of the reset synchronizers, 60 flops in all, stay off the chains.
``scan_en`` is driven by a buffer tree of its own. The scan and BIST map
lists every chain as built.

The kit's scan flop (``SDFH``) has an inverted output only, and each chain
runs from ``SI`` to ``QN``, so a chain of odd length shifts its data out
inverted.

Test protocol
-------------

Production test loads and unloads the 32 chains in ``scan_shift`` and
captures in ``scan_capture``, with ``clk`` and ``ctl_clk`` at 10 ns
(100 MHz) in both. The protocol uses only what the scan modes' constraints
time, and it needed no change to their case analysis (section Modes and
case analysis). Its held values, clocks and port times are kept in one
table, constraints/scan_protocol.txt. A pattern file repeats the table's
held values and clocks in its head, and the STIL writer refuses a pattern
file whose head differs from the table. ``make protocol`` reads the
constraints of both scan modes at both levels in the timer and fails on any
difference from the table, on a port that the table leaves out, and on any
exception or held pin in a scan mode that the comparison cannot judge.

Tester cycle
~~~~~~~~~~~~

Every tester cycle is 10 ns long and starts with a rising edge of both
``clk`` and ``ctl_clk``, which fall 5 ns later, as the constraints'
waveforms have them. Every shift cycle and every capture cycle pulses both
clocks once. No cycle pulses one clock alone, and no cycle is left without
a pulse.

.. list-table::
   :header-rows: 1

   * - Event
     - Time after the rising edge
   * - ``clk`` and ``ctl_clk`` fall
     - 5.0 ns
   * - inputs change, ``scan_en`` included
     - 4.0 ns
   * - outputs strobed
     - 6.0 ns, 4.0 ns before the next rising edge

The 4.0 ns are the maximum input and output delays of the scan modes'
constraints on every top port of ``clk`` and ``ctl_clk``. Their minimum
delays are 0, which is stricter than the tester's times, since an input
that changes at 4.0 ns and an output that is strobed at 6.0 ns leave more
hold margin than the constraints assume.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Pin
     - Shift
     - Capture
     - Purpose
   * - ``test_mode``
     - 1
     - 1
     - Bypasses the reset synchronizers, so that their outputs follow
       the reset pins.
   * - ``tck``
     - 0
     - 0
     - Stops the TAP, whose registers are on no chain.
   * - ``trst_n``
     - 0
     - 0
     - Holds the TAP in Test-Logic-Reset with the MBIST control register
       cleared.
   * - ``scan_en``
     - 1
     - 0
     - Selects the scan inputs of every scan flop and opens every clock
       gate while shifting.
   * - ``rst_n``, ``ctl_rst_n``
     - 1
     - driven
     - Reset the core and the AXI4-Lite slave in a capture cycle in which
       a pattern drives them low.
   * - ``tap_tms``, ``tap_tdi``
     - any
     - any
     - Reach only the TAP, which is held in reset.

BIST select and the BIST start have no pin. They are registers of the MBIST
controller on the chains (``bist_mode_q`` and the synchronizers behind the
TAP), so every pattern loads them. The scan modes leave them free, and both
inputs of every SRAM wrapper's multiplexer are timed in both modes.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 12 32

   * - Group
     - Ports
     - Clock
     - Use
   * - scan
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - ``clk``
     - Driven and strobed in every shift cycle.
   * - reset
     - ``rst_n``, ``ctl_rst_n``
     - ``clk``, ``ctl_clk``
     - Driven in every capture cycle, held at 1 while shifting.
   * - functional inputs
     - ``cp_``, ``up_``, ``ifft?_ready``, ``ul_in_`` and the AXI4-Lite
       requests (937 bits with the resets)
     - ``clk``, ``ctl_clk``
     - Driven in every capture cycle. While shifting they hold the
       values of the first capture cycle of the pattern being loaded.
   * - functional outputs
     - ``cp_tready``, ``up_tready``, the readouts, ``ul_out_`` and the
       AXI4-Lite responses (1,092 bits)
     - ``clk``, ``ctl_clk``
     - Strobed in every capture cycle, at X where the pattern masks them.
   * - TAP
     - ``tap_tms``, ``tap_tdi``, ``tap_tdo``
     - ``tck``
     - Neither driven to a set value nor strobed.

This is the stated protocol, on which the coverage target is set. The
functional ports reach the chip's test only through the chip's own logic,
so the isolated protocol (every functional input at X and no functional
output strobed) is also simulated. It keeps the scan and reset groups as
above.

Pattern sequence
~~~~~~~~~~~~~~~~

A pattern loads every chain in L shift cycles, L being the longest chain
(1,172 flops in release 1.1). A chain of m flops takes L - m padding bits
first. The previous pattern's response is unloaded in the same cycles:
before shift edge k the tester strobes the flop at position m - k + 1 of
each chain, counted from ``scan_in``. One or three capture cycles follow,
then the next pattern's load. A chain pattern has no capture cycle, and
``scan_en`` stays at 1 through it.

.. list-table:: A pattern with three capture cycles
   :header-rows: 1
   :widths: 22 16 62

   * - Cycle, from its edge
     - ``scan_en``
     - Tester
   * - shift 1 to L - 1
     - 1
     - Scan bit k + 1 at 4.0 ns. The previous response strobed at 6.0 ns.
   * - shift L
     - 1 until 4.0 ns, then 0
     - Capture 1's inputs and resets at 4.0 ns. Capture 1's outputs
       strobed at 6.0 ns.
   * - capture 1
     - 0
     - Capture 2's inputs at 4.0 ns. Capture 2's outputs strobed at
       6.0 ns.
   * - capture 2
     - 0
     - Capture 3's inputs at 4.0 ns. Capture 3's outputs strobed at
       6.0 ns.
   * - capture 3
     - 0 until 4.0 ns, then 1
     - Resets to 1, the next pattern's shift values and first scan bit at
       4.0 ns. The first bit of the response strobed at 6.0 ns.

The SRAM wrappers enable the macros with ``bist_mode ? bist_ce : ce``,
which has no ``scan_en`` term, so the macros are read and written at every
shift edge from the shifting chains. A macro's words and outputs are
therefore unknown after each load. A pattern that relies on a macro writes
the word in its first capture cycle, reads it in the second, and captures
the read data in flops in the third, through the one-cycle read path. The
inputs hold the same values in all three cycles, and the resets stay at 1.

Faults and coverage
~~~~~~~~~~~~~~~~~~~

Production test targets single stuck-at faults. Each input and output pin
of every standard cell of the final netlists carries a stuck-at-0 and a
stuck-at-1 fault, scan flops, clock trees, clock gates, lockup latches,
hold and repair buffers and tie cells included, and so do the macros' pins
as seen from outside and the top's ports. Fill, tap and decap cells carry
none. The top with its four partition instances, flat, has 1,233,182 such
faults in release 1.2 (1,225,102 in release 1.1).

Faults are collapsed into equivalence classes by two rules. An input of a
single-output combinational cell, stuck at v, joins the output stuck at w
where the cell's function with that input at v is the constant w (the
buffer, inverter, AND, NAND, OR and NOR rules, and the same for the AO and
OA cells). On a net with one driver and one load, the driver's fault joins
the load's fault of the same value. Flops, latches, clock gates, macros and
two-output cells join only through their nets. Release 1.2's faults
collapse to 876,437 (release 1.1's to 877,147), and coverage counts one
fault of each class.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Class
     - Meaning
   * - DT
     - Detected by the pattern set as simulated, load and unload included,
       at a strobe that is known in the good machine
   * - TI
     - Tied to the stuck value by the netlist and the held pins
       (``test_mode``, ``tck``, ``trst_n``)
   * - UU
     - Unused: no path to an output port or a scan cell
   * - BL
     - Blocked by the held pins on every path
   * - RE
     - Redundant, with a proof: a complete search or an unsatisfiable
       instance
   * - AU
     - Untestable under this protocol, with its cause (an off-chain
       register, an unstrobed port or an undriven input). A macro is no
       cause, since the patterns of three captures reach behind it.
   * - AB
     - Aborted at the search's limit
   * - UD
     - Undetected

Test coverage is DT / (all - TI - UU - BL - RE), and fault coverage is
DT / all, both over the collapsed faults. AU, AB and UD stay in both
denominators, and an aborted or undecided fault is never counted as
untestable. The target is 99.0% test coverage of the whole block on the
stated protocol. The pattern generator, its crediting rules and its files
are described in the document Stuck-at patterns and faults.

What the constraints time
~~~~~~~~~~~~~~~~~~~~~~~~~

Every path that a pattern relies on is timed at 10 ns in one of the scan
modes.

- Shift paths, from ``scan_in`` through the flops, buffers and lockup
  latches to ``scan_out``, in ``scan_shift``.
- Capture paths in ``scan_capture``, between ``clk`` and ``ctl_clk`` in
  both directions at one period, since no exception in the scan modes
  separates the two clocks.
- ``rst_n`` and ``ctl_rst_n`` as inputs at 4.0 ns in both scan modes,
  through the bypassed synchronizers to the synchronous resets, and as
  recovery and removal at the synchronizers' asynchronous stages.
- The macros' pins in both modes, since the scan modes hold neither BIST
  select nor any macro input.

``scan_en`` is held in both scan modes, so neither times its tree. The flat
timing of both levels (``make flat-timing``) times it with the case
analysis removed, from the port to the ``SE`` pin of every scan flop and
clock gate, at SS and FF. It changes 4.0 ns after an edge, counted like
the other inputs from the mean clock arrival at the top's registers, and
must reach every pin after that edge's latest clock plus the pin's hold
time and before the next edge's earliest clock less its setup time. A pin
that the port does not reach fails the check, and so does a pin that keeps
a timed path from anywhere else once the port is cut off.

The TAP is the one part that the protocol cannot reach. Both scan modes
stop ``tck`` and hold ``trst_n`` at 0, so the TAP's registers stay in reset
through the whole test, and no pattern can reach them through the TAP
without a scan mode that runs ``tck``. The asynchronous stages of the
reset synchronizers are clocked in both scan modes but lie on no chain, so
a pattern reaches them only through ``rst_n`` and ``ctl_rst_n``.

Clock gating
============

Integrated clock gates (``ICG`` cells) are inferred by synthesis from
register enables on the write queue entries, the input buffer entries, the
bitmaps, the wide pipeline registers of the top, the readout registers and
the skid buffer data. Wide registers are written with an enable and no
reset on their data, so that the gate, not a feedback multiplexer, holds
them. Each gate's test enable is ``scan_en``, so every flop shifts in
``scan_shift`` and follows its functional enable in ``scan_capture``. The
gates are part of the clock trees and are placed next to the registers
they drive.

Floorplan
=========

Partition
---------

The partition is 154.8 um wide and 200.9 um tall (1.30:1, long side north to
south). The flow sizes its core from the synthesized cell area, with the
scan flops swapped in, and the banks at 52% utilization, which gives 152.66
by 198.72 um (run L5). Its eight banks stand upright (16.72 by 84 um) in
four columns of two, on the 48 nm pitch of the M4 tracks that reach their
pins, with 0.48 um between the two banks of a column. The west and east
columns face inward, and the two middle columns stand back to back facing
outward, so two logic channels of 42.9 um each see the pin edges of four
banks. The write queues and the SRAM input multiplexers of those four banks
sit in their channel.

The input register, the input buffer and the credit logic sit in a band of
about 18 um along the north edge under the feed pins. The read multiplexer,
the ring of reads in flight, the readout register and the BIST engine sit
in a band of about 12 um along the south edge. The banks take 168.5 um of
the height.

.. figure:: images/sbr_layer.png
   :width: 40%

   The routed partition of run L12, north up. Made by ``make doc-pictures``.

Feed pins are on the north edge. Readout, BIST, configuration, clock,
reset and scan pins are on the south edge. Signal pins are on M5. The
partition routes on M2 to M6, with its power grid on M1, M2, M5 and M6 and
its power pins on M6, and leaves M7 free for the top. The grid's M5 straps
stand every 2.7 um, a VDD and a VSS strap in each, so that no cell is more
than 1.35 um along its M2 rail from a strap of its rail. The pairs start
1.8 um into the core, which keeps every strap at least 0.2 um from the
banks' pin edges: a strap just inside a bank's edge drops its vias onto
the bank's M4 supply bars within 40 nm of the wires on the pins. The drop
along the thin rails is most of the partition's own, and is worst at the
strong clock buffers between the banks.

Top
---

The top is 764.1 um wide and 303.75 um tall (2.52:1, runs T8 and T10). The
partitions sit in a row in the middle band, ``u_layer0`` in the west, with
channels of 11.93 um between them. A west region of 85 um holds the
ingress pipeline, the C-plane writer and the three tables. The tables stand
in a column at the east side of that region, 4 um from ``u_layer0``, with
their pins facing west to the ingress logic. A region of 24 um along the
east edge holds the last readout skid buffers beside the ``ifft`` pins,
kept there by a placement region, and the pins of each port follow its
skid buffer along the edge. The placer keeps other cells out of the
region, and so does the clock tree builder, so the clock tree step removes
the region once its registers are placed.

A north strip of about 51 um carries the feed bus east along the row and
holds the first pass-through stage under the ``ul_in_`` pins. A south strip
of about 51 um collects the four readouts eastward to the ``ifft`` pins and
holds the second pass-through stage over the ``ul_out_`` pins, the
AXI4-Lite slave, the TAP, the BIST controller and the test ports. The skid
buffers next to each partition stand in the south strip under its south
edge. The pass-through crosses over ``u_layer2`` on M7, which the
partitions leave free, between its two stages.

.. list-table:: Pin edges
   :header-rows: 1

   * - Level
     - Edge
     - Ports
     - Pins
     - Layers
   * - top
     - west
     - ``cp_``, ``up_``
     - 355
     - M4
   * - top
     - east
     - ``ifft0_`` to ``ifft3_``
     - 540
     - M4
   * - top
     - north
     - ``ul_in_``
     - 513
     - M5
   * - top
     - south
     - ``ul_out_``, ``s_axil_``, ``tap_``, clocks, resets, test and scan
     - 694
     - M5
   * - partition
     - north
     - ``prb_``
     - 402
     - M5
   * - partition
     - south
     - ``ifft_``, ``bist_``, ``cfg_``, clock, reset, test and scan
     - 175
     - M5

The top routes on M2 to M7. M8 and M9 carry only power, fed from 90 bumps
on a 50 um pitch, 15 columns by 6 rows, with ``VDD`` and ``VSS`` alternating
along every row and column, so that every bump is 50 um from each of its
neighbours.

The plan gives the outlines as approximate figures. The project's floorplan
check accepts a partition utilization within 4 points of 52%, and an
aspect ratio within 5% of 1.3:1 for the partition and of 2.5:1 for the
top. The project's targets check reads 54.2%, 1.298 and 2.516 on the
layouts of run C2 (L5 and T10).

Power and IR drop
=================

Peak draw is the repetition burst with every bank and readout port active,
with each of the 35 macros counted at 3 mW. The workload run's power window
is that burst. The static drop limit is 3% per rail at 1.25 times peak
power, shared between the levels as 2.0% for the top (bumps to partition
pins) and 0.4% for the partition (its pins to its cells), at peak. The
derivation is in the section Sizes and margins.

Each bump is given to sign-off as its own 25 um pad, half the pitch, with
source points along the M9 straps of its rail under it. M8 and M9 are meshes of
full-width straps, 1.7 um wide and at least 1 um apart (the kit allows 2 um
at most on these layers, whose sheet resistance is that of M7): on M9 a VSS
and a VDD strap every 5.5 um, so that four or five straps of the bump's
rail run under every pad; on M8 a pair every 5.4 um that straddles each
VSS and VDD pin pair of the partitions' M6 pins, so that a partition's
current rises to M8 over a fraction of a micron of M7. The M7 straps of the
top reach the partitions' M6 pins and M8 through via stacks. Sign-off's
analysis draws each partition's current at the node of every pin strap
nearest the partition's centre, which puts the whole current of a
partition on one column of the grid; the mesh above is sized so that the
top's drop passes with that concentration too. For the same reason the bump
array, centred on the die, is moved by the least amount (2.8 um) that
stands one of its columns over a partition's centre, that of ``u_layer1``.

Sign-off measures the static drop on the burst's activity at the slow
corner. The macros' power comes from their typical-only model and the 3 mW
each, so these figures are estimates. The top's power includes each
partition at the 54.24 mW of its own run.

.. list-table:: Power and static drop
   :header-rows: 1

   * - Level
     - Run
     - Power
     - Drop on VDD
     - Drop on VSS
     - Share
   * - ``sbr_layer``
     - L12
     - 54.24 mW
     - 0.302% (1.90 mV)
     - 0.255% (1.60 mV)
     - 0.4%
   * - ``sbr_top``
     - T33
     - 262 mW
     - 1.911% (12.04 mV)
     - 1.804% (11.36 mV)
     - 2.0%

Throughput
==========

The workload run offers U-plane PRBs at 0.84 per cycle, with a quarter of
the PRBs skipped and two-fold repetition on one layer, and an iFFT that is
always ready. It prints ``FIGURE readout_rate_min``, the lowest over the
four ports of quads per cycle from a port's first to its last quad of the
run, which must be at least 0.9. The run also has a burst phase, in which
the source holds ``up_tvalid`` high from a backlog, and prints
``FIGURE ingress_rate_peak``, the PRBs accepted per cycle over that burst,
which must be at least 0.84. At an offered rate of exactly 0.84 the figure
could show no margin, which is why the burst saturates the port.

The stall of the shared ingress depends on the order in which the MAC sends
the layers' packets. The workload is therefore run with the PRBs of the
four layers interleaved, with 50-PRB packets in turn and with each layer's
symbol sent whole, and with a skip pattern that leaves out PRBs 0 to 67 of
the repeated layer with its 50-PRB packets in turn. In every order the
layers stay in step: the source sends symbol by symbol, every layer's beats
of symbol t, the copy marker included, before any beat of symbol t+1.

The workload run of the sign-off runs of C2 at both levels, on the frozen
RTL, prints these figures. Each readout rate is the lowest of the four
ports in its phase.

.. list-table:: Workload figures (run C2)
   :header-rows: 1

   * - Figure
     - Value
   * - readout rate, PRBs of the four layers interleaved
     - 0.9642
   * - readout rate, 50-PRB packets in turn
     - 0.9642
   * - readout rate, each layer's symbol sent whole
     - 0.9679
   * - readout rate, PRBs 0 to 67 of the repeated layer skipped
     - 0.9711
   * - ``readout_rate_min``
     - 0.9642
   * - ``ingress_rate_peak``, over the burst
     - 0.9386

Sizes and margins
=================

Outline areas
-------------

Cell area is estimated at 0.16 um² a cell, a mix of scan flops (0.36 um²)
and small gates.

.. list-table:: Partition
   :header-rows: 1

   * - Item
     - Area
   * - 25,000 cells at 0.16 um²
     - 4,000 um²
   * - 8 banks of 16.72 x 84 um
     - 11,236 um²
   * - total at 52% utilization
     - 15,236 / 0.52 = 29,300 um²
   * - outline 150 x 195 um (1.30:1)
     - 29,250 um²

The width holds four bank columns and two channels: 4 x 16.72 + 2 x 40 =
147 um of 150. The height holds two banks and the two bands: 2 x 84 + 27 =
195 um. The built outline is a little larger (section Floorplan), because
the flow sizes the core from the synthesized cells, 4,516 um² with the scan
flops swapped in (run L5) rather than 4,000 um².

The top's width is 85 um of west region, a 12 um channel, four partitions
of 150 um with three 12 um channels between them, and a 12 um east column:
85 + 12 + 600 + 36 + 12 = 745 um. Its height is the 195 um partitions with
the two 50 um strips, 295 um, plus the core margin, about 298 um (2.50:1).
The outline is set by the partitions and the strips rather than by the top's
own cells: its 21,250 cells (section Cell counts) at 0.16 um² (3,400 um²) and
the three tables (3,511 um²) fill about 7% of the 105,000 um² outside the
partitions.

Cell counts
-----------

The partition was planned at 25,000 cells. Its synthesis with clock gating
gave 17,642, 20,740 and 23,985 cells at ``WQ_DEPTH`` 1, 2 and 3 (run L2), so
``WQ_DEPTH`` is 3, the value nearest the plan. The frozen RTL synthesizes to
24,028 cells at that depth (run L5). The top's own logic was first
estimated at 16,000 cells. It synthesizes to 21,250 (runs T2 to T8), and
that count replaces the estimate as its planned size. The planned block is
then four partitions of 25,000 cells and a top of 21,250, 121,250 cells in
all.

The registers of the synthesized netlists lie in these blocks.

.. list-table:: Registers of the partition at ``WQ_DEPTH`` 3 (synthesis of run L5)
   :header-rows: 1

   * - Block
     - Registers
   * - write queues, 3 entries x 8 banks x 137 bits
     - 3,288
   * - input register and input buffer
     - 2,881
   * - written and repeat bitmaps
     - 1,106
   * - readout
     - 329
   * - BIST engine
     - 43
   * - hand-over control
     - 18
   * - configuration and BIST input registers, reset synchronizer
     - 15
   * - total
     - 7,680

.. list-table:: Registers of the top (synthesis of runs T2 to T8)
   :header-rows: 1

   * - Block
     - Registers
   * - ingress pipeline with the C-plane writer
     - 3,147
   * - readout ports, two skid buffers each
     - 4 x 538
   * - pass-through stages
     - 2 x 513
   * - AXI4-Lite slave
     - 229
   * - AXI4-Lite registers
     - 146
   * - TAP
     - 54
   * - MBIST controller
     - 46
   * - tables' BIST engine
     - 38
   * - reset synchronizers
     - 10
   * - total
     - 6,848

Synthesized, the four partitions and the top come to 4 x 24,028 + 21,250 =
117,362 cells, near the 116,000 of the requirements. The requirements count
placed cells, however, and placement adds buffers for timing, slew and hold
repair, so the placed block is well above 116,000 cells. In the partition,
hold buffers are the largest group that placement adds, and more than half
of them sit behind the input ports, whose minimum delays are 0 (section
Boundary budgets). At the top their number follows the margin that the
repair on global routes aims at, as runs T3, T6 and T8 show (section Hold
margins).

The table below holds the sizes of the built levels. Cells are counted as
sign-off counts them, without fill, tap and decap cells, macros and
partition instances. The run records count the top's three tables and four
partitions as well, seven more than here. Hold buffers are counted by their
instance names in each run's final netlist.

.. list-table:: Cell counts as built
   :header-rows: 1

   * - Level
     - Run
     - Synthesized
     - Placed
     - Hold buffers
     - Core utilization
   * - ``sbr_layer``
     - L5, C2
     - 24,028
     - 28,777
     - 2,268
     - 54.2%
   * - ``sbr_top``, hold repair to 20 ps
     - T3
     - 21,250
     - 46,830
     - 8,771
     - 58.6%
   * - ``sbr_top``, hold repair to 35 ps
     - T6
     - 21,250
     - 52,968
     - 14,983
     - 58.9%
   * - ``sbr_top``, hold repair to 20 ps, 35 ps on the ready inputs
     - T8
     - 21,250
     - 43,433
     - 10,469
     - 58.7%
   * - ``sbr_top``, as T8 with a buffer ahead of each partition's clock pin
     - T10 (C2)
     - 21,250
     - 43,437
     - 10,469
     - 58.7%
   * - four partitions and the top
     - L5, T10 (C2)
     - 117,362
     - 158,545
     - 19,541
     -
   * - ``sbr_layer``, release 1.1
     - L9 (C3)
     - 24,028
     - 28,761
     - 2,258
     - 53.9%
   * - ``sbr_top``, release 1.1: hold repaired last on sign-off's
       parasitics, clock balance by the ECO
     - T15 (C3)
     - 21,495
     - 39,414
     - 6,532
     - 58.3%
   * - four partitions and the top, release 1.1
     - L9, T15 (C3)
     - 117,607
     - 154,458
     - 15,564
     -

The top of run T8 has 9,535 cells fewer than that of run T6. Hold repair
placed 4,514 fewer buffers. Slew, capacitance and fanout repair placed
7,769 fewer, most of them the router's buffers against crosstalk on nets
over and into the partitions, which no sign-off check asks for and which
run T8 leaves out. Global placement placed 1,284 fewer. Setup repair took
4,070 cells more (4,991 in all), because the balanced tree no longer
spends skew on the late paths. Run T10 adds the four clock buffers ahead
of the partitions and nothing else, as run C2 confirms. The top of run
T15 (release 1.1) has 4,023 cells fewer than T10, 3,937 of them hold
buffers. Of its 6,532, 77 are placed after the tree, 5,991 on the global
routes and 463 last on sign-off's parasitics, and the shorter tree
carries less derate on the clock paths that launch and capture do not
share. The cell breakdown of each stage is written by ``make doc-cells``.

Routing capacity
----------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Tracks
     - Use
   * - partition north edge, M5 at 0.048 um
     - 3,125
     - 402 pins, 13%
   * - top east edge, M4 at 0.048 um over the 259 um that the pins take
     - 5,390
     - 540 pins, one every ten tracks, 10%
   * - north strip, M4 and M6 (50 um)
     - 1,822
     - feed of 400 bits with four valid and four credit wires, 22%
   * - south strip, M4 and M6 (50 um)
     - 1,822
     - four readouts of 135 wires, 30%
   * - M7 over one partition (150 um at 0.064 um)
     - 2,343
     - pass-through, 513 wires, 22%

Scan chain lengths
------------------

Every register of a partition is on a chain except the two asynchronous
stages of its reset synchronizer. In the top the TAP's registers and the
asynchronous stages of the three reset synchronizers, 60 flops, stay off.
One queue entry a bank holds 128 data bits, an 8-bit row and a valid bit, so
each entry a bank adds 8 x 137 = 1,096 flops to a partition. Because the
partition segments are equal and each chain has one, a chain holds
(4 x partition + top) / 32 flops.

Synthesis at ``WQ_DEPTH`` 3 gives 7,678 scan flops a partition and 6,788 in
the top (section Cell counts). The counts at one and two entries below are
derived from these by the 1,096 flops of an entry. Run L1 synthesized the
partition at two entries with 6,520 flops, close to the derived count.

.. list-table::
   :header-rows: 1

   * - ``WQ_DEPTH``
     - Partition scan flops
     - Chain length
     - Margin to 1,200
   * - 1
     - 5,486
     - (21,944 + 6,788) / 32 = 898
     - 302
   * - 2
     - 6,582
     - (26,328 + 6,788) / 32 = 1,035
     - 165
   * - 3
     - 7,678
     - (30,712 + 6,788) / 32 = 1,172
     - 28

At ``WQ_DEPTH`` 3 the margin is 28 flops, under 3%. A growth of about 225
flops in each partition (8 x 28), or about 900 in the top (32 x 28), would
break the limit, so the flop count of every synthesis is checked against it.
The 5% balance allows about 58 flops of spread at 1,172, and equal partition
segments leave the spread to the top segments.

BIST cycles
-----------

March C- has ten operations an address. Two backgrounds over 256 addresses
take 2 x 10 x 256 = 5,120 cycles, the same in every engine since they run
in parallel. Counted from the controller's start pulse, every engine takes
the start two edges later, through one register (the partition's input
register or ``table_start``) and its own start register. Its last read is
issued 5,120 edges after that, is read and compared in the next two edges,
and sets the engine's done at the edge after, and the controller registers
done one edge later. BIST therefore takes 2 + 5,120 + 3 + 1 = 5,126 core
cycles from the start pulse to done, a quarter of the 20,000 limit. The
start pulse comes five ``clk`` edges after the TAP's Update-DR, two for the
synchronizer and three for the edge detector. Reading the status through
the TAP takes ``tck`` time outside this count. The testbench starts BIST
through the TAP and polls MBIST_STATUS. It measures 5,515 core cycles from
the start's Update-DR to the first capture that reads done, synchronizers
and polling included, on the RTL in both sign-off runs of C2 and on the
final netlists of C2 (layouts L5 and T10) in the project's own MBIST
check.

IR shares
---------

Drop is linear in current, so 3% at 1.25 times peak is 3 / 1.25 = 2.4% at
peak, 15.1 mV of the 0.63 V rail at the slow corner. It is shared as 2.0%
(12.6 mV) for the top and 0.4% (2.5 mV) for the partition, which add up to
2.4% because their drops add. The eight banks alone draw 24 mW over
0.029 mm², 0.82 W/mm², and logic brings a partition to about 1.2 W/mm². The
top carries that current from the bumps to the partitions' pins, and an
estimate with one source point a bump gives about 1.9%, while the
partition's own drop is about 0.15%. The larger share therefore goes to the
top, and the source points along the straps give it margin.

Boundary budgets
----------------

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay of the tree does not consume them. Every port register must
sit within 30 ps of that mean. The trees are balanced as the section Clock
trees describes, and flat timing across both levels checks the boundary
paths with the real latencies. In flat timing, at the slow and the fast
corner, the project's own check holds the mean ``clk`` arrival at each
partition's registers, and the mean ``ctl_clk`` arrival at the top, to
within the same 30 ps of the top's mean ``clk`` arrival.

The partition's port registers sit within 12.6 ps of the mean (run L5), and
the top's within 26.3 ps at the slow corner (layout T10, arrivals of
sign-off's slack check), so the rule is met at both levels. On layout T8
sign-off read 21.8 ps (run T9). Sign-off's own bar is 5% of the period
(47.05 ps). In run T6 the top's readout skid registers in the south-east
lay up to 36.7 ps from the mean, because the tree was skewed for setup
there and their routed clock wires came out longer than the tree's estimate
(run record T3 to T6, section Port registers).

Flat timing of layout T10 passes in all five modes at both corners (run
C2). Its worst setup slack is +17.2 ps at the slow corner and its worst
hold slack +6.4 ps at the fast corner, and on the boundary paths alone
they are +99.8 ps and +54.8 ps. The mean arrivals of the levels meet the
30 ps, as the section Clock trees gives. Flat timing of layout T8 read
+21.2 ps and +7.9 ps, with the partitions' mean arrival outside the
30 ps.

Every partition port is registered inside the partition, so each path
between the levels runs from flop to flop, except the ready of a skid
buffer, which the sender uses directly. The partition's budgets give the
top 55% of the period on each boundary path: 0.55 x 941 = 518 ps of input
and output delay at the partition's ports. An input arrives 518 ps after
the clock, and an output must leave by 941 - 518 = 423 ps. The partition
keeps 941 - 518 - 28 = 395 ps after setup uncertainty for its side of the
path. The minimum delays are 0, since a path may have nothing but wire on
the top's side. Hold repair therefore places more than half of the
partition's hold buffers behind its input ports (run L5, section Cell
counts).

.. list-table:: Top port budgets (``func`` and ``mbist``)
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside
     - Left inside
   * - ``cp_``, ``up_``
     - ``clk``
     - 420 ps
     - 941 - 420 - 28 = 493 ps
   * - ``ifft0_`` to ``ifft3_``
     - ``clk``
     - 380 ps
     - 941 - 380 - 28 = 533 ps
   * - ``ul_in_``, ``ul_out_``
     - ``clk``
     - 470 ps each way
     - 941 - 470 - 28 = 443 ps
   * - ``s_axil_``
     - ``ctl_clk``
     - 750 ps
     - 1882 - 750 - 28 = 1104 ps
   * - ``tap_``
     - ``tck``
     - 8 ns
     - 12 ns for inputs, 2 ns from the falling edge for ``tap_tdo``

Between its two stages the pass-through has a full period, 913 ps after
uncertainty, to cross the partition row on M7.

Hold margins
------------

Sign-off checks hold with 8 ps of uncertainty and minimum delays of 0 at
every port. The top's layout repairs hold on the global routes to a margin
of 5 ps, and again on the routed database, with sign-off's parasitics, to
3 ps. It no longer repairs hold after the tree: on the placement's
estimates that step added buffers that the later steps would not have
needed. The partition repairs to 10 ps after its tree and 8 ps on the
global routes. Hold repair uses buffers. The kit's delay cells
``HB3xp67`` and ``HB4xp67`` were tried on both levels: they cut the top's
hold buffers by about 40% and the partition's by 44%, but the top then
missed setup at the slow corner by 39 to 46 ps, on the ``ul_in`` inputs
and on paths into the partitions, whose hold cells lengthened their input
paths. They were set aside (run record T14, release 1.1).

The repair's margins rest on measured gaps between the layout's timing and
sign-off's. On the global routes of release 1.0, the flow read the top's
hold slack at most 9 ps more optimistic than sign-off at 95% of the end
points and 13 ps at 99%, and the partition's 2 to 10 ps at 95%. The
remaining few are taken up by the repair on sign-off's own parasitics.

Two differences between the router's timer and sign-off's are made up in
the layout's own constraints (mode ``flow``), so that repair aims where
sign-off checks:

- An output's hold is checked against the late arrival at the reference
  register by the router's timer and against its early arrival by
  sign-off's, about 45 ps apart at the fast corner on release 1.0. In the
  layout each output's minimum delay is that difference, as measured at the
  reference register. Release 1.0 spent 2,319 hold buffers on outputs that
  sign-off did not need.
- Sign-off's slack counts a latch that borrows as zero slack. In the layout
  the scan lockup latches may borrow nothing, so that repair keeps the data
  of each chain's last top flop ahead of the latch's opening edge.

The four ready inputs (``ifft0_ready`` to ``ifft3_ready``) keep a minimum
input delay of -15 ps in the layout's constraints, because flat timing
across both levels reads their hold a few ps worse than the top's own
timing does.

One-cycle read
--------------

The bank read must reach the readout register in one cycle, so this path
cannot be pipelined. The estimate, resting on the macro's typical view, is
about 470 of 941 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Estimate
   * - SRAM clock to output, 218 ps derated by 10%
     - 240 ps
   * - wire from the upper bank row to the south band (about 170 um),
       buffered
     - 120 ps
   * - 8:1 AND-OR select, which also gives the zero fill
     - 60 ps
   * - readout register setup
     - 25 ps
   * - setup uncertainty
     - 28 ps
   * - total
     - 473 ps, about 470

The remaining 468 ps cover the 5% derates, the clock skew between the macro
pins and the register, and the error of the estimate.
In run L2 this path had 329 ps of slack on the routed estimate, and the
partition of run L5 meets setup with 80.8 ps to spare at the slow corner.
Both figures rest on the macro's typical view and are estimates.

Credit loop and latency
-----------------------

A credit returns five cycles after the beat that used it leaves the feed
register: the partition's input register, the input buffer, the credit
flop, the top's counter and the feed register. Six entries cover the loop
at one PRB a cycle into one partition, with one to spare.

Reset release can differ by one cycle between the top and a partition. The
credit pulse is a registered output, so it reaches the top's counter one
edge after the partition's first edge out of reset, when the top is out of
reset too, and no credit is lost.

The ingress-to-write latency is 10 cycles (section Latency) against the 12
allowed.

Ingress and readout rates
-------------------------

Two 100GbE ports carry 200 Gb/s. A PRB takes 28 bytes (27 of mantissas and
one of exponent), 224 bits, so the ports deliver at most
200 / 224 = 0.893 G PRBs a second, 0.840 a cycle at 1.0625 GHz. Headers only
lower this.

In a symbol period the three plain layers each send 0.75 x 273 = 204.75
PRBs and the repeated layer half that, 102.4, for a total of 716.6. At 0.84
a cycle this takes 853 cycles, so each readout port must carry 819 quads in
853 cycles, 0.96 quad a cycle. The repeated layer's port carries two
symbols, 1,638 quads, in two periods of 1,706 cycles, also 0.96. A port
reads at most one quad a cycle and spends three cycles between passes, so
it carries at most 819 quads in 822 cycles (0.996), which leaves about 4%
in steady state against the limit of 0.9.

Status
======

Both levels are built to GDS. The partition passed its whole sign-off run
in run L5, and the top in run T9 on the layout of run T8, with the
partition's run L5 as its level below. The project's own checks pass on
the final netlists and layouts of runs L5 and T8 but for one target, the
partitions' mean clock arrival, which flat timing put 39.5 ps ahead of the
top's at the slow corner.

The released top is the layout of run T10, which adds one clock buffer
ahead of each partition to T8 and brings that arrival within the 30 ps of
the section Boundary budgets. Run C2, ``make signoff`` from a clean
checkout of commit f6dc758, rebuilt the layouts of runs L5 and T10 with
identical DEFs. The partition passed its whole sign-off run again, and the
project's own checks pass on the final netlists and layouts of both
levels. The top's sign-off run inside ``make signoff`` was ended when
the machine ran out of memory, and the release runs that followed
(``signoff run --release``) end SIGNOFF PASS at both levels. This is
release 1.0.

RTL freeze
----------

The RTL is frozen at the ``rtl/`` tree of commit 8b06a78 (git tree
5c11c4d), on which the whole sign-off runs L5 and C2 (partition) and T7 and
T9 (top) ended SIGNOFF PASS. From the freeze on, a change to the RTL needs
a reason from a report, a review or a failing test, named in its commit and
in the run records. The sizes of the levels as built are given in the
sections Floorplan and Sizes and margins.
