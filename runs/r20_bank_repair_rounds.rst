Bank repair rounds on the routed database
=========================================

This run repeats the bank's repair stage on the routed database of R16 with two
changes, and gives the slice of R22 its bank views. It was made with
``make bank-eco`` and ``make bank-views`` at eight threads on commit f1438d7,
from R16's detailed route.

Cause
-----

In R16 the repair stage read 0.0 ps of setup at SS when it stopped and the
routed bank then read -190.5 ps. The repair session had no source of wire
estimates: the resizer printed EST-0027 and fell back on wire load models,
which the kit does not have. The stage now estimates every net on placement
first and reads the extracted parasitics over the estimates, so that a net
that repair changes is estimated on placement. Each repair also reports the figures that it
read (``_read``, equal to the extraction's) and those that it reached
(``_repaired``).

The stage now runs in rounds, each reading the database and parasitics of the
round before. The bank runs two and the slice one (``BANK_ECO_ROUNDS``,
``TOP_ECO_ROUNDS``).

Result
------

.. code-block:: text

   6_3_eco_round1_read     SS   -409.9   -31139.5   25.5     0.0
   6_3_eco_round1_read     FF    -13.9      -13.9   -8.5   -29.7
   6_3_eco_round1_repaired SS      0.0        0.0   25.5     0.0
   6_3_eco_round1          SS   -190.5    -7033.5   25.4     0.0
   6_3_eco_round1          FF     48.5        0.0    4.2     0.0
   ECO: 24 cells added, 3 resized or moved, 0 removed, 68 nets to route again
   6_3_eco_repaired        SS      0.0        0.0   25.4     0.0
   6_3_eco                 SS   -168.4    -5021.6   25.4     0.0
   6_3_eco                 FF     48.7        0.0    7.9     0.0

.. list-table::
   :header-rows: 1

   * - Bank, extracted
     - Setup at SS (ps)
     - TNS (ns)
     - Hold at FF (ps)
     - Pins over the slew limit
   * - R16 routed
     - -409.9
     - -31.1
     - -8.5
     - 90
   * - R16, one round without estimates
     - -190.5
     - -6.7
     - +5.7
     - 53, and one over its capacitance
   * - This run, first round
     - -190.5
     - -7.0
     - +4.2
     - 47
   * - This run, second round
     - -168.4
     - -5.0
     - +7.9
     - 47

With estimates the first round resized 28 cells, inserted 21 slew buffers and
2 hold buffers, where R16's round resized 223 cells and inserted 106 hold
buffers, and both reach the same worst path. Each round's detailed route took
about 13 minutes at eight threads, with a peak of 16.0 GB, and ended with no
violation. Utilization is 53% (11,730 um2 of cells).

What is left
------------

The estimate was not the cause. Repair still reads 0.0 ps in both rounds,
because the placement estimate of a changed net runs straight between its pins
while the routed net runs round the macros. The two worst paths show it.

The MBIST checkerboard's write data, -168.4 ps into the history macro's
``wd_in[27]``: ``test_checker_reg`` at (77, 28) um feeds a buffer at (34, 111),
then ``place3588`` (BUFx5) at (88, 105), whose net reaches the write-data
multiplexers beside the age and history macros at (129, 68) with 182 ps of
wire and 561 ps of slew. Its loads are the worst 14 of the 47 pins over the
slew limit, which lie on 20 nets.
``repair_design`` counted 23 slow nets in the second round and inserted three
buffers, because its own estimate of the net finds no slow pin.

B2's syndrome through the age reduction into ``b3_oldest``, -159.5 ps: the
reduction crosses the bank twice, with 146 ps and 136 ps of wire on two of its
nets.

Neither is mended by sizing. The checkerboard register needs a copy beside each
macro, an RTL change that the equivalence check covers, and the age reduction
needs its cells kept on one side of the macros. Neither was made in this run.
Hold at FF passes with 7.9 ps to spare, and no failing path starts or ends at
tag macro 3.

Sign-off
--------

``signoff run signoff/tag_bank.toml -j 3 --record`` on this database:

.. code-block:: text

   OPEN  electrical   12 of 25 items passed, 760 s
   OPEN  slack        69 of 72 items passed, 761 s
   PASS  drc          3 of 3 items passed, 2237 s
   PASS  mutants      2 of 2 items passed, 2481 s
   SIGNOFF OPEN tag_bank (not signed off): 26 passed; open: slack, electrical

Setup at SS misses by 168.4 ps on 61 endpoints (5.0 ns in all) in func,
capture and mbist; TT and FF pass, and hold passes at every corner (+7.0 ps
at FF). The slew limit fails on 47 pins at SS, 43 at TT and 42 at FF, the
worst on the checkerboard's net. The capacitance miss of R16 is gone. The electrical
check also finds ``scan_out[1]`` driven by its chain's end lockup latch with
no buffer before the port, where the other three chains have one; R19's run
found the same and its pending row left it out. The scan stitch connects each
chain's end latch straight to its ``scan_out`` port, after it removes the tie
and buffers that held the port low; later repair happened to buffer three of
the four. The stitch should put a buffer there itself, which needs the bank's
next build.
