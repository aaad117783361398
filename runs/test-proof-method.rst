Gate-level proofs of the scan patterns and fault classes
========================================================

The pattern set and the fault classes of the pattern generator are checked
by the event-driven simulator on the final netlists of the top and the four
partition instances, with the kit's cell models and the project's macro
models, without timing (``-nospecify``). The proofs are run by
``scripts/pattern_sim.py`` through ``flow/test_proof.mk`` and stay outside
CI. Every figure below names the run that gave it. The netlists of these
runs are those of release 1.1 (run C3).

Good machine
------------

The good machine is simulated in two forms.

.. list-table::
   :header-rows: 1

   * - Form
     - Patterns
     - What is compared
   * - full shift
     - the chain test, the first 64 capture patterns, 64 more drawn with a
       fixed seed, and every pattern with more than one capture
     - ``scan_out`` before every shift edge of each unload, and the strobed
       outputs before every capture edge
   * - capture only
     - every pattern
     - the strobed outputs before every capture edge, and the state of
       every scan cell after the last capture edge

In the full-shift form each load overlaps the unload of the pattern before
it, exactly as on the tester, through the real chains and lockup latches.
The clocks are pulsed with a 10 ns period, inputs change 4 ns after the
rising edge and outputs are strobed 4 ns before the next one. Held pins,
the shift and capture values of ``scan_en`` and the resets, and the input
columns are taken from the pattern file. An X in an expected value masks
that strobe, and the masked strobes are counted. A known expected value
that the simulation gives as X fails the good machine.

In the capture-only form the scan cells take the load directly. Forcing or
depositing values on the flops' internal nets made the simulator about a
hundred times slower (a load of 1,172 shift cycles took about 3 minutes
instead of about 2 s), so
the bench gives every ``SDFH`` flop a load port instead. A copy of the
kit's models, generated in the build folder, passes the clock and data of
each ``SDFH`` through a multiplexer that the bench selects only during a
load, and a copy of the netlists connects the port of every flop to one
load vector. Each load follows an ordinary shift edge, which the rest of
the design sees, and then replaces the state of every scan cell. The full-
shift form runs on the unmodified models, so that the two forms also check
each other.

Faulty machines
---------------

The sample is drawn with a fixed seed from the collapsed faults (the
representatives): 1,000 of those that test coverage counts (DT, AU, AB,
UD) and 200 of those classed TI, UU, BL or RE. Each fault is injected
alone by a force in the same simulation.

* A fault on an output pin forces the net that the pin drives. On the
  ``QN`` pin of a scan flop the force goes on the net behind a wire of its
  own, so that the cell's state is still read at its pin.
* A fault on an input pin must reach that cell alone. A force on the pin
  of a cell instance acts on the whole net in this simulator, so the
  netlist copy feeds every sampled input pin from a wire of its own, and
  the force goes on that wire. After each injection the bench checks that
  the force holds and that the net of the pin's neighbours kept its value.
* A fault on a top port forces the port's net.

The generator credits a capture pattern first and the chain test only to
a fault that no capture pattern detects. Each faulty machine therefore runs
the capture patterns in the capture-only form and then the chain test in
the full-shift form, and stops at the end of its first failing pattern. A
strobe fails when the good value is known and the faulty value is the
opposite known value. A fault classed DT must fail first at exactly its
credited pattern, and every other sampled fault must run the whole set
without failing. Every disagreement is listed with its fault, its first
failing pattern and strobe, and the expected and simulated values.

Each process writes one result line per fault as soon as the fault ends,
and a later run skips the faults that have a result, so a stopped run
resumes where it stopped. The faults are run cheapest first (by credited
pattern), so a stopped run has judged as many as it could.

Lower confidence bound
----------------------

Beside the generator's test coverage, the fraction of the counted sample
that fails in simulation gives a one-sided lower bound at 95%. The method
is the conservative binomial bound of "Reliability confidence limits for
large digital logic networks", part II, chapter V, section 1(b)
(estimation for Type I censoring): with n faults sampled and r of them
undetected, the bound d solves

   sum over i from n - r to n of C(n, i) d^i (1 - d)^(n - i) = 0.05,

