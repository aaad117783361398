L5: the partition's whole sign-off run passes
=============================================

The partition's layout, views and GDS were rebuilt from the committed files
at commit c3e3db7: every stage's inputs matched its stamp except the clock
tree's, whose step was rerun and wrote a database identical to the one
before (same SHA-256), so nothing after it ran again.

``signoff run signoff/sbr_layer.toml -j 8`` then ran whole from the
checkout, with nothing changing under it, in 18 minutes::

  PASS  lock         (the limits match the specification's)
  PASS  slack        90 of 90 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS sbr_layer: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults

Figures: setup +80.8 ps at SS, hold +9.8 ps at FF, power 54.9 mW on the
burst window, static drop 0.318% against the partition's 0.4%, die
154.818 x 200.88 um (31,100 um2), core 30,336 um2, 24,028 synthesized
cells. A first run of the same command from a separate worktree of the
same commit also passed, with the lock check not applicable there; the
run from the checkout is the one recorded. This run is the one that the
top's levels check reads.
