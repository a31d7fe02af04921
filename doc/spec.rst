=======================
Duduk-LLC specification
=======================

Design
======

Duduk-LLC is the tag, state and replacement side of one slice of a server
processor's last-level cache. A slice holds 1.5 MB as 2,048 sets of twelve
64-byte lines. The processor carries 32 slices, and the data arrays are a
separate partition that sits north of the slice. For every request from the
mesh stop the slice looks up the set, decides hit or miss, updates the line's
coherence state, chooses a victim when it allocates, and returns the outcome to
the data-array block in request order. The mesh's 296-bit eastbound link also
crosses the slice through two register stages.

The sets are held in eight identical tag banks of 256 sets each. The lowest
three bits of the line address select the bank, so consecutive lines go to
different banks, and the banks work in parallel while each takes a request at
most every second cycle.

Replacement follows the Hawkeye policy of "Back to the Future: Leveraging
Belady's Algorithm for Improved Cache Replacement" (section 3). A few sampled
sets in each bank replay their own accesses through OPTgen, which decides at
each reuse whether Belady's policy would have kept the line. That decision
trains a predictor of 2,048 counters indexed by the request's PC signature, and
the predictor chooses each line's insertion age. Every bank holds its own copy
of the predictor, and the top broadcasts every training update to all eight
copies.

The slice is built in ASAP7 with the kit's fakeram macros, for 1.1 GHz at SS,
0.63 V and 100 C. It has about 216,000 cells and 56 SRAM macros, seven in each
bank.

This document describes how the slice is built and why. What you see at the
ports and registers, and every rule that a checker needs, is given once in the
Duduk-LLC interface specification, and this document points to its sections
instead of repeating them.

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - partition
     - ``tag_bank``
     - 8, ``u_bank[0]`` to ``u_bank[7]`` in the generate loop ``g_bank``
     - 25,000 each
     - 7 each
   * - top
     - ``llc_slice``
     - 1
     - 16,000 of its own
     - 56 through the banks

The bank is hardened once and placed eight times. It is instantiated with no
parameter override: the number of sampled sets, ``SAMPLED_SETS``, and every
other shared constant live in the package ``llc_pkg`` (``rtl/llc_pkg.sv``).
All cell counts are estimates until the first synthesis.

.. list-table::
   :header-rows: 1

   * - Directory
     - Contents
   * - ``rtl/``
     - ``llc_pkg.sv``, the bank units in ``bank/``, the top units in ``top/``,
       the clock gate, synchronizer and reset synchronizer wrappers in
       ``common/``, and the project's own behavioural models of the three
       macros in ``macros/`` (simulation only, never synthesized)
   * - ``tb/``, ``tests/cases/``
     - testbench, reference model and the test inputs that the project writes
   * - ``model/``
     - Murphi models of the opcode protocol and of the bank pipeline
   * - ``constraints/``, ``flow/``
     - constraints by mode, and the implementation scripts by stage
   * - ``signoff/``, ``scripts/``
     - sign-off configuration and the project's own checks
   * - ``doc/``
     - this specification, the interface specification, the design review and
       the verification guide

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in func, capture and mbist
     - Period in shift
   * - main
     - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
   * - APB
     - ``pclk``
     - 5 ns (200 MHz)
     - 10 ns
   * - JTAG
     - ``tck``
     - 20 ns (50 MHz)
     - 20 ns

The three clocks are asynchronous to each other in ``func``, ``capture`` and
``mbist``. In ``shift`` the tester pulses ``clk`` and ``pclk`` from one edge,
and the shift constraints time them as related clocks, so that the paths
through the lockup latches between them are checked. The four modes are
``func``, ``shift`` (scan shift at 100 MHz), ``capture`` (launch and capture at
speed) and ``mbist`` (the March test at 1.1 GHz). ``scan_en`` and ``scan_mode``
are held static by case analysis in every mode.

Each clock has its own reset: ``rst_n`` for ``clk``, ``presetn`` for ``pclk``
and ``trst_n`` for ``tck``. ``rst_n`` and ``presetn`` pass through a two-flop
reset synchronizer in their own domain, and every register behind them resets
synchronously, because no ASAP7 scan flop has an asynchronous reset. In
``scan_mode`` the synchronizers are bypassed so that the tester controls the
resets. ``req_ready`` is the ingress's ready register ANDed with the raw
``rst_n`` pin and with the output of the main reset synchronizer, so it is low
from the cycle ``rst_n`` is asserted until the clear sweep after the reset has
ended, also after a reset of only 2 cycles, which ends before the ready
register has cleared. ``apb_pready`` is a register ANDed with the raw
``presetn`` pin. The APB registers clear on the raw pin as well as on the
synchronized reset, so a read in the first cycle after ``presetn`` rises finds
their reset values whatever the length of the reset.

The TAP controller, its instruction register and the MBIST control register
are non-scan flops with an asynchronous clear from ``trst_n``, as IEEE 1149.1
requires, so they are defined while TCK is parked. Release ``trst_n`` with
``tms`` high, as the standard asks. The controller then stays in
Test-Logic-Reset, and every register that ``trst_n`` clears keeps its cleared
value whatever the timing of the release against ``tck``. The two link stages
have no reset at all, because the link has no ready and must keep passing
flits while the slice is in reset. Every other flop in ``clk`` or ``pclk`` is
either reset or a data register whose content is qualified by a reset valid
bit.

Every signal that passes between the clocks, and every asynchronous reset, is
made safe by one of the structures in the table below. The sign-off
configuration lists each of them as a crossing.

.. list-table::
   :header-rows: 1

   * - Signals
     - Direction
     - Made safe by
   * - main ready, MBIST running, snapshot and injection acknowledges
     - ``clk`` to ``pclk``
     - a two-flop synchronizer for each bit
   * - snapshot and injection requests
     - ``pclk`` to ``clk``
     - a two-flop synchronizer each, in a four-phase handshake
   * - injection bank and mask, snapshot CLEAR
     - ``pclk`` to ``clk``
     - held through the handshake and loaded only on the synchronized request
   * - snapshot registers
     - ``clk`` to ``pclk``
     - static outside the copy cycle, and read only while STATUS bit 1 is 0
       (interface specification, section Counters)
   * - MBIST start bit
     - ``tck`` to ``clk``
     - a two-flop synchronizer, acted on at its rising edge
   * - MBIST done
     - ``clk`` to ``tck``
     - a two-flop synchronizer
   * - 56 MBIST fail bits
     - ``clk`` to ``tck``
     - loaded as done rises, static while it is 1, and captured only with the
       synchronized done (interface specification, section TAP and MBIST)
   * - ``rst_n``, ``presetn``
     - port to ``clk`` or ``pclk``
     - a two-flop reset synchronizer. In ``scan_mode`` it is bypassed, and the
       tester holds the reset steady while it pulses the clocks.
   * - ``presetn`` into the APB registers' clear
     - port to ``pclk``
     - every edge that samples the pin low clears them, so an assertion near
       an edge leaves them unsettled for one cycle at most. They are 0 on both
       sides of the release, since no transfer runs while ``presetn`` is low,
       and they reach ``clk`` only through the request synchronizers.
   * - ``trst_n``
     - port to ``tck``
     - the asynchronous clear of the TAP, released with ``tms`` high

