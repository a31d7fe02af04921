==========================
Duduk-LLC test description
==========================

This guide gives you what pattern generation and the tester need for the
slice ``llc_slice``: its 32 scan chains and how to shift and capture through
them, the JTAG TAP, and the March test of the 56 SRAM macros that the
TAP starts and reads. Ports, registers and protocols follow the Duduk-LLC
interface specification. The chain tables are generated from the routed
databases by ``scripts/write_test_tables.tcl`` (``make doc-tables``), and each
names the run that built the databases it was traced on.

.. note::

   The generated tables come from the final databases of the bank of run R16
   and the slice of run R18, on the frozen RTL.

Scan
====

Chains
------

The slice has 32 scan chains. Chain ``n`` runs from ``scan_in[n]`` through a
segment of the top's own ``clk`` and ``pclk`` flops, then through chain
``n mod 4`` of bank ``n div 4``, to ``scan_out[n]``. A segment holds its
``pclk`` flops first, so a chain changes clock at most once before its bank.
Each bank has four chains of equal length, within one flop, that start and end
on a lockup latch. Every flop on ``clk`` and ``pclk`` stands in exactly one
chain. The TAP's flops on ``tck`` stand in none: the TAP is cleared by
``trst_n`` and stays yours while you shift.

The table gives each chain's ports and length in shift cycles, its clocks in
shift order, where its lockup latches sit (counted in flops from
``scan_in``), and whether a bit leaves ``scan_out`` true or inverted. Every
ASAP7 scan flop has only an inverted output, so a chain inverts once for each
flop; the lockup latches do not invert.

.. include:: generated/test_slice_chains.rst

The bank chains that the slice's chains pass through are these, in the bank's
own frame. A slice chain reaches its bank chain after its top flops.

.. include:: generated/test_bank_chains.rst

Lockup latches
--------------

Every lockup latch is a ``DLLx1_ASAP7_75t_R``, open while its clock is low, so
it holds the bit of the flop before it for half a cycle. A latch stands at both
ends of every bank chain, on ``clk``, and where a segment passes from ``pclk``
to ``clk`` flops, on ``pclk``. Each stands beside the flop of its own clock
that it joins, within 10 um, which ``scripts/check_scan.tcl`` checks on the
routed database. The tables name the element before and after each latch, with
its distance.

.. include:: generated/test_lockup_latches.rst

Shift and capture protocol
--------------------------

Hold these ports as the table shows throughout a scan test.

.. list-table::
   :header-rows: 1

   * - Port
     - Shift
     - Capture
   * - ``scan_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``
     - pulsed at up to 100 MHz, from the same tester edge as ``pclk``
     - at speed, up to 1.1 GHz
   * - ``pclk``
     - pulsed with ``clk``, the same waveform
     - up to 200 MHz
   * - ``tck``
     - parked at 0
     - parked at 0
   * - ``trst_n``
     - 0
     - 0
   * - ``rst_n``, ``presetn``
     - any value
     - as the pattern sets them, 1 for functional capture
   * - other inputs
     - any value
     - as the pattern sets them

With ``scan_mode`` at 1, the reset synchronizers of ``rst_n`` and ``presetn``
are bypassed, so each pin drives the synchronous reset of its domain directly
and pattern generation can treat it as an ordinary data input. Every register
behind these resets resets synchronously, so a reset held low during shift
does not disturb the chains. ``apb_pready`` is the AND of a register with the
raw ``presetn`` pin, and ``req_ready`` the AND of a register with the raw
``rst_n`` pin and the synchronized main reset, which in test mode is the pin
itself. The clock gates take ``scan_en`` as their test enable, so every gated
register shifts, and in capture each gate follows its own enable. The two
link stages have no reset. Hold ``trst_n`` low so that the TAP, whose flops
are not scanned, stays in Test-Logic-Reset with its MBIST start bit at 0.

``clk`` and ``pclk`` are related clocks in shift only. In capture they are
asynchronous, as in functional operation, so pulse one of them in a capture
cycle, or mask the flops that capture across the two domains.

A chain of ``L`` flops takes ``L`` shift cycles to load and as many to unload;
the lockup latches add no cycle. The slice's shift timing assumes the
tester's share of 30% of the period at each scan port (3 ns at 100 MHz):

* Change ``scan_in[n]`` within 30% of the period after the rising edge of the
  chain's first clock.
* Each ``scan_out[n]`` comes from a bank's end latch, so a bit appears after the
  falling edge of ``clk`` and holds until the next falling edge. It is valid
  within 70% of the period after the falling edge. Strobe it in the last 30%
  of the period before the next falling edge.

Chain files
-----------

The scan stage writes ``scan_chains.txt`` beside each level's stitched
database, and ``make handoff`` delivers it as ``tag_bank.scan_chains.txt`` and
``llc_slice.scan_chains.txt`` once ``scripts/check_scan.tcl`` has found that
the final database matches it element by element. Each chain starts with a
header line, followed by one indented line for each element from the scan
input to the scan output, as in this excerpt of the slice's chain 8:

.. code-block:: text

   chain 8 in scan_in[8] out scan_out[8] flops 1310 lockups 1
     flop apb_pslverr_reg pclk
     ...
     lockup scan_lockup_8_0 pclk
     flop u_counters.count[48]_reg clk
     ...
     bank g_bank[2].u_bank chain 0 flops 1215

A ``flop`` or ``lockup`` line gives the instance name in the final netlist and
its clock. A ``bank`` line stands for the named chain of the bank's own file,
with both its lockup latches, under that instance. The ``flops`` count of a
header is the chain's length in shift cycles, and ``lockups`` counts the
latches of that level alone.

TAP
===

