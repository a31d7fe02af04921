Denser slice power grid
=======================

The slice missed its 2.0% share of the IR drop at sign-off on the final
database of R18 (2.61% on VDD, 3.14% on VSS, R19). This run builds the grid
that R17 proposed under Fix and measures it on the floorplan, the bumps of
the specification's checkerboard, and the first global route. The slice was
built on the bank views of R16 from its synthesis netlist, with three threads,
and the current grid was built on the same floorplan beside it.

Grid
----

The trial's copy of ``flow/llc_slice.pdn.tcl`` centres the M8 and M9 pairs on
the bump rows and columns, puts an M7 pair every 5.4 um, and crosses each bank's M5 supply
pins with five M6 pairs 1.35 um apart around their middle. The bank grid's M6
straps take the place of the slice's M6 straps over the bank, which remain
over the slice's own rows. pdngen puts the middle pair's centre at
y = 105.73 um in the south-west bank, 0.14 um below the pins' middle. The vias
keep the cut pitches that the kit's deck needs: 0.34 by 0.08 um from M6 to M7,
in the bank grid too, and 0.114 um from M8 to M9. The M8 and M9 offsets no longer take off the core's margin of 1.08 um, so
the pair under the first bump column now stands at 17.38 to 22.58 um, centred
on x = 20 um, where it stood at 16.3 to 21.5 um before.

.. list-table::
   :header-rows: 1

   * - Layer, both rails
     - Current grid
     - New grid
   * - M6 straps
     - 26,820 um2 (10.5% of the die)
     - 9,818 um2 (3.8%)
   * - M7 straps
     - 25,451 um2 (10.0%)
     - 50,659 um2 (19.8%)
   * - M8 straps
     - 153,104 um2 (59.9%)
     - 152,388 um2 (59.6%)
   * - M5 to M6 cuts
     - 52,336
     - 14,104
   * - M6 to M7 cuts
     - 52,224
     - 41,088
   * - M7 to M8 cuts
     - 1,304,037
     - 2,585,856
   * - Feed points, VDD / VSS
     - 409 / 196
     - 409 / 411

The feed points are those of ``scripts/write_bumps.tcl`` on each grid: 49
bumps a rail, each feeding its rail's M9 straps where they cross its M8
straps under its 16 um footprint. On the current grid a VSS bump covered two
straps of its rail on each layer; on the new grid every bump covers three.

Drop
----

``make top-ir`` on the new grid, with each bank at the specification's macro
figures and its placed logic (31.6 mW):

.. code-block:: text

   Net    Worst_mV Average_mV     Drop    Share
   VDD        6.34       0.94    1.01%     2.0% within
   VSS        6.37       0.84    1.01%     2.0% within

The same stage on the current grid read 8.70 mV (1.38%) and 9.36 mV (1.49%).

The grid-only analysis of R17 charges each bank its MBIST power and its share
of the slice's logic (61.1 mW, 489 mW in all) and feeds each rail at the
feed points above. On the current grid it reads 0.4 mV above sign-off on the
final database.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
   * - current, sign-off on the final database (R19)
     - 16.4 (2.61%)
     - 19.8 (3.14%)
   * - current, grid-only
     - 16.8 (2.67%)
     - 20.2 (3.21%)
   * - new, grid-only
     - 11.4 (1.81%)
     - 12.0 (1.90%)

The worst drop stays at the banks' pins, now 9.8 to 11.4 mV on VDD and 11.1 to
12.0 mV on VSS across the eight banks, against 15.1 to 16.8 and 19.0 to 20.2
before. Both rails come within the 2.0% share, VSS by 0.6 mV. R17's estimate
of 1.44% and 1.62% was taken on the bump grid with 98 VDD and 91 VSS bumps;
the checkerboard's 49 bumps a rail give up about 2 mV of it.

Routing
-------

Placement does not see the straps above M5, so global placement, placement,
scan stitching and the clock tree came out the same on both grids (the tree
stage read -81.4 ps setup and +24.4 ps hold at SS, as in R18). The first
global route of ``flow/llc_slice.global_route.tcl``, stopped after its
congestion report and before repair, then ran on each grid:

.. list-table::
   :header-rows: 1

   * - Layer
     - Current grid, resource / usage
     - New grid, resource / usage
   * - M2
     - 1,382,140 / 22.09%
     - 1,382,140 / 22.10%
   * - M3
     - 2,426,687 / 5.77%
     - 2,426,687 / 5.72%
   * - M4
     - 2,022,367 / 18.93%
     - 2,022,367 / 18.52%
   * - M5
     - 1,971,350 / 2.58%
     - 1,971,350 / 2.47%
   * - M6
     - 2,734,057 / 5.54%
     - 3,031,658 / 5.27%
   * - M7
     - 4,802,683 / 0.66%
     - 4,193,364 / 0.82%
   * - Overflow
     - 0
     - 0
   * - Wire
     - 649,314 um
     - 649,467 um

The current grid's figures are those of R18's first global route. The new
grid gives M6 11% more tracks, since only five pairs cross each bank, and
takes 13% of M7's. M6 is 5.3% used and M7 0.8%, and neither grid's route has
any overflow.

Vias
----

The supply vias' cuts of both grids were taken from the databases and
checked for the spacing rules of the kit's deck (V4 and V5 33 nm, V6 and V7
45 nm, V8 57 nm). Neither grid has a pair of cuts closer than these, and the
same check finds a pair of V6 cuts 34 nm apart, as pdngen's default array puts
them. The kit's whole deck then ran on the M6 to M9 straps and the V6 to V8
cuts of each grid in a window of 185 by 190 um round the south-west bank, its
channel and part of the south strip and the spine:

.. list-table::
   :header-rows: 1

   * - Rule
     - Current grid
     - New grid
   * - V6.M7.AUX.2
     - 7,140
     - 6,096
   * - V7.M8.AUX.2
     - 167,076
     - 334,152
   * - M8.S.8
     - 27
     - 27
   * - M9.S.8
     - 27
     - 27
   * - Every other rule
     - 0
     - 0

The new grid breaks no rule that the current grid, which passed sign-off's DRC
in R19, does not break as well. The M7 to M8 markers double with the M7
straps. The whole deck over the whole grid took more than 10 GB and was
stopped, since the machine's memory was shared with two routing runs.

Not run
-------

* The grid is not in the flow of this repository. The slice of R22 was built
  on the current grid, because its build had started when these figures came
  in.

* Detailed routing, the repair stages, the final database, GDS and every
  sign-off check of the new grid, so its drop at sign-off and its DRC over
  the whole slice are not measured. The grid-only figures stand for them.
* The global-route stage's repair and second route. The first route stopped
  after its congestion report.
* ``signoff run --early``, since it judges constraints and taps, and the
  change touches neither.
* ``signoff/llc_slice.bumps.toml`` and ``doc/generated/integration_power.rst``
  still describe the final database of R18. ``make top-final`` and
  ``make doc-tables`` write them again from the next final database.
