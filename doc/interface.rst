===================
Duduk-LLC interface
===================

This document specifies what you see at the ports and registers of the slice
``llc_slice`` and of its tag bank ``tag_bank``, and it is the reference for the
testbench's checkers. Wherever two requests can meet on one address or
resource, it gives the outcome, or says that the order is free. A figure
measured by the testbench names the run that printed it (for example
``+test=mbist``); every other figure follows from the RTL's structure.

Slice ports
===========

The slice has six interfaces. The mesh stop sends requests on the west edge,
the mesh link enters on the west edge and leaves on the east edge, results go
north to the data-array block, and APB, JTAG, scan, clock and reset enter on
the south edge.

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.1 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - main reset, active low; may be asserted at any time, released
       synchronously
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - ``clk``
     - the slice takes the offered request; low while ``rst_n`` is low
   * - ``req_addr``
     - in
     - 40
     - ``clk``
     - line address: [2:0] bank, [10:3] set in the bank, [39:11] tag
   * - ``req_pc``
     - in
     - 11
     - ``clk``
     - PC signature of the requesting instruction
   * - ``req_opcode``
     - in
     - 4
     - ``clk``
     - opcode, see Opcodes and line states
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - a result is offered
   * - ``rsp_ready``
     - in
     - 1
     - ``clk``
     - the data-array block takes the offered result
   * - ``rsp_addr``
     - out
     - 40
     - ``clk``
     - the request's line address
   * - ``rsp_opcode``
     - out
     - 4
     - ``clk``
     - the request's opcode
   * - ``rsp_hit``
     - out
     - 1
     - ``clk``
     - hit, see Result fields
   * - ``rsp_way``
     - out
     - 4
     - ``clk``
     - hit or allocated way
   * - ``rsp_state``
     - out
     - 3
     - ``clk``
     - state before the access
   * - ``rsp_victim_valid``
     - out
     - 1
     - ``clk``
     - a valid line is evicted or flushed
   * - ``rsp_victim_way``
     - out
     - 4
     - ``clk``
     - its way
   * - ``rsp_victim_tag``
     - out
     - 29
     - ``clk``
     - its tag
   * - ``rsp_victim_state``
     - out
     - 3
     - ``clk``
     - its state
   * - ``rsp_error``
     - out
     - 24
     - ``clk``
     - [11:0] ways corrected, [23:12] bad ways
   * - ``link_in_valid``
     - in
     - 1
     - ``clk``
     - a flit enters
   * - ``link_in_flit``
     - in
     - 296
     - ``clk``
     - flit, 40 header and 256 data bits, not interpreted
   * - ``link_out_valid``
     - out
     - 1
     - ``clk``
     - a flit leaves
   * - ``link_out_flit``
     - out
     - 296
     - ``clk``
     - the flit that entered two cycles earlier
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - APB reset, active low
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - slice selected
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - 1 write, 0 read
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer completes; 1 in every access phase while ``presetn`` is high
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - unmapped address
   * - ``tck``
     - in
     - 1
     -
     - JTAG clock, 50 MHz
   * - ``trst_n``
     - in
     - 1
     - asynchronous
     - TAP reset, active low
   * - ``tms``
     - in
     - 1
     - ``tck`` rising
     - TAP mode select
   * - ``tdi``
     - in
     - 1
     - ``tck`` rising
     - TAP data in
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - TAP data out
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 32
     - ``clk`` in shift
     - chain inputs
   * - ``scan_out``
     - out
     - 32
     - ``clk`` in shift
     - chain outputs

Every input goes into a register after at most a little logic, and every
output comes from a register, with two exceptions. ``req_ready`` is the
ingress's ready register ANDed with the raw ``rst_n`` pin and with the output
of the main reset synchronizer. ``apb_pready`` is a register ANDed with the
raw ``presetn`` pin, which also clears the APB registers directly (see APB
reset alone). In ``shift``, ``clk`` and ``pclk``
are pulsed from one edge. Each ``scan_in`` is timed against the clock of the
first register of its chain, with 30% of that clock's period. Each
``scan_out`` comes from a bank's negative-level lockup latch, so in ``shift``
its 30% of the ``clk`` period is counted to the falling edge, as for ``tdo``.
In ``func``, ``capture`` and ``mbist`` the constraints leave ``scan_out``
untimed, because only the tester reads it, and only while it shifts.

Requests
========

A request is transferred at a rising edge of ``clk`` at which ``req_valid`` and
``req_ready`` are both 1, and ``req_addr``, ``req_pc`` and ``req_opcode`` are
taken at that edge. ``req_ready`` comes from a register and does not depend on
``req_valid`` in the same cycle. The slice takes every cycle on its own: it
neither needs nor checks that an offered request is held until it is taken.

The slice takes a request in every cycle as long as consecutive requests go to
different banks and results are taken as they come. A bank takes at most one
request every second cycle, so a stream of requests to one bank is taken at
one every two cycles. The testbench run ``+test=workload`` measured 1,000
requests taken in 1,000 cycles to distinct banks and 500 to a single bank.

Requests are dispatched to their banks in the order they were taken, at most
one a cycle. The oldest request waits while its bank received a request in the
previous cycle, or while it has no result credit, and the requests behind it
wait with it. The slice counts the results it has dispatched and that have not
been taken at the ``rsp_`` port yet. It dispatches only while that count is
below the 9 result slots of Results, or when a result was taken in the
previous cycle. A take reaches the count one cycle late, so its credit is used
in that cycle to keep one dispatch a cycle.

``req_ready`` falls when the two-entry skid buffer behind it fills up, from the
cycle a main reset is asserted until the clear sweep after it has ended, and
during MBIST (see Running MBIST). Requests already taken are still dispatched,
except across a main reset, which discards them.

Results
=======

The slice returns one result for every request it took, in the order it took
them. A main reset is the only exception (see Resets).