The constraints bound the asynchronous paths instead of cutting them. The
reset pins ``rst_n``, ``presetn`` and ``trst_n`` have a maximum delay of
909 ps, 5,000 ps and 10,000 ps: one period of their own clock for ``rst_n``
and ``presetn``, which enter through the reset synchronizers, the ready gates
and, for ``presetn``, the APB registers' clear, and the JTAG budget for
``trst_n``, which clears the TAP directly. The crossings between ``clk`` and
``pclk`` and between ``clk`` and ``tck`` are bounded at 909 ps by
``set_max_delay -ignore_clock_latency`` and have no hold check
(``set_false_path -hold``), so that data qualified by a synchronized toggle
has settled when the toggle arrives. In ``shift``,
``clk`` and ``pclk`` are related clocks. The exceptions between them leave
out the hold check from ``pclk`` into the D inputs of the two ``clk``
synchronizers that take the snapshot and injection requests, and into the D
inputs of the ``clk`` registers that take the APB's injection settings
(``cfg_inject_mask``, ``cfg_inject_valid``) and the counters' clear
(``u_counters.count``). Each of these flops stands in a scan chain (see
Stitched chains), so in ``shift`` it takes SI and the D input is not used. ``make scan-check`` confirms
that every ``clk`` and ``pclk`` scan flop stands in a chain and shifts on
``scan_en``.

In ``func``, ``capture`` and ``mbist`` the constraints leave the paths to
``scan_out`` untimed (``set_false_path -to``). Nothing but the tester reads
these ports, and it strobes them only while it shifts, a shift period or more
after any capture edge, so their budget is 30% of the shift period, which the
``shift`` constraints time. The functional budget had asked a bank in the
upper row to bring its end latch's bit across the slice in 70% of 909 ps.

What a reset of each domain does on its own is stated in the interface
specification, section Resets.

Address and array layout
========================

``req_addr[39:0]`` is a line address. Bits [2:0] select the bank, bits [10:3]
the set in the bank, and bits [39:11] are the 29-bit tag.

A way is stored as a 39-bit codeword: the tag in bits [28:0], the state in bits
[31:29] and seven check bits in bits [38:32]. The check bits belong to a
(39,32) Hsiao SEC-DED code over the 32 data bits [31:0]. The states are I = 0,
S = 1, E = 2, O = 3 and M = 4, and codes 5 to 7 are illegal.

The code's data columns are 32 of the 35 columns of weight three over seven
check bits. The three left out are {0, 1, 2}, {0, 3, 4} and {1, 5, 6}. Check
bit ``i`` is the XOR of the data bits selected by row ``i`` of the matrix:

.. list-table::
   :header-rows: 1

   * - Check bit
     - Data bits (mask over [31:0])
   * - 0
     - 0x00001FFF
   * - 1
     - 0x003FE00F
   * - 2
     - 0x0FC1E0F0
   * - 3
     - 0x71CE2311
   * - 4
     - 0xB6724C22
   * - 5
     - 0xDA949544
   * - 6
     - 0xED291A88

Each row covers 13 or 14 data bits, so a syndrome bit is a 15-input XOR. Every
column has odd weight (three for data, one for a check bit), and the all-zero
codeword is a correct encoding of an invalid way with tag 0.

.. list-table::
   :header-rows: 1

   * - Array
     - Kit cell
     - Per bank
     - Word contents
   * - tag ``m`` (``m`` = 0 to 3)
     - ``fakeram_256x128``
     - 4
     - ways 3m, 3m+1 and 3m+2 in bits [38:0], [77:39] and [116:78]; bits
       [127:117] are zero
   * - age
     - ``fakeram_256x64``
     - 1
     - the age of way ``w`` in bits [3w+2:3w]; bits [63:36] are zero
   * - history
     - ``fakeram_256x64``
     - 1
     - two 32-bit sampler entries
   * - predictor
     - ``fakeregfile_128x64``
     - 1
     - row ``index[10:4]``; counter ``index[3:0]`` = ``c`` in bits
       [3c+2:3c]; bits [63:48] are zero

The fakeram cells are single-port with a registered read: the data of a read
appear in the next cycle and hold until the next read. A set is therefore read
and written in different cycles. The predictor copy is the 1R1W register file
and is written through its bit mask, so a training update writes only its own
three bits.

Each macro sits behind a wrapper (``sram_256x128``, ``sram_256x64`` for the age
and history arrays, ``sram_128x64``) that holds the macro instance ``u_macro``
and its MBIST collar. The collar contains a multiplexer that gives the macro to
MBIST while ``mbist_enable`` is high, the compare against the expected data,
and a sticky fail bit.

The project's behavioural models of the macros (``rtl/macros/``, simulation
only) write the data as given and never OR it into the row. A write cycle of
a fakeram also loads ``rd_out`` with the row's old contents, as the kit's
model does, and ``rd_out`` holds while ``ce_in`` is low. The register file
holds its read data while ``ren_in`` is low, and a read of the row written in
the same cycle returns the old data. The testbench can plant a stuck-at or a
coupling fault in one model for the MBIST runs (Duduk-LLC verification,
section Planted macro faults), and with no fault planted the models behave as
described here.

Bank pipeline
=============

A request that is at the bank's port in cycle ``t`` moves through four stages,
one a cycle, and its result leaves through the bank's output registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - B0
     - t+1
     - Request register. Read the tag, age and predictor rows, and the history
       row when the set is sampled.
   * - B1
     - t+2
     - Take the macro data, or the buffered row of the same address. Compute
       each way's syndrome and the bitwise compare of its raw tag with the
       request. Match both history entries and form their OPTgen ranges.
       Register all of it.
   * - B2
     - t+3
     - Take the buffered row again where the address matches. Decode the
       syndromes, correct the compare results, reduce them to the hit way,
       choose the victim, and test the chosen range against the sampled set's
       full flags. Each tag column reduces its own six ways, and only the
       column results join, the west column winning a hit and an age tie.
       Each column compares the buffered row against its own copy of the
       request's tag, registered at the end of B1.
   * - B3
     - t+4
     - Compute the new ages, tag and state, encode the written ways and queue
       the writes. Increment the occupancy counts. Put the result and the
       training decision into the output registers.

The latency is fixed (``BANK_LATENCY`` = 5), so results of different banks
leave in dispatch order and two banks never answer in the same cycle. The top
never sends a bank requests in consecutive cycles. Every bank input is
registered before use and every output comes from a flop, so each crossing of
the bank boundary has most of a cycle.

Each macro group (tag, age, history) has a one-entry write buffer. It is
filled at the end of B3 and drained in the first cycle with no read of that
group, never during a clear sweep or MBIST. Requests to a bank are at least two
cycles apart, so every buffer drains before the next write arrives and cannot
overflow. At one request every second cycle, a write lands in the array after
the next access to the bank has already read it. Both B1 and B2 therefore
compare their address with the buffer, each group on its own address (the set
for tag and age, the row for history), and take the buffered row, the
youngest first. Between them they see every write issued after their own
read. The address matches are computed a cycle ahead, so B1 and B2 select from
a flop. The last request's history write, from a request at the port in cycle
``t``, reaches the macro in cycle ``t + 5``.

A row taken from the buffer was just encoded, so its syndrome is zero except in
a way that took an error injection. The buffer keeps the injected mask and the
way with the row, and B2 classifies that way from the mask (one bit corrected,
two bits bad) exactly as a read of the array would.

B3 writes only what changed. A tag macro is written when it holds the way that
a request allocates or changes, or a way with an error. A hit that keeps its
state writes no tag macro. A FLUSH hit writes state I, keeps the tag and
encodes the way again. The age row is written on every hit of READ_SHARED,
READ_UNIQUE or WRITE_BACK and on every allocation, even when no age changes,
and the ages of bad ways are left as they are.

