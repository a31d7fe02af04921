Slice on the frozen RTL and the grown banks
===========================================

The slice was built from synthesis to GDS on the views of the bank of R16, in
the outline of 690 x 370.35 um, with twelve threads. Its floorplan now places
the link's two register stages and the result output registers by hand, its
scan stage gates the banks' scan inputs with ``scan_en``, and its tree and
global-route stages hold the clock nets from repair. The repair stage on the
routed database did not run at the slice: the final stage read the detailed
route's database (``FINAL_FROM=5_2_route``), because the repair's detailed
route takes about as long as the first one at the slice and the sign-off run
had to follow in the same session. Every figure below is of that database.

Floorplan
---------

The spine follows from the bank's height: 41.85 um, so that the two rows'
middles stay 183.6 um apart, 34 pitches of the M6 straps. The floorplan placed
the link's first stage at x = 210 to 250 um and the second at x = 440 to 480 um
as blocks of 15 registers by 20 rows in the middle of the spine, and each of
the 114 result registers in the north strip under its pin:

.. code-block:: text

   Die 690.00 x 370.35 um, banks 160.38 x 141.75 um, east and west strips 6.26 um
   Placed the link_middle stage's 297 registers at 210 um
   Placed the link_out stage's 297 registers at 440 um
   Placed 114 result registers under their pins

Scan and clock tree
-------------------

The chains hold 1,326 to 1,327 flops each, with 6 lockup latches, and the gate
step put an AND gate on each of the 32 bank scan inputs. The tree stage held
392 clock nets from repair. The eight ``wire`` buffers that stand on clock
nets do not come from that repair but from the tree builder's own long-wire
repair (``-repair_clock_nets``), which buffered six long clock nets with nine
buffers; they remain.

.. code-block:: text

   4_3_cts        SS          -81.4      -2068.7       24.4          0.0
   4_3_cts        FF           97.0          0.0        8.5          0.0
   5_1_global_route SS       -155.0     -10121.3       28.1          0.0
   5_1_global_route FF         34.3          0.0        0.9          0.0

The global route had no overflow. The detailed route took 41 minutes at twelve
threads (peak 17.6 GB) and went from 4,846 violations after its first pass to
none.

Final, extracted
----------------

.. code-block:: text

   6_final        SS         -129.6      -4109.6       14.6          0.0
   6_final        FF           58.0          0.0      -18.9        -29.4
   Design area 185261 um^2 73% utilization.

.. list-table::
   :header-rows: 1

   * - Path at SS
     - First pass (R13, R14), ps
     - This run, ps
   * - West link port to the first stage
     - -133.1
     - +109.3
   * - First stage to second stage
     -
     - +310.4
   * - Second stage to the east link port
     -
     - +56.1
   * - Result outputs to the north edge
     - -38.7
     - +184.3
   * - Into the result registers
     -
     - -129.6
   * - Worst setup
     - -121.4
     - -129.6
   * - Worst hold at FF
     - -45.2
     - -18.9

The link's three spans and the result outputs now pass. The miss moved into
the result registers' D inputs: ``rsp_ready`` arrives 455 ps after the clock,
and it selects between the prepared next values of all 115 result registers
through ``output_load`` (an OAI21 with 125 ps of output slew) and a buffer tree
that spans the 240 um of pins. That leaves about 454 ps for the fan-out, and
the tree takes about 470. Hold misses at FF on the second stage of the
injection request's synchronizer (-18.9 ps on SI, -9.6 ps on D) and by
-0.96 ps on one egress entry's SI; the repair stage, which fixes hold at FF,
did not run here.

``make targets`` passes at both levels (bank 53.1%, channels 11.99 um, no SLVT
cell), and ``make scan-check-final`` passes on both final databases.
``runs/llc_slice_route.png`` shows the routed slice without its supply straps.
