======================
Duduk-LLC verification
======================

The slice is verified by a self-checking testbench of the top level,
``llc_tb`` in ``tb/``, and by two Murphi models of the opcode table and of the
bank pipeline in ``model/``. The testbench was written from the Duduk-LLC
interface specification. It drives only the slice's ports and checks every
result against a reference model of the slice. The sign-off command runs the
testbench for the top and for the tag bank. This guide tells you what each run
covers, how the reference model decides what is correct, how you run the
testbench and the models, and what is not verified yet.

Testbench
=========

The testbench drives requests at the mesh stop, flits on the mesh link, APB
transfers through an APB master and TAP scans through a JTAG master, and it
takes results with ``rsp_ready`` high in every cycle or in a random share of
the cycles (80% or 50%). It runs ``clk`` at 0.909 ns (``+period_ns``),
``pclk`` at 5 ns and ``tck`` at 20 ns, with unrelated phases.

These checks hold in every run:

* Every result comes in request order, with the request's address and opcode,
  and every field equals the reference model's result.
* Every flit leaves the link exactly two cycles after it entered, in every
  state of the three resets.
* The ``rsp_`` outputs hold while ``rsp_valid`` is 1 and ``rsp_ready`` is 0.
* ``req_ready`` is 0 in every cycle in which ``rst_n`` is low, and
  ``rsp_valid`` falls within 8 cycles of a main reset.
* ``apb_pready`` is 1 in every access phase while ``presetn`` is high.
* The five counters, read through a snapshot, equal the reference model's
  counts after each part of a run.

Every run starts with all three resets. It checks that ``req_ready`` rises no
earlier than the clear sweep allows and prints the number of cycles, sends one
request and prints the unloaded latency. It then prints each step as it
starts, each measured figure on a line ``FIGURE name value``, a summary of the
requests, results and flits checked, and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog fails a run that is still going after 20,000
``clk`` cycles, or 30,000 for ``+test=mbist``, ``+test=reset_main``,
``+test=reset_tap`` and ``+test=sampler``, 40,000 for ``+test=mbist_faults``,
``+test=optgen`` and ``+test=window``, or 100,000 for ``+test=ways``.

Runs
----

