Run C4: release 1.2
===================

Release 1.2 adds the production stuck-at test to the block of release 1.1
and fixes release 1.1's hand-off defects. The layouts are L9 (partition,
unchanged since release 1.1) and T17 (top, flow of commit dfd4146 with the
ECO's late-register resizing bounded by a count), both rebuilt from a clean
checkout. Run C4 is that build with its sign-off runs, its hand-off and its
release runs.

Layouts from a clean checkout
-----------------------------

The flow's last change before the release, commit 4fe4eab, replaces the
ECO's 600 s wall-clock limit on the resizing of late port registers' clock
cells by a count of 60 registers a pass, so that a loaded machine cannot
change the layout. T17's two passes take 26 and 19 registers and end on
the tolerance (logs of the ECO, ``clock balance: 11 clock cells above 26
late port registers``). The top rebuilt with the count in the working build
(called T19 there) and the clean checkout's build both gave a final DEF and
netlist byte-identical to T17's, and the partition's final DEF and netlist
are identical to L9's. The layout stages of both levels took about 25 minutes
from an empty build folder.

make signoff
------------

``make -j2 signoff SIGNOFF_RUN='signoff run --record'`` ran from a clean
clone of commit 4fe4eab with an empty build folder. The partition's run
ended SIGNOFF PASS and every own check passed, but the top's run was ended
520 s in by the kernel's out-of-memory killer (its process held 13.2 GB
when the machine's 47 GB ran out, with the own checks and other jobs
running beside it), so make ended with exit 2. The second call,
``make signoff -o signoff-sbr_layer -o signoff-checks`` in the same build,
took the partition's run and the own checks as done and ran the top's
again, alone on the machine's memory apart from two pattern-generator
runs. It ended with exit 0 at a peak of 44.6 GB in use.

::

   SIGNOFF PASS sbr_layer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbr_top: 29 passed; not applicable: lock, frozen, antenna, faults, record
   signoff: both levels run, own checks passed

Lock and record are not applicable in record runs of a clone outside the
project's folder; the release runs below compare both.

.. list-table:: Own checks of make signoff (first call)
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift
     - partition 8 chains of 959 to 960 flops, top 32 chains of 1,171 to
       1,172 flops, PASS
   * - four-state from reset
     - top RTL, partition and top netlists, PASS
   * - MBIST on the final netlists
     - 35 macros, three runs through the TAP, done within 5,515 core
       cycles, PASS
   * - flat timing, both levels
     - func setup +29.5 ps at SS, hold +8.5 ps at FF; partitions +4.1 to
       +16.1 ps from the top's ``clk`` at SS and -12.0 to -19.2 ps at FF,
       ``ctl_clk`` +1.1 and -14.5 ps, all within 22 ps; PASS
   * - ``scan_en`` to 42,804 scan enables, changed 4.0 ns after the edge
     - SS setup +1,951.6 ps, hold +4,099.1 ps; FF setup +3,899.8 ps, hold
       +4,048.0 ps; PASS
   * - protocol against both scan modes
     - 31 comparisons, 0 differences, PASS
   * - formal proofs of the storage protocol
     - PASS
   * - targets
     - PASS, 0 missed or unread

.. list-table:: Top figures of C4 beside release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1 (T15, C3)
     - Release 1.2 (T17, C4)
   * - setup at SS
     - +36.3 ps
     - +29.5 ps
   * - hold at FF
     - +6.0 ps
     - +8.5 ps
   * - placed cells
     - 39,414
     - 41,532
   * - cell area
     - 5,608.3 um2
     - 5,735 um2
   * - power in the burst window (clock network)
     - 261.3 mW (5.79 mW)
     - 261.47 mW (5.93 mW)
   * - static IR drop
     - 1.892%
     - 1.8925%
   * - clock-pin slew at TT
     - 56.1 ps
     - 45.3 ps

The figures equal those of the whole sign-off run S12 of T17
(runs/T17-layout-fixes.rst), as the layout is the same.

Hand-off
--------

``make handoff`` ran in the same build at commit dd42d7d, beside the
release runs. It built the top's views (which ``make signoff`` does not
need), read both levels' views back against their layouts, ran the
pattern generator on the final netlists (six threads, seed 1) and wrote
the test views, and ended with exit 0::

   handoff_manifest: 32 views, 1596.1 MB, in build/handoff, manifest build/handoff/manifest.tsv

