Sign-off IR drop of both levels
===============================

The slice's IR check could not run in R14, because the bump feed points lay
beside the M9 straps. ``scripts/write_bumps.tcl`` now reads the M9 and M8
straps of the final database and puts each bump's feeds where the M9 straps of
its rail cross the M8 straps of its rail under the bump's 16 um footprint. The
bumps alternate on one 50 um grid from (20, 24.8) um, 49 of each rail, as the
specification's section Power grid gives them. The generator writes nothing
and fails when a bump finds no strap of its rail, and it does so on
``tests/cases/bumps_sparse_straps.tcl``, which keeps one M9 strap of each rail
in eight, halfway between the bump columns:

.. code-block:: text

   VSS has 49 bumps and 0 feed points
   98 bumps find no strap of their rail, /tmp/bumps_case2.toml is not written

Both levels ran ``signoff run --only power,ir`` on the first routed databases
of R12 and R13.

Workload
--------

The bench now prints the window of each workload: the lookups from the first
request to the last result, and MBIST from the start bit to the capture of
done. Power was measured on both windows at both levels, the slice with each
bank at its own run's power on the same window.

.. list-table::
   :header-rows: 1

   * - Level
     - Lookups, 287 to 3029 ns
     - MBIST, 5574 to 10324 ns
   * - ``tag_bank``
     - 57.15 mW
     - 59.50 mW
   * - ``llc_slice``
     - 471.7 mW
     - 489.2 mW

MBIST is the heavier workload at both levels, and both configurations now take
power and IR drop on its window. Bank 0, whose power counts for all eight
banks, gets no lookups in the second half of the lookup run, so the lookups'
figures are low for banks that do.

Results
-------

.. code-block:: text

   tag_bank
   PASS  ir           2 of 2 items passed, 837 s
   drop/VDD: 0.21524 % (at most 0.4), 1.36 mV at u_predictor.u_sram.u_macro (155.12, 114.528)
   drop/VSS: 0.16984 % (at most 0.4), 1.07 mV at u_predictor.u_sram.u_macro (155.12, 114.144)

   llc_slice
   fail drop/VDD: 2.2711 % (at most 2), 14.3 mV at g_bank[3].u_bank (603.264, 101.15)
   fail drop/VSS: 2.7138 % (at most 2), 17.1 mV at g_bank[7].u_bank (603.072, 273.945)
   note: static, with ideal supplies: VDD at the 820 points of power.sources; VSS at the 338 points of power.sources

The lines above come from a first version of the generator that put the VSS
bumps on a second grid, offset by 25 um in x and y (98 VDD and 91 VSS bumps),
as the plan first had them before review item S4. On the specification's
checkerboard of 49 bumps a rail, the slice drops 2.62% on VDD and 3.20% on
VSS. The bank passes, and the slice misses its 2.0% share on both rails with
either grid.

Cause
-----

All eight banks drop between 14 and 17 mV, so the miss is not an edge of the
grid. The analysis feeds each bank's whole current into its M5 pins at their
middle, so every bank draws its 94 mA along one line, and that current leaves
through the M6 pair at the middle. Grid-only analyses of the same database, with
the resistance of one layer after another set near zero from the top down,
show where the VSS drop of bank 3 (15.5 mV) lies:

.. list-table::
   :header-rows: 1

   * - Layers
     - Drop (mV)
   * - M9, M8 and their vias
     - 2.9
   * - M7 and the M7 to M8 vias
     - 1.8
   * - M6 to M7 vias, six cuts at each crossing
     - 3.5
   * - M6 runs to the M7 straps, 10.8 um apart
     - 4.4
   * - M5 to M6 vias and the bank's M5 pins
     - 3.0

The M8 and M9 pairs also stood 1.1 um beside the bump rows and columns,
because pdngen counts their offsets from the die's edge and the script took
the core's margin off as well, so each VSS bump covered two straps of its rail
on each layer (338 feeds) where each VDD bump covered three (820).

Fix
---

A grid that centres the M8 and M9 pairs on the bump rows and columns, puts an
M7 pair every 5.4 um, and crosses each bank's pins with five M6 pairs 1.35 um
apart around their middle in place of the slice's M6 straps over the bank was
tried by grid-only IR runs on the floorplan of R13, on the offset bump grid, with every bank at 61.1 mW (its MBIST power and its share of
the slice's own logic); on the old grid this method reads about 0.5 mV above
sign-off.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - first pass, sign-off
     - 14.3 (2.27%)
     - 17.1 (2.71%)
   * - first pass, grid-only
     - 14.7
     - 17.6
   * - pairs on the bump rows and columns
     - 14.3
     - 16.0
   * - and M7 every 5.4 um
     - 10.3
     - 12.0
   * - and five M6 pairs across each bank's middle
     - 9.1 (1.44%)
     - 10.2 (1.62%)

Its M7 straps would take about 22% of M7, against 11%, and the M6 band would
free the rest of M6 over the banks. It is not in the flow: the slice's pass of
R18 had passed its placement on the present grid when these figures came in.
Neither the routing of the new grid nor its DRC nor its drop on the
checkerboard has been run.