A run is selected by its ``+test=`` argument. The figures in the last column
are those that the run printed on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - What it covers
     - Figures it prints
   * - ``workload``
     - 1,400 lookups with random opcodes to the eight banks in turn at full
       rate, then 700 to bank 0 alone, the bank that the tag bank's
       configuration measures, with link traffic throughout. Half of the
       first phase's lookups to banks 0 and 4, and a third of the second
       phase's, go to a sampled set. The run fails unless the slice takes the
       first phase at one lookup a cycle and the second at one every two
       cycles. The second phase's window starts at its third take, because
       its first two fill the skid buffer in consecutive cycles.
     - ``lookups_per_kcycle`` 1000, ``same_bank_lookups_per_kcycle`` 500;
       ``workload_start_ns`` 287.1 and ``workload_end_ns`` 3028.8, the
       window of the lookups; ``distinct_start_ns`` 288.0 and
       ``distinct_end_ns`` 1561.1, the first phase's first and last take
       (1,400 takes in 1,399 cycles); ``same_bank_start_ns`` 1563.8 and
       ``same_bank_end_ns`` 2832.4, the second phase's window (698 takes in
       1,394 cycles)
   * - ``mbist``
     - IDCODE, BYPASS, scans that pause in Pause-IR and Pause-DR, an unused
       instruction; an instruction scan from Capture-IR through Exit1-IR to
       Update-IR with no shift, which must load IDCODE; MBIST started through
       the TAP in mid-traffic, done with every fail bit 0, traffic resuming
       and done held after the run; a data scan of MBIST_CONTROL with no
       shift, which must keep the start bit at 1. Its activity from the
       start bit to done gives the power and IR figures at both levels. At
       the bank it draws 1.1% more than the ``same_bank`` window of the
       ``workload`` run (R37), and at the slice 2.9% more than the
       ``distinct`` window, with each bank charged its power at one lookup
       every 8 cycles (R39).
     - ``mbist_cycles`` 5226, from the Update-DR of the start bit to the
       Capture-DR that first reads done; ``mbist_start_ns`` 5573.7 and
       ``mbist_end_ns`` 10324.1, the same window in time
   * - ``mbist_faults``
     - MBIST through the TAP three times on a quiet slice, each time with one
       fault planted in one macro model (see Planted macro faults): a
       stuck-at bit in tag macro 1 of bank 5, a coupling fault in the history
       macro of bank 2 and a stuck-at bit in the predictor of bank 7. Each
       test must report exactly that macro as failing and the other 55 as
       passing. A request after the last test must get its result.
     - MBIST done in clk cycles (5314 each)
   * - ``hazard``
     - First insertions after reset and the aging case; one set every 2, 3, 4
       and 5 cycles; two sets of one bank alternating every 2 cycles; two
       lines of one set 3 cycles apart; one sampled set every 2 and 3 cycles;
       two misses to one full set 2 cycles apart; same-set traffic with
       ``rsp_ready`` at 50%; the line-protocol model's counterexamples and
       race cases and the pipeline model's traces, as directed cases.
     - none
   * - ``sampler``
     - 14 interleaved lines of one sampled set every 2 cycles and the
       predictions they train; reuse 2 cycles apart and two history rows in
       turn; a loop over 197 lines of one sampled set, twice, which must train
       only down; the training latency seen from every bank; four banks
       deciding every cycle, which must drop decisions.
     - ``training_latency_cycles`` 5
   * - ``errors``
     - An injection armed during the clear sweep; accesses that write no tag or
       state leave it armed; a second arm while armed is ignored; single- and
       double-bit errors in the hit way, a bystander way, a flushed way, the
       way a miss would take and a way found by a miss; a burst of 16 error
       results while the counters are read; CLEAR alone and with SNAPSHOT.
     - none
   * - ``reset_main``
     - ``rst_n`` alone in mid-traffic, with STATUS read and a snapshot
       requested during the reset; a request held through the reset; first
       insertions after the reset; ``rst_n`` low for exactly 2 cycles on an
       idle slice, with a READ_SHARED offered from the second of them, where
       ``req_ready`` must stay 0 from the cycle ``rst_n`` falls until the
       clear sweep has ended, and the read must be taken then and allocate;
       ``rst_n`` during MBIST; ``rst_n`` with
       ``scan_mode`` high and a result waiting, where the bypassed
       synchronizers must let ``rsp_valid`` fall at the first edge that
       samples ``rst_n`` low.
     - ``rsp_valid`` low 3 cycles after ``rst_n``, 1 in scan mode; STATUS not
       ready after 6 ``pclk`` cycles; ``req_ready`` 263 cycles after each
       release, 261 in scan mode
   * - ``reset_apb``
     - The register map, unmapped addresses, writes to read-only registers,
       INJECT without ARM; ``presetn`` low for 1 and then 2 ``pclk`` cycles
       with 0x0000_045D in INJECT, and a read of INJECT whose setup phase is
       sampled at the first edge that sees ``presetn`` high, which must
       complete with no wait state and read 0; ``presetn`` alone in
       mid-traffic with an injection and a snapshot pending; the first
       transfer after ``presetn`` rises; the abandoned injection lands on the
       first write or never.
     - none
   * - ``reset_tap``
     - Test-Logic-Reset by TMS; ``trst_n`` alone in mid-traffic and the first
       TAP access after it; ``trst_n`` during MBIST, after which the test runs
       to its end and done is read.
     - MBIST done in clk cycles (5314, with the TAP reset inside)
   * - ``optgen``
     - In every sampled set of every bank, a pattern of random tags that fills
       each occupancy position to 12, so that one reuse a position depends on
       that position alone, run twice to cover odd and even positions; in
       sampled set 0 every such reuse takes the buffered history row; each
       of these decisions read back through a lookup in another bank that uses
       the trained counter; a main reset with full positions, after which
       every bank first returns to the line it sampled last, which must find
       no history; in turn for every bank, two decisions 2 cycles apart while
       the other seven banks' decisions wait, so that the second waits in the
       second entry of its queue, each read back in its bank; in every bank, a
       full position of each sampled set that must stay full while the other
       set makes a period of accesses.
     - none
   * - ``window``
     - Every history entry of both sampled sets of every bank marked and reused
       inside the window; reuses at distances 95 and 96, one of them through
       the buffered row; every line back after exactly 576 accesses, when both
       window flags must be clear.
     - none
   * - ``ways``
     - In every bank, each way in turn made bad at age 7, through an
       injection on its allocation or on its flush, while each other way in
       turn is the oldest good way, 1,056 victims in all; a corrected error in
       a third way at the start of each turn; the victim must be the oldest
       good way.
     - none

