=============
Design review
=============

Before design work started, the plan was reviewed by working concrete cases
through it by hand: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults shown with a failing case were recorded. The plan was
then fixed, and the changed plan was reviewed again in the same way. This
document keeps the result. The fixes are part of the Duduk-LLC specification
and the Duduk-LLC interface specification.

In the tables, a run of the testbench is named by its ``+test=`` argument,
followed by the part of the run that covers the case, as the run prints it.
Every run of the testbench passes on the RTL. A check marked "not yet" belongs
to later work and has not been run. A case marked "not covered" is reached by
no test, and the reason is given.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - One bank gets A (set S) in cycle 0, B (set T) in cycle 2 and C (set S)
       in cycle 4, or A and then A' to one set in cycles 0 and 3. A's write
       leaves the one-entry buffer only after C has read the array, and B's
       write then replaces it, so C decides on a stale row. A line is
       allocated twice, or a dirty line is overwritten without being named as
       a victim. The age and history arrays fail the same way.
     - B1 and B2 both compare their address with the write buffer and take
       the buffered row, youngest first, so every write issued after an
       access's read is seen.
     - Murphi pipeline model, whose variants without the B1 or the B2
       substitution fail; ``+test=hazard``: one set every 2, 3, 4 and 5
       cycles, two sets of one bank alternating every 2 cycles, one line and
       another of its set 3 cycles apart, and the pipeline model's traces 1
       and 2
   * - R2
     - serious
     - The history bypass compared the set, but the history array is
       addressed by a row from the tag hash and the sampled set. Two lines of
       one sampled set in rows R1 and R2, two cycles apart: the second takes
       R1's row as its own, misses its entry and later writes R1's contents
       over R2.
     - Each macro group's bypass compares its own address: the set for tag
       and age, the row for history.
     - Murphi pipeline model, whose variant with a set-keyed history bypass
       fails; ``+test=sampler``: 14 interleaved lines of one sampled set, and
       reuse 2 cycles apart with two history rows in turn, decisions checked
       against the reference model; ``+test=hazard``: the pipeline model's
       trace 3
   * - R3
     - serious
     - A double-bit error in way 7 turned the whole set into a miss with no
       allocation and no write-back. A dirty line in way 2 stopped hitting,
       and the bad way stayed until reset. A correctable error was written
       back only with an allocation.
     - Errors are handled per way. Bad ways and illegal state codes leave the
       compare and the victim choice, good ways still hit, and every access
       that finds an error writes the row back corrected.
     - ``+test=errors``: single- and double-bit errors in the hit way, a
       bystander way, a flushed way, the way a miss would take in a full set
       and a way found by a miss, each checked in the result, the counters and
       the next access
   * - R4
     - serious
     - With TCK stopped and TRST* low, the TAP and the MBIST start register
       never reset, because their resets were synchronous. In a four-state
       simulation the start bit is X and reaches the macro multiplexers.
     - The TAP controller, the instruction register and the MBIST control
       register have an asynchronous clear from ``trst_n`` and stay out of the
       chains. The main clock side acts only on a synchronized rising start.
     - Four-state reset simulation with ``tck`` stopped (not yet, comes with
       the layout work); ``+test=reset_tap``: ``trst_n`` alone in mid-traffic
       and during MBIST
   * - R5
     - serious
     - ``clk`` and ``pclk`` were asynchronous in every mode, so a shift path
       from a ``clk`` flop through a lockup latch into a ``pclk`` flop was not
       timed, and a ``pclk`` edge close to the latch's change shifts a wrong
       bit.
     - In shift the tester pulses both clocks from one edge, and the shift
       constraints time them as related clocks.
     - Sign-off timing of the shift mode at both levels (not yet); scan shift
       simulation through every chain on the routed netlist (not yet)
   * - R6
     - serious
     - A main reset alone held the link valids low and dropped up to 20 flits
       of other slices' traffic, which the link cannot refuse. A valid flop
       behind the valid-enabled clock gate kept its value when
       ``link_in_valid`` fell, so the last flit was repeated.
     - The link stages have no reset. Their valid flops run on the free clock,
       and only the 296 flit bits are clock-gated.
     - ``+test=reset_main``: ``rst_n`` alone in mid-traffic, with the
       testbench's link checker, which checks every flit and the two-cycle
       latency in every run; four-state simulation with ``link_in_valid`` low
       (not yet, comes with the layout work)
   * - R7
     - serious
     - The B2 budget of 475 ps used gate delays below the kit's SS figures.
       With LVT cells the path is about 760 ps and with RVT about 980 ps, so
       it would close only with SLVT on all twelve cones.
     - Syndromes and bitwise tag compares moved to B1, straight off the macro
       outputs; B2 decodes, corrects and reduces. The budgets were redone from
       the kit's SS Liberty.
     - Placed timing of ``tag_bank`` at SS with the worst path of each stage
       recorded: B1 3.2 ps, B2 1.7 ps and B3 8.4 ps of slack, in LVT and RVT
       without SLVT (run R05, an estimate on typical-only SRAM views)
   * - R8
     - serious
     - The OPTgen check ran in series in B2 (entry match, position compare,
       range, 96-input OR), about 835 ps in LVT with margins, 5 ps of slack,
       and the two-cycle occupancy loop admits no extra stage.
     - Both history entries' ranges are formed in B1 off the macro outputs,
       and B2 only tests the chosen range against the full flags. The stamp is
       a wrap bit and a position, so no modulo-96 step enters the path (see
       S2 and S3).
     - Placed timing of ``tag_bank`` at SS, where the sampler's B1 path has
       3.2 ps to spare (run R05, an estimate); Murphi pipeline model,
       whose variant with the occupancy update one cycle late fails;
       ``+test=sampler``: 14 interleaved lines of one sampled set, one access
       every 2 cycles; ``+test=hazard``: one sampled set every 2 and every 3
       cycles, and the pipeline model's trace 5; decisions checked against the
       reference model
   * - R9
     - moderate
     - Error counters on ``pclk`` lose one of two events in consecutive
       ``clk`` cycles, and multi-bit values synchronized bit by bit can be
       read torn.
     - Counts are kept in ``clk`` and read through a handshaked snapshot.
     - ``+test=errors``: a burst of 16 error results while the counters are
       read
   * - R10
     - moderate
     - MBIST done could be seen before the last fail bits arrived, a false
       pass. MBIST started under traffic let training writes and lookups
       disturb the March data, and the arrays kept March data afterwards.
     - Traffic is fenced and drained before the test, done waits for the
       compare pipeline, and the clear sweep runs afterwards.
     - ``+test=mbist``: start in mid-traffic, traffic resumes, done held after
       the run. ``+test=mbist_faults``: a stuck-at fault in a tag macro and in
       a predictor and a coupling fault in a history macro, planted in the
       macro models one at a time, each reported as exactly its macro.
       ``make mbist-netlist`` plants the same faults in the final netlists.
       The MBIST controller's default state is not covered.
   * - R11
     - moderate
     - A handshake in the cycle a reset was asserted completed on a
       registered ``req_ready`` or ``apb_pready`` and was then lost.
     - Both ready outputs are forced low by their raw reset pin.
       ``req_ready`` is also forced low by the synchronized main reset, and
       the APB registers also clear on the raw ``presetn``, so that after a
       short reset no request is taken in reset and the first APB read
       returns the reset values.
     - ``+test=reset_main``, ``+test=reset_apb`` and ``+test=reset_tap``: each
       reset alone in mid-traffic, with ``req_ready`` checked low in every
       cycle of a main reset and no APB transfer completing while
       ``presetn`` is low
   * - R12
     - moderate
     - An error injection could land on a sweep or March write.
     - Injection applies only to functional tag writes that change a way's tag
       or state.
     - ``+test=errors``: injection armed during the clear sweep after reset
   * - R13
     - moderate
     - A line inserted at age 7 can be named as the victim of the next miss
       to its set before its fill has arrived.
     - No change in the slice. The interface specification states the
       outcome and that the data-array block orders the fill and the
       eviction.
     - ``+test=hazard``: two misses to one full set 2 cycles apart
   * - R14
     - moderate
     - The sampler was costed at 1,200 cells a set; with 5 bits an entry and
       its increment and clear logic it is about 2,000. Hold buffers on the
       844 macro inputs and scan add 8% to 24% of area.
     - Expect 2 or 3 sampled sets, and size the outline from the placed and
       repaired area.
     - Synthesis of ``tag_bank`` at 2, 3 and 4 sampled sets and of the sampler
       alone at 2 to 5 (Duduk-LLC specification, section Sizes and margins);
       ``SAMPLED_SETS`` is 2
   * - R15
     - moderate
     - With VDD and VSS alternating on one 50 um grid each rail's bumps were
       taken as 100 um apart, and point sources overstate the drop, about 4%
       against a 2.0% share.
     - Each bump feeds the grid over its footprint, and the grid is checked on
       the floorplan before placement. A second bump grid offset by 25 um was
       first chosen as well and was withdrawn under S4.
     - Grid-only IR check of ``llc_slice`` on the floorplan, with each bump
       fed over a 16 um footprint: 1.40% and 1.53% (run R06); sign-off IR on
       the MBIST window (run R17): ``tag_bank`` 0.22% and 0.17%,
       ``llc_slice`` 2.62% and 3.20% on the checkerboard of bumps, over its
       share; the denser grid of the specification's section Power grid
       drops 1.81% and 1.90% grid-only (run R21) and 1.01% on both rails at
       the floorplan stage (run R23)
   * - R16
     - moderate
     - ``tdo`` changes on the falling edge of ``tck``; against a 10 ns output
       delay counted from the rising edge it has no time at all.
     - The budget is counted to the next falling edge, with the reason written
       in the constraints.
     - Sign-off timing of ``tdo`` in every mode (not yet)
   * - R17
     - moderate
     - A top clock tree balanced to the bank clock pins leaves every bank
       register 100 to 200 ps late against the top, so short top-to-bank
       paths need thousands of hold buffers.
     - The top's tree is balanced to the banks' register arrival taken from
       the bank's timing model.
     - Flat timing across the hierarchy at the fast corner (not yet)
   * - R18
     - minor
     - The reference's Hawkeye trains the predictor down when a line is
       evicted without reuse ("Classification-Based Cache Replacement
       Policies", part Hawkeye), which needs the PC of every line.
     - Left out and stated in the specification: the tag word has 11 spare
       bits against the 33 that three PCs need.
     - None needed
   * - R19
     - minor
     - A predictor cleared to 0 starts every PC strongly averse.
     - The clear sweep sets every counter to 4.
     - ``+test=hazard``: first insertions after reset and the aging case;
       ``+test=reset_main``: first insertions after the main reset

Review of the changed plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - S1
     - serious
     - Friendly lines were never aged. In Hawkeye a friendly insertion also
       raises every other age below 6 by one ("Back to the Future: Leveraging
       Belady's Algorithm for Improved Cache Replacement", section 3). The plan
       instead raised every age to 7 when no way was at 7, so the lowest way
       was evicted even when it held the most recently used line.
     - A friendly allocation raises the other valid ways below 6 by one. The
       victim is the lowest invalid way, else the lowest way of age 7, else the
       lowest way with the highest age, and choosing it changes no age.
     - ``+test=hazard``: the aging case, twelve friendly fills and a hit on
       way 0 with no way at age 7, then five misses that must evict ways 1 to
       5; the reference model checks every victim in every run
   * - S2
     - serious
     - The sampler's stamps wrapped at 192. A loop over 197 lines of one
       sampled set read each reuse as distance 5, found room in the
       occupancy vector and trained the PC up, where Belady's policy misses.
     - History rows are partitioned by sampled set, and each entry has two
       window flags, for the current and the previous 96-access period of its
       set. An entry with neither flag set is beyond the window.
     - ``+test=sampler``: loop over 197 lines of one sampled set, twice,
       expecting only down decisions
   * - S3
     - serious
     - Back-to-back reuse in a sampled set, two cycles apart, used a stale
       OPTgen range. B1 formed the range from the old stamp; B2 took the
       buffered history row but kept the old range, so the decision and the
       occupancy update used the wrong interval.
     - When B2 takes a buffered history row, it repeats the entry match and
       forms the range from the buffered stamp before the check. The path is
       budgeted at about 795 ps against the 909 ps cycle.
     - Murphi pipeline model, whose variant without the repeated match fails;
       ``+test=sampler``: reuse 2 cycles apart; ``+test=hazard``: the pipeline
       model's trace 4; placed timing of ``tag_bank`` at SS, where the B2
       stage has 1.7 ps to spare (run R05, an estimate on typical-only SRAM
       views)
   * - S4
     - serious
     - The plan's two 50 um bump grids, offset by 25 um, put neighbouring
       bumps 35 um apart, twice the bumps that a 50 um pitch allows.
     - VDD and VSS alternate on one 50 um grid, and only those bumps feed the
       IR analysis. The M8 and M9 straps are sized for the current of each
       bump (specification, sections Power grid and Sizes and margins).
     - Grid-only IR check of ``llc_slice`` on the floorplan: 1.40% on VDD and
       1.53% on VSS against the 2.0% share (run R06, on estimated power);
       sign-off IR of ``tag_bank`` and ``llc_slice`` with the activity of
       ``+test=workload`` (not yet)

Later findings
==============

After the plan was fixed, the line-protocol model (Duduk-LLC specification,
section Models) found two faults in the opcode table. Both change what the
data-array block sees, and both are fixed in the interface specification,
section Opcodes and line states, in the RTL and in the models.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - L1
     - serious
     - READ_UNIQUE A misses and allocates A in E, and the owner writes its
       copy. READ_SHARED A from another requester hits E and moves the line to
       S, and the owner's dirty data goes into the data array. The line is now
       clean S over dirty data, and its next eviction drops the data.
     - A READ_SHARED hit in E goes to O, because the tag side cannot know
       whether the E holder has written its copy.
     - Line-protocol model, whose variant with E to S fails; ``+test=hazard``:
       READ_UNIQUE, READ_SHARED, FLUSH of one line 8 and 2 cycles apart, where
       the FLUSH must name the line as victim in O
   * - L2
     - serious
     - READ_UNIQUE A allocates A in E, and FLUSH A names it as victim in E.
       The owner, not yet invalidated, writes its copy and sends WRITE_BACK A,
       which misses and allocates A in M with no valid data behind it.
       READ_SHARED A then hits M and reads stale data.
     - A WRITE_BACK that misses allocates nothing, because its line was
       flushed or evicted while the write-back was on its way.
     - Line-protocol model, whose variant with the allocating write-back
       fails; ``+test=hazard``: READ_UNIQUE, FLUSH, WRITE_BACK, READ_SHARED of
       one line 8 and 2 cycles apart, where the WRITE_BACK must miss without
       allocating and the READ_SHARED must allocate the line in S
   * - L3
     - serious
     - The tag macros' pins face two columns, and B2 combines the six ways of
       one column with the six of the other. Over a macro only M5 is free, so
       every gate that joins both columns is wired down its column, across
       the strip and up again, while placement counts the wire straight
       across the macro. Way 11's hit path crosses three times and misses by
       553 ps on global-route parasitics.
     - Each column's six ways are now reduced inside the column (hit, lowest
       hit way, oldest good way, and for each age whether a good way has
       reached it), and only about 20 wires join the columns, in the same
       cycle. The west column wins a hit and an age tie, so the hit way and
       the victim are as before, and a Yosys proof shows the new lookup equal
       to the old. The routed bank's setup at SS went from -460.2 to -121.2 ps.
     - R10, R14

Findings of the routed passes
=============================

The routed passes of both levels (runs R12 to R19) found faults in the plan's
outline and floorplan, in the flow and in the constraints. Each is fixed where
it arose.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - P1
     - serious
     - The plan's bank of 160 x 132 um holds the frozen bank's cells, taps and
       macros (about 11,700 um2 routed) at 57% of its core, above the
       specification's 53%.
     - The bank is 160.38 x 141.75 um and the slice 690 x 370.35 um, derived
       in the specification's Bank area and Slice outline and channels.
     - ``make targets`` on the final bank; the outline goals of both levels'
       sign-off; R16
   * - P2
     - moderate
     - The age and history macros abutted, and the detailed router left an M4
       spacing violation where the age macro's lowest pin meets the history
       macro (R12).
     - A 1.08 um gap between them, and a floorplan check that holds every
       macro pair at least 1 um apart.
     - CI's floorplan check and its case with the macros abutting; R16's
       detailed route
   * - P3
     - serious
     - One ``b2_tag`` register fed both tag columns' buffered-row compares; in
       the routed trial build it stood on the east side, and its path into the
       west column's reduction missed by 121 ps (R14).
     - Each column compares against its own copy of the B2 tag, kept apart
       in synthesis and proven equal to the frozen RTL.
     - ``make equiv`` and its case with two bits of a copy swapped; the
       bench; R16
   * - P4
     - serious
     - The link's two register stages stood wherever the placer put them, and
       the span from the west port to the first stage missed by 133 ps (R14).
     - The floorplan places the first stage near a third and the second near
       two thirds of the spine's width.
     - R18: +109.3, +310.4 and +56.1 ps on the three spans at SS
   * - P5
     - moderate
     - The result output registers stood in the spine, about 150 um of wire
       over the upper banks from their pins, and ``rsp_addr[33]`` missed by
       38.7 ps (R14).
     - Each result register stands in the north strip under its pin. The
       outputs then pass, but ``rsp_ready``'s select into the 115 registers
       misses instead (-129.6 ps at SS, R18), and stays open.
     - R18: outputs +184.3 ps at SS
   * - P6
     - moderate
     - Repair after the slice's clock tree put eight wire buffers on clock
       trunks (R13).
     - The clock network is held from repair in the tree, global-route and
       repair stages. The eight buffers turned out to come from the tree
       builder's own long-wire repair, which this does not reach, and they
       remain.
     - R18: 8 ``wire`` buffers still on clock nets
   * - P7
     - serious
     - The scan stitch drives each bank's scan input from the slice's chain,
       where the RTL wires the slice's scan input port, so equivalence of the
       banks' inputs failed in functional mode (R14).
     - The slice's scan stage gates each bank scan input with ``scan_en``, and
       sign-off holds the scan inputs at 0.
     - ``make scan-check`` and its case with an ungated input; sign-off
       ``equiv`` and ``rtl`` of the slice
   * - P8
     - moderate
     - In ``shift``, ``clk`` and ``pclk`` are related, and hold into the D
       inputs of chained ``clk`` registers fed from ``pclk`` missed by up to
       262 ps (R14), on inputs that shift does not use.
     - Hold exceptions that name the two request synchronizers' first stages
       and the registers that take the APB's injection settings and the
       counters' clear, each with its reason.
     - Sign-off ``exceptions`` and ``slack`` of the slice; ``make scan-check``
   * - P9
     - serious
     - The slice's bump feed points lay 0.8 to 1.1 um beside the M9 straps,
       so sign-off's IR check could not run (R14).
     - The feed points are generated from the built grid's straps, and the
       generator fails on a grid whose straps miss a bump.
     - The generator's case in ``tests/cases``; sign-off ``ir`` of the slice
   * - P10
     - moderate
     - MBIST was never seen to find a fault, so the bank's mutants of the
       March sequence survived (25 of 30 caught).
     - The bench plants stuck-at and coupling faults in macro models and
       checks that MBIST names exactly their macro and bank.
     - ``+test=mbist_faults``; ``make mbist-netlist``; mutants 27 of 30
   * - P11
     - moderate
     - Repair at global route read +0.4 ps on the read-back parasitics and
       the routed bank lost 110 ps (R14).
     - The estimate's M2 to M5 values are fitted to the extraction, and the
       last repair runs on the routed and extracted database.
     - R15, R16: the bank's estimate was still 71 ps pessimistic, and the
       repair on the routed database took the bank from -409.9 to -190.5 ps
   * - P12
     - moderate
     - The tree builder left registers on nets of clock buffers up to 115 um
       from their driver, with 216 ps of clock slew at TT against 60, and
       level drivers whose wires reach 18 leaf buffers 60 to 120 um away,
       which clocked the egress's port registers 69 ps after their mean
       against 45 (R19).
     - The tree stage mends slow clock nets after the tree builder, as the
       specification's Slice floorplan describes. The tree builder's eight
       long-wire buffers are BUFx10 to BUFx24 repeaters on trunks of 100 to
       190 um, and stay.
     - R22: sign-off ``clocks`` of the slice
   * - P13
     - serious
     - The result registers' load multiplexers stood in the spine beside the
       FIFO, so ``rsp_ready``'s select crossed the upper banks to them and
       their outputs crossed again to the registers (R18, R22's first
       placement).
     - The floorplan places each result register's D-input cell in the row
       below it, and ``rsp_ready``'s pin stands in the middle of the result
       pins.
     - R22
   * - P14
     - serious
     - The flow chooses the register that port delays count from while it
       reads the constraints, before any wire is estimated. At the slice that
       register's clock came 94 to 114 ps after the mean on estimated wires,
       so the flow read port paths about 100 ps worse than sign-off (-129.6 ps
       against -89.7 on ``rsp_ready`` in R18, R19).
     - The repair stage on the routed database reads the constraints again
       on the extracted parasitics. The stages before it still choose without
       wires.
     - R22
   * - P15
     - serious
     - Repair on the routed database reads 0 ps in every round, and the
       routed bank then reads -190.5 and -168.4 ps: its estimate of a changed
       net runs straight between the pins, while the bank's cross-column nets
       run round the macros. The MBIST checkerboard register alone feeds the
       write data of all seven macros.
     - From its second round on, the repair stage estimates the nets that
       it changes on an incremental global route, which follows the way round
       the macros, and puts a repeater halfway along that way on each slow
       net of a failing path whose loads stand behind a macro. The bank's
       third round then routed within 2.2 ps of its estimate.
     - R20, R24
   * - P16
     - serious
     - The slice's clock tree left the second link stage's 296 port registers
       57 ps after the mean clock arrival, where sign-off allows 45.5 ps, and
       neither the tree stage's estimate nor the global route saw it (about
       25 ps). The stage's alignment of gated branches only delayed early
       ones, and its M5 wire values make the spine's many short clock nets
       too slow against the link's few long ones (R23).
     - The tree stage judges the alignment on clock wire values fitted to
       the routed slice, takes the tree builder's delay buffers out of a late
       gated branch, and balances the port registers leaf by leaf.
     - R26
