First sign-off of both levels, and RTL freeze
=============================================

The routed bank of R12 and the routed slice of R13 went through the sign-off
command and the project's own checks. Every mode was timed at both levels. The
runs fail, as a first pass was expected to, and they point to one RTL change,
which is now made, and the RTL is frozen.

Slice sign-off
--------------

``signoff run signoff/llc_slice.toml --record`` ran on the slice of R13 at
commit 30f3852, on eight threads. After an hour it had judged the checks below
and was still working through the DRC of the merged GDS, 281 of its 621
windows, and the routing check. The routing, DRC, clock, constraint and
exception checks, the levels check and the record are therefore not judged,
and ``runs/signoff.csv`` has no row for the slice yet.

.. code-block:: text

   PASS  size, design, bench (16 of 16), coverage, gatesim (22 of 22), placement,
         mutants (2 of 2), grid, power, parasitics, corners, macros
   FAIL  structure    unread_input: 23 unread inputs
   FAIL  equiv        macros: 32 of 784 macro inputs differ from the synthesised netlist: g_bank[7].u_bank/scan_in[0] ...
   FAIL  rtl          macros: 32 of 784 macro inputs differ from the RTL
   FAIL  lvs          gds/cells: 8 cells differ between the GDS and the database
   FAIL  crossings    unlisted/func: 439 crossings with no [[crossing]] entry
   ERROR ir           power.sources: ['M9', 18.5, 16.8] lies on no wire of VDD
   FAIL  electrical   slew/func/SS: 90 pins over; worst link_middle_flit[273]_reg/D 0.4749 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.13309 ns, link_in_flit[287] to link_middle_flit[287]_reg/D; 275 of 6930 endpoints miss
   FAIL  slack        output_setup/func/SS: -0.038745 ns, rsp_addr[33]_reg/QN to rsp_addr[33]
   FAIL  slack        hold/func/FF: -0.04519 ns, corrected_event_reg/QN to mbist_result[27]_reg/SI; 6 of 6913 endpoints miss
   FAIL  slack        hold/shift/SS: -0.26196 ns, inject_request_reg/QN to u_injection.u_request_sync.metastable_reg/D

The configuration lists no ``[[crossing]]`` for the slice yet, and the bump
feed points that ``scripts/write_bumps.tcl`` writes lie 0.8 to 1.1 um beside
the M9 straps that the grid generator placed, so the IR check could not run.
Both stand in ``signoff/pending`` with the timing and slew misses.

Two faults came out of the run and are fixed. The slice's stream had missed
the bank's LEF, whose path the reader takes from the DEF's folder, so the four
flipped banks of the lower row sat at their unflipped origin, and LVS failed
on all eight. With an absolute path the GDS was streamed again and LVS passes
7 of 7. Twenty-three APB inputs have no load, as the register map intends, and
are now listed under ``[[allow]]``.

The bank's scan inputs at the slice differ from the RTL and from the
synthesised netlist in functional mode, because the stitch drives them from
the slice's chains after synthesis, and ``[[inserted]]`` names only ports of
the top. The equivalence and RTL checks of the macros' inputs fail on them.
Gating each bank's scan input with ``scan_en`` in the stitch would keep them
at 0 in functional mode; it is not done yet.

Flat timing
-----------

``make flat-timing`` read both final netlists with their extracted parasitics
in ``sta``, one mode and corner a session.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - ``func``
     - -460.2
     - -35.8
     - -1.6
     - -45.2
   * - ``shift``
     - +609.0
     - -262.0
     - +765.2
     - -193.5
   * - ``capture``
     - -460.2
     - -35.8
     - -1.6
     - -45.2
   * - ``mbist``
     - -460.2
     - -35.8
     - -1.6
     - -45.2

Setup at SS is the bank's own B2 path, and hold is the slice's own scan path
of R13. In ``shift`` the worst hold runs from the ``pclk`` register
``inject_request_reg``, clocked at 149 ps, into the ``clk`` synchronizer
``u_injection.u_request_sync.metastable_reg``, clocked at 488 ps, since the
slice's ``clk`` tree is balanced to the banks and ``pclk``'s is not. Whether
the shift mode's constraints should keep that crossing's hold check was not
settled, and the miss stays open.

``make targets`` on the final databases passes the channels (11.99 um) and the
SLVT share (0% at both levels) and fails the bank's utilization, 56.9%
against 53%. ``make scan-check`` and ``make scan-shift`` pass on the stitched
placements of both levels that the routed databases grew from.

RTL freeze
----------

The bank's misses come from review item L3. B2 now reduces each tag column's
six ways inside the column, and only the column results cross: hit, lowest hit
way, oldest good way, and for each age whether a good way has reached it. The
west column wins a hit and an age tie, so the hit way and the victim are
unchanged. A Yosys proof shows the new lookup equal to the old, and the bench
passes unchanged. The bank's scan outputs now count their budget to the
falling edge, as the slice's do. With these, the RTL is frozen at commit
75864b8, and CI runs the coverage check from then on.

The frozen bank was routed to GDS in a scratch build on four threads with the
committed flow. It is not yet in a whole run, and the slice has not been built
on it.

.. list-table::
   :header-rows: 1

   * - Bank
     - Before freeze (R12)
     - Frozen RTL
   * - Cells after synthesis
     - 26,984
     - 26,701
   * - Setup at SS after the tree (ps)
     - -71.5
     - +0.4
   * - Setup at SS at global route, before and after repair (ps)
     - -575.4, -473.3
     - -238.7, -110.4
   * - Detailed-route violations left
     - 1
     - 1
   * - Final setup at SS / FF (ps)
     - -460.2 / +16.2
     - -121.2 / +83.8
   * - Final hold at SS / FF (ps)
     - +21.9 / +2.5
     - +15.8 / -1.9
   * - Utilization
     - 57%
     - 57%

The frozen bank's worst path now runs from ``b2_tag[15]_reg`` on the east
side across the bank to the west column's reduction, about 290 ps of
repeaters and wire and 590 ps of logic, into ``b3_hit_way[8]_reg``. Repair at
global route still reads about +0.4 ps on the read-back parasitics and loses
it when the design is routed again. Hold misses by 1.9 ps at FF on the input
``req_set[1]``, whose register is clocked 16 ps after the mean arrival.

What failed or went unchecked
-----------------------------

No repair has run on either routed database, so setup, hold and slew stay
open at both levels. The bank's outline was not reset for 53% utilization,
and the age and history macros still abut. The frozen RTL has no sign-off run
of its own beyond CI's function checks.
