Slice rebuild on R29's bank
===========================

This run rebuilds the slice with ``make top-route`` at six threads on R29's
bank views, with the clock tree and global route stages of R30. The bank's
views changed in their timing and in the extent of their obstructions, so
every slice stage from the floorplan on ran again. This record holds the
stages that had finished when this state of the repository was written: the
floorplan to global route took 45 minutes, and detailed routing was still
running.

Results
-------

.. code-block:: text

   Port registers: wire12053 hung on clknet_3_7_0_clk_regs, 47 registers from 40.1 to -23.9 ps from the mean
   Port registers: clock_repeat_13 hung on clknet_3_0_0_clk_regs, 7 registers from 88.2 to 8.3 ps from the mean
   Port registers: 22 leaves delayed, 15 raised, 67 registers moved
   4_3_cts        SS          -81.6       -813.1       18.2          0.0
   4_3_cts        FF          102.3          0.0        8.9          0.0
   [INFO RSZ-0034] Found 733 slew violations.
   [INFO RSZ-0038] Inserted 601 buffers in 416 nets.
   5_1_global_route SS         -102.2      -1517.0      -26.4        -57.0
   5_1_global_route FF           64.5          0.0      -23.7       -332.6

.. list-table::
   :header-rows: 1

   * - Figure
     - R26 (R24's bank)
     - R31 (R29's bank)
   * - Port registers over 45.5 ps after the tree, fitted clock wires
     - 32 (worst +76.2 ps)
     - 0 (worst +33.3 ps)
   * - Setup at SS after the tree (ps)
     - -84.1
     - -81.6
   * - Setup at SS at global route (ps)
     - -106.2
     - -102.2
   * - Hold at SS / FF at global route (ps)
     - -2.0 / -22.6
     - -26.4 / -23.7
   * - Global route overflow
     - 0
     - 0

The port-register figure is ``scripts/clock_wire_fit.tcl`` on the tree
stage's database with 0.03 ohm and 0.07 fF a micron of clock wire. Hold at
global route is worse than on R26 and than R30's trial (+24.0 / +3.6 ps on
R26's placement); the repair stage on the routed database repairs hold at FF,
and the cause was not looked into.

What failed or went unchecked
-----------------------------

Detailed routing, the repair stage, the final stage, the slice's sign-off and
its own checks have not run on this slice, so its routed slew, port skew and
slack are not known. The slice's sign-off figures elsewhere remain R23's.
