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
the design sees, and then replaces the state of every scan cell. After the
load the bench sets every macro's words and read data to X, as the protocol
leaves them. Without that the capture-only form carried the macros' contents
of its own earlier patterns, which neither the tester's shift nor the
generator has, and a faulty machine could fail through them. The full-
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

Each faulty machine runs the patterns in their order and stops at the end
of its first failing pattern. The chain test (pattern 1) comes first, in the
full-shift form, from a power-up state with every scan cell at 0 and then
again with every cell at 1. A fault that stops a clock leaves the cells
behind it at their power-up value, and the generator credits such a fault
to the chain test only where every power-up value gives a wrong bit, so the
chain test fails only if both runs fail. The capture patterns follow in the
capture-only form. A fault that the generator's simulation of load and
unload credits to a capture pattern (cause ``full shift``) cannot show in
the capture-only form, whose load bypasses the chains, so its credited
pattern runs in the full-shift form instead, with the pattern after it
shifted in behind it.

A strobe fails when the good value is known and the faulty value is the
opposite known value. A fault classed DT must fail first at exactly its
credited pattern, and every other sampled fault must run the whole set
without failing. Every disagreement is listed with its fault, its first
failing pattern and strobe, and the expected and simulated values.

Each fault runs in a process of its own, which writes its result to a new
file that is then added to the results of its part. A later run skips the
faults that have a result, so a stopped run resumes where it stopped. The
faults are run cheapest first (by credited pattern), so a stopped run has
judged as many as it could.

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

Each fault gets a bench of its own, with that fault's force alone, because
every force that a bench holds slows the whole simulation. The rates below
were measured on G3's patterns and release 1.1's netlists, with two
threads a simulation.

.. list-table::
   :header-rows: 1

   * - Run
     - Load average
     - Measured
   * - good machine, both forms, all 6,816 patterns in the capture-only
       form and 129 in the full-shift form
     - about 1
     - 156 s, so under 0.023 s a capture-only pattern
   * - good machine, capture-only, patterns 2 to 400, then 3,000 to 3,399
     - 28
     - 65 s and 40 s, each with about 11 s to compile and start
   * - one fault's bench, capture-only, patterns 3,000 to 3,399, no fault
       applied
     - 28
     - 43.5 s
   * - the same bench as a faulty machine, results opened to append
     - 28
     - 840 s
   * - the same, results written to a new file
     - 28
     - 32 s
   * - 54 sampled faults on patterns 1 to 400, full bench
     - 28
     - 2,841 s of process time: a fault that stops at the chain test
       (two runs) 21.5 s, one that runs 387 patterns on average 76.6 s,
       about 0.14 s a pattern
   * - two RE faults through all of G4's 6,781 patterns, two processes
     - 11
     - 195 s and 218 s each, about 0.027 s a capture pattern
   * - one fault process
     - 
     - 1.2 to 2.3 GB

The simulator leaves its fast forms for the whole run when the bench opens
a file to append, and its note says so in the log. The first benches
appended every fault's result to one file of their part, which made the
faulty machines about 25 times slower than the good machine, and the rate
of about 0.23 s a pattern measured then was that slow form. Each fault now
writes a new file. The patterns near the start of the set are the slowest,
so a rate measured on the first patterns is pessimistic.

On G3's patterns the sample of seed 1 holds 341 DT faults credited to the
chain test, 530 credited to a capture pattern, and 329 others. G3's
compaction credited each fault to the last pattern that detects it (median
at pattern 6,177), so the full bench had to run 3,238,274 capture patterns
for the DT faults and 329 times 6,815 for the others, 5,480,409 in all,
beside 1,200 chain tests. At the measured 0.027 s a pattern and about 20 s
a fault for the start and the two chain tests, that is about 12 hours on
four processes, which does not fit a session.

Run G5 credits the first detecting pattern, with G4's patterns. Its sample
holds 337 DT faults credited to the chain test, 534 credited to a capture
pattern (median at pattern 15) and 329 others, so the full bench runs
186,815 capture patterns for the DT faults and 329 times 6,780 for the
others, 2,417,435 in all. That is about 4.5 hours on four processes at
0.027 s a pattern, plus about 1.7 hours of starts and chain tests, 6.2
hours in all on a machine as loaded as during the rate runs (load average
about 11), and about 6 hours with the reduced runs. It fits a session with
little margin, so the run still resumes where it stops.

Reduced fault runs
------------------

A faulty machine differs from the good machine in a pattern only if the
fault site leaves its stuck value in that pattern, or through state that a
pattern hands to the next. The reduced run therefore records, in one good
machine over the capture-only form, every value that each sampled site
takes between the start of a pattern and the start of the next, every
change within a time step included, and an X counts as leaving the stuck
value. Each fault then leaves out the capture patterns in which its site
held the stuck value throughout, unless the site left it in the pattern
before. The state that a load does not set is the reason for that one
pattern of margin: the macros' words are set to X at every load and the
clock gates' latches open in the load's shift cycle, so only the off-chain
registers carry over, and a reset release register passes its value on
within one load. The argument assumes that no strobe that the generator
expects known depends on carried state, which the good machine checks only
for the good state. The chain test and a pattern run in the full-shift
form are never left out. The faulty machines stay the event-driven
simulation of the whole netlist with the kit's cell models.

