==============================
Stuck-at patterns and faults
==============================

The block's production test is a set of scan patterns for single stuck-at
faults, made by the project's own pattern generator and fault simulator
(``sbr_atpg``, sources in ``atpg/``). It reads the final netlists of the top
and of the partition, flattens the top with its four partition instances, and
takes the function of every cell from the kit's Liberty views. It writes the
pattern set, the fault list with a class for every fault, and the coverage
report. The scan protocol that the patterns follow is the one of the
specification, section Scan.

Circuit model
=============

Every cell is modelled from its Liberty description: combinational cells
from the ``function`` of each output, flops from their ``ff`` group
(``clocked_on``, ``next_state``, ``clear``, ``preset`` and
``clear_preset_var1``), latches from their ``latch`` group, and clock gates
(``clock_gating_integrated_cell`` of type ``latch_posedge``) as a latch on the
OR of the enable and test enable pins, open while the clock pin is low,
followed by the AND with the clock. A cell whose function cannot be read, or
a netlist line that cannot be parsed, stops the run with an error. Fill, tap
and decap cells have no signal pins and are dropped. The SRAM macros have no
function in their Liberty view and are modelled as described below.

Each test cycle is evaluated in two phases, with the clocks low and with the
clocks high, in three-valued logic (0, 1 and X) on 64 patterns or 64 faulty
machines at once. Only the nets that the clock ports reach through
combinational cells, latches and clock gates take a second value in the high
phase. A flop takes its data only where its clock pin goes from 0 in the low
phase to 1 in the high phase, so a fault on a clock buffer, a clock gate, a
clock gate's test enable or the ``scan_en`` tree acts on the flops exactly as
the netlist connects them. Where the clock may rise or stay (an X in one
phase that allows both), the flop takes X, even if its data equals its state.
A real flop keeps its state there, but the kit's simulation model turns any
change of the data under an unknown clock into X, and that model judges the
patterns, so no such strobe is expected known. A latch keeps its value from the low phase while
its enable is inactive. In a capture a latch that is never open holds X,
while in the simulation of load and unload every latch keeps its value from
one cycle to the next. The output of a flop does not change within the cycle
that clocks it, so a clock derived from a flop's output is not modelled.

A register off the chains can hold a known state after every load, such as a
reset release register whose ``D`` is tied high and whose clock runs on every
shift edge. The load is simulated from an unknown state with every scan
input and driven input unknown, and each register that ends known is set to
that value at the start of every capture. A fault that changes that value
(its ``D`` tie stuck at 0, say) is simulated from the value that the same
simulation gives with the fault in place.

A macro whose Liberty view has a ``memory`` group and the kit's RAM pins
(``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``) is
modelled as a memory in every pattern lane, after the project's simulation
models of the macros. At a rising edge with ``ce_in`` at 1, a write
(``we_in`` at 1) stores the word at its address and a read loads the output
from the addressed word, which the output then holds. The model keeps only
the words written at a known address with a known enable since the load,
bit by bit in three values, and everything else is unknown.

.. list-table:: Memory model at a clock edge
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Words and output after the edge
   * - Enable 0, or no edge
     - Unchanged.
   * - Write, address known
     - The word is stored. The output becomes X, since the views do not
       say whether it holds during a write.
   * - Read, address known
     - The output takes the stored word, or X if the word is not stored.
   * - Write enable or enable X, or an address bit X
     - Every stored word that the address can match becomes X, where a
       write is possible, and the output becomes X.
   * - Clock X
     - Every word and the output become X.

The macros are read and written on every shift edge, so every word and
output is X after each load and during every shift in the generator's
simulations. A macro's output can therefore be known only in the capture
after a read of a word written since the load, which takes patterns of three
captures (see Patterns of three captures). The macros' pins are timed in
``scan_capture``, so a write in one capture and a read in the next are
timed paths. A macro without the memory group or the pins keeps its outputs
X in every capture.

Test protocol
=============

The generator holds ``test_mode`` at 1 and ``tck`` and ``trst_n`` at 0 for the
whole test. ``scan_en`` is 1 in shift and 0 in capture, and ``clk`` and
``ctl_clk`` are pulsed together on every shift and capture edge. A load takes
as many shift edges as the longest chain. In capture the tester drives every
input, a reset included, and strobes every output before the capture edge
(protocol ``stated``). In the ``isolated`` protocol every functional input is
X and no functional output is strobed. The scan ports, the clocks,
``test_mode``, ``scan_en``, the resets and the TAP inputs (``tap_tms`` and
``tap_tdi``) stay driven in both, and ``tap_tdo`` is never strobed. During shift the
inputs hold the values of the first capture cycle of the pattern being
loaded, except the resets, which hold 1. While the chain test loads, every
driven input is 0 and the resets are 1, and while it unloads the inputs hold
the values of the first capture pattern.

