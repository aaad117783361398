Run G4: flops under an uncertain clock edge, and the capture-only good machine
==============================================================================

Run G4 is the pattern generator of commit 0f27224 on release 1.1's netlists
(T15 with four copies of L9, flat), with G3's command: stated protocol,
seed 1, six threads, eight shift windows and four added shift patterns.
It differs from G3 only in the rule of a flop whose clock may or may not
rise.

Cause of the capture-only mismatches
------------------------------------

On G3's patterns the good machine of the gate-level proof (``make
test-proof-good``) passed in the full-shift form and failed in the
capture-only form::

  full-shift: 4961050 strobes compared, 20450 masked, 0 mismatches (0 unknown)
  capture-only: 262029313 strobes compared, 1237562 masked, 3192 mismatches (3192 unknown)
  FAIL capture-only: 3192 mismatches, the first in pattern 5 at cell
    u_ingress.u_expand.walk_position[5]$_DFFE_PP_ (chain 7 position 204) after the last capture: expected 1, simulated X

All 3,192 are cell strobes after the capture, in 209 patterns, on flops of
``u_ingress.u_expand`` (``walk_position``, ``walk_count``,
``st_range_row``, ``walk_mask``, ``resolved_base``, ``st_next_index``,
``st_row``, ``st_parity``), and every one of these flops is clocked
directly by the ``GCLK`` of an ICG. A trace of pattern 5 shows the first:

.. list-table::
   :header-rows: 1

   * - Time
     - Event
   * - 81.1 ns, after the load
     - ``rd_out`` of the range-list table is X, so ``_22901_`` (OR4),
       ``_22910_`` (OA331), ``_22911_`` (OR3) and the enable ``_09901_``
       of ``clockgate$_381`` are X
   * - 85 ns, ``clk`` falls
     - the ICG's latch opens and takes X
   * - 90 ns, ``clk`` rises
     - ``GCLK`` goes from 0 to X; before the edge the flop held 1
       (``QN`` 0) and its data was 1
   * - 90 ns, same time step
     - ``walking`` (on another clock branch) changes from 0 to 1, so the
       flop's data ``_17238_`` changes to X while its clock is still X, and
       its ``QN`` becomes X

The kit's flop primitive keeps its state on a rising edge from 0 to X when
the data equals the state, but it has no row for a data change while the
clock is X, so any such change sets X. A real flop keeps its state there:
the gated clock either rose at the edge or stayed low, and the data changes
only after the edge. The generator was therefore right about the silicon
and the simulation is pessimistic. The generator's rule in ``compute_gate``
(``atpg/model.cpp``) took an uncertain edge as possible and kept the state
where the data equalled it, which the kit's model, the judge of the
patterns, does not reproduce.

Fix
---

The generator now gives X for a flop whose clock may both rise and stay,
whatever its data (commit 0f27224, ``compute_gate`` in
``atpg/model.cpp`` and its literal form ``r_gate`` in ``atpg/sat.cpp``,
both the plain scan flop and the general flop). No strobe behind such a
clock is expected known, so the simulation's pessimism can no longer fail
the good machine, and the faults that the generator credits to such a
strobe are no longer counted. The alternative, a changed flop model in the
bench, would have made the judge differ from the kit's models. The small
circuits of ``make atpg-circuits`` pass with the change (gated, held_clock
and two_clock, no disagreement).

Run G4
------

The run took 86 minutes on a machine shared with other runs (load average
up to 30 on 15 cores), against G3's 51. ``scripts/test_patterns.py`` reads
its files back without error::

  patterns: 6781 (1 chain), 32 chains, longest 1172
  faults: 1225102 uncollapsed, 877147 collapsed, DT 728514, TI 593, UU 641, BL 374, RE 31496, AU 76448, AB 216, UD 38865
  test coverage 86.31%, fault coverage 83.05%

.. list-table:: Collapsed faults, stated protocol, G3 and G4
   :header-rows: 1

   * - Block
     - DT (G3)
     - DT (G4)
     - Test coverage (G3)
     - Test coverage (G4)
   * - top
     - 134,459
     - 134,443
     - 92.96%
     - 92.95%
   * - ``u_layer0``
     - 148,510
     - 148,425
     - 85.05%
     - 85.00%
   * - ``u_layer1``
     - 148,869
     - 148,830
     - 85.02%
     - 85.00%
   * - ``u_layer2``
     - 148,761
     - 148,766
     - 84.92%
     - 84.92%
   * - ``u_layer3``
     - 148,191
     - 148,050
     - 84.92%
     - 84.84%
   * - all
     - 728,790
     - 728,514
     - 86.34%
     - 86.31%

