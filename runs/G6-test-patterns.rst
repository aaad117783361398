Run G6: patterns of three captures through the macros
=====================================================

Run G6 is the pattern generator of commit 2e8eda2 on the same netlists as
runs G2 and G3 (T15 with four copies of L9, flat), stated protocol, seed 1,
six threads, with G3's options::

  make atpg-stated ATPG_THREADS=6 ATPG_OPTIONS="--shift-windows 8 --shift-patterns 4" \
    ATPG_TOP_NETLIST=<T15 final.v> ATPG_LAYER_NETLIST=<L9 final.v>

Run G6a is the same command on commit 7085fbc, the first engine with
patterns of three captures. Its figures decided the last change.

What changed against G3
-----------------------

In G3, 76,448 faults were AU because of the SRAM macros (effect reaches
only a macro, value set only by a macro, the macro pins), since every word
and output of a macro is unknown after a load and no pattern read a word
written after it. The engine now models each macro as a memory (a word
written at a known address with a known enable is kept, anything less
certain makes what it may reach unknown) and makes patterns of three
captures: a write in the first, a read of the same address in the second,
and the read data captured through the one-cycle read path in the third.
A satisfiability instance over the three captures finds the setup of each
macro, with one bit of the word at a strobe in the third capture. The faults
that these patterns miss are UD, no longer AU.

G3's UD faults had three causes. Of its 28,516 UD faults outside the
shift, 9,595 were left undecided by the search (a clock gate's held latch
value or a macro in the instance) and about 18,900 had a test that found no
room in the 64 patterns of their slice of 512 targets and were never
targeted again. The other 10,080 disturb the shift and were missed by the
12 simulated windows. The second cause, the largest, is fixed: such a fault
goes to the end of the target list with its test.

.. list-table:: Collapsed faults by class, stated protocol, G3 / G6
   :header-rows: 1

   * - Block
     - DT
     - RE
     - AU
     - AB
     - UD
     - Test coverage
     - Fault coverage
   * - top
     - 134,459 / 137,266
     - 3,120 / 3,119
     - 5,480 / 8
     - 11 / 11
     - 4,686 / 7,352
     - 92.96% / 94.90%
     - 90.04% / 91.92%
   * - ``u_layer0``
     - 148,510 / 165,131
     - 7,092 / 7,092
     - 17,742 / 3
     - 45 / 35
     - 8,323 / 9,451
     - 85.05% / 94.57%
     - 81.72% / 90.87%
   * - ``u_layer1``
     - 148,869 / 166,549
     - 7,092 / 7,092
     - 17,742 / 3
     - 55 / 40
     - 8,440 / 8,514
     - 85.02% / 95.11%
     - 81.70% / 91.41%
   * - ``u_layer2``
     - 148,761 / 165,631
     - 7,092 / 7,092
     - 17,742 / 3
     - 56 / 45
     - 8,621 / 9,501
     - 84.92% / 94.55%
     - 81.61% / 90.87%
   * - ``u_layer3``
     - 148,191 / 164,579
     - 7,092 / 7,092
     - 17,742 / 3
     - 50 / 43
     - 8,526 / 9,884
     - 84.92% / 94.31%
     - 81.60% / 90.62%
   * - all
     - 728,790 / 799,156
     - 31,488 / 31,487
     - 76,448 / 20
     - 217 / 174
     - 38,596 / 44,702
     - 86.34% / 94.68%
     - 83.09% / 91.11%