The pattern set starts with the chain test, a flush of the repeated sequence
0011 through every chain. Random single-capture patterns with fault dropping
follow, then patterns from a deterministic search for the remaining faults,
compacted, then patterns of three captures for the macros, then random
patterns kept only for the faults that they show in their load and unload
(see Crediting). In a pattern of three captures the inputs take the same
values in every capture and the resets stay at 1.

Fault list
==========

A single stuck-at-0 and a single stuck-at-1 fault is placed on every input and
output pin of every standard cell of the flattened netlist, clock buffers,
clock gates, lockup latches, hold and repair buffers and tie cells included,
on every bit of every macro pin, and on every bit of every top port. A pin
that the netlist leaves open carries its faults too. The site of a pin fault
is the hierarchical instance path with ``/`` between levels and the pin name
(``u_layer0/_12345_/A``), and the site of a port fault is the port bit
(``scan_in[3]``).

The faults are collapsed into equivalence classes by two rules, applied with
a union of sets:

* An input of a combinational cell with one output, stuck at v, is merged
  with the output stuck at w when the cell's function with that input at v is
  the constant w. This contains the usual rules (buffer and inverter input
  and output, AND and NAND inputs stuck at 0, OR and NOR inputs stuck at 1)
  and the same condition for the kit's AO and OA cells.
* On a net with one driver and one load, the driver's fault is merged with
  the load's fault of the same value. The driver is a cell output or an input
  port, and the load a cell input or an output port.

No other rule is applied. Flops, latches, clock gates, macros and cells with
two outputs (``FAx1``) are merged only through their nets. The fault of
lowest number in a class is its representative. Coverage counts
representatives only.

Fault classes
=============

Every collapsed fault takes exactly one class. The classes are decided in
the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Class
     - How it is decided
   * - TI
     - Tied. The site holds the stuck value in both phases in a simulation in
       which only the held pins (``test_mode``, ``tck``, ``trst_n``) and the
       constants are known, every flop is X and every asynchronous set or
       reset is applied.
   * - UU
     - Unused. No path leads from the site to an output port or to a pin of a
       scan cell, through cells, latches, clock gates, off-chain registers and
       macros.
   * - BL
     - Blocked. Paths exist, but every one passes a cell input that cannot
       change the cell's output while the other inputs have their held
       values. ``scan_en`` and the other pins that the protocol changes are X
       here.
   * - DT
     - Detected. The fault simulation finds a strobe, known in the good
       machine, at which the faulty machine has the opposite known value: at
       a scan output during the chain test's unload, at an output port before
       a capture edge, or in a scan cell after the capture edge. The pattern
       column gives the pattern that the generator credits (see Crediting).
   * - RE
     - Redundant, with a proof. Either the path search of the capture frame
       has run to its end without reaching its limits, every conflict was a
       real one (the effect could not pass any gate, or the site can only
       hold the stuck value) and no unknown source took part, or the
       satisfiability instance of the fault's capture frame is unsatisfiable
       and contains no unknown source. Faults that can disturb the shift, and
       faults that change a register's state after the load, never become
       RE.
   * - AU
     - Untestable under the protocol, with its cause. Either the fault's
       effect reaches only an off-chain register or an unstrobed port, or
       the site's value is set only by unknown sources (off-chain
       registers, undriven inputs), or the complete search ended on such a
       source, or the satisfiability instance is unsatisfiable with such a
       source in it. A search that ends on a latch's held value leaves the
       fault UD, because the model keeps that value X where the tester
       knows it. A macro is no cause: a fault that only a macro's words or
       output keep from the single capture is searched by the patterns of
       three captures, and the faults that they miss are UD with the cause
       ``macro:`` and the single capture's reason.
   * - AB
     - Aborted. The path search reached its limit on backtracks or gate
       evaluations, and the satisfiability search its limit on conflicts.
   * - UD
     - Undetected. Every other fault, among them faults that can disturb the
       shift and that neither the chain test nor any capture detects. Its
       cause names the reason where one is known (a macro, a search left
       undecided, a shift fault that the simulated windows miss).

Test coverage is DT / (all - TI - UU - BL - RE) and fault coverage is
DT / all, both over the collapsed faults. AU, AB and UD stay in both
denominators.

Crediting
---------