A result is transferred at a rising edge of ``clk`` at which ``rsp_valid`` and
``rsp_ready`` are both 1. While ``rsp_valid`` is 1 and ``rsp_ready`` is 0,
``rsp_valid`` and every ``rsp_`` output hold their values. A result is offered
on ``rsp_valid`` as soon as it reaches the output register, whatever
``rsp_ready`` does, and ``rsp_valid`` does not depend on ``rsp_ready`` in the
same cycle. The data-array block may therefore wait for ``rsp_valid`` before
it raises ``rsp_ready``, and ``rsp_ready`` may change in any cycle. While
``rsp_valid`` is 0 the other ``rsp_`` outputs carry no meaning.

With ``rsp_ready`` high and no earlier result waiting, a request taken at
rising edge ``n`` has ``rsp_valid`` at 1 from edge ``n + 8``, so its result is
taken at edge ``n + 9`` at the earliest. Every run of the testbench prints this
as an unloaded latency of 9 cycles.

The slice holds up to 9 results that have left the banks: the output register
that drives the ``rsp_`` ports and an 8-entry FIFO behind it. The 9 slots cover
the 9 cycles from a request to its result, so a full rate of lookups is not
throttled by the credits (see Requests) while ``rsp_ready`` stays high.

Result fields
-------------

A way is valid when its state is S, E, O or M. It is good when it has no
uncorrectable error and its state code is legal after correction. A hit is a
valid good way whose tag equals the request's tag. A tag is held in at most
one valid way of its set, because a line is allocated only on a miss. Should
two good ways hold the request's tag, the lowest-numbered one is the hit.

.. list-table::
   :header-rows: 1

   * - Field
     - On a hit
     - On a miss that allocates
     - On a miss that does not allocate
   * - ``rsp_hit``
     - 1
     - 0
     - 0
   * - ``rsp_way``
     - the hit way
     - the allocated way
     - 0
   * - ``rsp_state``
     - the line's state before the access
     - I
     - I
   * - ``rsp_victim_valid``
     - 1 for FLUSH, else 0
     - 1 when the allocated way held a valid line, else 0
     - 0
   * - ``rsp_victim_way``, ``_tag``, ``_state``
     - for FLUSH: the flushed line's way, tag and state before the access
     - the evicted line's way (equal to ``rsp_way``), tag and state
     - no meaning
   * - ``rsp_error``
     - see Errors and error injection
     - same
     - same
   * - ``rsp_addr``, ``rsp_opcode``
     - the request's
     - the request's
     - the request's

The victim fields carry no meaning while ``rsp_victim_valid`` is 0.

Opcodes and line states
=======================

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - On a hit
     - On a miss
     - Ages
     - Sampled
   * - 0
     - READ_SHARED
     - S to S, E to O, O to O, M to O
     - allocate in S
     - yes
     - yes
   * - 1
     - READ_UNIQUE
     - S to E, E to E, O to M, M to M
     - allocate in E
     - yes
     - yes
   * - 2
     - WRITE_BACK
     - any state to M
     - nothing
     - yes (hit only)
     - no
   * - 3
     - EVICT_CLEAN
     - unchanged
     - nothing
     - no
     - no
   * - 4
     - FLUSH
     - to I; the line is named as victim
     - nothing
     - no
     - no
   * - 5
     - PROBE
     - unchanged
     - nothing
     - no
     - no
   * - 6 to 15
     - reserved
     - unchanged, as PROBE
     - nothing
     - no
     - no

The state codes are I = 0, S = 1, E = 2, O = 3 and M = 4, and codes 5 to 7 are
illegal. Only READ_SHARED and READ_UNIQUE allocate. An allocation writes the
request's tag and the new state into the victim way. An opcode with "yes"
under Ages reads the predictor with ``req_pc`` and updates the ages as in
Replacement. An opcode with "yes" under Sampled drives the sampler when its set
is sampled (see Predictor and training).

Two entries differ from a plain MOESI table. Each closes a fault that the
line-protocol model found (Duduk-LLC specification, section Models). A
READ_SHARED hit in E goes to O, because the tag side cannot know whether the E
holder has written its copy, and a clean S over dirty data would lose the data
at the next eviction. A WRITE_BACK that misses allocates nothing (``rsp_hit``
0, ``rsp_way`` 0, no victim, no write), because its line was flushed or
evicted while the write-back was on its way, and an M line allocated then
would have no valid data behind it, so a later read would hit stale data.

Opcodes in unexpected states
----------------------------

A requester sends each opcode from the state it expects, but requests race in
the mesh with FLUSH and with evictions. These are the expected combinations:

* READ_SHARED, READ_UNIQUE, FLUSH and PROBE in every state,
* WRITE_BACK in E and M,
* EVICT_CLEAN in S, E, O and M.

These combinations arise only from a race. They are allowed, and the table
defines their outcome:

* WRITE_BACK in I misses and changes nothing,
* WRITE_BACK in S or O hits and moves the line to M,
* EVICT_CLEAN in I misses and changes nothing.

System assumptions
------------------

The opcode table is correct only together with these rules of the data-array
block and the requesters. The line-protocol model checks the table under
exactly these rules.

* The cache is inclusive. A victim named in a result (an eviction or a FLUSH)
  invalidates the line in every requester.
* Snoops follow ``rsp_state``. A READ_SHARED hit in E or M downgrades the owner,
  and the owner's dirty data goes into the data array. A READ_UNIQUE hit
  invalidates every other copy, and dirty data passes to the new owner, which
  then holds the line as M.
* A snoop that takes the data of a write-back still in a requester's buffer
  cancels that write-back's data. The WRITE_BACK itself still arrives, without
  data.
* No order is needed between requests of different requesters in the mesh.

Replacement
===========

Every way has an age from 0 to 7. The prediction for a request is friendly
when the predictor counter indexed by ``req_pc`` holds 4 or more, and averse
otherwise. The rules apply to hits of READ_SHARED, READ_UNIQUE and WRITE_BACK
and to allocations. Other opcodes, and misses that do not allocate, change no
age.

