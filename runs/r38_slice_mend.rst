Slice of the mended RTL: finish, final stage and a reset crossing
=================================================================

This run continues R37's slice of the mended RTL on R37's bank, from the
finish stage's second round.

Finish and final stage
----------------------

The second finish round ran at ten threads with the stage's commands and was
taken into the build under make's stamp. It hung one more clock buffer higher
(``clkbuf_5_23__f_clk_regs``, 21 port registers at +37.8 to +41.1 ps),
buffered 6 nets over the slew limit, resized 16 cells, added 12 hold buffers
and routed 90 nets again. Its detailed route went from 801 violations after
the first pass to none. ``make THREADS=10 top-final top-gds`` then wrote the
final database, the SPEF and the GDS. The bump feed points came out as
committed.

.. code-block:: text

   Stage          Corner   Setup_ps    Setup_TNS    Hold_ps     Hold_TNS
   5_4_finish_1   SS          -21.9        -56.4        9.0          0.0
   5_4_finish     SS           13.1          0.0       23.7          0.0
   5_4_finish     FF          184.8          0.0        7.1          0.0
   6_final        SS           13.1          0.0       23.7          0.0
   6_final        FF          184.8          0.0        7.1          0.0

Cause of the crossing miss
--------------------------

A whole sign-off run of the final slice (``signoff run signoff/llc_slice.toml
-j 8 --record``) passed bench, coverage, gatesim, mutants, placement, grid,
power, LVS and macros, and failed crossings. It was stopped after macros.

.. code-block:: text

   FAIL  crossings    17 of 19 items passed, 571 s
       fail unlisted/func: 594 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_training.count[9]_reg (clk)

The mend added ``rst_n`` to ``req_ready``'s AND with the synchronized main
reset. Synthesis then shared one OAI21 of the synchronizer's second stage,
``scan_mode`` and ``rst_n`` between ``req_ready`` and the bypass mux of the
main reset, an OA21 of the second stage's QN and ``scan_mode``. With
``scan_mode`` low, the OA21's A pins mask that input in logic, but in
structure ``rst_n`` passes the OAI21 and reaches every register that the main
reset clears.

The new mend stage (``flow/llc_slice.mend.tcl``, ``make top-mend``) finds that
structure on the finished database, checks it, and feeds the mux's B pin from
a new NAND2 of ``scan_mode`` and ``rst_n``, which ``scan_mode`` low holds at 1.
The mux still gives the second stage with ``scan_mode`` low and ``rst_n`` with
it high. The buffer that fed the B pin alone goes.

Cause of the flat timing miss
-----------------------------

``make flat-timing`` on the final slice read -0.3 ps at SS in func, capture
and mbist on one endpoint, and passed at FF in every mode and in shift.

.. code-block:: text

   flat     req_addr[21] to dispatch_addr[21]_reg   input delay from 579.5 ps   -0.3 ps
   slice    req_addr[21] to dispatch_addr[21]_reg   input delay from 562.9 ps  +16.4 ps

The port budgets count from the mean clock arrival, and flat timing takes
that mean over the banks' registers too, which lie about 17 ps later. The mend
stage swaps the RVT cells on the input paths with less than 30 ps of setup at
SS to LVT, which keeps their footprint and wires, and leaves alone those on a
path with less than 15 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6_final
     - Mend stage, before its route
   * - Setup at SS (ps)
     - +13.1
     - +19.1
   * - Hold at FF (ps)
     - +7.1
     - +2.6
   * - Cells swapped to LVT
     - 0
     - 79

What failed or went unchecked
-----------------------------

* The mend stage's detailed route was stopped, so the stage has not completed
  a run, and no final slice with it exists. Its hold at FF fell from +7.1 to
  +2.6 ps before routing although the stage skips cells on paths under 15 ps
  of hold. Read the hold paths before the next run.
* The slice of the mended RTL is not signed off. Flat timing, the scan shift
  on the final netlists and ``make mbist-netlist`` have not run on it.
  ``make scan-check-final`` and ``make targets`` passed on the final
  databases before the mend stage.
* The lookup window's power at the slice was tried with the bank's macro
  report pointed at a bank run of power and IR alone. Sign-off charged the
  banks nothing (the slice's own cells 14.37 mW, drop 1.21%), so that trial
  is no comparison, and the configuration was left unchanged.