When B2 takes a row that B1 did not see, it redoes whatever B1 derived from
that row. For the tag row this is the raw compare, for the age row the victim
ordering, and for the history row the entry match and the OPTgen range. The
history case is the longest path in the bank (see Sizes and margins).

The net effect is that lookups to one bank take effect in dispatch order, as
if each finished before the next began, at every gap of two cycles or more.
The rule and its cases are in the interface specification, section Where
requests meet.

The predictor's read port is shared by lookups and training. Only
READ_SHARED, READ_UNIQUE and WRITE_BACK read it. A training read takes the
port in its cycle, and a lookup's predictor read then moves from B0 to B1. Its
data still arrive before B3 needs the prediction, so the latency does not
change. Training writes only the counter's three bits through the register
file's bit mask.

The clear sweep is held at row 0 while the bank is in reset and writes rows 0
to 255 after the release, one a cycle, in the tag, age and history macros. The
tag ways become the all-zero codeword and the history rows zero, so both
entries are invalid. Every sampler flop is cleared, during reset as well. In
its first 128 cycles the sweep also writes predictor rows 0 to 127, with bits
[63:48] zero. A sweep pauses during MBIST and starts again from row 0 when the
registered ``mbist_enable`` falls. The state it leaves is given in the
interface specification, section Clear sweep, and the timing of ``sts_ready``
in section Timing at the bank ports.

Replacement
===========

Each way has a 3-bit age (RRPV). A friendly prediction inserts or promotes a
line at age 0, an averse one at age 7. The victim is the lowest invalid good
way, else the lowest good way with the highest age, which is age 7 whenever a
good way holds 7. The rules are in the interface specification, section
Replacement.

The prediction comes from the predictor row read in B0 (or B1): a 16-to-1
select picks the counter, and its top bit is the prediction, because a counter
of 4 or more is friendly. B2 chooses the victim from the corrected states and
the ages, leaving out bad ways. B3 computes the new ages and writes the age row
as described in Bank pipeline.

Ages are raised only by a friendly allocation, which raises every other valid
way below 6 by one, as Hawkeye does ("Back to the Future", section 3).
Friendly lines therefore top out at 6, and averse lines at 7 stay the first
choice for eviction. The summary table of "Classification-Based Cache
Replacement Policies" (part Hawkeye) raises every age when no line is at 7;
the slice changes no age at victim choice. When no way has age 7, the oldest
way is taken as it stands, which evicts the same line that such a raise would
have brought to 7 first.

Errors
======

Errors are handled per way. B1 computes the seven-bit syndrome of each way
straight from the macro outputs. B2 decodes it: zero is clean, a match with a
column of the check matrix (every column of a Hsiao code has odd weight) is a
single-bit error and is corrected, and anything else is uncorrectable. A way
whose corrected state is illegal is also bad, and is reported as bad only, not
as corrected. Bad ways are left out of the tag compare and the victim choice,
so the good ways keep hitting. Whenever an access finds an error, B3 writes the tag row back with the
correctable ways corrected and the bad ways invalidated and encoded afresh,
whatever the opcode. The latency does not change.

The error-injection path sits at the B3 encoder: while an injection is armed,
the next functional tag write that updates a way's tag or state XORs the
chosen mask into that way's check bits. The sweep, MBIST and error write-backs
bypass it. A taken flag in the bank keeps an arm that is still held while the
done pulse crosses to ``pclk`` from being applied twice. The top counts
corrected and uncorrectable results as they leave the banks. The rules, the register and the counters are in the interface
specification, sections Errors and error injection and APB registers.

Sampler and training
====================

Each bank samples ``SAMPLED_SETS`` of its sets (2 in this design, allowed 2
to 5, see Sizes and margins). For each sampled set the bank keeps, in flops:

* a time counter of a wrap bit and a 7-bit position 0 to 95 (8 flops),
* an occupancy vector of 96 entries, each a 4-bit count and a full flag
  (480 flops), so that the check needs no compare,
* two window flags for each of the set's history entries, "used in the
  current 96-access period" and "used in the previous one".

The history macro is partitioned by sampled set. Each set owns
``ROWS_PER_SET`` rows, and each row holds two entries of a valid bit, a tag
hash, the 11-bit PC signature and the 8-bit stamp of the last access. The
window of 96 accesses is eight times the associativity, as OPTgen needs. The
sampled sets, the entry layout, the hash, the entry replacement and every step
of an access are given in the interface specification, section Predictor and
training.

The window flags replace the wrap bit as the test of whether a stamp is still
inside the window. A stamp of 8 bits counts modulo 192, so on its own it
cannot tell a reuse 5 accesses later from one 197 accesses later. An entry
with neither flag set is beyond the window whatever its stamp says, and an
entry with a flag set is at most 191 accesses old, so its distance modulo 192
is exact.

The stages of a sampled access are:

* B0 reads the history row. The set's time counter gives the access its time
  ``n`` and advances in the same cycle, so the next access of the bank, two
  cycles later, already gets ``n + 1``.
* B1 matches both entries against the request's tag hash and window flags,
  and forms both entries' circular ranges and distance tests.
* B2 tests the chosen range against the set's full flags. When B2 takes a
  buffered history row, it repeats the match and forms the range from the
  buffered stamp before the test.
* B3 increments the counts of the range on an OPT hit and clears the count and
  full flag of the position the counter advanced to. The clear wins over the
  increment, and the two meet only at a distance of 95. The access at position
  95 shifts the set's window flags. B3 queues the history write and puts the
  decision into the output registers.

Clearing in B3 instead of at the advance gives the same decisions as the
sequence in the interface specification, because no other access of the bank
tests the vector in between.

The check and the update form a two-cycle loop: B3 writes the vector at the
end of its cycle, and the next access to the bank, two cycles later, tests it
in its own B2 in the following cycle. No extra stage fits into that loop, which
is why both ranges are formed in B1 and B2 only tests.

A decision leaves the bank together with the result. The top keeps a
two-entry queue for each bank, drops and counts a decision that finds its
queue full, and serves the queues round robin into one broadcast register that
drives all eight banks at once, at most every second cycle. Each bank applies
an update as a read of its predictor row followed by a masked write of the
saturated counter in the next cycle, at the same fixed time after the
broadcast arrives. Updates are at least two cycles apart, so each read sees the
previous write, and all copies change in the same cycle. The drop rule, the
arbiter's order and the latency are in the interface specification, section
Training path.