* Hit: the hit way's age becomes 0 when friendly and 7 when averse. No other
  age changes.
* Allocation, friendly: the victim way gets the new line at age 0, and every
  other valid good way whose age is below 6 is raised by one.
* Allocation, averse: the victim way gets the new line at age 7. No other age
  changes.
* Victim: the lowest-numbered invalid good way; else the lowest-numbered good
  way of age 7; else the lowest-numbered good way among those with the highest
  age. Bad ways are never chosen, and no age changes because of the choice.

If every way is bad in an access, an allocating miss allocates nothing and
reports ``rsp_way`` = 0. Error injection cannot produce this, because every
access that finds a bad way clears it.

After the clear sweep every way is I with tag 0 and age 7, and every predictor
counter is 4 (see Clear sweep).

Predictor and training
======================

Predictor
---------

The predictor has 2,048 counters of 3 bits, indexed by the 11-bit PC
signature. Every bank holds a copy. A training update moves one counter up or
down by one, saturating at 7 and 0, in all eight copies in the same cycle.

Sampled sets
------------

Each bank samples ``SAMPLED_SETS`` sets: set ``k x floor(256 /
SAMPLED_SETS)`` of the bank, for ``k`` = 0 to ``SAMPLED_SETS - 1``.
``SAMPLED_SETS`` is a constant in ``llc_pkg``. It may be 2 to 5, and the design
sets it to 2. The set is ``req_addr[10:3]``, and every bank samples the same
set numbers with its own sampler. A sampled access is a READ_SHARED or
READ_UNIQUE to a sampled set.

.. list-table::
   :header-rows: 1

   * - ``SAMPLED_SETS``
     - Sampled sets
     - Row bits ``R``
     - ``ROWS_PER_SET`` = 2^R
   * - 2
     - 0, 128
     - 7
     - 128
   * - 3
     - 0, 85, 170
     - 6
     - 64
   * - 4
     - 0, 64, 128, 192
     - 6
     - 64
   * - 5
     - 0, 51, 102, 153, 204
     - 5
     - 32

Each sampled set ``k`` has:

* a time counter ``{wrap, position}``, with the position from 0 to 95,
* an occupancy vector of 96 entries, each a count from 0 to 12 and a full flag,
* ``ROWS_PER_SET`` rows of the history array, rows ``k x ROWS_PER_SET`` to
  ``(k + 1) x ROWS_PER_SET - 1``, each with two entries, entry 0 in bits
  [31:0] and entry 1 in bits [63:32] of the row,
* two window flags per history entry: used in the current 96-access period of
  the set, and used in the previous one.

.. list-table:: History entry
   :header-rows: 1

   * - Bits
     - Field
   * - [31]
     - valid
   * - [30:19]
     - tag hash, 12 bits
   * - [18:8]
     - PC signature of the line's last sampled access
   * - [7:0]
     - stamp of that access: wrap in bit 7, position in bits [6:0]

The row and the stored tag hash come from one fold of the 29-bit tag. With
``H = R + 12``, the hash is ``tag[H-1:0] XOR (tag >> H)``, H bits wide. A line
of sampled set ``k`` uses row ``k x 2^R + hash[R-1:0]`` and stores
``hash[H-1:R]`` as its tag hash. Two lines with the same row and the same tag
hash are treated as one line.

A sampled access
----------------

A sampled access of line X in sampled set ``k``, with the set's time counter at
``n`` before the access advances it, does the following.

1. It reads X's history row and looks for a valid entry whose stored hash
   equals X's.
2. If an entry matches and one of its window flags is set, the distance is
   ``d = n - stamp`` modulo 192. If ``d`` is below 96, the range is the
   positions from ``stamp.position`` up to but not including ``n.position``,
   counted circularly. The access is an OPT hit when no position in the range
   is full. On an OPT hit every count in the range rises by one, and a count
   that reaches 12 sets its full flag. Otherwise the access is an OPT miss.
3. A match with neither window flag set, or with ``d`` of 96 or more, is an OPT
   miss.
4. A match gives a training decision for the PC stored in the entry: up for an
   OPT hit, down for an OPT miss. No match gives no decision.
5. The entry is written with valid, X's tag hash, ``req_pc`` and the stamp
   ``n``. Its current-period flag is set and its previous-period flag is kept.
   The entry is the matching one, inside the window or beyond it. Without a
   match it is the first invalid entry, else the first entry with neither
   window flag set, else the entry with the older stamp. An entry whose
   current-period flag is clear is older than one whose flag is set. Within
   one period the lower position is older, and a tie goes to entry 0.
6. The position advances by one. From 95 it goes to 0 and the wrap bit
   toggles. The count and full flag of the position reached are cleared,
   after any increment of step 2 (this matters only at ``d`` = 95, where the
   range ends just before the position reached). When the position goes from
   95 to 0, every entry of the set then copies its current-period flag into
   its previous-period flag and clears the current-period flag, so the entry
   written by that access keeps only its previous-period flag.

Accesses that are not sampled leave the sampler alone.

Training path
-------------

A bank drives each decision at its ``train_out_`` ports in the cycle of the
access's result (see Tag bank ports). The top keeps a first-in first-out queue
of two decisions for each bank. A decision that arrives while its bank's queue
holds two decisions is dropped, even if a decision leaves the queue in that
cycle. The top broadcasts the head of one queue to every bank's ``train_in_``
ports, at most once every second cycle. Among the queues that hold a decision
it takes the first one after the bank it served last, in the order 0 to 7 and
round again; after a main reset, bank 0 counts as served last.

Without another decision waiting, a decision at a bank's ``train_out_`` ports
in cycle ``d`` reaches ``train_in_`` of every bank in cycle ``d + 2``, and every
copy writes the new counter at the end of cycle ``d + 4`` (see Timing at the
bank ports). That is 5 cycles from the decision to every copy, against the 8
required. The testbench run ``+test=sampler`` measured 5 cycles in every bank.