Every run also prints the cycles from the release of ``rst_n`` to
``req_ready`` (263) and the unloaded latency from request to result (9
cycles). The twelve runs took 23 s together in Verilator when the sign-off
command last ran them for the tag bank, on a machine busy with other jobs.
The ``window`` and ``ways`` runs took 8.2 s and 6.8 s of it, and
``mbist_faults`` 1.6 s.

The decision that a reuse depends on alone is read back one at a time. Each
access of a line that returns to a full position carries a PC signature that
no other access of the run uses, so its one decision leaves the counter at 3
or 5, and the lookup that reads it back must insert its line averse or
friendly. A decision trained into a counter that other decisions share can be
cancelled by a later one in the other direction, and the totals of the
counters cannot show a fault that swaps an up for a down. The other reuses of
the pattern share a few signatures in each set and are checked through the
totals alone.

Planted macro faults
--------------------

The macro models in ``rtl/macros/`` can carry one planted fault, for the
MBIST runs alone. The package ``macro_fault`` (``tb/macro_fault.sv``) belongs
to the testbench. Every model enrols its hierarchical name with it at time 0.
The testbench then plants a fault by bank, macro (numbered as in
MBIST_STATUS) and cell, and removes it after reading the result. Planting
fails the run unless exactly one model matches. The models are not
synthesized, and with no fault planted they behave as the Duduk-LLC
specification describes. The testbench never names a signal inside the
slice, as the sign-off command requires.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Fault
     - Behaviour in the model
   * - stuck-at
     - Every read of the row returns the chosen bit at the stuck value. The
       stored row is unchanged, so removing the fault restores the macro.
   * - coupling
     - A write that takes the aggressor bit from 0 to 1 (or from 1 to 0)
       forces the victim bit of another row to the chosen value, which is an
       idempotent coupling fault.

These faults were planted:

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Macro
     - Fault
     - Cells
   * - tag macro 1 of bank 5
     - stuck-at 1
     - bit 77 of row 90
   * - history macro of bank 2
     - coupling
     - a rise of bit 13 of row 197 forces bit 40 of row 49 to 0
   * - predictor of bank 7
     - stuck-at 0
     - bit 63 of row 127, the predictor's last row

The coupling fault's aggressor bit holds 0 in the checkerboard background of
row 197, so only the inverted March writes raise it. A March test that lost
its inversion would leave the fault unseen. The predictor's fault sits in its
last row, so a test that skips rows of the register file misses it.
``scripts/mbist_netlist.sh`` plants the same three faults in the final
netlists (see MBIST on the final netlists).

Reference model
===============

The reference model ``llc_reference`` computes the expected result of every
request, in the order the slice took them, from the rules of the interface
specification. It keeps the tags, states, ages and injected errors of every set
that a run touches, each bank's sampler (time counters, occupancy vectors and
history entries), the predictor counters with the training updates that are
not yet settled, the injection armed in each bank, and the counts that the top
keeps.