Its pattern set, fault list and coverage report are byte-identical to
those of run G7, made from the same netlists in another folder at the same
time, so two runs of the whole block at six threads repeat exactly. The
STIL carries the 11,332 patterns on 32 chains of 1,171 to 1,172 cells and
is read back against the pattern file. The final DEFs and GDS files of
both levels had the same SHA-256 before the release runs and after the
hand-off.

Hold buffers of T17 against T15
-------------------------------

T17 has 1,650 more hold buffers than T15. The breakdown by path class
(``make doc-hold`` on C4's databases and sign-off runs, in
runs/hold-breakdown-1.2.rst beside runs/hold-breakdown-1.1.rst) puts the
growth in three classes.

.. list-table::
   :header-rows: 1

   * - Class
     - T15 (C3)
     - T17 (C4)
     - Binding mode and corner on T17
   * - input ports to registers
     - 5,154
     - 5,246
     - scan_capture FF
   * - scan shift, Q to SI
     - 335
     - 416
     - func FF
   * - scan shift across lockup latches
     - 4
     - 1
     - func FF
   * - partition pins to top registers
     - 265
     - 760
     - func FF
   * - register to register in the top
     - 629
     - 1,029
     - mbist FF
   * - rest (724 of T17's on the tables' macro inputs)
     - 145
     - 728
     - scan_capture FF
   * - untimed
     - 0
     - 2
     - 
   * - all
     - 6,532
     - 8,182
     - 

The partitions' paths into the top's registers took 495 more, the tables'
macro inputs 583 more and the paths between the top's own registers 400
more. T17's clock balance differs from T15's at both corners (the ECO now
balances at SS and FF, with slew-bounded cells), but the link from that to
each class's growth has not been traced, so the cause stays open.

Pattern set of release 1.2 (runs G7 and G8)
-------------------------------------------

Run G7 is the pattern generator of commit dd42d7d on release 1.2's final
netlists (T17 with four copies of L9, flat), stated protocol, seed 1, six
threads, the settings that ``make handoff`` uses. It took 55.8 minutes
and 1.85 GB, beside the release runs.

.. list-table:: Collapsed faults by class and block, run G7
   :header-rows: 1

   * - Block
     - Collapsed
     - DT
     - RE
     - AU
     - AB
     - UD
     - Test coverage
     - Fault coverage
   * - top
     - 148,671
     - 135,886
     - 3,719
     - 8
     - 32
     - 7,459
     - 94.77%
     - 91.40%
   * - u_layer0
     - 181,676
     - 166,099
     - 7,094
     - 3
     - 40
     - 8,430
     - 95.15%
     - 91.43%
   * - u_layer1
     - 182,190
     - 166,450
     - 7,094
     - 3
     - 37
     - 8,596
     - 95.07%
     - 91.36%
   * - u_layer2
     - 182,290
     - 166,740
     - 7,094
     - 3
     - 36
     - 8,407
     - 95.18%
     - 91.47%
   * - u_layer3
     - 181,610
     - 165,836
     - 7,094
     - 3
     - 39
     - 8,629
     - 95.03%
     - 91.31%
   * - all
     - 876,437
     - 801,011
     - 32,095
     - 20
     - 184
     - 41,521
     - 95.05%
     - 91.39%

TI, UU and BL are 585, 646 and 375 of the 1,233,182 uncollapsed faults'
876,437 classes. The off-chain registers (68) hold DT 2, TI 108, UU 94,
BL 56, RE 13, AU 13 and UD 42 of them. The set has 11,332 patterns (the
chain test, 11,146 of one capture and 185 of three), 13,293,977 tester
cycles and 132.94 ms at 10 ns. The memory BIST through the TAP adds 5,515
``clk`` cycles at 941 ps from the start's Update-DR to the capture that
reads done (5.19 us), and about 76 ``tck`` cycles at 20 ns outside that
window (the TAP reset, the instruction and data scans that start BIST, the
rest of the status scan and the scans that end it, 1.54 us), so the
production test takes 132.95 ms.

