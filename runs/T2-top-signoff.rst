T2: the top to GDS and its whole sign-off run
=============================================

The top was built from the partition's routed views: 32 scan chains of
1,171 to 1,172 flops with lockup latches before each partition segment,
the clk tree balanced against the partitions' clock latency, global route
with no overflow after eight extra passes, and detailed route with no
violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - placement (ideal clocks)
     - +47.0
     - -6.4 (before the tree)
     - 133,422 um2, 58%
   * - clock tree
     - 0.0
     - +10.1
     -
   * - global route
     - 0.0
     - +19.3
     - overflow 0
   * - final, extracted
     - 0.0
     - +11.3
     - 46,821 placed cells

The whole run (``signoff run signoff/sbr_top.toml --record``) passed
slack (114 items over five modes and three corners), clocks, electrical,
sdc, constrained, exceptions, placement, grid, routing, macros, power,
LVS, DRC (no marker beyond a stock block's), bench, coverage, mutants and
gatesim. Three checks failed on the
configuration and were fixed and rerun alone:

- structure: 41 format bits that nothing reads (``up_tdata[255:220]``,
  ``cp_tdata[63]``, the AXI4-Lite byte offset) are now listed.
- crossings: the TAP's asynchronous clear by ``trst_n`` and the
  partitions' own reset synchronizers are now listed; 13 of 13 pass.
- equiv and rtl: the partitions' scan inputs, which the flow now drives
  from a top segment, are held with ``scan_en``; both pass.

IR drop failed and stays open::

  FAIL  ir  drop/VDD: 5.321 % (at most 2), 33.5 mV at u_layer0 (162.513, 151.017)
            drop/VSS: 5.4825 % (at most 2), 34.5 mV at u_layer2 (496.017, 150.633)

The worst points lie over the partitions. The grid between the bump
straps and the partitions' M6 pins has not been diagnosed yet.

Port registers lie up to 37.2 ps from the mean arrival at SS on the east
readout skid registers, inside sign-off's bar of 47 ps but over the
plan's 30 ps.