The reference's Hawkeye also trains the predictor down when a line is evicted
without having been reused ("Classification-Based Cache Replacement
Policies", part Hawkeye). This slice leaves that out; see What is left out.

Top units
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - ingress
     - Two-entry skid buffer behind a registered ``req_ready``; in-order
       dispatch of the head, at most one a cycle; a busy timer per bank;
       credits against the response FIFO
   * - request bus
     - One registered bus of set, tag, PC and opcode with one valid per bank;
       one cycle from the west end to any bank
   * - in-flight queue
     - Address and opcode of each dispatched request, popped in order when its
       result arrives
   * - egress
     - Registered OR of the eight banks' results, joined with the in-flight
       head, into the response FIFO that drives the ``rsp_`` ports
   * - training
     - Eight two-entry queues, round-robin arbiter, broadcast register, and the
       counts of decisions up, down and dropped
   * - link stages
     - Two register stages of ``link_in_flit`` and ``link_in_valid``, no reset
   * - APB registers
     - Identification, control, status, counter snapshot and error injection
       on ``pclk``, with the crossings to ``clk``
   * - TAP
     - IEEE 1149.1 controller and instruction register on ``tck`` with
       IDCODE, BYPASS and the MBIST control and status registers, without a
       boundary-scan register or the standard's SAMPLE, PRELOAD and EXTEST
       (interface specification, section TAP and MBIST)
   * - MBIST controller
     - March C- on all 56 macros at once, broadcast to the banks through two
       register stages

The ingress dispatches its head when two conditions hold: the head's bank
did not receive a request in the previous cycle, and a result credit is
available. Dispatch is in order, so a head that waits for its bank holds the
requests behind it. The credit counter sits at the ingress, at the west end of
the spine, and the egress sends it a registered flag for each result taken.
The credits guarantee that every dispatched request's result finds room in the
response path, so the banks never need a ready. The exact credit rule is in
the interface specification, section Requests. The fences of the clear sweep
and of MBIST only lower ``req_ready``; what is already in the skid buffer is
still dispatched.

Because the banks' results never coincide, the egress merges them with a plain
OR, which is why every bank output is zero while its valid is low. The merged
result is joined with the head of the in-flight queue, which supplies
``rsp_addr`` and ``rsp_opcode``, and goes into an 8-entry FIFO behind the
output register that drives the ``rsp_`` ports. ``rsp_ready`` drives the
output register's load enable and the FIFO's read pointer.

The link stages sit along the spine at about one third and two thirds of the
slice's width. Their valid flops run on the free clock and flush within two
cycles of ``link_in_valid`` going low. Their 296 flit flops sit behind a clock
gate enabled by the stage's incoming valid, so an idle link costs no clock
power.

The APB side never stalls. Error and training counts are kept in ``clk`` and
copied into static snapshot registers, so a read is never torn and no event
is lost. The snapshot and the error injection each cross between ``pclk`` and
``clk`` through a four-phase handshake of a request level and an acknowledge
level, each through a two-flop synchronizer. The injection's ``clk`` side
drives ``cfg_inject_valid`` of the selected bank as a level until that bank's
``sts_inject_done`` comes back. Status bits from ``clk`` pass through two-flop
synchronizers. The APB registers clear at every ``pclk`` edge that samples
the ``presetn`` pin low, ahead of any write, and again on the synchronized
reset. A write has priority over the synchronized reset, so that a write in
the first cycle after ``presetn`` rises takes effect while the reset
synchronizer still holds the registers in reset. The exception is a SNAPSHOT
or INJECT write while the acknowledge of a handshake that ``presetn`` cut off
has not yet fallen, which is ignored as while a snapshot or injection is
pending (interface specification, section APB reset alone).

The TAP's MBIST control register holds a start bit. The MBIST controller acts
on the synchronized rising edge of that bit: it lowers ``req_ready``, waits
until the skid buffer, bank pipelines, training queues and broadcast register
are empty and every bank is ready, and then a fixed drain count, raises
``mbist_enable`` to all banks, clears the fail bits and runs the March test.
The drain count covers the banks' write buffers, the last history write (see
Bank pipeline) and the predictor write of the last broadcast. Done waits for
the last operation to pass the two register stages, the banks' compare
pipeline and the path to the fail register. Dropping ``mbist_enable`` then
starts every bank's clear sweep, and traffic resumes when every bank is ready
again. The controller tracks the start bit through a main reset, so a
start bit left at 1 does not start a test after the reset. The sequence and
its cycle counts are in the interface specification, section Running MBIST.

Models
======

The opcode table and the bank pipeline are checked with two small Murphi
models in ``model/``. ``make model`` compiles them with rumur and runs both,
and fails when either finds an error. ``make -C model variants`` runs
variants of them that each put back one fault, and each variant must fail.
Neither runs in CI. The state counts and times below are those printed by
``make model`` on two threads.

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Model
     - What it covers
     - Size
     - What it leaves out
   * - ``line_protocol.m``
     - One cache line, two requesters with their copy (I, S, E or M), the
       freshness of each copy and a write-back buffer each, and an agent that
       sends FLUSH, PROBE and misses of other lines of the set that evict the
       line. Requests race through a link three deep. The tag side applies the
       opcode table, and the data-array side takes the results in order and
       fills, evicts, back-invalidates and snoops as the interface
       specification, section System assumptions, states.
     - 68,168 states, about 1 s
     - the set's other lines (except as evicting misses), data values, three
       or more requesters, pipeline timing, ECC, reserved opcodes
   * - ``bank_pipeline.m``
     - One bank cycle by cycle through B0 to B3: the tag, age and history write
       buffers with their substitution in B1 and B2, the occupancy loop, the
       window flags, and the predictor read-modify-write fed through the top's
       training queue. Each result, each row a request used and the arrays
       when idle are compared with a model that runs the requests one at a
       time. Two sets (one sampled), 2 ways, 3 lines, 2 PCs, a window of 4 with
       an OPTgen capacity of 1, 2 history rows of 2 entries and one broadcast
       from another bank; READ_SHARED, WRITE_BACK and FLUSH; three requests at
       gaps of 2 or 3 cycles after up to three lookups one at a time.
     - 3,304,694 states, about 35 s
     - ECC and the error write-back, injection, MBIST, the clear sweep,
       READ_UNIQUE, EVICT_CLEAN, PROBE, reserved opcodes, hash aliasing, gaps
       over 3, reset, training queue drops, the full 8-cycle training latency

The line-protocol model checks that a line never has two owners, that no
requester holds stale data, that the latest data is never lost, that a dirty
line is never dropped without being named as a victim, that results come in
request order and no hit comes before its fill, that the line state agrees
with the copies whenever no request is in flight, that an opcode a state does
not expect arrives only after a race, and that every request drains.

It found two faults in the opcode table as first written. Both are fixed in
the table of the interface specification, section Opcodes and line states.

* A READ_SHARED hit in E went to S. Counterexample: READ_UNIQUE A misses and
  allocates A in E. The owner writes its copy. READ_SHARED A from the other
  requester hits E and moves the line to S, and the owner's dirty data goes
  into the array. With no request in flight the line is then clean S over
  dirty data, and its next eviction drops the data. Fix: E goes to O.
* A WRITE_BACK that missed allocated M. Counterexample: READ_UNIQUE A
  allocates A in E. FLUSH A names A as victim in E. The owner, not yet
  invalidated, writes its copy and sends WRITE_BACK A, which misses and
  allocates M with no valid data behind it. READ_SHARED A then hits M and
  reads stale data. Fix: a WRITE_BACK miss allocates nothing.

The pipeline model found no fault in the bank as this document describes it.
Its variants each put back one fault: no substitution in B2, no substitution
in B1, a history bypass keyed on the set instead of the row, no repeated
entry match after a B2 substitution, and an occupancy update one cycle late.
Each of them fails (a stale tag row, a stale history row, a missed repeat of
the match, an OPTgen check that misses the previous update), which shows that
the model reaches the cases of the design review's findings R1, R2, S3 and R8.

Every counterexample is a directed case of the testbench:

* READ_UNIQUE A, READ_SHARED A, FLUSH A: the FLUSH names A as victim in state
  O.
* READ_UNIQUE A, FLUSH A, WRITE_BACK A, READ_SHARED A: the WRITE_BACK misses
  and allocates nothing, and the READ_SHARED misses and allocates A in S.
* Trace 1: READ_SHARED X twice, 2 cycles apart, in a sampled set. The second
  must hit (stale tag row).
* Trace 2: READ_SHARED X and then Y in one set, 2 or 3 cycles apart. Y must
  take a free way, not X's (line allocated twice).
* Trace 3: X and Y of one sampled set in two history rows, 2 cycles apart,
  twice. Each reuse must train up (history bypass keyed on the set).
