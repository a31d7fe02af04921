Sign-off and the project's own checks on the final databases
=============================================================

The sign-off command ran on the bank of R16 and the slice of R18, and the
project's own checks ran on the same final databases. Neither level is signed
off. Every miss stands in ``signoff/pending`` with its cause.

Bank
----

``signoff run signoff/tag_bank.toml --record`` (three jobs, 45 minutes):

.. code-block:: text

   SIGNOFF OPEN tag_bank (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail setup/func/SS: -0.19046 ns (at least 0), b2_syndrome[39]_reg/QN to b3_oldest[10]_reg/D;
     115 of 10710 endpoints miss, by 6.696 ns in all
   fail slew/func/SS: 53 pins over; worst _31456_/B 0.5626 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst wire7901/Y 23.96 fF (at most 23.04)

DRC (on 51 of the die's 255 windows, as the command samples them), LVS,
equivalence, RTL, gate-level simulation, crossings, IR drop (0.22% and 0.17%),
power, routing, mutants (27 of 30), coverage and the outline goal
(22,734 um2) pass. The routing row of R12's abutment violation was removed,
since nothing fails under it. Hold passes at every corner (+5.7 ps at FF).

``signoff run signoff/tag_bank.toml --release`` on the same bank, where
nothing may stand open, gives the same picture with the record now compared:

.. code-block:: text

   SIGNOFF FAIL tag_bank (not signed off): 27 passed; failed: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

The release run was not made at the slice, which is not signed off either.

Slice
-----

The slice's run was split so that it could finish in the session: the function
checks (lock, design, bench, coverage, mutants) in one run, the decks (DRC and
LVS) in a second, started once the GDS was written, and every other check in a
third, each with ``--record``.

The function run passed lock, design, bench (17 runs), coverage and mutants
(29 of 30, 16 of 20 in control). The decks run passed LVS (7 of 7; the kit has
no LVS deck, so the command traced metal and vias to the cells' pins) and DRC
on 525 of the die's 2,622 windows, which the command draws by seed; it then
stopped at the record check, since DRC and LVS give no figure to record. The
third run:

.. code-block:: text

   PASS  size, structure, design, gatesim (24 of 24), placement, crossings (18 of 18),
         grid, macros, parasitics, corners, power, constrained, exceptions, sdc
   FAIL  equiv, rtl: only because the pending rows of the banks' scan inputs were
         still listed; both compare every macro input equal, and the rows are gone
   OPEN  slack: setup/func/SS -0.089706 ns, rsp_ready to rsp_addr[22]_reg/D; 56 of 6900
         endpoints miss; output_setup/func/SS -0.024122 ns, g_bank[3].u_bank/scan_out[0]
         to scan_out[12]; hold/func/FF -0.027307 ns, scan_in[26] to
         u_egress.entries[3][70]_reg/SI, 4 of 6881 endpoints miss
   OPEN  electrical: slew/func/SS 396 pins over; worst place10110/A 0.4957 ns
   FAIL  clocks: slew/func/TT 215.99 ps (at most 60), u_injection.request_sync_reg/CLK;
         port_skew/func/SS/clk 0.068619 ns (at most 0.04545), 6 of 850 port registers

The slice's clock slew comes from a nine-pin leaf net of the south strip that
the tree builder's long-wire repair drives through ``wire13323``. Repair after
the tree no longer touches clock nets, so nothing mends it; it now stands in
``signoff/pending`` as ``llc_slice:clocks``. The sign-off figures differ from
the final stage's own report (-129.6 ps setup, -18.9 ps hold at FF), which
times the functional constraints with the test controls left free.

IR drop on the MBIST window, with the bump feed points generated from the
final database's straps:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 4173 s
   fail drop/VDD: 2.6087 % (at most 2), 16.4 mV at g_bank[5].u_bank (258.528, 289.477)
   fail drop/VSS: 3.1352 % (at most 2), 19.8 mV at g_bank[7].u_bank (603.072, 289.468)

The denser grid of R17 is not built, so the drop stays near the first pass's.

The rest of the third run: routing passes (6 of 6), levels stays open because
the bank's run is open, and the outline goal passes (255,542 um2, at most
262,000). The goals check errored on the three bench goals, since their
figures come from the function run, where the bench measured 1,000 and 500
lookups per 1,000 cycles and 5,226 MBIST cycles, each within its bar.

.. code-block:: text

   SIGNOFF FAIL llc_slice (not signed off): 16 passed; failed: equiv, rtl, clocks, goals;
   open: ir, slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults,
   record; not run: bench, coverage, mutants, drc, lvs

With the two stale pending rows gone and the clocks row added, equiv, rtl and
clocks would read as passed or open; the goals check needs the bench and the
layout in one run, which ``make signoff`` gives and this session did not.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make targets``
     - pass: bank utilization 53.1%, channels 11.99 um, SLVT 0% at both levels
   * - ``make scan-check-final``
     - pass at both levels: bank chains 1,232 to 1,233 flops, slice chains
       1,326 to 1,327 flops (0.08%), 8 bank and 6 slice lockup latches, each
       bad stitch in ``tests/cases`` fails
   * - ``make scan-shift-final``
     - pass: 4 bank and 32 slice chains; fails with an inverter added
   * - ``make mbist-netlist``
     - pass: MBIST through the TAP on the final netlists, all 56 macros pass,
       7,890 clk cycles from the IDCODE scan to the end of the status read
       (5,362 from the start bit to done); each planted fault is named on
       exactly its macro and bank; fails when a fault is expected to pass
   * - ``make flat-timing``
     - fail: setup -190.4 ps at SS in func, capture and mbist (inside the
       bank); hold -18.9 ps at FF in every mode (the slice's injection request
       synchronizer); shift at SS passes (+646.2 ps setup, +5.4 ps hold)
   * - ``make handoff``
     - pass: both levels' views, with each mode's constraints read back alone
       to the same slack

The scan check first failed on the slice's four chains through bank 3: setup
repair had swapped the two inputs of that bank's scan input gates, which the
check had read only one way round, while the shift simulation passed through
them. The check now accepts ``scan_en`` on either input, and its case with an
ungated input still fails.

What was not run
----------------

The repair stage on the routed database did not run at the slice (R18), so
the slice's hold at FF and its setup were not repaired after routing.
``make signoff`` as a whole was not run from a clean checkout: its stages ran
as ``make bank-views``, ``make top-final top-gds`` (stopped before the slice's
repair stage), and the sign-off and own checks above, from the same commit's
flow files.