A fault that can disturb the shift is one whose site reaches a scan input,
scan enable or clock pin of a scan cell, a lockup latch, a clock gate's test
enable or clock, or a scan output, directly or through a register off the
chains, and does not hold the stuck value throughout the shift. Such a fault
may change the load itself, so it is credited only where a simulation of the
whole load and unload shows it, never by the capture-only form. Every other
fault is credited to the first capture pattern that detects it in the
capture-only form: the scan cells hold the loaded values, the pattern's
captures are simulated, and the output ports before each capture edge and
the scan cells after the last are compared. In a pattern of three captures
the faulty machine's flops and memories that differ at the end of a capture
start the next one.

The shift simulation takes one pattern at a time, first the chain test,
then the capture patterns in order (``--shift-windows``, default 16), then
random capture patterns added for the shift alone (``--shift-patterns``,
default 16), each kept only if it detects a fault. A window is the pattern's
load, its capture and its unload, in which the inputs hold the next pattern's
first force values, or are unknown after the last pattern. The fault-free
machine is simulated over the whole circuit from an unknown state, and every
flop's state is recorded at every cycle. The faulty machines, 64 at a time,
are simulated from an unknown state on the chains that their faults can
disturb, with the cones of the data and functional enables that take over
when a scan enable is stuck, and with every register off the chains that
those cones read. The flops of the other chains take their recorded
fault-free values, which the fault cannot change while they shift, and become
unknown after the capture, which it can. A wrong known bit at a scan output in
the unload, where the fault-free value is known, credits the fault to the
pattern of that window. A scan enable stuck at 0 is therefore credited where
the captured data differs from the scan input at a cycle whose bit reaches
the scan output.

A fault that stops a clock leaves the elements on it at their unknown
power-up values, and three-valued simulation cannot show the constant stream
that they then give. For such a fault the window is simulated once more with
the power-up values enumerated across the 64 machines: for each chain the
stopped flop nearest the scan output and every stopped latch, at most six
elements, the others unknown. A chain whose scan cells all lie in the fault's
reach and number at most six is enumerated whole. The fault counts as
detected only if every enumerated value detects it.

Deterministic search
--------------------

The search is a path-oriented decision procedure (PODEM) on the capture
frame of both phases, with decisions only on the scan cells and on the inputs
that the protocol drives. It carries the good and the faulty machine in
three-valued logic and stops at a strobed difference. The first search keeps
the resets at 1, because a decision on a reset implies nearly every register.
A fault that it does not detect is searched again with the resets free, and
only this second search decides RE or AU. Each search is limited to 256
backtracks and 20,000 gate evaluations by default.

A fault that both path searches leave aborted or undecided is then written
as a satisfiability instance and given to the CaDiCaL solver (the Debian
package ``libcadical-dev``, linked statically). The instance holds the
fault's forward cone up to the strobes and the captured scan cells, and the
fan-in of everything that cone reads, for the good and the faulty machine in
dual-rail three-valued logic. Each net has a rail for 1 and a rail for 0,
defined by the same gate functions as the fault simulator's. The scan cells
and the driven inputs, resets included, are free but known, the held pins,
clocks and constants take their values, and macro outputs, off-chain
registers with an unknown state, undriven inputs and a latch's held value are
unknown (both rails false), so an unknown value never counts as a detection.
The instance asks for a strobe at which both machines are known and differ.
A satisfying assignment gives the cube of the fault. An unsatisfiable
instance without an unknown source proves the fault RE, and one with such a
source proves it AU with the sources as its cause, except a latch's held
value, which leaves it UD. The solver stops at 10,000 conflicts by default
(``--sat-conflicts``), and an instance of more than 20,000 gates is not
built (``--sat-gates``). The fault is then AB.

Faults that can disturb the shift and faults that change a register's state
after a load are left to the simulations above and are not searched. Faults
that structural analysis already shows untestable under the protocol
(observed only beyond a macro, an off-chain register or an unstrobed port,
or set only by unknown sources) are classed AU without a search, those of a
macro until the patterns of three captures reopen them. The test
cubes of 512 consecutive target faults are merged into at most 64 patterns
where their assigned values agree, the unassigned bits are filled from the
seed (resets at 1), and the patterns are fault simulated against every
remaining fault. A fault whose cube does not detect it in that simulation,
or an RE fault that any pattern detects, stops the run with an error. An AU
fault that a pattern detects becomes DT with a warning in the log. A fault
whose cube finds no room in the slice's 64 patterns goes to the end of the
target list with its cube, at most 16 times, rather than stay undetected
with a test found. A satisfiability instance whose cone reaches a macro's input takes
the macro as an unknown source, so that it never proves the fault RE.

