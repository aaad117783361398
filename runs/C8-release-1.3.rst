Run C8: release 1.3 from a clean checkout
=========================================

Run C8 built both levels of commit 2a7f3a8 from a clean clone beside the
specification's locked files, with an empty build folder, ran ``make
signoff`` with both sign-off runs as release runs, and ``make handoff``
in the same build. Commit 2a7f3a8 differs from run C7's commit ee12e93 in
documents, in the bitmap mutant proofs (commit d68ca21, runs/mutants.rst,
section Release 1.3) and in flat timing running four timer sessions side
by side (commit 2a7f3a8); the RTL, constraints and layout scripts are the
same.

Layouts
-------

The partition's flow took 5.5 minutes and the top's 18 minutes beside the
partition's sign-off run, at six threads. Both final DEFs and netlists are
byte-identical to those of runs C6 and C7 (SHA-256 of ``final.def`` and
``final.v``), so the layouts are L12 and T33.

make signoff
------------

The calls were those of run C7, with the release bar on both runs::

   make THREADS=6 build/sbr_layer/final.gds build/sbr_layer/views/sbr_layer.lef
   make signoff-sbr_layer SIGNOFF_RUN="signoff run --release"
   make THREADS=6 build/sbr_top/final.gds build/sbr_top/final.spef    (beside the partition's run)
   make signoff -o signoff-sbr_layer SIGNOFF_RUN="signoff run --release"
   make handoff                                                       (beside the top's run)

The last ``make signoff`` took the partition's run as done, ran the top's
release run and then the own checks, and ended with exit 0::

   SIGNOFF PASS sbr_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sbr_top: 31 passed; not applicable: frozen, antenna, faults
   signoff: both levels run, own checks passed

Both runs compared the lock and their figures with runs/signoff.csv
(``record``, 28 of 28 items each, within 2%). The partition's run took 37
minutes, the top's 85 (``drc`` 5,077 s, on 478 of the die's 2,387 windows
that the deck draws), and the own checks 37 after it. Excerpts of both
runs and of the own checks are in runs/signoff-excerpts-C8.txt.

.. list-table:: Figures of run C8
   :header-rows: 1

   * - Figure
     - Partition L12
     - Top T33
   * - setup at SS
     - +76.0 ps
     - +32.9 ps
   * - hold at FF
     - +8.3 ps
     - +6.0 ps
   * - placed cells
     - 29,945
     - 42,169
   * - power in the burst window (clock network)
     - 54.24 mW (2.86 mW)
     - 262.16 mW (5.81 mW)
   * - static IR drop
     - 0.302% (1.90 mV)
     - 1.911% (12.04 mV) on ``VDD``
   * - port registers to the mean clock arrival at SS
     - 21.2 ps
     - 18.8 ps
   * - clock-pin slew at TT
     - 39.1 ps
     - 41.2 ps
   * - mutants, all and control
     - 28 of 30, 19 of 20 (survivors 6, 32, 105)
     - 29 of 30, 20 of 20 (survivor 23)

Own checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - scan shift
     - partition 8 chains of 959 to 960 flops, top 32 chains of 1,181 to
       1,182 flops, PASS
   * - four-state from reset
     - top RTL, partition and top netlists, PASS
   * - MBIST on the final netlists
     - 35 macros, three runs through the TAP, done within 5,515 core
       cycles, PASS
   * - flat timing, both levels, every mode, SS and FF
     - func setup +32.6 ps at SS, hold +6.0 ps at FF; partitions +14.7 to
       +22.0 ps from the top's ``clk`` at SS and 0.0 to -13.1 ps at FF,
       ``ctl_clk`` +4.0 and -10.3 ps, all within 22 ps; ``scan_en`` to
       43,165 enables, setup +2,618.7 ps and hold +4,140.6 ps at SS; PASS,
       the twelve sessions four at a time
   * - formal proofs of the storage protocol and the bitmap mutants
     - ``queue_room``, ``written224`` (5.2 minutes) and ``repeated233``
       (6.1 minutes), PASS
   * - protocol against both scan modes
     - 38 comparisons, 0 differences, PASS
   * - targets
     - PASS, 0 missed or unread

The proof of partition mutant 6 (``formal-bist-select``, commit 27eef26)
came after commit 2a7f3a8 and is not part of this run's own checks; it
passes alone (runs/mutants.rst).

Hand-off
--------

``make handoff`` ran in the same build once the top's release run had
started, and ended with exit 0: both levels' views read back against their
layouts (``check_views``, PASS at both levels, the top's abstract with
its 90 bumps each over two supply straps of its net), the pattern
generator on the final netlists (six threads, seed 1, 66 minutes) and the
test views::

   handoff_manifest: 32 views, 1644.0 MB, in build/handoff, manifest build/handoff/manifest.tsv

The pattern set covers 95.22% of the collapsed stuck-at faults (test
coverage; 90.67% fault coverage) against the specification's 99.0%, the
miss that pending row release-1.2:test-coverage carries: of the 40,915 UD
faults, 23,590 lie behind the macros, 13,332 are left undecided by the
search at a clock gate's latch state and 3,931 are seen only while
shifting and missed by the simulated windows.

Not run
-------

The gate-level fault sample (pending row release-1.2:fault-sample) has
not run on this pattern set. ``.ci/run`` ran afterwards from a clean
clone of commit 452b4b2 (this record's documents and the proof of mutant
6 added) with an empty HOME and only PATH set, and ended with ``ci: every
step passed`` in 37 minutes.