* Trace 4: X reused twice, 2 cycles apart, after an earlier access, and then
  eleven reuses whose ranges hold the first access. None may find a full
  position (range from a stale stamp).
* Trace 5: a position filled to 11, then two reuses over it 2 cycles apart.
  The first is an OPT hit that fills the position, the second an OPT miss
  (occupancy loop longer than two cycles).

The design review names the run of the testbench that covers each case.

Test
====

Scan chains and lockup latches
------------------------------

The slice has 32 scan chains. Each bank has four chains of equal length
(within one flop), and the top divides its own ``clk`` and ``pclk`` flops into
32 placement-ordered segments of equal length. Top chain ``n`` runs from
``scan_in[n]`` through top segment ``n`` and then chain ``n mod 4`` of bank
``n div 4`` to ``scan_out[n]``. Since every chain holds one bank chain and one
top segment, all 32 chains stay within 2% of each other.

Lockup latches sit at both ends of every bank chain and wherever a chain
passes between ``clk`` and ``pclk`` flops. The ``tck`` flops stay out of the
chains: the TAP is the tester's own access path, and ``tck`` is not related to
the scan clocks in ``shift``.

In RTL the top wires ``scan_in[4b+k]`` to chain ``k`` of bank ``b`` and that
chain's output back to ``scan_out[4b+k]``, and the bank ties its
``scan_out`` to zero. The project's own scripts insert the scan, because the
flow's scan commands do not serve ASAP7. At the floorplan stage every flop
except the TAP's flops with an asynchronous clear becomes an ``SDFHx1``, with
SI joined to its own D and SE to ``scan_en``, so the swap changes no function
until the chains are stitched on the placed database. ``scan_en`` and
``scan_mode`` are left unconstrained during repair, so that their nets are
buffered. Clock gates are the kit's ``ICGx1_ASAP7_75t_R`` behind a
wrapper and take ``scan_en`` as their test enable.

Stitched chains
---------------

The stitch stage (``flow/scan_stitch.tcl``, ``make bank-scan`` and
``make top-scan``) works on the placed database and writes the chain
description for pattern generation as ``scan_chains.txt`` beside the database.
It lists every chain from its scan input to its scan output, element by
element, with each element's clock. Give that file to pattern generation
together with these rules:

* Hold ``scan_mode`` at 1 throughout, and ``scan_en`` at 1 while you shift.
  Pulse ``clk`` and ``pclk`` from one tester edge at up to 100 MHz, and keep
  ``tck`` parked, because the TAP's flops are not in the chains.
* Every ASAP7 scan flop has only an inverted output, so a bit is inverted once
  for each flop that it passes. The lockup latches do not invert.
* The lockup latches are ``DLLx1_ASAP7_75t_R``, open while their clock is
  low, so each holds the bit of the flop before it for half a cycle. They stand
  at both ends of each bank chain and where a top segment passes from ``pclk``
  to ``clk`` flops. A top segment holds its ``pclk`` flops first, so it
  changes clock at most once.
* The two stages of a reset or status synchronizer follow each other directly
  in a chain, so no chain ends on a first stage.
* At the slice, each bank's scan input comes through an AND gate with
  ``scan_en``, which does not invert.

Each bank cuts its flops into four strips of equal count, west to east, and a
chain runs up the west half of its strip and down the east half, so that it
starts and ends near the pins. The top cuts its own flops by place into one
group for each column of two banks and sizes the 32 segments so that every
chain, with its bank part, has the same length within one flop. A second
step of the slice's scan stage (``flow/llc_slice.scan_gate.tcl``) then puts an
AND gate with ``scan_en`` beside each of the 32 bank scan inputs. Outside
shift the banks therefore see 0 there, as they do in RTL when the slice's scan
inputs are 0, and not the functional flop that ends each top segment.
``scripts/check_scan.tcl`` traces each chain on the stitched database
(``make scan-check``) or the final one (``make scan-check-final``). It checks
the balance, that each slice chain holds top flops and its own bank chain, the
placement order, every latch that the database holds and its place beside the
flop it joins, the synchronizers, the bank input gates, and that the database
matches ``scan_chains.txt``. ``make scan-shift`` and ``make scan-shift-final``
shift a pattern through every chain of the stitched or the final netlists. The
chains, their files and the shift protocol for the tester are given in the
Duduk-LLC test description.

MBIST
-----

The controller runs March C- over rows 0 to 255, first with a solid
background and then with a checkerboard, one operation a cycle on all 56
macros at once. The operations reach the banks through two register stages and
the bank's input register. Each wrapper compares its own read data and keeps a
sticky fail bit, and the TAP reads the 56 fail bits together with done. The predictor has
128 rows and ignores operations on rows 128 to 255. The March elements, the
sequence with its cycle counts and the bit-level protocol are in the
interface specification, section TAP and MBIST.

Floorplan and clocking
======================

The slice is a rectangle of 690 x 370.35 um, with the banks in two rows of four
around an east-west spine. The coordinates below are in um from the slice's
south-west corner, and Sizes and margins derives them. The bank columns are
given at their nominal positions, before the bank origins snap to the site
grid.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Contents
   * - south strip
     - 0 to 690
     - 0 to 35
     - APB registers, TAP, MBIST controller, clock root, south pins
   * - lower bank row
     - 6.24 + 172.38k to 166.62 + 172.38k, k = 0 to 3
     - 35 to 176.75
     - banks 0 to 3, mirrored about the x axis (MX)
   * - spine
     - 0 to 690
     - 176.75 to 218.6
     - ingress at the west end, request bus, link stages at about x = 230
       and x = 460, training arbiter, in-flight queue and egress at the centre
   * - upper bank row
     - 6.24 + 172.38k to 166.62 + 172.38k, k = 0 to 3
     - 218.6 to 360.35
     - banks 4 to 7, unrotated (R0)
   * - north strip
     - 0 to 690
     - 360.35 to 370.35
     - result output registers and port buffers

The bank's pins lie on its south edge, so the lower banks are mirrored to make
every bank's pins face the spine. Each bank is surrounded by a 1.08 um
placement blockage. Soft blockages cover the channels between bank columns and
the east and west strips beside the bank rows: they keep the top's logic out
and let repair buffers in. The central channel (x = 339 to 351) carries the
clock trunk.

The floorplan places three groups of registers by hand before global placement.
The link's first stage, 297 registers, stands as a block centred at x = 230
and the second stage at x = 460, each in the middle of the spine, 15 registers
wide and 20 rows tall with a free row and a free register width between
registers, in bit order from the spine's south edge. Each span of the link
(west port to the first stage, stage to stage, second stage to east port) is
then about 230 um of buffered wire. The ingress head's 55 registers stand as a
block centred at x = 250 below the first stage, 14 registers wide on every
other row, beside the request bus's per-bank valid registers. The dispatch
decision reads both and loads every head register, so the head stands by the
decision rather than by the mesh-stop ports, from which its inputs have a full
cycle less the port budget. Each result output's register stands in the
north strip under its pin, so that the long wire over the upper banks comes
before the register and the output leaves it directly. Legalization may move
these registers by a few sites.