The top counts every decision it receives as up or down, whether it is queued
or dropped, and counts the dropped ones separately, one count per event (see
APB registers).

Errors and error injection
==========================

Each way is checked on every access, whatever its state and the opcode:

* syndrome zero: clean,
* syndrome equal to a column of the code's check matrix (every column has odd
  weight, see the Duduk-LLC specification, section Address and array layout):
  a single-bit error, which is corrected; its bit in
  ``rsp_error[11:0]`` is set,
* any other syndrome: uncorrectable; the way is bad and its bit in
  ``rsp_error[23:12]`` is set,
* a state code of 5 to 7 after correction: the way is bad and only its bit in
  ``rsp_error[23:12]`` is set.

Bits ``w`` and ``12 + w`` of ``rsp_error`` belong to way ``w``. Bad ways take
no part in the compare or the victim choice, so the good ways still hit, and a line held in a bad way is lost: it
is not named as a victim, and a later request for it misses. Whenever an
access finds an error, the set is written back with every corrected way
corrected and every bad way invalidated (I, tag 0, correct check bits). The
next access to the set therefore finds those ways clean. An error never
changes the latency.

The top counts one corrected event for each result with ``rsp_error[11:0]``
not zero, and one uncorrectable event for each result with
``rsp_error[23:12]`` not zero. A result with both counts in both.

Error injection
---------------

You arm an injection through the INJECT register with a bank and a 7-bit
check-bit mask. The arm crosses to ``clk`` through a two-flop synchronizer and
a register, and the bank registers it once more. It is armed in the bank at
most 5 ``clk`` cycles after the ``pclk`` edge that ends the write's access
phase. The first tag write in that bank afterwards that changes a way's tag or
state XORs the mask into that way's check bits. These writes qualify:

* an allocation (the allocated way),
* a hit that changes the state (the hit way),
* a FLUSH hit (the flushed way).

Hits that leave the state as it is, misses that allocate nothing, error
write-backs, the clear sweep and MBIST never take the injection. One arm gives
one injection. After it is applied, INJECT bit 31 and STATUS bit 2 read 0 once
the handshake with the main domain has ended (see Injection).

At the next access to the set, the mask is decoded as that way's syndrome by
the rules of Errors. A mask with one bit set is a check bit's column and gives
a corrected error in that way, and a mask with two bits set makes that way
bad. A mask equal to a data bit's column flips that data bit as a correction,
and the way is bad if its state code is then 5 to 7. Any other nonzero mask
makes the way bad.

Where requests meet
===================

One set
-------

Requests to one set take effect in the order the slice took them, each as if
the previous one had finished: every request sees the tag, state, age and
sampler changes of every earlier request, and its result reflects them. This
holds at every gap. Dispatch keeps requests to one bank at least two cycles
apart, and at gaps of 2 and 3 cycles the later request reads the set before
the earlier one's write has reached the array and takes the written row from
the bank's write buffer instead, at gaps of 4 and 5 it takes it from the
buffer or the array. The outcome is the same at every gap. For example, two
misses of different lines to one set, two cycles apart, allocate two different
ways, and the second sees the first line's age. A buffered row also carries an
injected check-bit mask, so a request 2 or 3 cycles after the one that took an
injection finds the error just as a read of the array would.

A way named as victim before its fill arrives
---------------------------------------------

A line that was just allocated can be named as the victim of the next
allocating miss to its set, for example when it was inserted at age 7. The
second result then names the first line (way, tag and state) as the victim,
while the data-array block may not yet have the first line's data. The slice
keeps no record of fills. The data-array block must order the two results'
effects on that way: the fill of the first line, then its eviction, then the
fill of the second line. The same holds for a FLUSH or a hit on a line whose
fill has not yet arrived.

A training update and a lookup on one predictor row
---------------------------------------------------

A lookup reads the predictor in the cycle after its request reaches its bank,
or in the cycle after that when a training update reads the same copy in that
cycle. It sees exactly the updates whose write has ended before its read. For
a checker that does not follow the training path cycle by cycle, the relaxed
rule applies: a lookup whose predictor read falls within the 8 cycles after a
decision on its counter (the cycle in which the deciding bank drives
``train_out_valid``) may see that counter before or after the update (the
order is free), and otherwise it sees every earlier update. The relaxed rule
holds while no other decision waits and the decision is not dropped. A later
update is still applied in broadcast order.

Two training updates on one predictor row
-----------------------------------------

Updates are applied in broadcast order, at least two cycles apart, and each
read of the row sees the previous write. Two decisions on one counter
therefore both take effect, in the order the arbiter served them, and
decisions on different counters of one row never disturb each other.

Error injection and traffic
---------------------------

An injection lands on the first qualifying tag write after the arm reaches the
bank. Which request that is, among those in flight in that bank while the arm
crosses, is free. To place an injection on a chosen line, arm it while no
request to that bank is in flight, wait at least 5 ``clk`` cycles after the
write's access phase (see Error injection), and then send the request.

Snapshot and counting
---------------------

An event that the top counts while a snapshot is being copied goes into this
snapshot or into the next one; the order is free. No event is lost or counted
twice, also with CLEAR: an event that is not in the snapshot stays in the
counters after the restart.

MBIST started under traffic
---------------------------

When MBIST starts, the slice lowers ``req_ready``. Every request taken before
that is completed normally and its result is delivered. Results already in the
response FIFO stay there until ``rsp_ready`` takes them, and MBIST does not
wait for them. It does wait for requests that cannot be dispatched because the
FIFO is full, so MBIST starts only once the data-array block takes enough
results. The slice waits until no request or training update is in flight,
runs the test, and then clears every bank (see Clear sweep). ``req_ready``
rises again when every bank is ready. The timing is in Running MBIST. A
request after MBIST finds every line invalid, every age 7, every counter 4 and
the sampler empty, as after a main reset. The test leaves the five event
counters and the snapshot registers as they are. The link keeps passing flits
throughout.

