L4: the partition's whole run and the bench checks again
========================================================

A whole run of ``signoff run signoff/sbr_layer.toml --record`` started at
17:03 on the layout of run L3. Every layout, timing, equivalence, DRC,
LVS, power and IR check passed with the figures of L3 (setup +80.8 ps,
hold +9.8 ps, power 54.9 mW, IR drop 0.318% against 0.4%). The bench was
being extended while the run read it, so gatesim, coverage and mutants
failed on stimulus files that changed under them::

  FAIL  gatesim  ... unknown stimulus item ready
  ERROR coverage ... run test=backpressure,seed=2 of sbr_tb does not pass

Once the bench was complete the three checks were run alone on the same
GDS and RTL::

  PASS  bench      15 of 15 items passed
  PASS  coverage   3 of 3 items passed
  PASS  mutants    28 of 30, 19 of 20 in control logic
  PASS  gatesim    24 of 24 items passed

The first gatesim rerun missed four of the six flags of the mbist_fault
run: the netlist renames a bank to ``u_u_bank6.u_macro``, which the fault
path ``u_layer0.u_bank6`` did not match. The models now match a path part
by part. No single whole run of the partition has passed yet, so the top's
levels check stays open (signoff/pending).
