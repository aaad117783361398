Layouts T17 and T18: release 1.1's layout defects
=================================================

Release 1.1 (layouts L9 and T15) left three defects in its layouts: the
handed-off parasitics came from the router's extraction, the ECO chose its
clock cells by delay alone, and it balanced the clock levels at SS only.
The flow of commit dfd4146 fixes all three. The partition's DEF is
unchanged (L9), with new views and a new final SPEF, so the top was built
again from synthesis as T17. T18 is the same flow at a placement density
of 0.60 instead of 0.55. No whole sign-off run has been made of either
layout. The figures below come from sign-off's slack, clocks and
electrical checks (``signoff run signoff/sbr_top.toml --only
slack,clocks,electrical``), from flat timing (``make flat-timing``) and
from the flow's final report, as each row says.

Handed-off parasitics
---------------------

The views step extracted the routed level in the router without the
cuts' resistance, and the partition's final SPEF, which flat timing reads,
came from the same extraction. Both now run the flow's own extraction of
the final DEF with the cut resistances of the platform's estimates, in a
session of its own, and every corner's view reads that SPEF. The views'
SPEF equals the one that sign-off extracts, apart from its header lines.

``make views-parasitics`` reads the mean clock arrival at each level's own
flops, from the pin, once with the views' SPEF and once with sign-off's,
and fails beyond 1 ps. ``make views-parasitics-fails`` puts the router's
extraction in place of the views' and fails as it must.

.. list-table::
   :header-rows: 1

   * - Level and clock
     - SS (views / sign-off)
     - TT
     - FF
     - Router's extraction at SS
   * - L9 ``clk``
     - 212.3 / 212.3 ps
     - 163.3 / 163.3 ps
     - 136.1 / 136.1 ps
     - 209.6 ps (-2.8 ps)
   * - T17 ``clk``
     - 398.3 / 398.3 ps
     - 323.9 / 323.9 ps
     - 284.7 / 284.7 ps
     - 386.3 ps (-12.0 ps)
   * - T17 ``ctl_clk``
     - 422.6 / 422.6 ps
     - 330.9 / 330.9 ps
     - 280.4 / 280.4 ps
     -

Slew of the ECO's clock cells
-----------------------------

Every clock cell that the ECO adds or resizes, delay cells at early port
registers, resized cells above late ones and the balance buffers of
``ctl_clk`` and the partitions, is refused where it takes a pin that it
drives, or a register clock pin below it, over 75 ps at SS, or over what
the pin had before where that was more. The kit's buffers switch 1.36 to
1.55 times slower at SS than at TT, so 75 ps at SS stays about 5 ps under
sign-off's 60 ps at TT. ``BUFx3`` and ``BUFx4`` joined the delay cells, so
that one cell can serve a whole leaf within the bound. The worst
clock-pin slew at TT in sign-off's clocks check is 45.3 ps on T17
(``u_regs.count[0][5]``; T15 56.1 ps) and 52.0 ps on T18 (T16, the same
setting in release 1.1, failed with 71.6 ps).

Balance at SS and FF
--------------------

The balance buffers at the ``ctl_clk`` root and ahead of the partitions'
clock pins were LVT, which slows 1.7 to 1.9 times from FF to SS, against
about 1.45 for the SLVT ``clk`` tree. A delay matched at SS therefore left
``ctl_clk`` 34.4 ps early at FF before the ECO in the first trial. They
now take the tree's SLVT threshold, the ECO balances the partitions and
``ctl_clk`` on the larger of their SS and FF offsets, delay cells are
judged at both corners, and the final report fails beyond 22 ps at either
corner (``make sbr_top-balance-fails`` shows it failing with three delay
cells ahead of ``u_layer0``). The partitions' pin buffers still scale more
than the tree, since they drive the partition's clock pin, so the
partitions keep a split of 26 to 33 ps between SS and FF, which the ECO
centres.