APB read of main-domain status during a main reset
--------------------------------------------------

APB keeps answering during a main reset. STATUS bits 0 (main domain ready)
and 3 (MBIST running) come from ``clk`` registers that clear at the second
rising edge of ``clk`` after the first one that samples ``rst_n`` low, through
a two-flop synchronizer in ``pclk``. A read whose setup phase ends 4 ``pclk``
cycles or more after ``rst_n`` is asserted therefore returns both bits as 0.
The testbench run ``+test=reset_main``, which polls STATUS, first read bit 0
as 0 6 ``pclk`` cycles after it asserted ``rst_n``. Bit 0 reads 1 again at most 4
``pclk`` cycles after ``req_ready`` has risen at the end of the clear sweep. A
snapshot requested before or during the reset stays pending (STATUS bit 1
reads 1) until the main domain is out of reset, and then completes with zero
counts.

Mesh link
=========

The link has no flow control. For every cycle ``c``:

* ``link_out_valid`` in cycle ``c + 2`` equals ``link_in_valid`` in cycle
  ``c``,
* when ``link_in_valid`` is 1 in cycle ``c``, ``link_out_flit`` in cycle
  ``c + 2`` equals ``link_in_flit`` in cycle ``c``.

The latency is exactly two cycles, in every state of ``rst_n``, ``presetn`` and
``trst_n`` and during MBIST. While ``link_out_valid`` is 0, ``link_out_flit``
holds the last flit that passed and carries no meaning. The link stages have
no reset, so ``link_out_valid`` is defined two cycles after ``link_in_valid``
is first driven; the mesh must drive ``link_in_valid`` from the start of
``clk``.

APB registers
=============

The registers are 32 bits wide at byte addresses, and ``apb_paddr[1:0]`` is
ignored. A transfer has a setup phase and one access phase: ``apb_pready`` is
1 in every access phase while ``presetn`` is high, so the slice never inserts
a wait state. A write takes effect at the end of its access phase. A read
returns in the access phase the value that the register had at the end of the
setup phase.

An access to an unmapped address sets ``apb_pslverr`` in the access phase,
reads 0 and has no effect. A write to a read-only register is ignored without
an error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 32'h4C4C_0001
   * - 0x004
     - CONTROL
     - WO, reads 0
     - [0] SNAPSHOT: write 1 to copy the counters into the snapshot
       registers. [1] CLEAR: written as 1 together with SNAPSHOT, the counters
       restart from zero after the copy.
   * - 0x008
     - STATUS
     - RO
     - [0] main domain ready: out of reset, every bank ready, no MBIST.
       [1] snapshot busy. [2] injection pending. [3] MBIST running. [31:4]
       read 0.
   * - 0x010
     - CORRECTED
     - RO
     - snapshot: results with a corrected way
   * - 0x014
     - UNCORRECTABLE
     - RO
     - snapshot: results with a bad way
   * - 0x018
     - TRAIN_UP
     - RO
     - snapshot: decisions received up
   * - 0x01C
     - TRAIN_DOWN
     - RO
     - snapshot: decisions received down
   * - 0x020
     - TRAIN_DROPPED
     - RO
     - snapshot: decisions dropped at a full queue, also counted in TRAIN_UP
       or TRAIN_DOWN
   * - 0x030
     - INJECT
     - RW
     - [6:0] check-bit mask, [10:8] bank, [31] ARM

Counters
--------

The five counters are 32 bits, saturate at all ones, and are kept in ``clk``.
The snapshot and the injection each cross between ``pclk`` and ``clk`` through
a four-phase handshake of a request level and an acknowledge level. Writing
SNAPSHOT raises the request and sets STATUS bit 1 at once. The ``clk`` side
copies the five counters into the snapshot registers (and restarts them when
CLEAR was written with it) and raises the acknowledge. The request then falls,
and the acknowledge after it. STATUS bit 1 reads 1 while the request or the
synchronized acknowledge is 1, so it falls when the handshake has ended. Read
the snapshot registers while STATUS bit 1 is 0. A SNAPSHOT write while STATUS
bit 1 is 1 is ignored, and CLEAR without SNAPSHOT has no effect. With CLEAR, an
event in the cycle of the copy counts toward the new period. The snapshot
registers carry no meaning until a snapshot requested after ``rst_n`` was last
asserted has completed.

Injection
---------

A write to INJECT while no injection is pending takes the mask and the bank,
and arms an injection only if bit 31 is 1. A write with bit 31 clear stores
the mask and bank without arming. While armed, INJECT reads the mask, the bank
and bit 31 as 1, and STATUS bit 2 reads 1. Both stay 1 until the bank has
applied the injection and the handshake has ended. Afterwards bit 31 reads 0
and the mask and bank stay readable. Writes while an injection is pending are
ignored. Bits [7] and [30:11] read 0.

STATUS
------

STATUS bits 0 and 3 follow the main domain through synchronizers and lag it by
up to the delay given in APB read of main-domain status during a main reset.
Bit 0 is the ``clk`` register that lets the ingress take requests, so it is 0
during a main reset, during every clear sweep and during MBIST. Bit 3 is 1 from
the moment the MBIST controller leaves idle until traffic is enabled again
after the test's clear sweep.

TAP and MBIST
=============

The TAP follows the IEEE 1149.1 rules for the TAP controller, the
instruction register and the BYPASS and IDCODE instructions. It has no
boundary-scan register and no SAMPLE, PRELOAD or EXTEST instruction, which the
standard makes mandatory, and every code missing from the table below selects
BYPASS. The manufacturer field of the IDCODE, 11'h000, is no JEP106 code, and
``tdo`` has no high-impedance state.

The instruction register is 4 bits and captures 4'b0001. Registers shift
least significant bit first, from ``tdi`` to ``tdo``. ``tdo`` comes from a
flop on the falling edge of ``tck``, carries meaning only in Shift-IR and
Shift-DR, and is 0 in every other state. Test-Logic-Reset is reached by
``trst_n`` low or by five ``tck`` cycles with ``tms`` high, and loads IDCODE.

