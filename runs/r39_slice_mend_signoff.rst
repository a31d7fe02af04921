Slice of the mended RTL: mend stage and sign-off
=================================================

This run takes R38's finished slice of the mended RTL, on R37's bank, through
the mend stage, the final stage and a whole sign-off run, and compares the
slice's power on full-rate lookups with MBIST.

Mend stage
----------

In R38 the stage's hold filter let through cells on paths with under 15 ps of
hold at FF, and hold fell from +7.1 to +2.6 ps before routing. A run of the
stage to its end, with the final stage after it, confirmed the cause: hold at
FF read +1.6 ps on ``rsp_ready`` to ``rsp_error[14]_reg``, through
``hold12616``, a hold buffer that the stage had swapped to LVT.

.. code-block:: text

   rsp_ready (in)                          2.2  314.1
   input10945/Y (BUFx12f_ASAP7_75t_L)      9.9  323.9
   rebuffer12523/Y (BUFx3_ASAP7_75t_L)    12.8  336.7
   hold12616/Y (BUFx2_ASAP7_75t_L)        13.5  350.3
   ...
   slack (MET)                                    1.6

``find_timing_paths`` gives a path's slack in the user's unit already, and
the stage converted it once more, so every slack read as 10^12 ps or more and
no cell was kept. The stage now reads the slack as it comes, and after the
swaps it checks each swapped cell again and undoes those whose paths have
under 15 ps of hold at FF, since a swap also speeds up the paths through its
neighbours. It then kept ``input10945``, ``rebuffer12523`` and ``hold12616``
(+7.1 ps of hold each) and swapped 77 cells to LVT (17 OAI22x1, 17 BUFx10,
14 AO21x1, 10 AO21x2, 10 BUFx2, 5 BUFx3, 4 BUFx6f). No swap had to be undone.

``make THREADS=10 top-mend top-final top-gds`` rebuilt the main reset's bypass
as in R38, swapped the cells and routed the edited nets, from 692 violations
after the first pass to 60, 49 and none, in 35 minutes.

.. code-block:: text

   Stage           Corner   Setup_ps    Setup_TNS    Hold_ps     Hold_TNS
   5_5_mend_read   SS           13.1          0.0       23.7          0.0
   5_5_mend_read   FF          184.8          0.0        7.1          0.0
   5_5_mend_edited SS           19.1          0.0       23.7          0.0
   5_5_mend_edited FF          184.8          0.0        7.1          0.0
   6_final         SS           18.9          0.0       23.4          0.0
   6_final         FF          184.6          0.0        6.1          0.0

Flat timing
-----------

``make flat-timing`` passed in every mode at SS and FF. The worst setup
endpoint is now ``dispatch_addr[20]_reg`` at +5.4 ps, an input path, and
``req_addr[21]``, which R38 missed by 0.3 ps, passes.

.. code-block:: text

   FLAT TIMING PASS: func at SS, setup 5.4 ps, hold 25.2 ps, 0 slew and 0 load misses
   FLAT TIMING PASS: shift at SS, setup 627.7 ps, hold 25.2 ps, 0 slew and 0 load misses
   FLAT TIMING PASS: capture at SS, setup 5.4 ps, hold 25.2 ps, 0 slew and 0 load misses
   FLAT TIMING PASS: mbist at SS, setup 5.4 ps, hold 25.2 ps, 0 slew and 0 load misses
   FLAT TIMING PASS: func at FF, setup 159.2 ps, hold 6.8 ps, 0 slew and 0 load misses

Shift, capture and mbist at FF read the same hold, +6.8 ps.

Power on lookups against MBIST
------------------------------

``signoff/llc_slice.lookups.toml`` is the slice's configuration with each bank
charged 57.74 mW, the bank's power at one lookup every 8 cycles (R37), in
place of its own run's MBIST figure. Run on power and IR alone over the
``distinct`` window, in which the slice takes one lookup a cycle to the eight
banks in turn:

.. code-block:: sh

   signoff run signoff/llc_slice.lookups.toml --only power,ir -j 2 \
     -D power_run=test=workload -D power_from=distinct_start_ns -D power_to=distinct_end_ns \
     --out /var/cache/duduk/power/slice_lookups

The macros' figures rest on the typical-only SRAM views, so all of these are
estimates.

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Power (mW)
     - Banks (mW)
     - Slice's own cells (mW)
     - Drop VDD
     - Drop VSS
   * - Lookups, one a cycle to distinct banks
     - 288.0 to 1561.1
     - 476.29
     - 461.92
     - 14.37
     - 1.711%
     - 1.798%
   * - MBIST on every macro
     - 5573.7 to 10324.1
     - 490.1
     - 477.84
     - 12.28
     - 1.77%
     - 1.86%

MBIST stays the heavier workload at the slice, so its configuration keeps it.
The slice's own cells draw 2.1 mW less under MBIST than under lookups, and the
banks 15.9 mW more. MBIST draws 2.9% more in all, and its drop of 1.86% on VSS
leaves 0.14 points of the slice's 2.0%.

Port skew of the reset synchronizer
-----------------------------------

The first whole sign-off run of the mended final slice (``signoff run
signoff/llc_slice.toml -j 8 --record``, 88 minutes) passed crossings, 19 of 19,
and every other group but clocks.

