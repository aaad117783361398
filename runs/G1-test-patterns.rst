Run G1: first stuck-at pattern set, on release 1.1's netlists
==============================================================

Run G1 is the pattern generator of commit ab9e231 on the final netlists of
release 1.1 (top T15 with four copies of partition L9, flat: 154,493 cells,
37,568 flops, 35 macros), with seed 1 and two threads for each protocol::

  make -j2 atpg-stated atpg-isolated ATPG_THREADS=2 \
    ATPG_TOP_NETLIST=<T15 final.v> ATPG_LAYER_NETLIST=<L9 final.v>

Each protocol took about 49 minutes. The pattern set starts with the chain
test, a 0011 flush of every chain simulated through load and unload, then
random single-capture patterns with fault dropping, then a PODEM search
with merged cubes. The macros are unknown in every capture, since no
pattern has a second capture yet.

Faults
------

The fault list has 1,225,102 single stuck-at faults and 877,147 after
equivalence collapsing (the specification, section Scan, Faults and coverage).

.. list-table:: Collapsed faults by class, stated protocol
   :header-rows: 1

   * - Block
     - Collapsed
     - DT
     - TI
     - UU
     - BL
     - RE
     - AU
     - AB
     - UD
     - Test coverage
     - Fault coverage
   * - top
     - 149,325
     - 131,566
     - 554
     - 641
     - 374
     - 20
     - 4,743
     - 5,496
     - 5,931
     - 89.05%
     - 88.11%
   * - ``u_layer0``
     - 181,722
     - 145,303
     - 10
     - 0
     - 0
     - 3
     - 15,571
     - 13,132
     - 7,703
     - 79.96%
     - 79.96%
   * - ``u_layer1``
     - 182,208
     - 145,943
     - 10
     - 0
     - 0
     - 3
     - 15,571
     - 13,079
     - 7,602
     - 80.10%
     - 80.10%
   * - ``u_layer2``
     - 182,282
     - 146,078
     - 10
     - 0
     - 0
     - 3
     - 15,571
     - 13,028
     - 7,592
     - 80.14%
     - 80.14%
   * - ``u_layer3``
     - 181,610
     - 145,245
     - 9
     - 0
     - 0
     - 3
     - 15,571
     - 13,068
     - 7,714
     - 79.98%
     - 79.98%
   * - all
     - 877,147
     - 714,135
     - 593
     - 641
     - 374
     - 32
     - 67,027
     - 57,803
     - 36,542
     - 81.57%
     - 81.42%

Test coverage is 81.57% against the target of 99.0%. What limits it:

- 66,956 AU faults belong to the macros' shadow logic: 35,156 whose effect
  reaches only a macro input, 17,544 and 2,654 set only by a macro output,
  11,200 on the macro outputs themselves and 402 on macro inputs. Patterns
  that write a word in one capture and read it in the next would reach
  them. Without such patterns, test coverage cannot pass about 92.3%.
- 57,803 faults are aborted by the PODEM search at its limit.
- 36,542 faults are undetected, among them 21,826 scan-enable stuck-at-0
  faults of scan flops, which a flush from an unknown state does not show
  but the shifts of the capture patterns, where every state is known, do.

The off-chain registers, the TAP's and the asynchronous stages of the
reset synchronizers, are 68 registers in the netlist (the specification
counts 60). Their collapsed pin faults are DT 2, TI 107, UU 94, BL 53, AU 54,
AB 16 and UD 2.

Patterns and test time
----------------------

The stated set has 10,655 patterns (one chain test and 10,654 single
captures) and takes 12,499,486 tester cycles, 125.0 ms at 10 ns a cycle,
without the memory BIST. No static compaction has been made. The isolated
set has 10,811 patterns.

The isolated protocol
---------------------

With every functional input at X and no functional output strobed, test
coverage is 79.93% (fault coverage 79.78%). It loses 20,003 collapsed
faults, almost all in the top's own logic, whose test coverage falls from
89.05% to 79.14%: 2,184 AU on unstrobed ports, 3,505 AU set only by
undriven inputs, 6,782 AB and 7,532 UD.

Checks
------

``make atpg-fails`` rejects a netlist with a cell that no Liberty
describes, a netlist cut off inside an instance, a coverage report without
its pattern section and a pattern line that does not parse. The small
circuits of ``make atpg-circuits`` (commit 8ce95d7) disagree with this
generator in 23 faults: scan-enable stuck-at-0 of scan flops and of a
clock gate classed UD though the flush or one capture detects them, clock
stuck-at-1 of a clock gate and of a lockup latch classed AB though the
flush detects them, nine faults of an off-chain release register whose
state after the shift is known but taken as unknown, and a flop's clock
faults credited in the capture-only form to a pattern whose load the fault
itself prevents. The generator's collapsing and its RE, TI, UU and BL
classes agree with exhaustive simulation on all three circuits.

Not run: the generator on a repeat at another thread count for the whole
block, and on the netlists of T17.