.. list-table::
   :header-rows: 1

   * - Figure
     - T15 (release 1.1, run C3)
     - T17
     - T18 (density 0.60)
   * - Partitions from the top's ``clk``, SS, flat timing
     - 4.6 ps
     - +4.1 to +16.1 ps
     - +2.2 to +6.6 ps
   * - Partitions from the top's ``clk``, FF, flat timing
     - -28.9 ps
     - -12.0 to -19.2 ps
     - -11.0 to -15.9 ps
   * - ``ctl_clk`` from ``clk``, SS / FF, sign-off's clocks check
     - +6.6 / -20.8 ps
     - +4.6 / -11.6 ps
     - -0.5 / -15.9 ps
   * - ``ctl_clk`` from ``clk``, SS / FF, flat timing
     - 3.0 / 24.2 ps
     - +1.1 / -14.5 ps
     - -5.3 / -19.7 ps
   * - Port registers' window, SS / TT / FF, sign-off
     - 21.9 / - / 18.8 ps
     - 16.8 / 14.5 / 16.6 ps
     - 27.4 / 27.8 / 27.9 ps, over 22 ps
   * - Clock-pin slew at TT, sign-off
     - 56.1 ps
     - 45.3 ps
     - 52.0 ps
   * - Setup at SS / hold at FF, sign-off
     - +36.3 / +6.0 ps
     - +29.5 / +8.5 ps
     - +33.7 / +7.0 ps
   * - Standard cells / hold buffers
     - 39,414 / 6,532
     - 41,532 / 8,182
     - 40,555 / not counted

Sign-off's slack, clocks and electrical checks pass on T17 (114, 40 and
31 items) and on T18, and flat timing passes on both with the 22 ps
limits at SS and FF. L9 with its new views passes sign-off's slack, clocks
and electrical checks (setup +35.7 ps, hold +9.8 ps, slew 36.3 ps).

Setup
-----

The first T17 trial read +28.1 ps in the flow's final report and +25.0 ps
in sign-off (``up_tdata[128]`` to ``u_ingress.u_up_skid.out_data[128]``,
behind six hold buffers), below release 1.1's +28 ps. The ECO now repairs
setup to 34 ps, and T17 reads +30.1 ps in the flow and +29.5 ps in
sign-off.

Open
----

- T18's port registers' window is 27.4 ps at SS against 22 ps. The late
  side is the gated readout group ``u_readout2.u_skid_pin`` under
  ``clkbuf_leaf_0__08472_``, as on T16 (27.6 ps), where resizing stops
  because setup at SS would get worse. The final report fails T18 on it,
  so T18 has no GDS of its own.
- T17 has 1,650 more hold buffers than T15 and 2,118 more cells. Their
  cause has not been broken down.
- The resizing of late registers' clock cells stopped on a wall-clock limit
  of 600 s. T17's two passes took 286 s and 38 s, but T18 reached the limit
  (39 cells resized), so a loaded machine could change the ECO's result.
  The limit is now a count of 60 registers a pass. T17's passes take 26
  and 19 registers and end on the tolerance, and the top rebuilt with the
  count (T19) has a final DEF and netlist identical to T17's.
- The partitions' SS-to-FF split of 26 to 33 ps leaves T17's ``u_layer1``
  at -19.2 ps at FF and T18's ``ctl_clk`` at -19.7 ps at FF, within 22 ps.
- Not run: a whole sign-off run of T18, the views of T18, and ``make
  handoff``.

Whole sign-off runs (run S12)
-----------------------------

``signoff run signoff/sbr_layer.toml`` on L9 with its new views ended
SIGNOFF PASS with 29 checks, its record included. ``signoff run
signoff/sbr_top.toml -j 8`` on T17 took 73 minutes and passed 30 checks,
DRC (0 violations), LVS, IR, clocks and slack among them, and failed one,
``record``, which compares the run's figures with release 1.1's::

  PASS  ir           2 of 2 items passed, 2015 s
  PASS  mutants      2 of 2 items passed, 2629 s
  FAIL  record       27 of 28 items passed, 0 s
          fail cell_area_um2: 5735, recorded as 5608.3 (within 112)
  SIGNOFF FAIL sbr_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults

Its figures: setup +29.5 ps at SS, hold +8.5 ps at FF, 261.47 mW, IR drop
1.8925% on VDD and 1.8921% on VSS, clock-pin slew 45.32 ps, 21,586 cells
from synthesis (the partition's new views changed the top's synthesis).
The cell area grew 2.3%, beyond the record's 2%, with the 1,650 added hold
buffers and the ECO's setup repair to 34 ps. A release of T17 records its
figures with ``signoff run --record``.