The model does not follow the training path cycle by cycle. It uses the
relaxed rule of the interface specification, section A training update and a
lookup on one predictor row, counted in cycles at the bank ports. A decision
appears 5 cycles after its request reached the bank, and a lookup reads the
predictor 1 or 2 cycles after its request reached the bank. A lookup must see
an update once its read is 9 or more cycles after the decision, and must not
see it when its read is less than 3 cycles after the decision. In between it
may see either value. The bound for "must see" moves out by the decision's own
wait for the broadcast register, and by 2 cycles for every decision of another
bank within 16 cycles of it, which the round robin may serve first.

Because a lookup may see either value, one request can leave a set in more
than one state. The model keeps every state of a set that the results so far
allow, up to 256 per set, and drops each state that disagrees with an observed
result. The summary line prints the largest number kept, 4 in
``+test=sampler``. Where a run cannot know a counter's value, for example the
signatures of the lines that share history rows in the 197-line loop, or those
whose decisions the queue-overflow case drops, the model lets lookups with
that signature predict either way.

The model finds a line's history row and stored hash with the hash of the
interface specification, section Sampled sets, so two lines that share a row
and a stored hash are one line to the model as they are to the slice.

Running the testbench
=====================

Run the testbench through the sign-off command from the project's root:

.. code-block:: sh

   signoff run signoff/llc_slice.toml --only bench
   signoff run signoff/tag_bank.toml --only bench

The first command builds the testbench with Verilator from the files that
``design.json`` lists and runs every run once, each with ``+period_ns=0.909``
added. A run passes when its last line is ``BENCH PASS``. The report and each
run's log are in ``build/signoff/llc_slice/``.

The second command serves the tag bank's configuration. Its bench is the same
top-level testbench, with the top's RTL among the bench files, and the bank
under test is the instance ``dut.g_bank[0].u_bank``. The report is in
``build/signoff/tag_bank/``. On every landing, CI runs both with
``--only lock,design,bench``.

Coverage and mutants
====================

The sign-off command measures coverage and mutants from the same runs, with
the slice's RTL around the bank at the bank level:

.. code-block:: sh

   signoff run signoff/tag_bank.toml --only lock,design,bench,coverage --out DIR
   signoff run signoff/tag_bank.toml --only lock,design,bench,mutants -j 4 --out DIR

and the same for ``signoff/llc_slice.toml``. The mutant run takes about 7
minutes for the bank and 20 minutes for the slice on 4 threads. Since RTL
freeze, CI runs the coverage check beside the mutants at both levels. The figures
below come from these commands on the final bench.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants, all modules (bar 26)
     - Mutants, control (bar 14)
   * - ``tag_bank``
     - 99.4% (473 of 476)
     - 99.5% (190 of 191)
     - 27 of 30
     - 17 of 20
   * - ``llc_slice``
     - 99.4% (900 of 905)
     - 99.5% (423 of 425)
     - 29 of 30
     - 16 of 20

The bank's mutants were counted again after the ``mbist_faults`` run was
added, which raised the bank from 25 to 27 of 30. It catches the March
inversion stuck at 0 (mutant 18), because the coupling fault's aggressor then
never rises, and the predictor left out of MBIST (mutant 21), because the
predictor's stuck-at fault then goes unreported.

The bench before these figures caught 27 of the slice's 30 mutants and 15 of
its 20 control mutants. Three of its survivors were gaps that the runs now
close. Mutant 3 left position 24 out of the range of entry 1 of a buffered
history row in bank 7. The OPTgen pattern split a pair of sampled set 0
across two blocks at every twelfth position, so that the later line read the
macro instead of the buffered row. Mutant 5 let a bad way 11 outrank way 8 in
the oldest-way choice of bank 5, while the ``ways`` run made only ways 1 and 2
the oldest good way. Mutant 104 kept the second entry of bank 7's training
queue from loading, and no bank ever decided twice while the broadcast still
served other banks.

