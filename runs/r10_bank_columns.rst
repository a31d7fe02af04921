Bank congestion and routed-wire timing
======================================

Congestion
----------

R05's global route overflowed by 10,362, most of it (8,012) horizontal over
tag macros 1 and 2, macro 3 and the age macro. Over a macro only M5 is free,
and M5 runs north and south, so a net cannot cross a macro from east to west.
About 340 nets join the two tag columns, or a column and the third pair. The
placer had put their logic in the columns, where it counts the wire straight
across the macro between them, and the router then found no way across.

The floorplan now caps the placement density of each tag column at 40%. The
cap leaves room for each column's own wiring and keeps out most of the logic
that joins both columns. Global placement alone reads the cap. The legaliser
would take it for a hard blockage, so the global placement stage removes it
after placing, and keeps the hard keep-outs around the macros. Three other
ideas were tried in a scratch copy and dropped:

* Exclusive regions for each column's way logic. The placer diverged
  (GPL-0305), because it charges a region with the free area outside it.
* Fences emulated in three placement passes, with each column's cone of logic
  held inside it. The columns came out 50 to 63% full and overflowed inside
  (21,000 to 100,000 overflow, 350,000 to 520,000 um of wire).
* A cap of 50%. The placed route overflowed by 13, and once the scan chains
  were stitched, the global route after the clock tree failed (GRT-0116).

.. code-block:: text

   Before  Total  1498049  420096  28.04%   6 / 10 / 10362
   After   Total  1498105  386848  25.82%   0 /  1 /     1

The placed slack is +1.9 ps against +1.7 ps, and the wire falls from 299,089 to
271,696 um. After the clock tree the global route has no overflow.

Clock tree
----------

The bank's tree (``make bank-cts``) is built of BUFx12 with its wires
estimated on M5. The SRAMs' clock pins are taken off the clock net before the
tree is built and hung on the nearest leaf of the register tree afterwards, so
that the builder does not put them on a tree of their own. With the scan
chains stitched the stage ends at -72.1 ps of setup at SS, +23.9 ps of hold at
SS and +9.5 ps at FF, after 1,998 hold buffers. Utilization reaches 57%. The
skew that the tool reports is 137 ps, because the leaf that feeds tag macro 3
sits at the end of a long wire up its column, so the macro is clocked about
150 ps after the registers.

Routed-wire timing
------------------

At global route, with parasitics from the routed wires, setup at SS falls to
-552.7 ps before repair, and repair only reaches about -512 ps (RSZ-0062).
The stage's hold repair then ran for more than 12 minutes without leaving its
first iteration, and a second run of ``make bank-route`` was stopped after
30 minutes in repair, so the stage has written no database yet.
The worst path runs from a B2 syndrome register of way 11 to its B3 hit
register, and bounces between the columns three times:

.. code-block:: text

   _26079_/Y (AND3x2)   38.7 fF  323.5  137.6   589.4   column 1, x = 81
   place3257/Y (BUFx2)            29.3  226.6   816.0   column 0, x = 34
   _42057_/Y (AO21x1)             59.5  110.5  1066.0   column 1, x = 84
   _42424_/Y (AO21x2)   38.2 fF  241.5  219.5  1337.4   column 0, x = 33
   _42425_/Y (OA21x2)             47.4  215.5  1552.8   column 1, x = 86
                                                 -552.7 slack (VIOLATED)

Each crossing must run down its column to the strip, across and up again, on
M2 and M3 at 36 to 46 ohm/um, while placement counts it straight across the
macros. The 40% cap leaves such logic in the columns.

A scratch run moved every cell that global placement had left in one column
but that joins another column (1,837 cells) to the top of the strip, at the
mean x of its pins, before legalisation. Placed timing stayed within target
(-13.1 ps), but the strip's top rows became the new bottleneck and the placed
route overflowed by 34,550, mostly on M3, so the idea was dropped unchanged. The next run has to keep
every gate that joins both columns in the strip, either by moving it there
after global placement or by reducing each column's six ways to a registered
result in the RTL, which changes the plan's B2 and needs review. The bank was
not routed in detail, so it has no DRC count, GDS or sign-off run yet.

The slice was placed again on the views of the capped bank (``make
top-place``). It ends at -13.4 ps of setup at SS, TNS -94.8 ps over 16
endpoints, all on the link, against -15.4 ps in R09. Its scan chains were then
stitched, and ``make scan-check`` and ``make scan-shift`` pass at both levels:
four bank chains of 1,215 and 1,216 flops with a lockup latch at each end, and
32 slice chains of 1,309 and 1,310 flops, each one bank chain and a top segment
of 93 to 95 flops, with 4 lockup latches where a segment passes from ``pclk``
to ``clk`` flops.