.. list-table:: UD faults of G7 by cause
   :header-rows: 1

   * - Cause
     - Faults
   * - behind a macro (its output, its input, or set or observed only through it)
     - 21,736
   * - seen only while shifting, in none of the 12 simulated shift windows
     - 10,398
   * - search undecided at a clock gate's latch state
     - 9,281
   * - no test found
     - 106

Run G8 is the same engine and netlists on the isolated protocol (every
functional input at X, no functional output strobed), 11,314 patterns. It
reaches 93.35% test and 89.83% fault coverage, and the top's own logic
86.73% against 94.77%. Of the 15,334 faults that it loses, 8,320 become
AU (2,628 undriven inputs, 2,184 unstrobed ports, 3,508 set only by
undriven inputs, all in the top), 6,974 UD and 40 AB
(``scripts/atpg_compare.py``).

Gate-level good machine on G7
-----------------------------

``make test-proof-good`` on G7's pattern set and the release netlists
(``pattern_sim.py``, two processes, 302 s of simulation) passes in both
forms, with the kit's cell models and the project's macro models.

.. list-table::
   :header-rows: 1

   * - Form
     - Patterns
     - Strobes compared
     - Masked
     - Failed
   * - full shift
     - 312 (the chain test, the first 64, 64 drawn with seed 1, and the
       185 of three captures)
     - 12,353,177
     - 112,948
     - 0
   * - capture only
     - 11,332
     - 435,810,618
     - 2,303,007
     - 0

::

   full-shift: 12353177 strobes compared, 112948 masked, 0 mismatches (0 unknown)
   capture-only: 435810618 strobes compared, 2303007 masked, 0 mismatches (0 unknown)
   pattern_sim good sbr_top: PASS

Both bad inputs of ``make test-proof-fails`` are rejected on G7's set: the
pattern file with one expected bit flipped fails the capture-only form at
pattern 2 (``u_table_bist.done``, expected 1, simulated 0), and the netlist
with a detected fault tied in fails first at pattern 18, its credited
pattern.

The faulty machines of ``make test-proof-faults`` (1,000 counted faults
and 200 of TI, UU, BL and RE, seed 1) were started on G7's set with three
processes after the hand-off. A whole run needs about 6 hours at the
measured rates, more than was left of this session; it writes one result
a fault and resumes where it stops. After 40 minutes, 438 faults had a
result (the cheapest first, so not a random part of the sample), and 428
of them agree with the generator. The 10 that disagree are all scan
enables stuck at 0 (eight on scan flops' ``SE``, two on clock gates'
``SE``), classed DT and credited to pattern 2 but failing first in the
unload of the chain test, pattern 1::

   DISAGREE fault 107964 clockgate$_448/SE stuck at 0, class DT, credited 2: first fails at pattern 1, scan_out[15] before shift edge 1 of the unload (cell u_layer1/u_bitmap.written[0][165]$_DFFE_PP_, position 1172): expected 0, faulty 1
   pattern_sim faults sbr_top: FAIL: 428 of 1200 sampled faults agree

Their classes are right and their credits one pattern late, the same
defect as fault 893258: the generator's simulation of the chain test does
not see faults that break the shift through a scan enable, and a later
pattern's shift window credits them. It is not fixed in this release.

Release runs
------------

``signoff run --release`` ran at commit dd42d7d from a checkout beside the
specification's locked files, on C4's build, the partition first and the
top after it, with ``make handoff`` beside them. Both compared the lock,
the bench's lock and the record.

::

   SIGNOFF PASS sbr_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbr_top: 31 passed; not applicable: frozen, antenna, faults

Open
----

- Test coverage 95.05% against 99.0%, after three attempts (pending row
  release-1.2:test-coverage). The UD faults are behind the macros
  (21,736), seen only while shifting (10,398), undecided at a clock gate's
  latch state (9,281) or without a test (106); the 32,095 RE proofs are
  confirmed on the small circuits only.
- The gate-level fault sample has not run on a whole pattern set (pending
  row release-1.2:fault-sample), and fault 893258 is credited one pattern
  late by the generator (runs/test-proof-method.rst).
- The top's cells and hold buffers stay over release 1.1's targets
  (41,532 and 8,182), and T18's port-register window is 27.4 ps against
  22 ps.
- Not run: ``make ci`` on a clean checkout of dd42d7d. Its parts that the
  release changed, ``make atpg-circuits atpg-circuits-fails``, passed with
  the merged engine (7.9 minutes).