An earlier bench caught 15 of the bank's 20 control mutants,
and the slice's branches stood at 98.6%. Two faults in the sampler escaped it:
one that swapped an up and a down decision of sampled set 1, which the shared
signatures of the OPTgen pattern hid, and a history write buffer that wrote
its row again after a reset. The ``optgen`` run now catches both. The TAP's
paths from Capture to Exit1 and the bypass of the reset synchronizers in scan
mode were never taken, and the ``mbist`` and ``reset_main`` runs now take
them.

No run reaches this code:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Code
     - Reason
   * - ``tag_lookup.sv``, lines 119 to 121
     - A state bit is corrected only for a syndrome equal to the column of a
       state bit, which only an injection mask of three bits makes, and no
       run injects such a mask.
   * - ``llc_mbist_controller.sv``, lines 200 and 201
     - The default arm of the state machine, which holds only its six
       defined codes.

These mutants survive at the bank level. None of them changes a port of the
slice in a run that the specification defines:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Change and reason
   * - 4
     - A state-bit correction of way 7 (``tag_lookup.sv``), which needs a
       three-bit injection mask.
   * - 11
     - Bit 7 of the age sweep's row inverted. The sweep still writes all 256
       rows before the bank is ready.
   * - 26
     - Bit 124 of a functional tag write set to 1. No logic reads bits
       [127:117], and the March test writes every row before it reads it.
   * - 92
     - Bank ready high during MBIST. The controller ignores it during the
       test and trusts it only 8 cycles after ``mbist_enable`` falls.
   * - 99
     - The reset clear of occupancy position 48 of sampled set 1. After a
       reset the time counter clears every position but 0 before any range
       reaches it.
   * - 105
     - The predictor sweep active for all 256 rows instead of 128. It writes
       the same counters again.

The slice's survivors are of the same kinds: a state-bit correction (1), the
March background (96), the reset clear of one occupancy position (97) and
the tag write buffer's reset, which the sweep's clear makes one cycle later
(100). One is a gap of the bench. Mutant 93 clears occupancy position ``i``
of sampled set 1 in bank 6 whenever any access of the bank moves a time
counter to ``i``, so set 0's accesses clear it ahead of set 1's own counter.
It shows only in a reuse of set 1 that rests on position ``i`` alone after
set 0's counter has passed it. The ``optgen`` run checks this for one
position of each sampled set of every bank. In the OPTgen pattern a position
is tested within a few accesses of becoming full, so the other set's counter
never passes it in between, and a lag between the two counters reaches at
most 9 of the 96 positions. A pattern that keeps each position full while
the other set passes it would catch the fault at every position.

Run a test with ``+trace_decisions`` added, and the reference model prints,
for every decision inside the window, the entry that matched, whether the row
came from the history write buffer, the range and the full positions in it.
A decision that rests on one full position checks that position's bit of the
range in the start and the end thermometer of that entry. In the
``optgen`` run, in every bank, such decisions reach all 96 positions of
entry 1 of a buffered row, about half of the positions of each entry of a row
read from the macro, and no position of entry 0 of a buffered row, because
the later line of a pair always sits in entry 1. A fault of those ranges can
therefore survive.

Models
======

Run the Murphi models with:

.. code-block:: sh

   make model
   make -C model variants

``make model`` needs rumur (the Debian package ``rumur``). It generates each
checker into ``build/model/``, compiles it with ``-O2 -mcx16``, runs it on two
threads with a limit of 300 s, prints its cover counts and state count, and
fails when a model finds an error. ``make -C model variants`` builds a copy of
a model with one fault put back for each variant and fails when a variant
finds no error. Both take under two minutes and run outside CI. What each
model covers and leaves out, its size and what it found are in the Duduk-LLC
specification, section Models.

Checks beside sign-off
======================