that is, d is the 5th percentile of the beta distribution with parameters
n - r and r + 1. The implementation gives 0.6827 for the document's example
(n = 15, r = 2, 90%). The bound is a figure beside the coverage, not a
pass or fail. A partial run has judged the cheapest faults first, not a
random part of the sample, so its bound counts every fault without a result
as undetected, which keeps the bound valid and makes it lower.

Budget
------

.. list-table::
   :header-rows: 1

   * - Run
     - Measured
   * - scan shift check of release 1.1 (``scripts/scan_shift.py``, 1,300
       shift cycles, 32 chains)
     - 2 s in the simulator, 11 s with the chain trace, 0.7 GB
   * - full-shift form, first pattern set, 129 patterns (151,000 shift
       cycles), beside the capture-only form
     - 61 s for both forms together
   * - capture-only form, first pattern set, 619 patterns
     - 60 s alone, about 0.1 s a pattern
   * - the same bench with the forces of all 1,200 sampled faults compiled
       in, no fault applied, 30 patterns
     - 27 s, about 0.9 s a pattern
   * - a bench with one fault's force, 30 patterns, three other
       simulations beside it
     - 7 s, about 0.23 s a pattern, and 3 s to compile
   * - one fault process
     - 1.3 to 1.9 GB

Every force that a bench can apply slows the whole simulation, so each
fault gets a bench of its own, compiled in about 3 s beside the compiled
netlists. With four processes of two threads (about 6 GB), a DT fault
credited to capture pattern p then takes about 3 s plus 0.2 s for each
pattern. A fault credited to the chain test, or not detected, runs all 618
capture patterns and the chain test, about 2 minutes. The first pattern
set's sample holds 687 DT faults (105 of them credited to the chain test),
313 UD and 200 of the other classes, so about 620 faults run the whole set
and the other 580 stop near pattern 46 on average: about 24 hours of one
process, about 6 hours on four, on a machine as loaded as during these runs
(load average 15 on 15 cores). The whole run therefore stays outside CI and
resumes where it stops.

First pattern set
-----------------

The generator's first files (random patterns and the chain test only,
protocol ``stated``, seed 1, 619 patterns, no pattern with more than one
capture) were checked on the release 1.1 netlists by ``make
test-proof-good``, ``make test-proof-fails`` and ``make
test-proof-faults`` with ``PROOF_PATTERNS`` and ``PROOF_FAULTS`` set to
them.

.. list-table::
   :header-rows: 1

   * - Form
     - Patterns
     - Strobes compared
     - Masked
     - Mismatches
   * - full shift
     - 129
     - 4,958,286
     - 23,214
     - 0
   * - capture only
     - 619
     - 23,803,739
     - 104,011
     - 2,660, all simulated X

The full-shift form passes. The capture-only form fails at 2,660 cell
strobes in 177 patterns, all in ``u_ingress.u_expand`` (``walk_position``,
``st_range_row``, ``walk_count``, ``walk_mask``, ``resolved_base``,
``st_next_index``, ``st_row``, ``st_parity``). At every one of them the
generator expects the loaded value, and the simulation gives X. The four
flops traced (``resolved_base[1]``, ``walk_position[1]``,
``st_range_row[3]`` and ``walk_mask[3]``) are clocked through
``clockgate$_374``, ``$_380``, ``$_392`` and ``$_376``, and the enable of
each depends on ``rd_out`` of the range-list table
(``u_ingress.u_range.u_macro``). After a load that output is unknown, as
the generator itself states, so the gate's enable and clock are X and a
flop whose data differs from its state becomes X. At every one of these
strobes the generator expects the loaded value, so it treats a clock that
is X in its high phase as no edge, which is optimistic. The full-shift form
passes at these strobes only because the simulated table holds known words
written during the shift.

The bad inputs are rejected as they must be. With the unload of cell 1 of
chain 0 in pattern 2 flipped, both forms report that cell in pattern 2
(``test-proof-flipped``). With ``CLK`` of
``u_readout3.u_skid_pin.out_data[26]$_DFFE_PP_`` (fault 1210360, DT,
credited to pattern 6) tied to 0 in a copy of the netlists, the
capture-only form first differs at a known value in pattern 6
(``test-proof-injected``).

The fault run was stopped after about 1 hour 45 minutes of simulation,
because of the time that the whole run needs (see Budget). It resumes with
the same make command. Of the 1,200 sampled faults, 784 have a result.