TI, UU and BL are unchanged (593, 641 and 374). The target of 99.0% test
coverage is not met. The patterns of three captures detect 51,364 faults
with 199 patterns, among them every fault on the macros' ``rd_out``
(8,832) and ``wd_in`` (332) pins. Every one of the 33 rounds solved all 35
setups, simulation found every solved word known at its macro's output,
and the rounds stopped after three that found fewer than 16 faults. The
deferred tests detect about 18,900 more faults in the deterministic search
(303,505 faults left against G3's 322,363) with 58,309 deferrals, and
compaction keeps 11,081 of 15,780 patterns against G3's 6,812 of 9,821.

Run G6a, on commit 7085fbc, searched every deferred fault again and gave
up after four deferrals. Its deterministic phase took 1,634 s against G3's
964 s, and it left 3,009 faults UD with a test but no room. It reached
796,037 DT and 94.31% test coverage with 10,838 patterns. Commit 2e8eda2
keeps each deferred test, allows 16 deferrals, and lets the macro rounds
run up to 96, since G6a's 32nd round still found faults. G6's
deterministic phase took 917 s and left no such fault.

.. list-table:: Undetected faults of G6 by cause (collapsed)
   :header-rows: 1

   * - Cause
     - Faults
   * - macro: the patterns of three captures miss them
     - 25,267
   * - shift: not detected in the 12 simulated windows
     - 9,957
   * - search undecided: a clock gate's held latch value (with a macro
       output in 4,024)
     - 9,415
   * - no test found
     - 63

G6 took 53.8 minutes (427% of a CPU on average, 1.87 GB at most) on a
machine shared with other runs, and G6a 74.7 minutes under a heavier load.
G6 has 11,284 patterns, 199 of them of three captures, and takes
13,237,701 tester cycles, 132.4 ms at 10 ns without the memory BIST,
against G3's 80.0 ms.

Checks
------

``make atpg-circuits atpg-circuits-fails`` passes with the engine of
commit 2e8eda2. The new circuit ``memory`` (a RAM of four 2-bit words)
agrees fault by fault with the exhaustive search up to three captures: 147
of its 168 faults are detectable and all 147 are DT, and the simulator
with the RAM's own model contradicts none of 19,470 strobes. The four new
bad inputs are rejected (a fault that only three captures detect relabelled
RE, an address fault credited to a pattern of three captures, one unload
bit of such a pattern flipped, a RAM model that reads the inverted word).
The old three circuits keep their results. ``make atpg-threads`` gives the
same files at one and two threads, and so does ``memory``.

On the gate level, G6's pattern set passes ``make test-proof-good`` in the
full-shift form: the chain test, the first 64 patterns, 64 drawn at random
and all 199 patterns of three captures, 12,954,604 strobes with 122,396
masked, agree with the simulator and the project's RAM models (199 s for
both forms). G6a's set passed the same way with its 220 patterns of three
captures (13,761,010 strobes). The capture-only form fails as G2's did:
2,951 of 434,153,893 strobes expect a known value where the simulation
gives X, the first in pattern 4 (one capture) at
``u_ingress.u_expand.walk_position[5]``, the same register group as G2's
first mismatch; its cause is still not found. On a trial of commit
7085fbc with the deterministic search off, 24 faults drawn at random from
the 1,442 credited to its last eight patterns of three captures each
failed in the gate-level simulation at the credited pattern
(``pattern_sim.py faults`` on those patterns alone, one-sided 95% lower
bound 88.27%). ``write_stil.py`` writes G6's set with a ``capture_3``
procedure and reads it back, and ``test_patterns.py`` reads it.

Not run: the gate-level sample of 1,000 and 200 faults on G6 or G6a, a
second run of G6 to show that it repeats at six threads, and the isolated
protocol.

Weaknesses
----------

- The model makes a macro's output unknown after a write, where the
  project's simulation models hold it. The views do not say, so this is
  the safe side, and it costs nothing within three captures.
- The patterns of three captures drive the inputs at one value and the
  resets at 1, and write one word. A fault on a macro's address or enable
  shows only with two words written, which they never do; these faults
  stay UD.
- The shift simulation keeps a macro's output X in every window, also in
  the captures of a pattern of three captures, and compares only the scan
  outputs there, not the output ports. The small circuit ``memory`` was
  arranged so that its scan enable faults show at a scan output.
- A satisfiability proof whose cone reaches a macro's input no longer
  counts as redundant. RE fell by one from G3 to G6a, so G3's proofs
  hardly rested on such cones, but the RE faults are still confirmed only
  on the small circuits.
