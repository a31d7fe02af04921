Bank repair rounds on slow-slew nets, the bare scan port and a setup margin
==========================================================================

This run tried two more rounds of the bank's repair stage on the routed
database, on top of R24's third round, with a changed stage. It was made in a
copy of R24's build folder with the commands of ``make bank-eco`` at ten
threads (``ECO_ROUND`` 4 and 5). Neither round is kept, and the stage stays
as it was (see Outcome).

Cause
-----

R24's bank missed sign-off on three items.

* Setup at SS by 1.5 ps on three endpoints. The third round's repair had
  stopped at its own estimate of +0.7 ps, and the routed design lost 2.2 ps
  against it (5.8 ps in the second round).
* Slew on 16 pins, up to 529.8 ps at ``place3765/A`` against 320 ps. Slew
  repair runs in the first round only, on placement estimates, which run
  straight between the pins. The 16 pins sit on 12 nets that run about 60 um
  up the channel between tag macros 0 and 1, or round the macros' lower edge,
  such as ``net7507`` from a BUFx16f at x = 77 um to loads at x = 32 um
  (45.6 fF of wire).
* ``scan_out[1]`` with no buffer before the port: the scan stitch joins each
  chain's end lockup latch straight to its port, and repair had put a buffer
  on every other scan output.

Change tried
------------

Three changes to the repair stage:

* Each round buffers an output port that its driver reaches without a
  buffer, with a BUFx4 at the port.
* From the second round on, the nets whose loads exceed 288 ps of slew at SS
  (10% under the limit, as for slew repair) get a repeater the same way as
  the detours of R24: halfway along the way round the macros where a macro
  stands between driver and load, otherwise halfway along the L-shaped path
  to the slow loads, upright first unless a macro stands above or below the
  driver.
* From the second round on, setup is repaired with a margin of 10 ps, which
  covers the 5.8 and 2.2 ps that the routed design lost against the estimate
  in R24. Where the resizer stops because a net's global route misses some of
  its pins (RSZ-0074 on ``_01104_``), the stage repeats the repair by sizing
  alone.

Trials
------

Each round started from the routed and extracted bank before it and ended
with the incremental detailed route and a new extraction, at ten threads.

.. list-table::
   :header-rows: 1

   * - Round
     - Start (ps)
     - After the repeaters (ps)
     - Repair's own estimate (ps)
     - Routed and extracted (ps)
     - Slew pins at SS
   * - 4, on R24's third round
     - -1.5
     - -11.8
     - +5.8
     - -67.4 (TNS -3.41 ns)
     - 0
   * - 5
     - -67.4
     - -115.3
     - +10.9
     - -39.8 (TNS -1.00 ns)
     - 3, up to 337.2 ps

The fourth round buffered ``scan_out[1]``, placed 17 repeaters on the 17
slow-slew nets, and routed 165 nets again in 29 minutes with no violation.
Slew at SS was clean afterwards, but setup fell to -67.4 ps. The failing path
runs from ``test_enable_reg`` into the write data of the age macro, through
the MBIST checkerboard's distribution, which the round had repeated:

.. code-block:: text

   Detours: net4506, detour_58095, 4 far loads, 93 um of way, repeater at (60.3, 53.1)
   6_3_eco_repaired   SS      5.8     0.0   25.5   0.0
   ECO: 21 cells added, 20 resized or moved, 0 removed, 104 nets to route again
   6_3_eco            SS    -67.4 -3410.4   25.7   0.0

     5   35.5   84.1  109.0  625.7 v detour_58095/Y (BUFx4_ASAP7_75t_L)
     7   21.0   34.4  178.5  804.2 v place4505/Y (BUFx16f_ASAP7_75t_L)
     2   16.0   62.5  100.0  904.2 v detour_08112/Y (BUFx4_ASAP7_75t_R)

(The second block is the same path after the fifth round.) The fifth round
repeated ``net4505`` as well and sized ``place4505`` up to a BUFx16f, and its
estimate again read a margin where the routed bank missed.

The estimate, not the route, was wrong. On the fifth round's routed bank the
same path reads as follows (setup slack at SS):

.. list-table::
   :header-rows: 1

   * - Parasitics of the whole bank
     - Slack (ps)
     - ``place4505/Y``, stage delay (ps)
   * - Extracted
     - -39.8
     - 178.5
   * - Global-route estimate
     - -45.3
     - 195.8
   * - Placement estimate
     - +164.5
     - 83.4

The global-route estimate follows extraction within 6 ps, the placement
estimate is 200 ps off, and the repair's +10.9 ps lies between. The repair
reads the extracted parasitics over its estimates, and a net that it changes,
here by sizing ``place4505`` or by a repeater, then has an estimate near the
placement one. The stage's estimate of a changed net is therefore still not a
global-route estimate after ``read_spef``, which R24 had assumed.

Outcome
-------

Neither round is kept. The bank stays at R24's third round, and the repair
stage at that of R24, because a bank with -39.8 ps and three slew pins is
worse than one with -1.5 ps and 16. The next trial estimates every net on the
global route before repair, which reads within 6 ps of extraction on the path
above.

What failed or went unchecked
-----------------------------

The repair step of the fourth round stopped twice before it ran through:
once on RSZ-0074 on ``_01104_``, and once because a net held from repair
(set dont-touch to step round that error) could no longer take a new
connection (ODB-0373). The stage then repeated the repair by sizing alone. No
sign-off was run on either round.
