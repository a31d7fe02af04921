Both levels rebuilt from the committed flow, with the denser slice grid
=====================================================================

The build folders of R20 and R22 were lost with the machine that held them.
This run rebuilds both levels from an empty build folder with ``make`` on
commit 3c50cb8, the bank with ``make bank-views`` at ten threads and the slice
with ``make top-gds signoff/llc_slice.bumps.toml`` at ten threads with
``SETUP_FLOOR`` lowered. It shows what the committed flow reproduces, and
puts the slice's denser grid of R21 into the flow.

Bank
----

Synthesis gave 26,913 cells (3,626 um2), as in R16, and the stages up to the
detailed route repeated R16's figures exactly:

.. code-block:: text

   6_1_global_route_unrepaired SS   -566.5  -100975.8   27.8     0.0
   6_1_global_route            SS   -480.8   -46458.3   23.4     0.0
   6_1_global_route            FF    -50.7     -574.0  -17.2  -905.9

The detailed route took 56 minutes at ten threads (peak 20.9 GB) and ended
with no violation. The repair stage on the routed database has changed since
R20: it reads the constraints again on the extracted parasitics, and routes
again the nets of every cell that abuts a changed one. Its two rounds:

.. code-block:: text

   6_3_eco_round1_read     SS   -409.9   -31139.5   25.5     0.0
   6_3_eco_round1_read     FF    -13.9      -13.9   -8.5   -29.7
   ECO: 129 cells added, 13 resized or moved, 0 removed, 304 nets to route again
   ECO: 551 nets to route again with those of 96 abutting cells
   6_3_eco_round1          SS   -188.9    -6871.4   25.4     0.0
   6_3_eco_round1          FF     79.8        0.0    6.0     0.0
   ECO: 10 cells added, 2 resized or moved, 0 removed, 35 nets to route again
   ECO: 61 nets to route again with those of 11 abutting cells
   6_3_eco                 SS   -170.2    -4911.6   25.4     0.0
   6_3_eco                 FF     80.2        0.0    7.9     0.0

Each round's detailed route took about 24 minutes (peak 16.8 GB), against 13
in R20, because it routes the abutting cells' nets as well, and each ended
with no violation. 47 pins exceed the slew limit at SS (worst 561 ps at
``_31456_/B``), as in R20.

.. list-table::
   :header-rows: 1

   * - Bank, extracted
     - R20
     - This run
   * - Setup at SS after the first round (ps)
     - -190.5
     - -188.9
   * - Setup at SS, final (ps)
     - -168.4
     - -170.2
   * - Setup TNS, final (ns)
     - -5.0
     - -4.9
   * - Hold at FF, final (ps)
     - +7.9
     - +7.9
   * - Pins over the slew limit at SS
     - 47
     - 47

The committed flow reproduces the bank within 2 ps. The difference comes from
the repair stage's changes, not from the stages before it.

``signoff run signoff/tag_bank.toml -j 4 --record`` on the final bank took
41 minutes beside the slice's build:

.. code-block:: text

   OPEN  electrical   12 of 25 items passed, 1397 s
   OPEN  slack        69 of 72 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 2175 s
   PASS  mutants      2 of 2 items passed, 2429 s
   SIGNOFF OPEN tag_bank (not signed off): 26 passed; open: slack, electrical

Setup misses by 170.2 ps on 63 endpoints, from ``b2_syndrome[39]_reg`` to
``b3_oldest[10]_reg`` in the functional, capture and MBIST modes, and the
electrical check finds the same 47 slew pins and ``scan_out[1]`` without a
port buffer. ``runs/signoff.csv`` holds its figures.

Slice grid
----------

The slice's grid stage now builds the grid of R21: M7 pairs every 5.4 um, five
M6 pairs 1.35 um apart across each bank's M5 supply pins around their middle,
in a macro grid of its own that takes the place of the slice's M6 straps over
the bank, and the M8 and M9 pairs centred on the bump rows and columns. The
stage gave the layer areas of R21's trial exactly (M6 9,818 um2, M7
50,659 um2, M8 152,388 um2), with the middle pair's centre at y = 105.73 um in
the south-west bank. ``make top-ir``, with each bank at the specification's
macro figures and its placed logic:

.. code-block:: text

   Net    Worst_mV Average_mV     Drop    Share
   VDD        6.36       0.94    1.01%     2.0% within
   VSS        6.39       0.84    1.01%     2.0% within

The previous grid read 1.38% and 1.49% at the same stage (R21).

Slice
-----

The slice was built on the bank views of this run. Its tree stage mended more
slow clock nets than in R22, and the global route met the grid's M6 and M7
tracks of R21 with no overflow:

.. code-block:: text

   Slow clock nets: 12 repeated, 5 with registers given a buffer, 0 leaf drivers moved
   4_3_cts          SS    -89.0    -973.5   30.1     0.0
   4_3_cts          FF     96.0       0.0    9.2     0.0
   5_1_global_route SS   -114.7   -4768.2   26.2     0.0
   5_1_global_route FF     59.3       0.0    5.5     0.0
   M6             3031658        161426            5.32%             0 /  0 /  0
   M7             4193364         29053            0.69%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Slice, stage
     - R22 setup at SS (ps)
     - This run (ps)
   * - clock tree
     - -77.8 (TNS -0.9 ns)
     - -89.0 (TNS -1.0 ns)
   * - global route, repaired
     - -117.0 (TNS -2.8 ns)
     - -114.7 (TNS -4.8 ns)
   * - hold at FF after global route
     - -0.6
     - +5.5

The detailed route's first pass took 30 minutes at ten threads and left 4,797
violations, against 4,899 in R22.
