Bank on the frozen RTL, grown outline and repair on the routed database
========================================================================

The bank was built from synthesis to its hand-off views (``make bank-views``,
eight threads) on the RTL with each tag column's own copy of the B2 tag, in the
outline of 160.38 x 141.75 um, with the layer values of R15 for the global
route's estimate and the new repair stage on the routed database.

Outline and floorplan
---------------------

The frozen bank's cells, taps and macros covered about 11,700 um2 in the trial
build of R14, 57% of the old core. The bank grew by 35 rows, to 141.75 um, so
that the same content fills 53% of the new core, and the history macro stands
1.08 um below the age macro (1.06 um once both snap to the track grid). The
floorplan check passes at global placement (``macro_spacing: closest macros
u_age_array.u_sram.u_macro and u_sampler.u_history.u_macro, 1.06 um apart``),
and fails when the case in ``tests/cases/floorplan_abutting_macros.tcl``
abuts the two again.

B2 tag copies
-------------

Synthesis keeps the two copies apart with a keep attribute on their register
block: 26,913 cells against 26,701, and 4,929 flip-flops against 4,862. Nine
bits of the sampler's tag hash, which equal tag bits, now merge into the east
copy rather than into ``b2_tag``, and their B3 copies stay as separate flops,
which accounts for the 9 flops above the 58 of the two copies. ``make equiv``
proves the bank equal to the bank of the RTL freeze over all 50,740 matched
signals, and fails with two bits of the west copy swapped.

Global route
------------

The first global route left 17 overflowing edges at the mouth of the east tag
column, where every pin of that column leaves it, and the stage stopped. The
stage now stops only above 100, and the detailed router removed them. A second
fault showed after the antenna step: with overflow left, the router gave no
parasitics to estimate (EST-0005), so the stage now reports before it.

.. code-block:: text

   6_1_global_route_unrepaired SS   -566.5  -100975.8   27.8     0.0
   6_1_global_route_unrepaired FF   -117.7    -2676.6  -14.3   -64.3
   6_1_global_route            SS   -480.8   -46458.3   23.4     0.0
   6_1_global_route            FF    -50.7     -574.0  -17.2  -905.9
   Design area 11714 um^2 53% utilization.

Detailed route
--------------

The detailed router took 30 minutes at eight threads (peak 20.4 GB), went from
11,988 violations after its first pass to 0, and left the abutment violation of
R12 behind with the gap.

Repair on the routed database
-----------------------------

The routed bank, extracted, misses setup at SS by 409.9 ps. The worst paths
are no longer B2's hit paths but the MBIST checkerboard's write data: one
register, ``test_checker_reg``, reaches the write-data pins of all seven macros
through a buffer tree that placement built, with three wires of 190 to 280 ps
each between weak buffers. The history macro's ``wd_in[27]`` is worst, then
the age macro's write data at -386 ps, then B3's oldest-way registers at
-226 ps.

.. code-block:: text

   6_3_eco_before     SS         -409.9     -31139.5       25.5          0.0
   6_3_eco_before     FF          -13.9        -13.9       -8.5        -29.7

The repair stage then repaired on those parasitics, with the clock nets held:
slew on 39 nets (20 buffers, 5 resized), setup at SS by resizing 223 cells (131
of them to LVT, 92 upsized) and swapping pins on 22, and hold at FF with 106
buffers, 8 ps to spare. Setup repair read 0.0 ps when it stopped, but it times
the nets that it creates without wire. The first attempt left the new nets
unrouted, because the detailed router routes no net that has no guides; an
incremental global route now gives them guides. The second attempt rerouted
464 nets in 16 minutes at eight threads (peak 15.7 GB), from 1,246 violations
to none. A first trial on the trial build of R14 showed that an extraction in
the same session leaves the detailed router with several hundred thousand
violations on clean wires, so each extraction runs in a session of its own.

.. code-block:: text

   6_3_eco            SS         -190.5      -6695.8       25.4          0.0
   6_3_eco            FF           46.7          0.0        5.7          0.0
   Design area 11729 um^2 53% utilization.

A second round of the same repair, tried on a copy of the repaired database,
read -18.9 ps when setup repair stopped (104 cells resized, no buffer); it was
stopped during its detailed route to leave memory to the slice's route, and its
routed figure is not known.

.. list-table::
   :header-rows: 1

   * - Bank, extracted
     - Setup at SS (ps)
     - Setup TNS (ns)
     - Hold at FF (ps)
   * - Trial build of R14, RTL freeze
     - -121.2
     - -4.0
     - -1.9
   * - This run, routed
     - -409.9
     - -31.1
     - -8.5
   * - This run, after repair
     - -190.5
     - -6.7
     - +5.7

What is left
------------

The worst paths now run from B2's syndrome registers through the age
reduction to ``b3_oldest``: one net, driven by a BUFx12 with 45.6 fF, carries
349 ps of wire delay, because it joins the two tag columns round the macros.
Repair sizes its driver but does not split a net along its routed detour, since
it buffers along the straight line between the pins, which crosses a macro.
Behind it come the sampler's ``b2_read_range`` registers, up to -70 ps. No
failing path starts or ends at tag macro 3, whose clock still arrives late:
the worst paths from and to it have +38.9 ps of setup at SS and +14.2 ps of
hold at FF. At FF setup passes and hold is +5.7 ps. ``make targets`` reads
53.1% utilization on the final database, and no SLVT cell.

``runs/tag_bank_route.png`` shows the routed bank without its supply straps.