The TAP on ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n`` follows the IEEE
1149.1 rules for the TAP controller, the instruction register and the BYPASS
and IDCODE instructions, as specified in the interface specification, section
TAP and MBIST. It has no boundary-scan register and no SAMPLE, PRELOAD or
EXTEST instruction, so it gives no access to the pins. Its controller,
instruction register and MBIST start bit are cleared asynchronously by
``trst_n``, so they are defined while ``tck`` is parked.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Instruction register
     - 4 bits, captures 4'b0001 in Capture-IR
   * - Reset instruction
     - IDCODE, loaded in Test-Logic-Reset
   * - Shift order
     - least significant bit first, from ``tdi`` to ``tdo``
   * - ``tdo``
     - launched on the falling edge of ``tck``; carries data only in Shift-IR
       and Shift-DR and is driven 0 in every other state (it has no
       high-impedance state)

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
     - Length
     - Capture-DR
     - Update-DR
   * - 4'b0001
     - IDCODE
     - identification
     - 32
     - 32'h0DDC_0001
     - no effect
   * - 4'b1000
     - MBIST_CONTROL
     - start bit
     - 1
     - the start bit's present value
     - writes the start bit
   * - 4'b1001
     - MBIST_STATUS
     - done and fail bits
     - 57
     - done, and the fail bits when done is 1
     - no effect
   * - 4'b1111 and every other code
     - BYPASS
     - bypass
     - 1
     - 0
     - no effect

The IDCODE value has these fields.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 4'h0
   * - 27:12
     - part number
     - 16'hDDC0
   * - 11:1
     - manufacturer identity
     - 11'h000, which is no JEP106 code
   * - 0
     - fixed by IEEE 1149.1
     - 1

MBIST_STATUS has these fields. Done comes from ``clk`` through a two-flop
synchronizer on ``tck``, and each fail bit reads 0 until done is 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done: the last test has finished
   * - 1 + 7b + m
     - fail bit of macro ``m`` of bank ``b``: ``m`` = 0 to 3 for tag macros 0
       to 3, 4 for age, 5 for history, 6 for the predictor (see MBIST)

``trst_n`` low puts the controller in Test-Logic-Reset, loads IDCODE, clears
the start bit and drives ``tdo`` to 0, whatever ``tck`` does. Five ``tck``
cycles with ``tms`` high do the same. A test that is
running when the TAP is reset runs to its end, and the TAP then reads done and
the fail bits again once you select MBIST_STATUS. The TAP follows ``tms`` from
the first rising edge of ``tck`` after ``trst_n`` rises.

MBIST
=====

Algorithm
---------

The MBIST controller runs March C- on all 56 macros at once, one operation per
``clk`` cycle, over rows 0 to 255 of every macro:

.. code-block:: text

   up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

It runs the sequence twice, first with the solid background and then with the
checkerboard. A 0 in the sequence is the background and a 1 its complement.
The solid background is all zeros. The checkerboard sets the odd bits of even
rows and the even bits of odd rows (64'hAAAA_AAAA_AAAA_AAAA in row 0 of a
64-bit macro). The
predictor register file has 128 rows and ignores the operations on rows 128 to
255. Each macro's wrapper compares its own read data one cycle after the read
and keeps a sticky fail bit, which the TAP reads.

Starting and reading the test
-----------------------------

Before you start the test, be aware that it destroys the content of the
cache: the slice stops taking requests, and the arrays are cleared when it
ends.

1. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high.
2. Load MBIST_CONTROL (IR 4'b1000), shift in 1 and pass Update-DR. The start
   bit rises there. Step 1 cleared it, and only a rising edge starts a test.
3. Stay in Run-Test/Idle for at least 300 ``tck`` cycles (6 us at 50 MHz).
4. Load MBIST_STATUS (IR 4'b1001) and shift out its 57 bits. Bit 0 comes out
   first. When done is 0, scan it again until it is 1.
5. Read the fail bits. All 0 means that every macro passed.

``clk`` must run and ``rst_n`` must be high throughout. A rising edge of the
start bit seen during a main reset, or while a test and its clear sweep run,
starts no test.

The bits of each macro in MBIST_STATUS, with the macro's instance in the
bank's database, are these.

.. include:: generated/test_mbist_bits.rst

Run time
--------

In ``clk`` cycles, a test on a quiet slice takes about 3 for the start bit to
pass its synchronizer and reach the controller, then 5,138 from the controller
leaving idle to done, and 264 more for the clear sweep before traffic may
start again. The 5,138 are 8 quiet cycles of drain, which cover the 2-cycle
fence, 2 to set up, 5,120 operations (2 backgrounds, 10 operations a row, 256
rows) and 8 to finish. Under traffic the drain lasts longer. The testbench run
``+test=mbist``, which starts the test in mid-traffic, measured 5,226 ``clk``
cycles from the Update-DR that writes the start bit to the first Capture-DR
that reads done. At 1.1 GHz that is 4.75 us, or 238 ``tck`` cycles at 50 MHz,
so the 300 cycles of step 3 leave margin. With the TAP scans of steps 1 to 4,
a run takes about 400 ``tck`` cycles, or 8,700 ``clk`` cycles, well within the
40,000 that the specification allows.

After the test
--------------

When done is set, the controller ends MBIST and every bank runs its clear
sweep, the same as after a main reset. The cache then holds no line: every way
is invalid (I) with tag 0 and a correct check code, every age is 7, every
history entry is invalid, every sampled set's counters and flags are zero, and
every predictor counter is 4. The five event counters and the snapshot
registers keep their values. ``req_ready`` rises 264 cycles after done.
Whatever the cache held before the test is lost, so write back or drop every
line that the system still needs before you start it. The fail bits stay
readable until the next test starts.