.. code-block:: text

   PASS  crossings    19 of 19 items passed, 1624 s
   FAIL  clocks       38 of 44 items passed, 4431 s
       fail port_skew/func/SS/clk: 0.055921 ns (at most 0.04545), u_main_reset.stages[1]_reg/CLK at 0.4721, mean 0.528; 2 of 850 port registers over
       fail port_skew/func/TT/clk: 0.04608 ns (at most 0.04545), u_main_reset.stages[1]_reg/CLK at 0.3578, mean 0.4039; 2 of 850 port registers over
       fail port_skew/capture/SS/clk: 0.055659 ns (at most 0.04545), u_main_reset.stages[0]_reg/CLK at 0.4724, mean 0.528; 1 of 849 port registers over
   SIGNOFF FAIL llc_slice (not signed off): 28 passed; failed: clocks

Since the RTL mend, the synchronizer's second stage drives ``req_ready``
through logic, so both stages count as port registers of ``clk``. The clock
tree stage had placed them on a branch of their own with two event
registers, ``port_delay_0``, ``port_delay_1`` and ``clock_isolate_1``, which
reached them about 56 ps before the port registers' mean arrival at SS. The
new skew stage (``flow/llc_slice.skew.tcl``, ``make top-skew``, between the
mend and final stages) extracts the mended database, walks up from the second
stage's clock pin to the first buffer with more than one load, and swaps the
three buffers on the way from LVT to RVT. That keeps their footprint and
wires, so it needs no routing.

.. code-block:: text

   Skew: before u_main_reset.stages\[1\]_reg/CLK latest arrival 502.8 ps
   Skew: clock_isolate_1 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, 4 loads
   Skew: port_delay_1 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, 1 loads
   Skew: port_delay_0 from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, 1 loads
   Skew: after u_main_reset.stages\[1\]_reg/CLK latest arrival 525.4 ps

The worst slack did not change: 6_final reads +18.9 ps of setup at SS and
+6.1 ps of hold at FF again. A sign-off run of clocks alone then passed 44 of
44 items, with the largest port skew of ``clk`` 38.9 ps at FF
(``rsp_valid_reg``) and 35.3 ps at SS, against 45.45 ps.

The second whole sign-off run failed LVS, and was stopped there.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 2506 s
       fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 248.514 189.585 um, on M2 at 405.834 191.817 um, on M2 at 334.014 202.617 um, on M2 at 334.014 203.697 um

The first version of the skew stage extracted the database to report its
timing and wrote it afterwards, and extraction drops the detailed router's
patches. The stage now writes the database right after the swaps and extracts
it only for its report.

Sign-off
--------

``signoff run signoff/llc_slice.toml -j 8 --record`` on the final slice with
the mended skew stage took 82 minutes.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1938 s
   PASS  crossings    19 of 19 items passed, 2804 s
   PASS  power        5 of 5 items passed, 3105 s
   PASS  slack        72 of 72 items passed, 3538 s
   PASS  ir           2 of 2 items passed, 3839 s
   PASS  clocks       44 of 44 items passed, 4518 s
   PASS  routing      6 of 6 items passed, 4890 s
   SIGNOFF PASS llc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R38 6_final
     - R39 6_final
   * - Setup at SS (ps)
     - +13.1
     - +18.9
   * - Hold at FF (ps)
     - +7.1
     - +6.1
   * - Flat timing, worst setup at SS (ps)
     - -0.3
     - +5.4
   * - Crossings
     - 17 of 19
     - 19 of 19
   * - Drop VDD, VSS on MBIST
     - not run
     - 1.77%, 1.86%

Own checks
----------

``make flat-timing``, ``make scan-check-final``, ``make targets`` and ``make
handoff`` ran on the final databases of the mended skew stage.
``make scan-shift-final`` and ``make mbist-netlist`` ran on the final
netlist of the skew stage's first version, which is the same file byte for
byte, and ``make fourstate`` on the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-check-final``
     - SCAN PASS at both levels, and every bad case fails
   * - ``make targets``
     - TARGETS PASS, SLVT 0%, slice 76.2% RVT and 23.8% LVT
   * - ``make handoff``
     - both manifests written, every mode's constraints read back
   * - ``make scan-shift-final``
     - SCAN PASS, 4 bank chains and 32 slice chains, and the inverter case fails
   * - ``make fourstate``
     - FOURSTATE PASS, 819 samples with no unknown value, and the held TAP
       reset case fails
   * - ``make mbist-netlist``
     - MBIST NETLIST PASS in 4 runs, 5,362 cycles from the start bit to done,
       each planted fault named on its macro and bank, and the case that
       expects a planted fault to pass fails

What failed or went unchecked
-----------------------------

* ``make signoff`` has still not run as a whole from a clean checkout. The
  slice's finish rounds ran in a trial folder in R37 and R38 and were taken in
  under make's stamps.
* The lookup comparison charges each bank the figure of R37's bank run on its
  ``distinct`` window by hand, in ``power.macro_mw``. The bank's own power on
  that window came from a run of power alone, with no IR.
* The mend stage is written for this synthesis result and stops with an error
  if the structure it mends differs.