The capture patterns are then compacted statically. They are fault simulated
again from the last to the first against the faults that they detect, a
pattern is kept only if it detects a fault that no later pattern detects,
and each such fault is credited to that pattern (``--no-compaction`` turns
this off). The shift simulation runs on the compacted set.

Patterns of three captures
--------------------------

For each modelled macro, a satisfiability instance over three captures asks
for a write in the first, a read of the same address in the second, each on
a clean clock edge, and one bit of the read word at a strobe in the third.
The three captures are unrolled from the flops' next state, the inputs take
one value in all three, the resets stay at 1, and macro outputs are X except
the goal macro's in the third capture, which carries the data written in
the first. The strobe condition compares the third capture with a copy of
its fan-out from the goal bit with that bit inverted. Each round sets one
goal per macro, with a random bit and, in every second round, a random
address. The solved setups are merged into patterns, filled from the seed,
simulated to confirm that each goal's word is known at the macro's output
in the third capture (the log counts those that are not), and fault
simulated through the three captures against every fault that is not DT and
cannot disturb the shift. A pattern is kept if it detects a fault. Two
batches of 64 random patterns of three captures come first
(``--memory-random``, default 2), and the rounds stop after
``--memory-rounds`` (default 96) or three rounds in a row that detect fewer
than 16 faults. The patterns of three captures are not compacted.

Command line
============

::

  sbr_atpg --top TOP --netlist F.v [--netlist F.v ...]
           --liberty F.lib[.gz] [--liberty ...] --out DIR
           [--protocol stated|isolated] [--seed N] [--threads N]
           [--clock PORT]... [--hold PORT=0|1]... [--reset PORT]...
           [--control PORT]... [--unstrobed PORT]... [--scan-enable PORT]
           [--scan-in NAME] [--scan-out NAME]
           [--random-batches N] [--backtracks N] [--evaluations N]
           [--sat-conflicts N] [--shift-windows N] [--shift-patterns N]
           [--target-limit N] [--memory-rounds N] [--memory-random N]

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Option
     - Meaning
   * - ``--clock``
     - Clock port, pulsed on every edge (default ``clk`` and ``ctl_clk``
       where they exist).
   * - ``--hold``
     - Port held for the whole test (default ``test_mode=1``, ``tck=0``,
       ``trst_n=0`` where they exist).
   * - ``--reset``
     - Active-low reset, 1 in shift and free in capture (default ``rst_n`` and
       ``ctl_rst_n``). Random patterns pull a reset low in one pattern of
       eight.
   * - ``--control``
     - Input that stays driven in the isolated protocol (default ``tap_tms``
       and ``tap_tdi``).
   * - ``--unstrobed``
     - Output that is never strobed (default ``tap_tdo``, since the TAP is
       held in reset).
   * - ``--scan-enable``, ``--scan-in``, ``--scan-out``
     - Scan port names (default ``scan_en``, ``scan_in`` and ``scan_out``).
       Chain c runs from ``scan_in[c]`` to ``scan_out[c]``.
   * - ``--seed``, ``--threads``
     - The run repeats exactly for the same seed and thread count.
   * - ``--random-batches``
     - At most this many batches of 64 random patterns (default 100).
   * - ``--backtracks``, ``--evaluations``
     - Limits of each deterministic search per fault (default 256 and
       20,000).
   * - ``--sat-conflicts``, ``--sat-gates``
     - Limits of the satisfiability search per fault: conflicts (default
       10,000, and 0 turns the search off) and gates in the instance
       (default 20,000).
   * - ``--shift-windows``, ``--shift-patterns``
     - Patterns whose load and unload are simulated for the faults that can
       disturb the shift, and random patterns added for them (default 16
       each).
   * - ``--no-compaction``
     - Keeps every capture pattern.
   * - ``--memory-rounds``, ``--memory-random``
     - Rounds of solved macro setups (default 96) and batches of random
       patterns of three captures (default 2).
   * - ``--target-limit``
     - Search at most this many faults (for trials; the rest stay UD).

A port given by an option must exist. The engine exits with 1 on any error.
The make rules are in ``flow/atpg.mk``: ``make atpg`` builds the engine into
``$(BUILD)/atpg/bin`` and runs both protocols into ``$(BUILD)/atpg/stated``
and ``$(BUILD)/atpg/isolated``, ``make atpg-check`` reads an existing run
again, and ``make atpg-fails`` shows the engine and the reader failing on bad
inputs. ``ATPG_TOP_NETLIST``, ``ATPG_LAYER_NETLIST``, ``ATPG_OUT``,
``ATPG_SEED``, ``ATPG_THREADS`` and ``ATPG_OPTIONS`` (further engine
options) can be overridden. ``make atpg-circuits-sat`` runs the small
circuits of the exhaustive checks with the random patterns off and the path
search at no backtracks, so that the satisfiability search decides every
target, and checks them as ``make atpg-circuits`` does.
``make atpg-circuits-sat-fails`` turns that search off as well and expects
the check to find detectable faults left aborted. ``make atpg-threads`` runs
one small circuit at one and at two threads and fails unless the files are
the same but for their comment lines.

