Bank rebuilt from an empty build folder
=======================================

This run rebuilds the bank with ``make THREADS=10 bank-views`` from an empty
build folder on a new machine, at the commit that holds R29's repair stage,
and then runs the bank's sign-off on it. R29's bank had been assembled from
R24's first repair round, itself run on R23's routed bank, so no bank of the
committed flow had yet been built by make from synthesis to its views in one
run.

Results
-------

Every stage read the same figures as the runs it repeats, so the flow at ten
threads gives the same bank on this machine as on the one before.

.. code-block:: text

   5_cts                   SS      0.2       0.0     25.5     0.0
   6_1_global_route        SS   -480.8  -46458.3     23.4     0.0
   6_1_global_route        FF    -50.7    -574.0    -17.2  -905.9
   6_3_eco_round1_before   SS   -409.9  -31139.5     25.5     0.0
   6_3_eco_round1          SS   -188.9   -6871.4     25.4     0.0
   6_3_eco_round2          SS      3.7       0.0     25.2     0.0
   6_3_eco_round2          FF     86.3       0.0      2.3     0.0
   6_3_eco                 SS      7.4       0.0     25.2     0.0
   6_3_eco                 FF     86.0       0.0      6.8     0.0
   6_final                 SS      7.4       0.0     25.2     0.0
   6_final                 FF     64.7       0.0      6.8     0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run
     - This run
   * - Global route, setup SS / hold FF (ps)
     - -480.8 / -17.2 (R23)
     - -480.8 / -17.2
   * - Routed and extracted before repair, setup SS (ps)
     - -409.9 (R23)
     - -409.9
   * - First repair round, setup SS (ps)
     - -188.9 (R24)
     - -188.9
   * - Second repair round, setup SS / hold FF (ps)
     - +3.7 / +2.3 (R29)
     - +3.7 / +2.3
   * - Final, setup SS / hold FF (ps)
     - +7.4 / +6.8 (R29)
     - +7.4 / +6.8

Synthesis to global route took 34 minutes, the detailed route 41, and the
three repair rounds with the final stage, the GDS and the views two hours, most
of it in the rounds' incremental detailed routes. R29 had noted that its
rounds 2 and 3 ran at fourteen threads in one trial; at ten threads they route
to the same figures here.

The project's own checks on the final bank pass: the scan check (four chains
of 1,232 to 1,233 flops, eight lockup latches, 0.08% apart), the shift
simulation of its four chains on the final netlist, and the bank's part of
``make targets`` (53.2% utilization, no SLVT cell).

Sign-off
--------

``signoff run signoff/tag_bank.toml -j 6 --record`` on the final bank took 34
minutes beside the slice's stages:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 1272 s
   PASS  slack        72 of 72 items passed, 1276 s
   PASS  drc          3 of 3 items passed, 1833 s
   PASS  mutants      2 of 2 items passed, 2018 s
   SIGNOFF PASS tag_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off reads setup at +7.4 ps and hold at +6.8 ps, as the final stage does,
and its figures equal R29's.

What failed or went unchecked
-----------------------------

The slice was started on this bank's views with make at six threads and had
reached its clock tree stage when this state of the repository was written, so
its detailed route, repair stage, sign-off and the flat timing of this bank
under it have not run. The four-state simulation ran in CI only. The cause of the slice's worse hold at global
route in R31 has not been looked into.