The sign-off command judges each level by itself and runs the testbench in
two-state Verilator. Five short checks of the project's own cover what it
leaves out: a four-state simulation of the resets, timing of the slice flat
across its banks, the floorplan and Vt targets that no sign-off check
measures, a proof that a change of the bank's RTL meant to keep its
function keeps it, and MBIST through the TAP on the final netlists. Each
check prints its steps as it runs, ends with a line that says PASS or FAIL,
and exits with a non-zero status on a failure and whenever it
cannot run (a missing tool, file or report section, or a crash). Each has a
bad input in ``tests/cases/`` on which it must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Check
     - Command
     - Bad input, which must fail
   * - four-state resets
     - ``OUT=DIR bash scripts/fourstate.sh``
     - ``fourstate_tap_reset_held.sv``, ``fourstate_link_valid_unknown.sv``
   * - flat timing
     - ``CORNER=SS MODE=func sta -no_init -no_splash -exit
       scripts/flat_timing.tcl``
     - ``flat_timing_clocks_lost.tcl``, ``flat_timing_slow_input.tcl``
   * - targets
     - ``LEVEL=tag_bank DB=FILE openroad -exit scripts/check_targets.tcl``
     - ``targets_slvt_swap.tcl`` (bank), ``targets_wide_channel.tcl`` (slice)
   * - bank equivalence
     - ``BASE=COMMIT OUT=DIR yosys -q -c scripts/equiv_bank.tcl``
     - ``equiv_west_tag_swapped.patch``
   * - MBIST on the final netlists
     - ``OUT=DIR bash scripts/mbist_netlist.sh``
     - ``mbist_netlist_fault_unexpected.args``

You give a bad input with ``CASE=tests/cases/NAME``. A Tcl case is sourced
after the database or the constraints are read. A SystemVerilog case is
elaborated as a second top beside the four-state testbench and forces a
signal of it. A patch case is applied to a copy of the RTL before the proof.
An ``.args`` case holds the plusargs of one netlist MBIST run, which replace
the script's own runs.

Four-state reset simulation
---------------------------

The testbench ``tb/fourstate/fourstate_tb.sv`` is compiled by Icarus Verilog
(``-g2012``) with the slice's files from ``design.json``, the macro models in
``rtl/macros`` and the kit's Verilog model of the ICG cell behind
``clock_gate``, which the script reads from the platform at run time. Every
register and memory starts unknown. The testbench runs ``clk`` and ``pclk``,
holds ``tck`` low for the whole run, and holds every other input at its idle
value (``link_in_valid`` and ``req_valid`` low, ``rsp_ready`` high). It
asserts the three resets together, releases them, and then asserts and
releases ``rst_n``, ``presetn`` and ``trst_n`` one at a time. From the first
release to the end it samples these signals at every falling edge of ``clk``
and ``pclk``, and any X or Z bit fails the run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where
     - Signals
   * - slice ports
     - ``req_ready``, ``rsp_valid``, ``rsp_hit``, ``rsp_victim_valid``,
       ``link_out_valid``, ``apb_pready``, ``apb_pslverr``, ``tdo``,
       ``scan_out``
   * - MBIST status
     - the TAP's start bit, and the controller's done, running,
       ``mbist_enable`` and its 56 fail bits ANDed with done
   * - every bank's ports
     - ``rsp_valid``, ``train_out_valid``, ``sts_ready``,
       ``sts_inject_done``, ``mbist_fail``

The slice has no output enable on ``tdo``, which ``trst_n`` clears. The
controller's fail bits have no reset and are read only together with done,
so they are checked as the TAP captures them. The run also prints the cycles
from each release of ``rst_n`` to ``req_ready``. On the RTL it sampled 819
times with no unknown value, and ``req_ready`` rose 263 cycles after the
power-on reset and after the main reset alone. With ``trst_n`` never asserted
(``fourstate_tap_reset_held.sv``), ``tdo`` and the start bit stay unknown,
which is the fault that the asynchronous clear of the TAP removes.

Flat timing
-----------