The bank is 160.38 x 141.75 um, on the site grid, with a 1.08 um margin between
its outline and its core so that the M5 supply straps stay clear of the pins.
In the bank's own orientation the four tag macros stand against the north
edge, away from the spine, in two facing pairs. The kit places every macro pin
on the macro's long west edge on M4, so the west macro of each pair is flipped
about the y axis (MY) and the east macro is not (R0). Both pin edges then face
the 20 um column between them, which holds the raw-row registers, syndrome and
compare logic of those six ways. At the east edge the age macro stands above
the history macro, both MY, with a 1.08 um gap between them, and faces the
predictor (R0) at the top of the east edge across a 24.1 um column that holds
the sampler. The gap keeps the age macro's lowest pin clear of the history
macro, which abutting it broke the M4 spacing rule. The gap comes out at
1.06 um once the macros snap to the M4 track grid, and the floorplan check
holds every pair of macros at least 1 um apart. The pipeline control, the
write buffers and the port registers fill the strip of about 56 um along the
south edge. Placement blockages keep cells 2.0 um clear of each macro's east
and west edges, where its pins are reached, and 1.08 um clear of its north and
south edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Layer
   * - west
     - mesh stop (``req_*``) below the spine, link entry (``link_in_*``) at
       the spine
     - 57 + 297 = 354
     - M6
   * - east
     - link exit (``link_out_*``) at the spine
     - 297
     - M6
   * - north
     - data-array block (``rsp_*``), within 120 um of the centre, with
       ``rsp_ready`` in the middle of the results
     - 115
     - M7
   * - south
     - ``clk`` at the middle, scan to its west, ``rst_n``, JTAG and APB to its
       east
     - 83 + 5 + 66 + 2 = 156
     - M7

The bank's 192 pins, their order along the spine edge and their budgets are
given in the interface specification, section Bank port budgets and pins.

Banks route on M1 to M5. The top routes to M7 and crosses the banks on M6 and
M7: the link runs on M6 along the spine, the results run north on M7, and the
south strip reaches the spine on M7 over the lower banks. M8 and M9 carry only
the supply.

The clock enters at the middle of the south edge, rises through the central
channel to the spine and spreads as an H-tree along the spine: from the centre
(x = 345) to junctions at x = 172.6 and x = 517.4, then to each bank's clock pin
at the middle of its spine edge (x = 86.5, 258.8, 431.2 and 603.6), about
258.6 um from the centre for every bank. The top's tree is balanced to the
arrival at the banks' registers (the bank pin plus the insertion delay in the
bank's timing model), not to the bank pins, so that short top-to-bank paths
need little hold repair. ``pclk`` and ``tck`` stay in the south strip.

``rsp_ready`` selects the load of every result register, so its pin stands in
the middle of the result pins, at most 120 um from any of them.

After the tree builder, the clock tree stage mends its slow nets on placement
estimates at SS. A register whose clock pin sees more than 48 ps on a net that
also drives clock buffers gets a clock buffer of its own, a net whose buffer
loads see more than 70 ps gets a repeater at the middle of its loads, and a
leaf driver whose registers see more than 48 ps moves to the middle of its
registers. The clock limit is 60 ps at TT, and the estimates read about 15%
under the routed slew.

After its repair stage, the slice goes through a finish stage of two rounds on
the routed database, each of which reads the last extracted parasitics. A
round first mends the clock. It moves each register whose clock pin reads
over 60 ps of slew at SS beside the driver of its clock net, and it hangs the
highest clock buffer whose port registers all stand more than 25 ps after
their mean arrival at SS, and some more than 40 ps, on the net above its
driver, which takes one buffer out of their way. It estimates the edited nets
on placement and then repairs slew and capacitance with 10% to spare, setup
at SS and hold at FF with 15 ps to spare, without swapping pins. A swapped pin
keeps its net's extracted parasitics under the old pin's name, which the timer
then no longer sees, so that repair reads a crossing net as if it had no
wire. The first round repairs setup with 25 ps to spare and may add
repeaters, whose straight-line estimates read up to 25 ps better than their
routes. The second resizes alone, with 10 ps to spare, and keeps the routed
wires. Each round legalizes the changed cells alone and routes the changed
nets, with every net named in the last route's violations, globally and then
in detail. If violations are left, it takes the wires off their nets and
routes again, at most four times in all.

The finish stage holds every pin of the slice to the cells' 320 ps slew limit,
the banks' input pins included. The bank's timing model carries no slew limit
on its pins and clamps its setup table at its largest slew, so without that
limit the slice drove some bank inputs at over 800 ps, which only flat timing
showed.

The bank's abstract (its LEF, and Liberty models at SS, TT and FF, each corner
written in a session of its own from ``constraints/tag_bank.abstract.sdc``,
which sets no driving cell) is written from the placed bank. Its clocks are
still ideal there, so the abstract must be written again after the bank's
clock tree, before the top's tree can be balanced to it.

Power grid
==========

The bank has M1 and M2 rails along its rows and vertical M5 straps, 0.12 um
wide at a 2.7 um pitch, which are also its supply pins. The slice has the same
rails and M5 straps over its own rows. Across the whole slice, banks included,
it carries M6 and M7 straps, which reach the banks' M5 pins and the top's own
M5 straps, and M8 and M9 straps that take the supply from the bumps.

The M6 straps are 0.288 um wide. Over the slice's own rows they stand in
VDD and VSS pairs at a 5.4 um pitch. Over each bank, five pairs 1.35 um apart
cross the bank's M5 supply pins around their middle and take the place of the
slice's M6 straps there. The grid analysis feeds each block pin at its
middle, and a pin 0.12 um wide drops several millivolts over the few
micrometres to an M6 strap placed elsewhere. The M7 straps are 0.544 um wide,
in pairs at a 5.4 um pitch, since the drop from the M8 straps down to the
banks' pins dominates the slice's share. The M6 to M7 vias use a cut pitch of
0.34 by 0.08 um, as the kit's rules require above M6, over the banks too.

The bumps stand on one 50 um grid that starts at (20, 24.8) um, with VDD and
VSS alternating in a checkerboard. The sites are at x = 20 + 50i (i = 0 to 13)
and y = 24.8 + 50j (j = 0 to 6), 98 in all. A site with i + j even is VDD and
one with i + j odd is VSS, so each rail has 49 bumps. Neighbouring bumps are
50 um apart, and the nearest bumps of the same rail 71 um apart on the
diagonal. Chip integration must place the slice so that this grid lines up
with the chip's bump grid.