Files
=====

Each run writes ``patterns.txt``, ``faults.tsv``, ``coverage.txt`` and its log
``atpg.log`` into its folder. ``scripts/test_patterns.py`` reads and checks the
first three and gives other scripts the chains' scan streams.

patterns.txt
------------

A text file in which ``#`` starts a comment line. The header lines come
first, then one block per pattern, and the file ends with ``end``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Line
     - Meaning
   * - ``format sbr-patterns 1``
     - First line that is not a comment.
   * - ``design <top>``, ``protocol <stated|isolated>``
     - The top and the protocol.
   * - ``hold <port> <0|1>``
     - Pin held for the whole test.
   * - ``shift <port> <value>``, ``capture <port> <value>``
     - Value in shift (``scan_en`` 1, resets 1) and in capture.
   * - ``clock <port>``
     - Clock pulsed on every shift and capture edge.
   * - ``chain <c> <length> <scan_in bit> <scan_out bit>``
     - One line per chain.
   * - ``cell <c> <position> <instance> <in_parity> <out_parity>``
     - Scan cell; position 1 is next to ``scan_in``.
   * - ``input <k> <port bit>``, ``output <k> <port bit>``
     - Columns of the force and measure lines.
   * - ``pattern <n> <chain|capture> <captures>``
     - Start of pattern n, numbered from 1.
   * - ``load <c> <bits>``
     - Stored values after the load, position 1 first.
   * - ``force <j> <bits>``
     - Inputs in capture cycle j; X is not driven.
   * - ``measure <j> <bits>``
     - Outputs strobed before capture edge j; X is masked.
   * - ``unload <c> <bits>``
     - Stored values after the last capture edge; X is masked.

The stored value of a scan flop is the value that ``SI`` or ``D`` had at the
clock edge, the complement of ``QN`` for ``SDFH``. A value applied at
``scan_in`` arrives in a cell as value XOR in_parity, and a cell's stored
value appears at ``scan_out`` as stored XOR out_parity. Lockup latches,
buffers and inverters are not cells, and their inversions are in the
parities. With L the longest chain, a load takes L shift edges, a chain of
length m gets L - m padding bits first (0 at ``scan_in``), and the bit applied at shift cycle
t ends in position L - t + 1. The unload overlaps the next load: before shift
edge k (k = 1 to m) ``scan_out`` shows the cell at position m - k + 1. Pattern
1 is the chain test, with no capture, no force or measure line, and an
unload equal to its load. Every other pattern has one capture or three, and
a pattern of three captures repeats its force line for each capture.

faults.tsv
----------

Tab-separated, with the header line
``id site stuck class representative pattern block cause`` and one line per
uncollapsed fault. ``class`` is the class of the fault's representative,
``pattern`` the credited pattern of a DT fault and ``-`` otherwise, ``block``
one of ``top`` and ``u_layer0`` to ``u_layer3``, and ``cause`` the cause of an
AU or UD fault, the proof of an RE fault, ``full shift`` for a DT fault
credited by the simulation of load and unload, ``multi-capture`` for a DT
fault credited to a pattern of three captures, and ``-`` otherwise. A fault marked
``full shift`` shows at its credited pattern only when that pattern is
shifted in and out, and never in the capture-only form.

coverage.txt
------------

Sections in this order, each opened by its name in brackets, and a closing
``end`` line. A run that lacks a section fails its check.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Section
     - Contents
   * - ``[faults]``
     - Uncollapsed and collapsed counts, collapsed counts by class, test and
       fault coverage, for the top's own logic, each partition instance and
       the whole block (``all``).
   * - ``[causes]``
     - Collapsed AU, RE and UD faults by cause and block (``no test found``
       for a UD fault without one).
   * - ``[off_chain]``
     - The off-chain registers (the TAP's registers and the reset
       synchronizers' asynchronous stages) and the classes of their pin
       faults.
   * - ``[patterns]``
     - Pattern counts (the patterns of three captures among them), chains,
       the longest chain, and the test time (L x (patterns + 1) + capture
       cycles, at 10 ns a cycle).

``scripts/atpg_compare.py`` sets the two protocols' coverage side by side and
lists the faults that the isolated protocol loses, by class, cause and block.