.. list-table::
   :header-rows: 1

   * - IR
     - Instruction
     - Data register
   * - 4'b0001
     - IDCODE (reset instruction)
     - 32 bits, captures 32'h0DDC_0001
   * - 4'b1000
     - MBIST_CONTROL
     - 1 bit, the start bit; Capture-DR loads its present value, Update-DR
       writes it
   * - 4'b1001
     - MBIST_STATUS
     - 57 bits, captured: [0] done, [56:1] fail bits; Update-DR has no effect
   * - 4'b1111
     - BYPASS
     - 1 bit, captures 0
   * - others
     - BYPASS
     - 1 bit, captures 0

In MBIST_STATUS, bit ``1 + 7b + m`` is the fail bit of macro ``m`` of bank
``b``, with ``m`` = 0 to 3 for tag macros 0 to 3, 4 for age, 5 for history and
6 for the predictor. Capture-DR takes done through a synchronizer from ``clk``,
and takes the fail bits only when that done is 1; otherwise they read 0.

Running MBIST
-------------

1. Load MBIST_CONTROL and shift in 1. Update-DR sets the start bit.
2. Load MBIST_STATUS and shift until done reads 1. The fail bits are captured
   with it.
3. To run the test again, write the start bit to 0 and then to 1.

The start bit reaches ``clk`` through a two-flop synchronizer, and the MBIST
controller leaves idle one edge after it sees the synchronized bit rise. It
then works through these steps, in ``clk`` cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - What happens
   * - fence
     - 2
     - Done clears as the controller leaves idle, the register behind STATUS
       bit 0 clears one edge later, and ``req_ready`` falls at the second edge
       after leaving idle.
   * - drain
     - 8
     - The controller waits for 8 consecutive quiet cycles: skid buffer,
       in-flight queue, training queues and broadcast register empty, and
       every bank ready. The count restarts whenever one of them is busy.
   * - setup
     - 2
     - Every bank gets ``mbist_enable`` and a one-cycle ``mbist_clear``
       together, which clears the fail bits. The first operation follows two
       cycles later.
   * - March C-
     - 5,120
     - up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over rows
       0 to 255, first with the solid background and then with the
       checkerboard, one operation a cycle (2 x 10 x 256).
   * - finish
     - 8
     - Done is set and the 56 fail bits are captured 8 cycles after the last
       operation enters the first of the two register stages to the banks.
   * - clear sweep
     - 264
     - ``mbist_enable`` falls at the banks' ports 2 cycles after done, every
       bank runs its clear sweep and has ``sts_ready`` at 1 from 260 cycles
       after done, and ``req_ready`` is 1 again from the 264th rising edge
       after the one that sets done.

With the slice quiet, done follows 5,138 cycles after the controller leaves
idle (the fence overlaps the drain), and ``req_ready`` is 0 for 5,400 cycles,
from the second edge after the controller leaves idle. The drain lasts longer
under traffic. The testbench run ``+test=mbist``, which starts the test in
mid-traffic with ``rsp_ready`` taking 80% of the results, measured 5,226
``clk`` cycles from the Update-DR that writes the start bit to the first
Capture-DR that reads done.

A rising edge of the start bit that is seen during a main reset, or while a
test and its clear sweep run, does not start a test. A rising edge seen during
the clear sweep after a main reset starts the test once that sweep has ended.
The controller follows the start bit through a main reset, so a start bit left
at 1 does not start a test when the reset ends. Done stays set until the next
test starts, and the fail bits are those of the last test.

Resets
======

No port takes a transfer while the logic behind it is in reset. ``req_ready``
is low in every cycle in which ``rst_n`` is low, ``apb_pready`` is low in every
cycle in which ``presetn`` is low, and the TAP does nothing while ``trst_n`` is
low. A reset of one domain leaves the other two running.

Main reset alone
----------------

Hold ``rst_n`` low for at least 2 ``clk`` cycles, so that the output of the
main reset synchronizer is low by the time the pin rises. A main reset alone
does the following.

* ``req_ready`` falls in the cycle ``rst_n`` is asserted, through the AND with
  the pin. The AND with the synchronized reset keeps it low after the pin has
  risen until the ingress's ready register has cleared, and that register
  stays clear until the clear sweep has ended.
* Every other ``clk`` output, ``rsp_valid`` among them, falls at the second
  rising edge of ``clk`` after the first one that samples ``rst_n`` low. A
  result taken before then is complete and correct. The testbench run
  ``+test=reset_main`` printed ``rsp_valid`` low 3 cycles after it asserted
  ``rst_n``.
* Everything in ``clk`` clears. Requests taken and not yet answered, results
  not yet taken, training decisions in the queues and the broadcast register
  are lost. The counters restart from zero and the snapshot registers read 0.
  An MBIST run in progress is abandoned, and MBIST_STATUS reads done 0 until a
  new test has finished.
* After ``rst_n`` rises, every bank runs its clear sweep, and ``req_ready``
  rises 3 cycles after the last bank is ready, 262 or 263 cycles after
  ``rst_n`` rose. Every run of the testbench printed 263 cycles after its
  power-on reset, and ``+test=reset_main`` printed 263 after a main reset in
  mid-traffic and after one during MBIST. ``rsp_valid`` stays low until
  results of new requests arrive.
* APB keeps answering, with STATUS bits 0 and 3 at 0 (see APB read of
  main-domain status during a main reset). A snapshot requested before or
  during the reset stays busy and then returns zero counts.
* An injection armed before or during the reset stays armed and lands on the
  first qualifying tag write after the clear sweep. If the reset comes after
  the bank applied the injection but before INJECT bit 31 has cleared, the
  injection can be applied a second time after the reset.
* The link keeps passing flits with its two-cycle latency.

APB reset alone
---------------