The rule costs 276 detected faults (0.03 points). Compaction kept 6,777 of
9,777 patterns, so the set has 6,781 patterns and 7,955,284 tester cycles,
79.6 ms at 10 ns without the memory BIST.

Results
-------

.. list-table:: Good machine, stated protocol, release 1.1's netlists
   :header-rows: 1

   * - Pattern set
     - Form
     - Patterns
     - Strobes compared
     - Masked
     - Failed
   * - G3
     - full shift
     - 129
     - 4,961,050
     - 20,450
     - 0
   * - G3
     - capture only
     - 6,816
     - 262,029,313
     - 1,237,562
     - 3,192, all simulated X
   * - G4
     - full shift
     - 129
     - 4,959,070
     - 22,430
     - 0
   * - G4
     - capture only
     - 6,781
     - 260,613,552
     - 1,301,448
     - 0

On G4 both forms pass (``make test-proof-good`` with ``PROOF_PATTERNS`` and
``PROOF_FAULTS`` set to G4's files, 281 s for both forms)::

  full-shift: 4959070 strobes compared, 22430 masked, 0 mismatches (0 unknown)
  capture-only: 260613552 strobes compared, 1301448 masked, 0 mismatches (0 unknown)
  pattern_sim good sbr_top: PASS

The capture-only bench of this run also sets the macros' words and read
data to X after each load ("Gate-level proofs of the scan patterns and
fault classes", section Good machine). The strobes masked in the capture-only form rise by 63,886
against G3, for 35 fewer patterns.

Credits after compaction
------------------------

The faulty machines of the gate-level proof, run on G3's chain test and
last 216 capture patterns (``make test-proof-reduction``), showed that 11
of the 25 sampled DT faults fail before the pattern that G3 credits, and
none later. For example::

  DISAGREE fault 2230 ul_in_data[188] stuck at 0, class DT, credited 6802:
    first fails at pattern 6602, cell u_ul_stage1.out_data[188]$_DFFE_PP_ ... expected 1, faulty 0

The compaction's reverse fault simulation credited each fault to the
pattern that kept it, which is the last one in the final order that
detects it, while the proof stops a fault at the first. That is also why
G3's credits lie near the end of the set (median at pattern 6,177 in the
sample). Commit 91e1e27 (``compact`` in ``atpg/simulate.cpp``) adds a
forward fault simulation of the kept patterns that credits each fault to
the first that detects it; the patterns and the classes do not change.
The small circuits pass with it.

Checks on G4
------------

``make test-proof-ci`` passes on G4 (8 patterns in both forms, 9 sampled
faults in agreement). Of the bad inputs, ``test-proof-flipped`` is
rejected as it must be: with the unload of cell 1 of chain 0 in pattern 2
flipped, the capture-only form reports
``u_regs.response_rdata[27]$_DFFE_PP_`` in pattern 2. ``test-proof-injected``
fails for another reason than its bad input. Its fault (84438,
``_32246_/A3`` stuck at 0, tied into a copy of the netlists) is credited to
pattern 6,767 but first differs in pattern 11, the same defect of the
credits::

  injected fault credited to pattern 6767, first known value that differs in the capture-only form: pattern 11
  test-proof-injected: the check failed, but not on the bad input

Run G5: the credits of the first detecting pattern
--------------------------------------------------

Run G5 is the engine of commit 91e1e27 with G4's command. It took 54
minutes. Its pattern file is identical to G4's byte for byte, and its fault
list differs only in the credited pattern, so G4's good-machine results
hold for G5. In the sample of seed 1, the 534 DT faults credited to a
capture pattern now have a median credit of pattern 15, against 6,760 in
G4, and 186,815 capture patterns lie before their credits, against
3,241,750.

On G5's chain test and first 299 capture patterns, 38 sampled faults (22
DT, of which 6 are credited to a capture pattern and 16 to the chain test,
and 16 others) all agree with the generator in the faulty machines::

  agreement: 38 of 38 judged faults agree with the generator, 0 not run
  pattern_sim faults sbr_top: PASS: 38 of 38 sampled faults agree

``test-proof-injected`` on G5 rejects its bad input as it must: the tied-in
fault 84438, now credited to pattern 11, first differs there::

  FAIL capture-only: the injected fault fails first at pattern 11, its credited pattern
  test-proof-injected: the check rejected the bad input, as it must

Not run: the whole sample of 1,200 faults on G5 (about 6 hours on four
processes), the faulty machines beyond pattern 300 other than G3's last
216, the isolated protocol, and the sample of faults classed TI, UU, BL or
RE beyond the few in these windows. The rule that gives X under an
uncertain clock edge is conservative for silicon, which keeps its state
there, and costs 276 detected faults.
