C2: release 1.0 from a clean checkout
=====================================

Release 1.0 is commit f6dc758. Run C2 cloned it into an empty folder with
an empty build folder and ran, in this order:

.. code-block:: sh

   make -j2 signoff SIGNOFF_CORES=10
   make handoff
   signoff run signoff/sbr_layer.toml --release --out build/release_sbr_layer -j 3
   signoff run signoff/sbr_top.toml --release --out build/release_sbr_top -j 6

Both levels were rebuilt from the committed files. Their final DEFs are
identical (SHA-256) to those of the partition's run L5 and the top's run
T10, as in run C1.

Two earlier attempts at commit 327509e stopped on the Makefile, not on the
design. Under ``make -j2`` the own checks started before the flow had built
the netlists, and then the targets check ran before the MBIST and flat
timing reports that it reads. Commits 4fa52e8 and f6dc758 order them.

make signoff
------------

::

  SIGNOFF PASS sbr_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  scan_shift sbr_layer: PASS: 8 chains of 959 to 960 flops
  scan_shift sbr_top: PASS: 32 chains of 1171 to 1172 flops
  xcheck sbr_top RTL: PASS
  xcheck sbr_layer netlist: PASS
  xcheck sbr_top netlist: PASS
  mbist_netlist: PASS: 35 macros, 3 runs through the TAP
  queue_room_prove, bitmap_written224, bitmap_repeated233: abc pdr returned PASS
  flat_timing: PASS (with parasitics)
  targets: PASS, 0 targets missed or unread

The top's sign-off run inside ``make signoff`` did not finish: the kernel
killed it for memory about 20 minutes in, when it shared the machine's
47 GB with the partition's release run, flat timing and the proofs (every
check up to ``equiv`` had passed). ``make signoff`` therefore exited with
2, and the top's whole sign-off run of C2 is its release run below.

Flat timing of T10 (both netlists, each partition with its own
parasitics)::

  func         SS: setup 17.2 ps, hold 30.5 ps;   FF: setup 228.6 ps, hold 6.4 ps
  scan_shift   SS: setup 4648.5 ps, hold 36.3 ps; FF: setup 4818.1 ps, hold 12.3 ps
  scan_capture SS: setup 4467.7 ps, hold 30.5 ps; FF: setup 4740.8 ps, hold 6.4 ps
  mbist        SS: setup 17.2 ps, hold 30.5 ps;   FF: setup 228.6 ps, hold 6.4 ps
  tap          SS: setup 1782.4 ps, hold 33.9 ps; FF: setup 1885.3 ps, hold 10.4 ps

Setup at every endpoint but the scan lockup latches is the func figure
above (no latch borrows at SS). Hold in scan_shift into the lockup latches
is 83.1 ps at SS and 34.0 ps at FF, and out of them 5,093 and 5,042 ps.

Targets: partitions' registers 9.8 ps from the top's at SS and 16.7 ps at
FF, ``ctl_clk`` 28.5 ps and 19.5 ps from ``clk``, scan chains of 1,171 to
1,172 flops, MBIST in 5,515 cycles, latency 10 cycles, SLVT 0%.

Release runs
------------

::

  SIGNOFF PASS sbr_layer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The partition's release run reads the figures of L5: setup +80.8 ps, hold
+9.8 ps, power 54.93 mW, port registers 12.6 ps from the mean.
::

  SIGNOFF PASS sbr_top: 31 passed; not applicable: frozen, antenna, faults

The top's release run passed every check, DRC and LVS included, in 77
minutes (DRC 4,630 s), and its record check found every figure within 2%
of runs/signoff.csv, which holds T9's figures of layout T8 and the bench
figures of the new runs. Figures of T10: setup +18.6 ps at func and mbist
SS (``ifft2_ready`` into the clock gate of ``u_readout2.u_skid_pin``), hold
+6.7 ps at FF, port registers 26.3 ps from the mean at SS
(``u_readout2.u_skid_pin.out_data[126]``), 21.7 ps at TT and 23.4 ps at
FF, clock-pin slew 31.0 ps at TT, power 265.9 mW in the burst window,
static drop 1.9152% on VDD and 1.9154% on VSS (12.1 mV, at ``u_layer3`` and
``u_layer2``), 6,340.2 um2 of standard cells.

``make handoff`` then wrote the views of both levels, read them back and
listed them with their SHA-256 in build/handoff/manifest.tsv.

Not done
--------

- The top's run inside ``make signoff`` was killed for memory, so C2 has
  one whole sign-off run of the top, the release run, and not two.
- The drop map in the IR report was drawn from T9's results on T8; the
  drop figures of T10 are the same to the hundredth of a percent.