``presetn`` has no minimum length. An APB reset alone does the following.

* ``apb_pready`` falls in the cycle ``presetn`` is asserted, through the AND
  with the pin.
* The APB registers (the snapshot request and CLEAR, and INJECT's arm, bank
  and mask) clear at every ``pclk`` rising edge that samples ``presetn`` low,
  ahead of any write. The synchronized APB reset clears them again after the
  pin has risen, and a write wins over that clear. INJECT bits [30:0] read 0
  until the next write to INJECT.
* A pending snapshot or injection is withdrawn. If the ``clk`` side acts on it
  before the withdrawal reaches it, the copy (with the restart of the counters
  when CLEAR was written) or the injected error stays, and the injection is
  not reported.
* An acknowledge that is already on its way when ``presetn`` cuts its
  handshake off falls on its own. Until it has fallen, STATUS bit 1
  (snapshot) or STATUS bit 2 and INJECT bit 31 (injection) read 1, and a
  SNAPSHOT or INJECT write is ignored, as while a snapshot or injection is
  pending. It has fallen for any transfer whose setup phase ends 7 ``pclk``
  cycles or more after ``presetn`` was asserted.
* A write whose access phase is cut off by ``presetn`` gets no ``apb_pready``
  and has no defined effect.
* Apart from the copy of a withdrawn snapshot, the counters and the snapshot
  registers, which are held in ``clk``, keep their values. Traffic, the link,
  the TAP and MBIST carry on.

TAP reset alone
---------------

* ``trst_n`` clears the TAP asynchronously: the controller enters
  Test-Logic-Reset, the instruction becomes IDCODE, and the start bit and
  ``tdo`` clear.
* A test in progress runs to its end, and traffic resumes after its clear
  sweep. Once it has ended, the TAP reads done as 1 together with the fail
  bits.
* Traffic, APB and the link carry on.

The first cycle after a reset
-----------------------------

A request offered in the first cycle after ``rst_n`` rises is not taken: it is
taken once ``req_ready`` is high. An APB transfer whose setup phase is sampled
at the first ``pclk`` edge that sees ``presetn`` high completes normally, with
no wait state, whatever the length of the reset. A read in it finds the APB
registers at their reset values, and a write in it takes effect, with the
exceptions that APB reset alone gives for a handshake that the reset cut off.
The TAP follows ``tms`` from the first ``tck`` rising edge after ``trst_n``
rises.

Clear sweep
-----------

After its reset is released, and when ``mbist_enable`` falls after a test,
every bank runs a 256-cycle clear sweep. It leaves every way I with tag 0 and
a correct encoding, every age 7, every history entry invalid, every window
flag, occupancy count, full flag and time counter zero, and every predictor
counter 4.

Test ports
==========

In functional operation ``scan_en`` and ``scan_mode`` are 0. In ``shift``,
``scan_in[n]`` feeds chain ``n`` and ``scan_out[n]`` shows its end: top segment
``n``, then chain ``n mod 4`` of bank ``n div 4``. In the RTL the bank's scan
outputs are 0, so ``scan_out`` is 0; the chains exist only in the netlist.

Tag bank ports
==============

Every port of ``tag_bank`` is on ``clk``. The bank is observable in the slice
at ``g_bank[b].u_bank``.

.. list-table::
   :header-rows: 1

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, active low, already synchronized by the top; the
       bank registers it once more
   * - ``scan_en``
     - in
     - 1
     - static
     - clock gate test enable, scan shift
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode
   * - ``scan_in``
     - in
     - 4
     - ``clk``
     - chain inputs, not read in the RTL
   * - ``scan_out``
     - out
     - 4
     - ``clk``
     - chain outputs, 0 in the RTL
   * - ``req_valid``
     - in
     - 1
     - ``clk``
     - a request in this cycle
   * - ``req_set``
     - in
     - 8
     - ``clk``
     - set in the bank
   * - ``req_tag``
     - in
     - 29
     - ``clk``
     - tag
   * - ``req_pc``
     - in
     - 11
     - ``clk``
     - PC signature
   * - ``req_opcode``
     - in
     - 4
     - ``clk``
     - opcode
   * - ``rsp_valid``
     - out
     - 1
     - ``clk``
     - result, 5 cycles after the request
   * - ``rsp_hit``
     - out
     - 1
     - ``clk``
     - hit in a good way
   * - ``rsp_way``
     - out
     - 4
     - ``clk``
     - hit way, allocated way, or 0
   * - ``rsp_state``
     - out
     - 3
     - ``clk``
     - state before the access, I on a miss
   * - ``rsp_victim_valid``
     - out
     - 1
     - ``clk``
     - a valid line is evicted or flushed
   * - ``rsp_victim_way``
     - out
     - 4
     - ``clk``
     - its way
   * - ``rsp_victim_tag``
     - out
     - 29
     - ``clk``
     - its tag
   * - ``rsp_victim_state``
     - out
     - 3
     - ``clk``
     - its state
   * - ``rsp_error``
     - out
     - 24
     - ``clk``
     - [11:0] ways corrected, [23:12] bad ways
   * - ``train_out_valid``
     - out
     - 1
     - ``clk``
     - a training decision
   * - ``train_out_index``
     - out
     - 11
     - ``clk``
     - predictor index, the PC stored in the history entry
   * - ``train_out_up``
     - out
     - 1
     - ``clk``
     - 1 for an OPT hit (count up), 0 for an OPT miss
   * - ``train_in_valid``
     - in
     - 1
     - ``clk``
     - a broadcast update
   * - ``train_in_index``
     - in
     - 11
     - ``clk``
     - predictor index
   * - ``train_in_up``
     - in
     - 1
     - ``clk``
     - direction, 1 up
   * - ``mbist_enable``
     - in
     - 1
     - ``clk``
     - level: the arrays belong to MBIST
   * - ``mbist_valid``
     - in
     - 1
     - ``clk``
     - one March operation in this cycle
   * - ``mbist_write``
     - in
     - 1
     - ``clk``
     - 1 write, 0 read and compare
   * - ``mbist_addr``
     - in
     - 8
     - ``clk``
     - row; the predictor takes rows 0 to 127 and ignores operations with
       ``mbist_addr[7]`` = 1
   * - ``mbist_invert``
     - in
     - 1
     - ``clk``
     - data is the background XOR all ones when 1
   * - ``mbist_checker``
     - in
     - 1
     - ``clk``
     - background: 0 all zeros, 1 checkerboard with bit ``i`` =
       ``i[0]`` XOR ``mbist_addr[0]``
   * - ``mbist_clear``
     - in
     - 1
     - ``clk``
     - clears the sticky fail bits
   * - ``mbist_fail``
     - out
     - 7
     - ``clk``
     - sticky: [3:0] tag macros 0 to 3, [4] age, [5] history, [6] predictor
   * - ``cfg_inject_valid``
     - in
     - 1
     - ``clk``
     - level: an injection is armed for this bank
   * - ``cfg_inject_mask``
     - in
     - 7
     - ``clk``
     - check bits to flip
   * - ``sts_inject_done``
     - out
     - 1
     - ``clk``
     - one-cycle pulse: the injection was applied
   * - ``sts_ready``
     - out
     - 1
     - ``clk``
     - no clear sweep and no MBIST in progress