Sign-off times the slice with the bank's Liberty model, so it does not see
paths from the top's registers into a bank's registers with both clock trees
in them. ``scripts/flat_timing.tcl`` reads the slice's and the bank's final
netlists into OpenSTA, links the slice, reads the slice's SPEF and the bank's
SPEF once for each of the eight copies (``read_spef -path``), and applies the
mode's constraints ``constraints/llc_slice.MODE.sdc`` with propagated clocks.
The macros get the same extra derate as in the bank's own constraints,
because the kit gives them only a typical view. A session takes one corner
(SS or FF) and one mode, so eight sessions cover the four modes at both
corners.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``TOP_NETLIST``, ``BANK_NETLIST``
     - ``build/llc_slice/6_final.v``, ``build/tag_bank/6_final.v``
   * - ``TOP_SPEF``, ``BANK_SPEF``
     - ``build/llc_slice/6_final_CORNER.spef``,
       ``build/tag_bank/6_final_CORNER.spef``
   * - ``OUT``
     - ``build/flat_timing``, which receives ``flat_MODE_CORNER.rpt``

The session also counts the leaf pins over their Liberty slew or
capacitance limit. Sign-off reads a bank's input pins through its model,
which carries no slew limit, so only this count sees a slow edge that reaches
the first cell inside a bank.

The session fails when a file is missing, when a bank copy does not link to
its netlist or any cell is a black box, when the report lacks the setup, hold,
slew or load summary, a worst path or the parasitic annotation, when setup or
hold slack is negative, and when any pin is over its slew or capacitance
limit. ``PARASITICS=none`` and ``IDEAL_CLOCKS=1`` let you try the script on
placed netlists, and the result line then says that the figures are not
sign-off figures. ``flat_timing_clocks_lost.tcl`` deletes the mode's clocks,
and ``flat_timing_slow_input.tcl`` sets a 600 ps edge on the pins behind
``req_valid``.

Targets
-------

``scripts/check_targets.tcl`` holds a database to the targets below. Run it
on each level's final database. Logic cells are every standard cell but well
taps, fill and decap cells.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Target
     - Level
     - Rule
   * - utilization
     - ``tag_bank``
     - The area of the logic cells, taps and macros over the core area, as
       the Duduk-LLC specification sizes the bank (section Bank area). It
       meets the 53% target
       when it rounds to 53%. The script also prints the cells and taps over
       the core less the macros, for information only.
   * - plain channels
     - ``llc_slice``
     - Two rows of four banks, and no gap between neighbouring banks of a row
       wider than 12 um. Each channel is printed with its banks.
   * - SLVT share
     - both
     - At most 32% of the level's logic cells are SLVT, with the Vt read from
       the cell name. When both levels meet it, the slice with its eight banks
       meets it too.

``scripts/check_floorplan.tcl`` judges the placed bank's utilization in CI
with a tolerance of 3 points, as a guard on the floorplan during placement.
``scripts/check_targets.tcl`` judges the final figure against the target
itself, and it leaves out fill and decap cells, which a routed database holds.

Bank equivalence
----------------

``scripts/equiv_bank.tcl`` proves the bank of the working tree equal to the
bank of an earlier commit in Yosys. It exports the earlier RTL with
``git archive``, elaborates each side with ``read_slang``, reads unpacked
arrays as registers (``--no-implicit-memories``) and flattens it. The macros
stay black boxes from their Liberty views. ``equiv_make`` then pairs every
signal that has the same name on both sides, ``equiv_simple -seq 4`` proves
each pair from its cone over four cycles, and ``equiv_induct -seq 4`` proves
the rest by induction over the registers. A register that only one side has,
such as a copy of another register, is allowed, because each pair is proved
from the pairs of earlier cycles. The script fails when any pair stays
unproven, so an undecided proof is a failure, and it lists those pairs.

``make equiv`` runs the proof against the frozen RTL (``EQUIV_BASE``, commit
75864b8) and then with ``equiv_west_tag_swapped.patch``, which swaps two bits
of the west column's copy of the B2 tag and must fail. The proof takes about
3 minutes on one thread.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - the bank's per-column B2 tag copies against 75864b8
     - 50,740 pairs, all proven
   * - the same with ``equiv_west_tag_swapped.patch``
     - fails: ``u_lookup.buffer_match`` of ways 0 to 5 unproven

MBIST on the final netlists
---------------------------

