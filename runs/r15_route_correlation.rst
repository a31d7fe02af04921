Global route estimate against the extracted bank
=================================================

The trial build of the frozen bank read +0.4 ps of setup at SS after repair at
global route, -110.4 ps after the second global route, and -121.2 ps on the
routed and extracted database. This record compares the global route's
parasitic estimate with the extractor's on the same netlist and sets the
bank's own layer values for the estimate. Nothing was routed again. Every
figure comes from ``estimate_parasitics -global_routing`` on the trial's
``6_1_global_route.odb`` and from its extracted ``6_final`` SPEF, timed in one
session each with four threads.

Where the repair figure came from
---------------------------------

The read-back SPEF holds the estimate faithfully. Read over the clock tree's
database, it gives -228.3 ps against the router's own -238.7 ps. The
design repair that follows buffers 31 long nets for slew, and every net it
makes is timed on placement estimates, which know nothing of the route round
the macros. Setup repair therefore started at -143.3 ps and stopped at
+0.4 ps on a view that the second route does not keep. This part of the loss
is a matter of the stage's order, not of the layer values, and it stays as it
is.

Wire length and layers
----------------------

The detailed router draws 19% less wire than the global route counts and
makes no detour: no net above 20 um is routed longer than 1.2 times its global
route. It moves length from M2 onto M4 and uses 1.8 times as many vias.

.. list-table::
   :header-rows: 1

   * - Layer
     - Global route (um)
     - Detailed route (um)
     - Ratio
   * - M2
     - 95,061
     - 56,691
     - 0.60
   * - M3
     - 137,872
     - 111,696
     - 0.81
   * - M4
     - 42,100
     - 49,755
     - 1.18
   * - M5
     - 31,259
     - 31,064
     - 0.99
   * - All
     - 306,292
     - 249,207
     - 0.81

The extracted values per routed micron are 29.8, 31.3, 17.5 and 18.5 ohm on M2
to M5, as the extraction rules give them, against the platform's 46.2, 36.3,
20.3 and 19.3 ohm. Capacitance is 0.14, 0.16, 0.18 and 0.17 fF/um on average,
against the platform's 0.185, 0.154, 0.189 and 0.172, but it reaches 0.20 fF/um
on long nets in the dense lookup logic. Over all nets the estimate carries 9%
more capacitance and 15% more resistance than the extraction. On the clock it
carries 26% more capacitance, so both clock latencies read about 24 ps late
and cancel in the slack.

Paths
-----

The 50 worst routed endpoints fall into two groups. On the hit-way and hit
paths the estimate is 25 ps optimistic, because one 190 um net on M3 and M4
(``net7607``) extracts at 42.0 fF against 37.9 fF and its far end slews at
285 ps against 249 ps. On the macros' write-data paths it is up to 60 ps
pessimistic, because their long M2 and M3 nets carry the platform's
resistance over a length that the detailed router shortens. No cell differs
between the two databases.

Correction
----------

The bank's corner script now sets M2 to M5 for the estimate to values fitted
on the global route's lengths (resistance 33, 30, 24 and 19 ohm/um,
capacitance 0.195, 0.154, 0.210 and 0.172 fF/um). Placement estimates keep
``set_wire_rc`` and do not change.

.. list-table::
   :header-rows: 1

   * - Endpoint at SS
     - Estimate before (ps)
     - Estimate after (ps)
     - Routed (ps)
   * - Worst slack
     - -110.4
     - -100.8
     - -121.2
   * - ``b3_hit_way[8]_reg/D``
     - -96.6
     - -100.8
     - -121.2
   * - ``b3_hit_reg/D``
     - -76.0
     - -79.8
     - -100.9
   * - ``u_tag_array.g_macro[2].u_sram.u_macro/wd_in[62]``
     - -110.4
     - -87.0
     - -91.6
   * - ``b3_oldest[10]_reg/D``
     - -87.6
     - -86.0
     - -68.1
   * - ``history_fail_reg/D``
     - -38.9
     - -52.3
     - -54.9
   * - ``tag_b2_select_reg/D``
     - -18.1
     - -31.4
     - -33.3
   * - ``u_tag_array.g_macro[0].u_sram.u_macro/wd_in[104]``
     - -90.4
     - -74.9
     - -32.0
   * - TNS
     - -6,704.5
     - -6,126.8
     - -4,033.8

Over the 50 worst routed endpoints the error of the estimate moves from a
mean of -18.5 ps and an RMS of 33.8 ps, with 11 endpoints within 20 ps, to a
mean of -9.5 ps and an RMS of 22.2 ps, with 30 within 20 ps.

What stays open
---------------

Layer values cannot bring every endpoint within 20 ps, because the two groups
above err in opposite directions. The macros' write-data paths stay up to
43 ps pessimistic, and the worst slack reads 20 ps optimistic. The values
were fitted on this one database and have not been checked on a new route or
on the slice, whose M6 and M7 keep the platform's values.

On the next bank
----------------

The bank of R16, on the grown outline and with the fitted values, read at its
global route and after detailed routing and extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (ps)
     - Routed and extracted (ps)
   * - Setup at SS, worst
     - -480.8
     - -409.9
   * - Setup at SS, total
     - -46,458
     - -31,140
   * - Hold at FF, worst
     - -17.2
     - -8.5

The worst endpoint is the same kind in both, the history macro's write data
behind the MBIST checkerboard's buffer tree, and the estimate is 71 ps
pessimistic there, against the 20 ps that was wanted. The long nets of that
tree are routed shorter than the global route counts them, as for the write
data of the trial build. The figure at global route therefore still does not
predict the routed one within 20 ps, and the repair on the routed database
(R16) is what closes the gap.
