Runs C6 and C7: release 1.3 on partition L12
============================================

Run C6 built both levels of commit 2c43509 (partition L12, whose M5 straps
keep clear of the banks' pin edges, and the top on it, T32) from a clean
clone beside the specification's locked files with an empty build folder,
in the steps of run C5. Run C7 is the same for the flow that mends what C6
found.

C6
--

The partition passed its sign-off record run:

::

   SIGNOFF PASS sbr_layer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +76.0 ps at SS, hold +8.3 ps at FF, 54.24 mW and a static drop
of 0.302% on VDD (1.90 mV at ``clkbuf_leaf_23_clk``) and 0.255% on VSS. A
scan of its GDS finds no M4 via pad within 40 nm of a bank's pin column
(218 on L11).

The top's run failed ``electrical`` at one pin, in every mode and corner:

::

   FAIL  electrical   16 of 31 items passed, 936 s
           fail slew/func/SS: 1 pins over; worst clkbuf_2_1_0__08937_/A 0.351 ns (at most 0.32)

``clkbuf_0__08937_``, the root buffer of the gated branch of six output
registers of readout port 3's layer-side skid buffer, stood beside its
clock gate in the east region, at (743.6, 153.8) um, between its two loads
in the south strip (682.4, 49.5) and the north strip (703.7, 258.5), on a
392 um net. The global-route stage had warned of it (CTS-0915, 342 ps on
the global routes), and the flow's final report did not fail on it. The
run was stopped after its ``lvs`` check, with ``drc``, ``ir``, ``clocks``,
``mutants`` and the rest not finished, once the failure was known. The
checks that had passed were ``slack`` (setup +32.5 ps at SS), ``corners``,
``parasitics``, ``power``, ``equiv``, ``rtl``, ``gatesim``, ``macros``,
``lvs``, ``bench``, ``coverage``, ``crossings``, ``grid``, ``placement``,
``structure`` and ``size``.

Mend
----

A first mend buffered such loads in the ECO (commit 5495153). On T32's
routed database the final report then read -73.2 ps of setup at SS, into
``u_readout3.u_skid_layer.out_data[131]`` from ``u_layer3``: the buffered
branch came about 100 ps earlier than the hold repair had assumed when it
put twelve hold buffers on that path. The commit was reverted.

Commit ee12e93 buffers them in the global-route stage instead, ahead of its
repairs, on the global routes' parasitics: each clock net load over 150 ps
at SS, 75 um or more from its buffer, gets a buffer of the driver's size
halfway. On T32's clock tree it buffered three loads, and the final report
of that layout (T33 in the working build) reads:

::

   final slow: setup WNS 33.8 ps, hold WNS 23.3 ps
   final fast: setup WNS 193.6 ps, hold WNS 6.0 ps
   final: clk port registers within 18.8 ps of the mean, ctl_clk -7.4 ps ahead of clk, at slow
   final: clk port registers within 18.4 ps of the mean, ctl_clk 7.4 ps ahead of clk, at fast
   final: worst clock-pin transition 61.2 ps at slow

with no pin over its slew limit.

C7
--

C7 cloned commit 5495153 with an empty build folder, built L12 and ran the
partition's sign-off record run, and took commit ee12e93 (``git pull``,
which changes only the top's global-route step from 5495153's revert of
the ECO buffer) before its top's flow, so the top T33 was built in full at
ee12e93. The clone's T33 equals the working build's trial byte for byte
(``final.def``, ``final.v``, ``final.odb``).

::

   SIGNOFF PASS sbr_layer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sbr_top: 30 passed; not applicable: frozen, antenna, faults, record

   PASS  electrical   31 of 31 items passed, 1072 s
   PASS  slack        114 of 114 items passed, 1079 s
   PASS  ir           2 of 2 items passed, 2153 s
   PASS  clocks       40 of 40 items passed, 2793 s
   PASS  drc          3 of 3 items passed, 5013 s
           note: the deck ran on 478 of the die's 2387 windows; --seed draws others

.. list-table:: Top figures of C7 beside release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2 (T17, C4)
     - T33 (C7)
   * - setup at SS
     - +29.5 ps
     - +32.9 ps
   * - hold at FF
     - +8.5 ps
     - +6.0 ps
   * - placed cells
     - 41,532
     - 42,169
   * - hold buffers
     - 8,182
     - 7,963
   * - power in the burst window (clock network)
     - 261.47 mW (5.93 mW)
     - 262.16 mW (5.81 mW)
   * - static drop, VDD and VSS
     - 1.8925%
     - 1.911% and 1.804%
   * - port registers from the mean at SS (sign-off)
     - 16.8 ps
     - 18.8 ps
   * - clock-pin slew at TT
     - 45.3 ps
     - 41.2 ps

During the top's run, at about 06:30, ``make doc-ir-map`` started from the
working checkout with its build folder set to C7's rebuilt the partition's
views and every stage of the top there, because the stamps name their
files by path. Every file came out byte for byte as before (``final.def``,
``final.v``, ``final.odb``, the views), the partition's SPEF views aside,
whose header carries the date, and the top's GDS, SPEF and final report
were not touched. The rebuild had rewritten the stamps with that folder's
full path; they were set back to the checkout's relative paths, and every
hash in them was then checked against its file.

``make signoff``'s own checks, which ran after the top's run, stopped at
the bitmap mutant proofs as in run C5 (commit 41fb659 wires the harness
as the partition is; the proofs still fail there). ``make handoff``, the
release runs and ``make ci`` were not run on these commits.
