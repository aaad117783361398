L3: the partition to GDS and its first sign-off run
===================================================

The partition (RTL of commit d9d377d, 24,036 cells synthesized) went
through the clock tree, global and detailed routing, fill and GDS with the
stages added in commit 94e141e.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other
   * - clock tree (estimate)
     - +61.8
     - +10.0
     - insertion 299 to 310 ps, skew 10.5 ps; 1,719 hold buffers
   * - global route
     - +65.7
     - +10.2
     - overflow 0; 549 more hold buffers
   * - detailed route
     -
     -
     - 0 violations, 0 antenna violations
   * - final, extracted
     - +80.7
     - +10.2
     - 16,438 um2, 54% utilization

The first detailed route stopped on 2,136 bank pins that lay on no M4
track: the banks had been placed at exact coordinates off the 48 nm track
pitch. The floorplan now puts them on the pitch, with 0.48 um between the
two banks of a column, which also cleared four spacing markers at the upper
bank's lowest pin.

The sign-off run (``signoff run signoff/sbr_layer.toml``, 24 minutes)
passed every layout, timing, equivalence, DRC and LVS check::

  PASS  slack        90 of 90 items passed
  PASS  clocks       20 of 20 items passed
  PASS  drc          0 markers beyond a stock block's (27,506 stock markers in 13 rules)
  figures: setup +80.8 ps (func, SS), hold +9.8 ps (func, FF), clock latency 271 ps,
           skew 21.1 ps, port skew 12.6 ps, clock slew 33.1 ps at TT

The bench, coverage, mutants, gatesim, power and IR checks failed because
the partition's configuration lacked the model of the top's range-list
macro, which the bench builds around the partition. With it added, bench
and gatesim passed, power read 54.7 mW and IR drop 0.317% against the
partition's 0.4%. Coverage (87.9% of lines, 81.1% of branches) and mutants
(21 of 30, 13 of 20 in control) failed with the bench of that time; the
bench's later runs raised both (run S1).