The M8 straps are 2.0 um wide (M8's widest) and the M9 straps 2.2 um. Both
stand in VDD and VSS pairs at a 6.25 um pitch, eight pairs to each bump pitch,
with a pair centred on every bump row on M8 and on every bump column on M9.
Each rail therefore covers about a third of each layer. Only the bumps feed the
IR analysis: each is entered as a feed on its rail's M9 strap over a 16 um
footprint, until the package drawing gives the bump's size. The grid's drop is
checked on the floorplan, before placement, by a grid-only IR run of the top
(``make top-ir``, see Static IR drop), and then by sign-off at both levels.

Sizes and margins
=================

Figures measured by a run name it: the synthesis cell counts name their
synthesis, and placed or grid figures name their run in Runs (R05, R06 or
R07). Every other figure in this section is a hand estimate. Placed figures are
estimates as well, and so is every figure that uses a macro's timing, because
it rests on the kit's typical-only SRAM view.

Bank area
---------

The macro areas come from the kit's LEFs in
``$FLOW_HOME/platforms/asap7/lef``:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Per bank
     - Total (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1,404.5
     - 4
     - 5,617.9
   * - ``fakeram_256x64``
     - 16.72 x 42
     - 702.2
     - 2
     - 1,404.5
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 1
     - 280.9
   * - all
     -
     -
     - 7
     - 7,303.3

Utilization counts cells and macros against the core. The cells of a bank
are expected at 3,900 to 4,600 um2 once placed and repaired: synthesis gives
about 3,650 um2, and scan flops, the clock tree and hold buffers on the 844
macro inputs (4 x 138 + 2 x 74 + 144) add 8% to 24%. At 53%:

* area = (7,303 + 3,900) / 0.53 = 21,138 um2 at the low end,
* area = (7,303 + 4,600) / 0.53 = 22,459 um2 at the high end.

The width is held by the macro columns. Inside the 1.08 um core margin, two
tag pairs of 16.72 + 20 + 16.72 = 53.44 um, a third pair of
16.72 + 24.1 + 8.36 = 49.18 um and 1.08 um between neighbouring pairs fill
the core's 158.22 um, so the outline is 160.38 um wide. The third column takes
whatever the other columns and the gaps leave. The height then follows as
area / 160.38: 131.8 um at the low end and 140.0 um at the high end. The
first outline was 160.38 x 132.3 um (21,218 um2).

At RTL freeze the height was set again from the frozen bank routed in a trial
build (R14): its cells, taps and macros cover about 11,700 um2. At 53% the
core must hold 11,700 / 0.53 = 22,075 um2, and with the core 158.22 um wide
that is 139.5 um of core height, or 141.7 um of outline with both margins.
Rounded up to whole rows of 0.27 um, the outline is 160.38 x 141.75 um
(22,734 um2, core 158.22 x 139.59 um = 22,086 um2). Of the core's height,
84 um are macros and about 56 um the strip along the spine, which gains the
whole growth. The width stays, so the slice keeps its width and its channels,
and the two bank rows stay two rows of four. ``make targets`` measures the
utilization on the final routed database (``6_final.odb``), counting cells,
taps and macros but not fill or decap cells, and the target is 53% within half
a point there.

The placed bank (R05) holds 26,979 cells and 2,826 taps in 4,065 um2, 56% of
the core, with 22% of its cells LVT. The bank must route, so the global route
that placement runs to judge congestion must show no overflow. R05 overflows
by 10,362, mostly over the macros, and this stays open (see run R05 in Runs).

The sampler moves the size most. Each sampled set has its own occupancy
vector and time counter, and 4 x ``ROWS_PER_SET`` window flags. Synthesis of
the sampler alone gives about 2,070 cells a sampled set, about 3,800 cells for
the window flags at 2 and at 4 sets, and about 3,600 fixed. The first
syntheses of ``tag_bank`` (``make bank-synth``, mapped to the kit's cells) were
run with ``SAMPLED_SETS`` at 2, 3 and 4:

.. list-table::
   :header-rows: 1

   * - ``SAMPLED_SETS``
     - ``ROWS_PER_SET``
     - History rows used
     - Window flags per bank
     - Sampler cells, generic / mapped
     - ``tag_bank`` cells, mapped
   * - 2
     - 128
     - 256
     - 1,024
     - 11,440 / 12,313
     - 26,552
   * - 3
     - 64
     - 192
     - 768
     - 12,501 / 14,014
     - 29,098
   * - 4
     - 64
     - 256
     - 1,024
     - 15,583 / 17,854
     - 32,420
   * - 5
     - 32
     - 160
     - 640
     - 16,137 / 18,632
     - not synthesized

The planned bank has 25,000 cells, so ``SAMPLED_SETS`` is 2, the nearest value,
6% above the plan. With five sets a sampled set would have only 64 entries
for up to 192 lines in its two periods, so more reuses would go untrained.

The top's own logic synthesizes to 7,031 generic cells, 3,096 of them flops,
and to about 11,900 cells mapped to the kit's RVT cells before scan, clock
tree and repair, against the 16,000 planned.

Slice outline and channels
--------------------------

* Width: 6.26 + 4 x 160.38 + 3 x 11.988 + 6.26 = 690 um. The strips of 6.26 um
  at the west and east edges hold the pin buffers of the ports outside the
  spine.
* Height: 35 (south strip) + 141.75 (lower banks) + 41.85 (spine) + 141.75
  (upper banks) + 10 (north strip) = 370.35 um.
* Area 690 x 370.35 = 255,542 um2, within the 262,000 um2 that the outline
  allows.
* Aspect ratio 690 / 370.35 = 1.86.

The spine is 41.85 um rather than 40, so that the middles of the two bank rows
lie 183.6 um apart, exactly 34 pitches of the M6 straps over the slice's rows
(see Power grid). The floorplan
derives the spine from the bank's height in this way.

The banks fix the width, and a 2:1 outline then leaves about 85 um of height
beyond the two bank rows. The spine, the south strip and the north strip hold
logic and are not plain channels. The top's own cells (16,126 cells in
2,556 um2, placed in R09) need a small part of them, which leaves the spine's lower layers to the
request bus, the training broadcast and the escape of 192 pins from each of
eight banks.

The channels between bank columns are 222 sites (11.988 um) wide, the most
whole sites within the 12 um that a plain channel may have. The east and west
strips are whole sites too, so every bank origin lies on the site grid and
``place_macro`` does not move it. The central
channel takes the clock trunk and its buffers. The other two keep the banks on
a regular pitch of 172.368 um, so that the request bus taps, the clock tree and
the M6 and M7 straps repeat for every column. If the banks grow taller at RTL
freeze, the slice grows by twice the bank's growth in height and the channels
stay as they are.

The edges carry 922 pins. The west edge, the busiest, has 354 pins on M6. The
link entry's 297 pins are spread over about 60 um at the spine, one every
0.2 um, which at the M6 pitch of 0.064 um takes about a third of those tracks.

Static IR drop
--------------

The limit is 3% per rail at 1.25 times the heavier workload. The drop is
proportional to the current, so at the workload itself the limit is
3% / 1.25 = 2.4%. The bank and the top drops add along every path from a bump
to a cell, so the 2.4% is shared as 0.4% in the bank and 2.0% in the top. At
0.63 V these are 2.5 mV and 12.6 mV.

For the grid's sizing the macros are charged at 4.0 mW per ``fakeram_256x128``,
2.5 mW per ``fakeram_256x64`` and 2.0 mW per ``fakeregfile_128x64``, which is
8 x (4 x 4.0 + 2 x 2.5 + 2.0) = 184 mW. The cells are taken at 0.5 uW each
until the workload run gives their power, 216,000 x 0.5 uW = 108 mW. The
292 mW draw 463 mA per rail at 0.63 V, or 9.5 mA per bump over 49 bumps.

The top's 2.0% is divided into 1.0% (6.3 mV) for the M8 and M9 straps and
1.0% for the M6 and M7 straps and the via stacks down to the banks' M5 pins.
Each VDD bump serves 50 x 50 x 2 = 5,000 um2, a circle of radius
R = 39.9 um. For a bump fed over its 16 um footprint, a radius r = 8 um, and a
uniform load, the drop over a sheet of resistance Rs is I x Rs x k, with
k = (ln(R/r) - (R^2 - r^2) / (2 R^2)) / (2 pi) = 0.179. The straps of one rail
must then give Rs <= 6.3 mV / (0.179 x 9.5 mA) = 3.7 ohm per square. With the
kit's extraction figures of 0.34 ohm per square on M8 and 0.36 on M9, each rail
needs straps over 0.36 / 3.7 = 9.7% of each layer. The sheet model assumes that
the current spreads evenly, and an early grid-only trial of a coarser M8 and M9
grid measured 2.9%, so each rail's straps take about a third of each layer
(see Power grid).

The grid-only IR run R06 charges 253.5 mW. Each bank draws 31.7 mW: 23.0 mW
of macros at the figures above, 8.2 mW of its placed logic at default activity
and 0.5 mW as its share of the slice's own logic. It measured a worst drop of
8.79 mV (1.40%) on VDD and 9.65 mV (1.53%) on VSS, within the top's 2.0%. The
figures rest on estimated power, not on a simulated workload, and the bank's
0.4% is checked only by sign-off at the bank level.

Cycle budgets
-------------

The budgets use the LVT cells of the kit's SS Liberty: XOR2 42 ps, AO22 45 ps
and flop clock-to-output 70 ps, with 25 ps of flop setup. The macros' clock to
output is the typical view's 218 ps plus 10%, 240 ps, and their input setup is
50 ps. A buffered route on M6 or M7 is taken at 1 ps per um. Each path gets
27 ps of setup uncertainty and 5% of its delay for OCV, so a path closes when
its sum is at most (909 - 27) / 1.05 = 840 ps. Figures marked * rest on the
typical-only SRAM view. Synthesis maps to RVT and LVT, and placement repair
uses the same two, never SLVT. The placed bank is 22% LVT (R05) and the
slice's own logic 28% LVT (R07).

The sums add every step in series and so bound the path. The entry match and
the ranges of the two history entries do not depend on each other, so the RTL
can form the ranges in parallel with the match and gain more slack than the
table shows.

.. list-table:: Bank paths
   :header-rows: 1

   * - Path
     - Steps (ps)
     - Sum
     - With margins
     - Slack
   * - B0 request register to the macro inputs
     - 70 + 45 buffer drain multiplexer + 45 MBIST collar + 60 wire + 50 setup
     - 270
     - 311*
     - 598
   * - B0 history row address
     - 70 + 126 tag hash (at most three XOR2 levels) + 45 + 45 + 60 + 50
     - 396
     - 443*
     - 466
   * - B1 tag syndrome and raw compare
     - 240 macro + 60 buffer substitution + 168 parity tree (four XOR2
       levels) + 42 XOR with the stored check bits + 25
     - 535
     - 589*
     - 320
   * - B1 history match and OPTgen ranges
     - 240 + 60 + 160 entry match + 130 range and distance test + 50 entry
       select + 25
     - 665
     - 725*
     - 184
   * - B2 tag decode, correct and hit
     - 70 + 90 syndrome decode + 42 correct + 170 reduce to a hit per way + 90
       hit way + 60 wire + 25
     - 547
     - 601
     - 308
   * - B2 victim from buffered ages
     - 70 + 60 substitution + 270 highest-age search (three rounds of a
       12-input OR and mask) + 45 good-way mask + 90 lowest-way priority + 45
       select + 25
     - 605
     - 662
     - 247
   * - B2 OPTgen check, range from B1
     - 70 + 60 set select + 40 range AND full flags + 200 96-input OR + 45
       decision + 25
     - 440
     - 489
     - 420
   * - B2 OPTgen check from a buffered history row
     - 70 + 60 substitution + 160 entry match + 130 range + 40 + 200 + 45 + 25;
       the set select runs in parallel
     - 730
     - 794
     - 115
   * - B3 encode into the tag write buffer
     - 70 + 45 new tag and state + 168 parity tree + 45 row merge + 25
     - 353
     - 398
     - 511
   * - B3 occupancy increment
     - 70 + 40 range AND OPT hit + 130 4-bit increment and full flag + 45
       position clear + 25
     - 310
     - 352
     - 557
   * - predictor read to masked write
     - 240 register file + 90 counter select + 90 saturating step + 60 wire +
       50 setup
     - 530
     - 584*
     - 325

The B2 OPTgen check from a buffered row is the longest path in the bank,
about 795 ps with margins. The position arithmetic of the range must stay
within its 130 ps, which is why the stamp is kept as a wrap bit and a position
0 to 95 instead of a count that needs a modulo-96 step.

For the top, port paths include the external delay of the port's budget in
the column "with margins".

.. list-table:: Top paths
   :header-rows: 1

   * - Path
     - Steps (ps)
     - Sum
     - With margins
     - Slack
   * - ``req_*`` pins to the skid buffer
     - 364 external; 60 wire and buffer + 25 setup
     - 85
     - 480
     - 429
   * - ``req_ready`` flop to pin
     - 364 external; 70 + 45 AND with ``rst_n`` and the synchronized reset +
       60 wire
     - 175
     - 575
     - 334
   * - dispatch decision
     - 70 + 45 bank decode + 45 busy timer + 90 credit compare + 60 enable
       fanout + 45 select + 25
     - 380
     - 426
     - 483
   * - request bus to the farthest bank (600 um)
     - 70 + 600 wire + 25
     - 695
     - 757
     - 152
   * - bank results to the egress register (280 um)
     - 70 + 280 wire + 90 eight-input OR + 25
     - 465
     - 515
     - 394
   * - broadcast register to the farthest bank (280 um)
     - 70 + 280 + 25
     - 375
     - 421
     - 488
   * - ``link_in_*`` pins to stage 1 (230 um)
     - 318 external; 230 wire + 25
     - 255
     - 613
     - 296
   * - stage 1 to stage 2 (230 um)
     - 70 + 230 + 25
     - 325
     - 368
     - 541
   * - stage 2 to ``link_out_*`` pins (230 um)
     - 318 external; 70 + 230
     - 300
     - 660
     - 249
   * - response FIFO head to the north pins (200 um)
     - 455 external; 70 + 200
     - 270
     - 766
     - 143
   * - ``rsp_ready`` pin to the FIFO (200 um)
     - 455 external; 200 wire + 60 fanout + 45 select + 25
     - 330
     - 829
     - 80

The request bus to the farthest bank and the bank results to the egress set
the bank's port budgets, which the interface specification gives in section
Bank port budgets and pins.

``rsp_ready`` is the tightest port path. The APB ports (2.5 ns of a 5 ns
period), the JTAG ports (10 ns of 20 ns, with ``tdo`` launched on the falling
edge and its budget counted to the next falling edge) and the scan ports (30%
of the 10 ns shift period) have several nanoseconds of slack.

Before its clock tree, each level must reach placement, with ideal clocks, at
a worst setup slack of -45 ps or better. The bank meets it at +1.7 ps (R05).
The slice misses it at -91.3 ps (R07), on paths from ``rsp_ready``,
``req_valid`` and ``link_in_flit`` into wide registers, and this stays open
(see run R07 in Runs).

A training update reaches every copy without contention in 2 cycles of the
top (its queue and the broadcast register) and 3 of the bank (a read and a
masked write of its row), against the 8 cycles required. The interface
specification, section Training path, gives the cycles and the testbench's
measurement.

The MBIST run through the TAP stays far inside the 40,000 cycles allowed. One
``tck`` period is 20 / 0.909 = 22 ``clk`` cycles. Loading the instruction and
writing the start bit take about 16 ``tck`` cycles (352 ``clk`` cycles), and
reading the 57-bit status with its instruction about 72 (1,584 ``clk``
cycles). Add the test from the start bit to done, as measured by the
testbench (interface specification, section Running MBIST), and the clear
sweep after done, and the run through the TAP comes to about 7,400 ``clk``
cycles.

What is left out
================

Training down on eviction. The reference's Hawkeye trains the predictor down
when a line is evicted without having been reused. That needs the PC signature
of every line in the cache, and the tag word has no room for it: three ways
take 3 x 39 = 117 of a tag macro's 128 bits, which leaves 11 bits a word,
while an 11-bit PC for each of its three ways needs 33. A fifth tag macro per
bank would cost 8 macros and about 11,000 um2 of the slice. The sampler's
training on reuse carries the policy, and lines predicted wrongly as friendly
still age out through the aging at friendly insertions.
