Runs
====

One row a run that decided something. Timing is at SS with 5% OCV and 27 ps of
setup uncertainty, ideal clocks before the clock tree, and the kit's
typical-only SRAM views derated by 10%, so placed figures are estimates. Area
counts standard cells without macros. Overflow is that of the global route
that the placement stage runs to judge congestion, or of the global route
stage where a run reached it. From the clock tree on, timing is with
propagated clocks, and the DRC count is the detailed router's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - tag_bank, 4, 3 and 2 sampled sets
     - synthesis
     -
     -
     -
     -
     -
     - 4,354 / 3,863 / 3,591
     - r01_sampled_sets.rst
   * - R02
     - models
     - ``make model``
     -
     -
     -
     -
     -
     -
     - r02_protocol_models.rst
   * - R03
     - tag_bank, 4 sampled sets
     - placement
     - -18.5
     - -445.9
     -
     -
     -
     - 4,354 after synthesis
     - r03_bank_placement.rst
   * - R04
     - both, mutants
     - function checks
     -
     -
     -
     -
     -
     -
     - r04_first_mutants.rst
   * - R05
     - tag_bank, 2 sampled sets
     - placement
     - +1.7
     - 0
     -
     - 10,362
     -
     - 4,065 (56% with macros)
     - r03_bank_placement.rst
   * - R06
     - llc_slice
     - power grid, grid-only IR
     -
     -
     -
     -
     -
     -
     - r06_top_grid_ir.rst
   * - R07
     - llc_slice
     - placement
     - -91.3
     - -145,069
     -
     - 0
     -
     - 2,551 of its own
     - r07_top_placement.rst
   * - R08
     - both, mutants
     - function checks
     -
     -
     -
     -
     -
     -
     - r08_mutants.rst
   * - R09
     - llc_slice, egress restructure
     - placement
     - -15.4
     - -46.8
     -
     -
     -
     -
     - r09_top_channels.rst
   * - R10
     - tag_bank, column density caps
     - clock tree, global route
     - -72.1 (tree), -552.7 (global route)
     - -90 (tree)
     - +23.9 SS, +9.5 FF
     - 1 placed, 0 routed
     -
     - 57% with macros
     - r10_bank_columns.rst
   * - R11
     - llc_slice, bank views estimated
     - clock tree, global route, one detailed-route pass
     - -883
     - -41,427
     - +10.5 SS, +4.6 FF
     - 0
     - 6,919 after one pass
     -
     - r11_top_tree.rst
   * - R12
     - tag_bank, first pass to GDS
     - clock tree, global and detailed route, final, GDS, sign-off
     - -460.2
     - -18,644
     - +21.9 SS, +2.5 FF
     - 0
     - 1
     - 57% with macros
     - r12_bank_route.rst
   * - R13
     - llc_slice, on the routed bank's views
     - clock tree, global and detailed route, final, GDS
     - -121.4
     - -9,452
     - -35.8 SS, -45.2 FF
     - 0
     - 0
     - 72% with banks
     - r13_top_route.rst
   * - R14
     - both, sign-off and flat timing; tag_bank on the frozen RTL
     - sign-off; the frozen bank to GDS in a trial build
     - -460.2 flat; -121.2 frozen bank
     - -4,034 frozen bank
     - -45.2 FF flat; -1.9 FF frozen bank
     - 0
     - 1 frozen bank
     - 57% with macros
     - r14_signoff_freeze.rst
   * - R15
     - tag_bank, trial build of R14
     - global route's estimate against the extraction
     - -100.8 estimated, -121.2 routed
     - -6,127 estimated
     -
     - 0
     -
     -
     - r15_route_correlation.rst
   * - R16
     - tag_bank, frozen RTL, 141.75 um outline
     - synthesis to views, with repair on the routed database
     - -190.5
     - -6,696
     - +25.4 SS, +5.7 FF
     - 17, then 16
     - 0
     - 53.1% with macros
     - r16_bank_pass.rst
   * - R17
     - both, sign-off IR drop on the MBIST window
     - sign-off power and IR of the first routed databases; grid-only IR of the proposed slice grid
     -
     -
     -
     -
     -
     -
     - r17_signoff_ir.rst
   * - R18
     - llc_slice, frozen RTL, 690 x 370.35 um, on R16's views
     - synthesis to GDS, without the repair stage on the routed database
     - -129.6
     - -4,110
     - +14.6 SS, -18.9 FF
     - 0
     - 0
     - 73% with banks
     - r18_top_pass.rst
   * - R19
     - both, final databases
     - sign-off (the slice's in three parts), flat timing, scan, MBIST on the
       netlists, hand-off
     - -190.5 bank, -89.7 slice (sign-off)
     - -6,696 bank
     - -27.3 FF slice (sign-off)
     - 0
     - 0
     - 53.1% bank with macros
     - r19_signoff_final.rst
   * - R20
     - tag_bank, frozen RTL, two repair rounds on R16's detailed route
     - repair on the routed database, views, sign-off
     - -168.4
     - -5,022
     - +25.4 SS, +7.9 FF
     -
     - 0
     - 53.1% with macros
     - r20_bank_repair_rounds.rst
   * - R21
     - llc_slice, denser power grid, on R16's views
     - floorplan to the first global route, and grid-only IR
     - -81.4 after the tree
     - -2,069 after the tree
     - +24.4 SS, +8.5 FF after the tree
     - 0
     -
     - 73% with banks
     - r21_slice_grid.rst
   * - R22
     - llc_slice, mended tree and result path, on R20's views
     - floorplan to GDS with repair on the routed database, own checks,
       sign-off (ended with its machine after 21 groups)
     - -86.3
     - -141
     - +7.8 SS, +3.3 FF
     - 0
     - 0
     - 73% with banks
     - r22_slice_rebuild.rst
   * - R23
     - both levels from an empty build folder on the committed flow, the
       slice on the denser grid
     - both levels to GDS, views, sign-off and own checks
     - -170.2 bank; -72.3 slice at sign-off
     - -4,912 bank; -866 slice
     - +7.9 FF bank; +4.4 FF slice
     - 0
     - 0
     - 53.1% bank with macros
     - r23_rebuild.rst
   * - R24
     - tag_bank, repair on global-route estimates with repeaters on the
       macro detours, on R23's first round
     - repair rounds, views and sign-off
     - -1.5 at sign-off
     - -4
     - +4.4 FF
     - 0
     - 0
     - 53.1% bank with macros
     - r24_bank_detours.rst
   * - R25
     - tag_bank, rounds 4 and 5 on R24 with repeaters on slow-slew nets, the
       bare scan port buffered and a setup margin (not kept)
     - repair rounds
     - -67.4 after round 4, -39.8 after round 5
     - -3,410; -999
     - +6.9 FF
     - 0
     - 0
     - 53.1% bank with macros
     - r25_bank_slew_rounds.rst
   * - R26
     - llc_slice, clock tree balanced for the port registers, on R23's placed
       slice, then rebuilt on R24's bank
     - clock tree and global route on R23; detailed route and extraction on
       R24's bank
     - -81.4 after the tree, -113.5 at global route (R23's slice); -95.1
       routed (rebuild)
     - -729; -4,331; -2,757
     - -19.7 FF routed
     - 0
     - 0
     - 73% with banks
     - r26_slice_port_clocks.rst
   * - R27
     - tag_bank, round 4 on R24 repaired on a global-route estimate of
       every net (not kept)
     - repair round, final stage and views
     - +0.2 after the round, -5.8 at the final stage
     - 0; -5.8
     - +6.9 FF
     - 0
     - 0
     - 53.1% bank with macros
     - r27_bank_global_estimate.rst
   * - R28
     - tag_bank, round 4 on R24 with setup repaired on a global-route
       estimate and hold on extraction (trial, not yet taken to views)
     - repair round and final stage
     - +1.2 after the round, 0.0 at the final stage
     - 0
     - +6.9 FF
     - 0
     - 0
     - 53.1% bank with macros
     - r28_bank_hold_on_extraction.rst
   * - R29
     - tag_bank, rounds 2 and 3 from R24's first round on a global-route
       estimate with its measured optimism as setup margin, with slew
       repeaters and port buffers
     - repair rounds, final stage, views and sign-off
     - +7.4 at the final stage (fixed 5 ps margin -15.3, not kept)
     - 0
     - +6.8 FF
     - 0
     - 0
     - 53.2% bank with macros
     - r29_bank_estimate_margin.rst
   * - R30
     - llc_slice, late port-register branches hung higher and slew repaired
       with 30% to spare, on R26's placed slice and R24's bank
     - clock tree and global route
     - -81.1 after the tree, -83.2 at global route (R26 -84.1, -106.2)
     - -756; -4,139
     - +3.6 FF at global route
     - 0
     -
     -
     - r30_slice_port_branches.rst
   * - R31
     - llc_slice, rebuilt with make on R29's bank with R30's stages
     - global route; detailed routing started
     - -81.6 after the tree, -102.2 at global route
     - -813; -1,517
     - -23.7 FF at global route
     - 0
     -
     -
     - r31_slice_rebuild.rst
   * - R32
     - tag_bank, rebuilt with make from an empty build folder
     - sign-off, SIGNOFF PASS
     - +7.4
     - 0
     - +6.8 FF
     - 0
     - 0
     - 4,354
     - r32_bank_rebuild.rst
   * - R33
     - llc_slice, scan_out untimed at speed, shift setup left to the shift
       mode, ingress head placed by hand, on the bank rebuilt with R32's
       figures
     - repair stage
     - -36.9 at global route (-61.1 with the head by the ports), -134.2
       routed, -66.5 after repair
     - -2,298; -2,716; -81
     - +8.0 FF after repair
     - 0
     - 151
     -
     - r33_slice_scan_out.rst
   * - R34
     - llc_slice, finish stage routing the repair stage's violations again,
       on R33's bank
     - sign-off, 25 groups passing, open on slack, clocks and electrical
     - -66.7
     - -94
     - +7.8 FF
     - 0
     - 0
     - 2,951
     - r34_slice_finish.rst
   * - R35
     - llc_slice, finish stage repairing again without pin swaps, with the
       slow clock pin and late branches mended, on R33's bank
     - sign-off, every group passing but the pending rows of slack, clocks
       and electrical, since removed; flat timing -12.2 inside two banks
     - +2.8
     - 0
     - +15.0 FF
     - 0
     - 0
     - 2,971
     - r35_slice_finish_repair.rst
   * - R36
     - llc_slice, finish stage holding the banks' input pins to the slew
       limit, on R33's bank
     - SIGNOFF PASS; flat timing passing
     - +13.4
     - 0
     - +13.0 FF
     - 0
     - 0
     - 3,015
     - r36_slice_bank_input_slew.rst
   * - R37
     - tag_bank, rebuilt with make from an empty build folder on a new
       machine, the mended top RTL in its bench
     - SIGNOFF PASS; MBIST the heavier workload (59.73 against 59.06 mW)
     - +7.4
     - 0
     - +6.8 FF
     - 0
     - 0
     - 4,353
     - r37_reset_mend.rst
   * - R37
     - llc_slice, RTL with the reset mend, on R37's bank
     - finish stage, stopped in the route of its second round; figures of
       the repair stage
     - -18.1
     - -34.5
     - +3.6 FF
     - 0
     - 0
     - 2,933
     - r37_reset_mend.rst
   * - R38
     - llc_slice, RTL with the reset mend, on R37's bank
     - final stage and GDS; sign-off stopped on crossings; mend stage
       written, its route stopped
     - +13.1
     - 0
     - +7.1 FF
     - 0
     - 0
     -
     - r38_slice_mend.rst
   * - R39
     - llc_slice, RTL with the reset mend, on R37's bank, through the mend
       and skew stages
     - SIGNOFF PASS; MBIST the heavier workload (490.09 against 476.29 mW)
     - +18.9
     - 0
     - +6.1 FF
     - 0
     - 0
     - 3,004
     - r39_slice_mend_signoff.rst