.. list-table:: Reduced run against the full bench
   :header-rows: 1

   * - Window
     - Faults
     - Patterns run
     - Same first failing pattern and strobe
     - Process time, full and reduced
   * - G3, chain test and patterns 2 to 400
     - 54 (27 DT, 7 AU, 20 RE)
     - 95.3% of the pairs
     - 54 of 54
     - 2,841 s and 2,684 s, and 66 s for the record
   * - G3, chain test and patterns 6,601 to 6,816
       (``make test-proof-reduction``)
     - 40 (25 DT, 3 AU, 2 UD, 9 RE, 1 TI)
     - 93.2% of the pairs, 3,219 patterns against 3,659 with the stops
     - 40 of 40
     - 2,209 s and 639 s, and 16 s for the record, at different loads

In the first window every DT fault of the sample was credited to the chain
test or to pattern 2 by the shift simulation, so it did not exercise a
failure in a left-out stretch. The second window is at the end of the set,
where G3 put most capture credits, with 30 counted and 10 other faults
drawn from those that can fail there; 13 of its faults fail at a capture
pattern in both runs. With a detected fault said to hold its stuck value in
every pattern (``--claim-inactive``, fault 298913, which fails at pattern
6,675 in the full bench), the reduced run misses its failure and the
comparison fails, as it must::

  compared: 1 faults, 0 with the same first failing pattern and strobe
  FAIL fault 298913: full bench 6675 (pattern 6675, cell u_layer0/g_queue[4].u_queue.entry_data[0][114]$_DFFE_PP_ ...), reduced - (-)
  pattern_sim compare: FAIL

One fault of the full bench's window run (706820, on a bank's write data)
took 1,091 s for 218 patterns, where the others took 11 to 47 s; run alone
afterwards it took 27 s, so the cause was the machine's load at the time,
and it was not looked at further.

The reduction agreed with the full bench fault by fault on both windows,
but it is small, because most sites take both values in nearly every
pattern. It left out 4.7% and 6.8% of the fault-pattern pairs of the two
windows (12% of the patterns that the second window ran up to each fault's
stop), and it changes the budget by about as much. A larger
reduction would simulate, for each fault, only the cells that can differ
(the fault's fan-out cone over the pattern's capture cycles) and the full
fan-in of every strobe that the cone reaches, with the loads and strobes
of those cells alone. It has not been built.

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
the generator itself states, so the gate's enable and clock are X. The
generator took such a clock as a possible edge and kept the state where
the data equalled it, but the kit's flop model turns the data change that
follows the edge into X. The record of run G4 gives the trace and the fix.
The full-shift form passes at these strobes only because the simulated
table holds known words written during the shift.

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

The eight faults were run again on the first pattern set with the bench as
it now stands (chain test first from both power-up states, macros unknown
after each load), and the five that G3 classes by the shift simulation on
G3's first 400 patterns.

.. list-table::
   :header-rows: 1

   * - Fault
     - First set: class, credit, now fails first at
     - G3: class, credit, fails first at
     - Cause
   * - 31494
     - DT, 132, 132
     - DT, 6391, not run
     - the capture-only form kept the range-list table's contents from its
       own earlier patterns, and the faulty value at pattern 54 came
       through them; macros are now unknown after each load
   * - 839539
     - DT, 173, 173
     - DT, 6151, not run
     - the same, through the bank read data behind ``u_readout``
   * - 102303
     - UD, none, never
     - AU, none, not run
     - the same
   * - 1140048
     - UD, none, never
     - UD, none, not run
     - the old order ran the capture-only loads before the chain test and
       gave the flops behind the stuck scan enable a known state; from
       either power-up state the chain test does not fail
   * - 608608, 854810, 855630
     - UD, none, 1
     - DT, 1, 1
     - a flop whose clock is stuck keeps its power-up value, which the
       0011 flush shows from both states; the first engine did not try the
       power-up values of stopped elements, G3's does, so they agree on G3
   * - 893258
     - UD, none, 1
     - DT, 2, 1
     - a buffer of the ``scan_en`` tree stuck at 0, which reaches the
       ``SE`` of 15 flops and of the clock gates ``clockgate$_47`` and
       ``$_830``: both power-up states fail the chain test at
       ``scan_out[17]``, but G3 credits the window of pattern 2

The first three were the bench's defects, and the first four now agree.
The three clock faults agree on G3. Fault 893258 is still a disagreement
on G3, a defect of the generator that has not been fixed. With its test
enable stuck at 0, a clock gate passes the clock during the shift only
where its functional enable is 1, so the flops behind it can keep their
power-up values, which the flush shows. The generator enumerates power-up
values only for elements that a fault reaches through the clock network
(``stopped_elements`` in ``atpg/shift.cpp``), and a net of the ``scan_en``
tree is not one, so those flops stay X in its chain test. This is read
from the code and the netlist; no trace of the gate's enable in the
simulated chain test was made. Fault 853774 (``SE`` of
``u_layer2/g_queue[1].u_queue.entry_data[1][123]`` stuck at 0), which
failed the chain test in the CI form on the first set, is UD on G3 and
does not fail on G3's chain test and first 399 capture patterns. The rest
of G3's set was not run for it.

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
