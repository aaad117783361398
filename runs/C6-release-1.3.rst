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
which changes only the top's global-route step) before its top's flow.
