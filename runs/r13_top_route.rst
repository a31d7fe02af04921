Slice routed to GDS
===================

The slice was built again from its floorplan on the routed bank's hand-off
views (R12) and taken through its clock tree, global route, detailed route,
fill, extraction and GDS with the bank's layout merged in (``make top-final
top-gds``), at commit 30f3852 with eight threads. The detailed route ran with
``SETUP_FLOOR`` lowered, as ``make signoff`` does, because its global route
missed the stage's floor of -18 ps. It is the first slice with a GDS.

Changes since R11
-----------------

The scan inputs are now timed against the clock of their chain's first
register, and the scan outputs count their budget to the falling edge of
``clk``, since every chain ends on a bank's negative-level lockup latch. On
R11's database this took ``scan_in`` from -886 to +2,944 ps and ``scan_out``
from -599 to -15.7 ps.

The top's M5 straps stand 10.8 um apart instead of 2.7 um. Their via stacks
from M2 took part in most of the M3 violations of R11's first detailed-route
pass, which fell from 6,919 to 5,102 with the thinner grid. The grid-only drop
at the floorplan stays at 1.40% on VDD and 1.53% on VSS.

The bank clock pins left the tree builder's macro tree. A trunk of its own
brings ``clk`` to a BUFx12 beside each bank pin, and the top's register tree is
delayed to meet the banks' registers. The tree stage's setup repair keeps the
link repeaters, and the global-route stage repairs on SPEF read back over
placement estimates, as the bank's stage does.

.. list-table::
   :header-rows: 1

   * - Clock ``clk`` at SS
     - R11, estimated bank views
     - R13, routed bank views
   * - Top registers, mean (ps)
     - 913
     - 572
   * - Top registers, min to max (ps)
     - 901 to 963
     - 547 to 655
   * - Bank registers minus top registers (ps)
     - -128
     - -7

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS WNS / TNS (ps)
     - Setup FF WNS (ps)
     - Hold SS / FF (ps)
   * - Placement, ideal clocks
     - -548.3 / -8,779
     -
     -
   * - Tree, after repair
     - -186.2 / -7,473
     - +9.4
     - +29.2 / +7.5, 691 hold buffers
   * - Global route, after repair
     - -152.0 / -8,625
     - -12.8
     - +24.1 / +4.2, 182 hold buffers
   * - Final, extracted
     - -121.4 / -9,452
     - +3.8
     - -35.8 / -45.2

The placed miss is ``scan_in[14]``, which runs straight to bank 3's first
lockup latch and so has half a period. The global route has no overflow. The
detailed router took 61 minutes and ended clean.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5380.
   [INFO DRT-0199]   Number of violations = 513.
   [INFO DRT-0199]   Number of violations = 267.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Design area 172978 um^2 72% utilization.

Eight endpoints miss hold at FF after extraction. The worst runs along a scan
path from a register on the south strip's branch, clocked at 278 ps, to one on
the spine's tree, clocked at 413 ps at FF. Hold at FF fell from +4.2 ps at
global route to -45.2 ps once the routed wires were extracted, and no repair
runs on the routed database yet. ``runs/llc_slice_route.png`` shows the routed
slice without its supply straps.

What failed or went unchecked
-----------------------------

The slice's stream first stopped on the kit's SRAM cells, which have no
layout, and now allows them empty as the bank's stream does.

The sign-off run and the flat timing on the final netlists are given in R14.