``scripts/mbist_netlist.sh`` runs MBIST as a tester does, on the slice's final
netlist with the bank's final netlist in all eight places. The testbench
``tb/mbist/mbist_netlist_tb.sv`` holds every functional input idle, releases
the three resets and waits for ``req_ready``. Through the TAP alone it then
reads IDCODE, writes the start bit in MBIST_CONTROL, polls done in
MBIST_STATUS with one-bit scans, and reads all 57 bits. A run passes when done
reads 1, the 56 fail bits equal the expected ones, ``req_ready`` is high
again, and the TAP access from the IDCODE scan to the end of the status read
takes fewer than 40,000 ``clk`` cycles. It prints that count.

Verilator builds the netlists once, with the kit's combinational cell models
from ``$FLOW_HOME/platforms/asap7/verilog/stdcell`` (copied into ``OUT``
without their UDP tables and renamed for the LVT cells),
``tb/scan/scan_cells.v`` for the flops, latches and clock gates, whose kit
models Verilator cannot read, and the macro models in ``rtl/macros/``. The
build is reused while no input is newer. The script makes four runs: one with
no fault, and one with each fault of Planted macro faults, in the tag macro of
bank 5, the history macro of bank 2 and the predictor of bank 7.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Variable
     - Default
   * - ``TOP_NETLIST``, ``BANK_NETLIST``
     - ``build/llc_slice/6_final.v``, ``build/tag_bank/6_final.v``
   * - ``OUT``
     - ``build/mbist_netlist``, which receives the build and a log per run
   * - ``THREADS``
     - 4, for the build
   * - ``CASE``
     - none; ``tests/cases/NAME.args`` replaces the four runs by its own

``make mbist-netlist`` runs the script on ``$(TOP)/6_final.v`` and
``$(BANK)/6_final.v`` and then with ``mbist_netlist_fault_unexpected.args``,
which plants the tag macro's stuck-at fault but expects every macro to pass,
and must fail. ``make signoff`` runs it after the other checks.

The script has run only on the first routed netlists of both levels, which
were built from the RTL before freeze. Their bank ports and the TAP and MBIST
protocol are those of the frozen RTL. The build took 358 to 438 s on two
threads, and each run 1.0 to 2.5 s for its 7.2 us of simulated time, on a
machine busy with other jobs.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - Run
     - MBIST_STATUS fail bits
     - ``clk`` cycles
   * - no fault
     - none, all 56 macros pass
     - 7,890 through the TAP, done 5,362 after the start bit
   * - stuck-at, tag macro 1 of bank 5
     - bank 5 tag macro 1 alone
     - the same
   * - coupling, history macro of bank 2
     - bank 2 history alone
     - the same
   * - stuck-at, predictor of bank 7
     - bank 7 predictor alone
     - the same
   * - ``mbist_netlist_fault_unexpected.args``
     - bank 5 tag macro 1, against none expected, so the run fails
     - the same

What is not verified yet
========================

* Gate-level simulation of the synthesized and final netlists, which the
  sign-off command runs once the layout work gives the netlists.
* The scan shift simulation on the final netlists of the frozen RTL.
  ``make scan-shift-final`` has passed every chain of both levels' first-pass
  routed netlists (the bank of R12 and the slice of R13), and runs again on
  the final ones.
* A fault that clears one occupancy position of a sampled set at the other
  set's accesses (a surviving slice mutant), and the range of entry 0 of a
  buffered history row, which no decision that rests on one full position
  reaches.
* The MBIST controller's default state, which no run reaches.
* An injection mask equal to a state bit's column, which the interface
  specification decodes as that way's syndrome. No run injects one.
* The clear of the snapshot request and of INJECT's arm on the ``presetn``
  pin after a reset of 1 or 2 cycles. The ``reset_apb`` run checks that clear
  only on INJECT's bank and mask, with nothing pending.
* Two lines of one sampled set that share a row and a tag hash (see Reference
  model). No run checks that the RTL treats them as one line.
* The tag bank on its own. It is verified only as an instance in the slice.