.. list-table::
   :header-rows: 1

   * - Class, credit
     - Sampled
     - Judged
     - Agree
     - Disagree
   * - DT, a capture pattern
     - 582
     - 581
     - 579
     - 2
   * - DT, the chain test
     - 105
     - 55
     - 55
     - 0
   * - UD
     - 313
     - 148
     - 142
     - 6
   * - TI, UU, BL
     - 200
     - 0
     - 0
     - 0

Of the counted sample, 642 of 1,000 faults fail in simulation. Counting the
216 counted faults without a result as undetected, the one-sided 95% lower
bound of the test coverage is 61.63%, against the generator's 68.97% for
this pattern set. The bound rises as the run goes on.

Sixteen UD faults, mostly on the ``SE`` pins of scan flops, ran with an
injection check that sampled the neighbours' net at time 0, before the
bench's first drive had settled, and so reported a change that was none.
The bench now waits 1 ns before the injection, and those 16 results were
removed, so that the resumed run judges them again.

The disagreements are these.

.. list-table::
   :header-rows: 1

   * - Fault
     - Class
     - Credited
     - First failing strobe in simulation
   * - 31494 ``_25719_/Y`` stuck at 0
     - DT
     - 132
     - 54, ``u_ingress.u_expand.st_row[14]``, expected 1, faulty 0
   * - 839539 ``u_layer2/clockgate$_10/ENA`` stuck at 1
     - DT
     - 173
     - 11, ``u_layer2/u_readout.ifft_data[54]``, expected 0, faulty 1
   * - 102303 ``_34950_/C2`` stuck at 1
     - UD
     - none
     - 427, ``u_ingress.u_expand.st_left[16]``, expected 0, faulty 1
   * - 893258 ``u_layer2/rebuffer1248/Y`` stuck at 0
     - UD
     - none
     - 1 (chain test), ``scan_out[17]`` at shift edge 1, expected 0,
       faulty 1
   * - 1140048 ``u_layer3/rebuffer3385/Y`` stuck at 0
     - UD
     - none
     - 1, ``scan_out[31]`` at shift edge 1, expected 0, faulty 1
   * - 608608, 854810, 855630: ``CLK`` of three write-queue flops in
       ``u_layer1`` and ``u_layer2`` stuck at 0
     - UD
     - none
     - 1, ``scan_out[8]``, ``[18]`` and ``[21]`` at shift edge 1

A flop whose clock is stuck never shifts, so the flush of the chain test
leaves a constant behind it, which differs from the repeating 0011 whatever
its value. The generator holds that flop at X and cannot see this, so these
faults are detected although it counts them UD. The two ``rebuffer`` faults
have not been traced yet. The
three faults in or near ``u_ingress.u_expand`` (31494, 102303) and the
readout clock gate (839539) change a flop's clock or data where the
generator's clock is X, and they point to the same handling of an X clock
as the capture-only mismatches above. Each needs the generator to be
corrected or the simulation shown wrong before the proof can pass.

A sample of 8 faults and 4 of the other classes on the first 8 patterns
(the CI form) gave one more case of the same kind: fault 853774,
``SE`` of ``u_layer2/g_queue[1].u_queue.entry_data[1][123]`` stuck at 0,
classed UD, fails the chain test at ``scan_out[21]``. With its scan enable
off the flop takes its data input while shifting. That input is known in
the simulation, and the generator's shift simulation holds the flops of
other chains at X, which would explain the UD class, but the cone has not
been traced.

Harness test
------------

Before the generator's first files existed the benches were tested on a
pattern file and fault list made by ``pattern_sim.py harness``: random
loads and inputs, with every expected value recorded from the simulator.
They prove nothing about the netlist. In that recording the macros'
outputs are held at X, because after a load by the port a macro holds what
the previous patterns left, which the full-shift form does not repeat. A
first recording without that showed 112 mismatches in the full-shift form,
all in ``u_readout.ifft_data`` of ``u_layer0`` and the top's skid buffer
behind it, in a pattern with two captures. With it, ``make
test-proof-harness`` (32 patterns, 10 of them with two or three captures,
and 24 faults) passes: both forms compare 1,239,535 strobes with 9,605
masked and no mismatch, all 24 faults agree, and both bad inputs are
rejected.
