Run C5: release 1.3 from a clean checkout, stopped by the top's DRC
===================================================================

Run C5 built both levels of commit d0b4aa9 (the flow of layouts L11 and
T31, the RTL with every mend of release 1.3) from a clean clone beside the
specification's locked files, with an empty build folder, and ran the
sign-off command on each level with ``--record``. The partition passed and
the top failed one check, ``drc``, on a defect of the partition's power
grid that the earlier releases share. Release 1.3 is therefore not made.

Steps
-----

::

   make THREADS=6 build/sbr_layer/final.gds build/sbr_layer/views/sbr_layer.lef
   make THREADS=6 build/sbr_top/final.gds
   make signoff-sbr_layer SIGNOFF_RUN="signoff run --record"
   make signoff -o signoff-sbr_layer SIGNOFF_RUN="signoff run --record"
   make checks

The layouts were built ahead of the sign-off calls so that the top's flow
ran beside the partition's sign-off run; ``make signoff`` then found them
current and ran the top's sign-off run and stopped on its failure, so the
own checks ran in a call of their own. The clone's top database equals the
working build's T31 byte for byte (``final.def``), and its partition equals
L11.

Sign-off
--------

::

   SIGNOFF PASS sbr_layer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL sbr_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, faults, record

   FAIL  drc          3 of 4 items passed, 4661 s
           fail rule/M4.S.2: 58 of 'Min. horizontal spacing between M4 : 40nm' at (646.10, 200.55) in sbr_top,
           (646.14, 200.55) in sbr_top, (646.10, 198.25) in sbr_top and 55 more; stock blocks have none
           note: the deck ran on 478 of the die's 2387 windows; --seed draws others

Every other check of the top passed, among them ``slack`` (setup +32.5 ps
at SS, hold +7.7 ps at FF), ``clocks``, ``power`` (263.9 mW), ``ir`` (1.92%
on VDD and 1.81% on VSS against the top's 2.0%), ``lvs``, ``gatesim``,
``equiv``, ``rtl`` and ``mutants``. The run wrote its figures to
runs/signoff.csv.

The DRC markers
---------------

All 58 marker edges lie at x 60.740 and 60.779 um inside a partition (the
four instances), on the west edge of banks 2 and 3, whose pins are M4
squares from 0 to 24 nm inside the edge at 60.716 um. At each marker an M4
wire ends on a pin at 60.740 um, and 39 nm east of it stands the M4 pad of
a via from an M5 supply strap down to the bank's M4 supply bar:

::

   40/0 sbr_layer (643.533,200.544;646.1,200.568)      wire on pin wd_in[40] of u_bank3
   40/0 VIA_VIA45 (646.139,200.532;646.185,200.556)    via pad on the bank's VSS bar

The partition's M5 straps (0.12 um wide, pairs every 2.7 um from an offset
of 0.3 um) put a VDD strap from 60.780 um, 64 nm past the banks' edge. Both
shapes are the partition's own, so the defect is the partition's, and it is
checked only where the top's sample of windows falls on it: the
partition's own run checked 68 of its 336 windows and met none. Release
1.2's straps (every 5.4 um from the same offset) also stood at 60.780 um, so
its partition has the same vias by the same rule; its sign-off runs did not
meet them, and no check has been run on its GDS for them.

A scan of L11's GDS for M4 via pads within 40 nm of a bank's pin column
(all eight banks, every pin) found 218, all at banks 2 and 3.

The mend moves the M5 pairs to an offset of 1.8 um, which keeps every
strap at least 0.2 um from the four banks' pin edges (17.800, 60.716,
94.156 and 137.072 um); the same scan of the new partition, L12, finds
none. L12 and the top on it, T32, are in runs/T21-release-1.3-layouts.rst.

Own checks
----------

``make checks`` on C5's build passed the scan shift simulation of the 32
chains (1,181 to 1,182 flops), the four-state simulations of the RTL and of
both final netlists, the memory BIST on the final netlists (35 macros,
5,515 core cycles, three runs through the TAP), flat timing (setup +31.3 ps
at SS and hold +7.7 ps at FF in func; partitions within 17.9 ps and
``ctl_clk`` within 16.4 ps of the top's mean) and the write queues' proof,
and then failed at ``formal-written224``, the proof that partition mutant
105 cannot be seen: its harness drove the mutant bitmap from ``rst_sync_n``
while the partition's bitmap takes ``store_rst_n`` since release 1.3's BIST
select mend. Wired as the partition is (commit 41fb659), the proof still
fails, since a storage reset of one cycle, from a one-cycle rise of
``bist_mode_q``, leaves the mutant's bit set; whether the port rules
exclude such a pulse is not settled. The checks after it (the second
proof, the scan protocol and the targets) did not run.

What was not run
----------------

``make handoff`` and the release runs were not made, since the top failed
sign-off. ``make ci`` was not run on this commit.