Every input is registered inside the bank before use, and every output comes
from a flop.

Bank port budgets and pins
--------------------------

Each port has a budget, the part of the ``clk`` period that the slice uses
outside the bank. It is the input or output delay of the bank's constraints,
counted from the mean clock arrival at the bank's registers, and the bank must
close its own paths in the rest of the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget in ``func``, ``capture`` and ``mbist``
     - Budget in ``shift``
   * - inputs ``rst_n``, ``req_*``, ``train_in_*``, ``cfg_*`` and the
       ``mbist_`` inputs
     - 600 ps
     - 3,000 ps
   * - outputs ``rsp_*``, ``train_out_*``, ``mbist_fail`` and ``sts_*``
     - 500 ps
     - 3,000 ps
   * - ``scan_in``, ``scan_out``
     - 273 ps
     - 3,000 ps

The input budget covers the slice's request bus, which needs about 600 ps to
reach the farthest bank, and the output budget covers the slice's merge of
the banks' results (Duduk-LLC specification, section Cycle budgets). The scan
ports get the tester's 30% of the period in every mode, and in ``shift`` every
port gets 30% of the 10 ns period. ``scan_en`` and ``scan_mode`` are static.
Every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives
5 fF.

The pins are on M5 along the bank's south edge, which faces the spine in both
bank rows. ``clk`` is at the middle of the edge, the 95 other inputs are
spread evenly to its west and the 96 outputs evenly to its east. From west to
east the inputs run reset, request, training, injection, MBIST and scan, and
the outputs result, training, status, MBIST and scan.

Timing at the bank ports
------------------------

* A request at the port in cycle ``t`` (``req_valid`` = 1) gives ``rsp_valid``
  = 1 in cycle ``t + 5`` for one cycle, and its training decision, if any, at
  ``train_out_`` in the same cycle. Every ``rsp_`` and ``train_out_`` output is
  0 while its valid is 0.
* Requests take effect in port order as described in One set.
* An update at ``train_in_`` in cycle ``u`` reads the predictor row in cycle
  ``u + 1`` and writes the saturated counter at the end of cycle ``u + 2``.
  A READ_SHARED, READ_UNIQUE or WRITE_BACK at the port in cycle ``t`` reads
  the predictor in ``t + 1``, or in ``t + 2`` when ``u = t``. Other opcodes do
  not read it. A read in the cycle of a write returns the old row. An update
  that arrives while ``sts_ready`` is 0 is dropped.
* While ``cfg_inject_valid`` is 1, the first qualifying tag write (in a
  request's last stage, cycle ``t + 4``) takes the mask, and
  ``sts_inject_done`` pulses in cycle ``t + 5``, together with that request's
  ``rsp_valid``. The bank takes one injection for each rising edge of
  ``cfg_inject_valid``, and holds a taken flag until the input falls.
* A March operation at the port in cycle ``m`` sets its fail bit, on a
  mismatch, in cycle ``m + 3``. The expected data of a read are the background
  of that operation, XOR all ones when ``mbist_invert`` is 1, over the macro's
  full width (128 or 64 bits). ``mbist_fail`` holds until ``mbist_clear`` or a
  reset, and ``mbist_clear`` wins over a fail in the same cycle.
* ``sts_ready`` is 0 while the bank is in reset, while ``mbist_enable`` is 1
  and during each clear sweep. During reset the sweep holds at row 0. When
  ``rst_n`` rises at the port in cycle ``r``, the sweep writes rows 0 to 255
  and ``sts_ready`` is 1 from cycle ``r + 257``. When ``mbist_enable`` falls at
  the port in cycle ``f``, the sweep starts again from row 0 and ``sts_ready``
  is 1 from cycle ``f + 258``. A sweep pauses while ``mbist_enable`` is 1.
* A request that arrives while ``sts_ready`` is 0 is dropped at the input
  register and gives no result.

What the top guarantees
-----------------------

The bank relies on these rules, and a checker at the bank ports asserts them:

* ``req_valid`` is never 1 in two consecutive cycles.
* ``req_valid`` and ``train_in_valid`` are 1 only while ``sts_ready`` is 1.
* ``train_in_valid`` is never 1 in two consecutive cycles.
* ``mbist_enable`` rises only when no request, update or write is in flight in
  the bank, and ``mbist_valid`` is 1 only while ``mbist_enable`` is 1.
* ``cfg_inject_valid`` is 1 for at most one bank at a time,
  ``cfg_inject_mask`` is stable while it is 1, and it falls 2 cycles after
  ``sts_inject_done`` unless the injection is withdrawn earlier.
