Bank repair rounds with the estimate's optimism as setup margin
===============================================================

This run put R28's repair on a global-route estimate, R25's slew repeaters and
port buffer, and a setup margin measured on the round's own estimate into the
bank's repair stage, and rebuilt the stage's rounds 2 to 4 from R24's first
round, whose part of the stage did not change. Each round ran the commands
of ``make bank-eco``, at ten threads for the first trial and fourteen for the
second. The final stage, views and sign-off followed (see Sign-off).

Cause
-----

R24's bank missed setup at SS by 1.5 ps, the slew limit on 16 pins and a port
buffer on ``scan_out[1]``. R28 had shown that a round repairing setup on a
global-route estimate of every net, and hold on the extracted parasitics read
again, reached 0.0 ps at the final stage from R24's third round. R25 had shown
that repeaters on the slow-slew nets and a buffer at the bare port clear the
electrical misses, but broke setup while the repair estimated the nets that
it changed near their placement estimate.

Change
------

From the second round on, the stage now

* buffers each output port that its driver reaches without a buffer, and
  repeats each net whose loads exceed 288 ps of slew at SS, the way R24
  repeats the detours of failing paths (R25);
* repairs setup on a global-route estimate of every net, repeating the repair
  by sizing alone where the resizer stops on a net whose global route misses
  pins (RSZ-0074), and repairs hold on the extracted parasitics read again
  (R28);
* repairs setup with a margin of 5 ps, plus the largest amount by which the
  global-route estimate reads an endpoint that fails on extraction better than
  extraction does, measured at the round's start.

Trials
------

The first trial had the fixed margin of 5 ps alone. Its rounds converged on
-15.3 ps, because the estimate read the worst path better than extraction and
repair left it alone:

.. list-table::
   :header-rows: 1

   * - Round, fixed margin of 5 ps
     - Repair's estimate (ps)
     - Routed and extracted (ps)
   * - 2, on R24's first round (-188.9)
     - +4.8
     - -37.4
   * - 3
     - +5.2
     - -15.3
   * - 4 (stopped in its routing)
     - +5.2
     - -15.3 on extraction read again

On the third round's bank the worst path runs from ``test_checker_reg`` through
the MBIST checkerboard's distribution and four repeaters round the macros
into ``u_sampler.u_history.u_macro/wd_in[27]``. The estimate reads it at
+8.1 ps and extraction at -15.3 ps: both clock edges come about 39 ps later on
the estimate and cancel, while the repeaters' long nets take 10 to 13 ps more
each once extracted:

.. code-block:: text

   estimate                                     extracted
   46.5  534.9 ^ detour_08028/Y (BUFx6f)        57.6  496.5 ^ detour_08028/Y
   62.8  597.7 ^ detour_08093/Y (BUFx4f)        75.3  571.9 ^ detour_08093/Y
   74.8  835.5 v detour_18029/Y (BUFx12f)       83.7  807.0 v detour_18029/Y
   64.3  899.8 v place3588/Y (BUFx6f)           77.0  884.0 v place3588/Y
          8.1   slack (MET)                         -15.3   slack (VIOLATED)

The second trial measures that optimism at each round's start and adds it to
the margin: 17.1 ps on R24's first round (at ``tag_buffer_data[85]_reg/D``),
23.4 ps on the first trial's third round.

.. code-block:: text

   ECO: 118 endpoints fail on extraction, the estimate reads tag_buffer_data[85]_reg/D 17.1 ps better
   6_3_eco_round2_setup SS            4.8          0.0       25.4          0.0
   ECO: 71 cells added, 181 resized or moved, 0 removed, 652 nets to route again
   6_3_eco_round2     SS            3.7          0.0       25.2          0.0
   6_3_eco_round2     FF           86.3          0.0        2.3          0.0

.. list-table::
   :header-rows: 1

   * - Round, measured margin
     - Setup margin (ps)
     - Setup on extraction read again after repair (ps)
     - Routed and extracted, setup SS / hold FF (ps)
     - Changes
     - Pins over the slew limit after the round
   * - 2, on R24's first round (-188.9)
     - 22.1
     - +4.8
     - +3.7 / +2.3
     - 71 cells added, 181 resized or moved, 907 nets routed again
     - 4, up to 344.5 ps
   * - 3
     - 5.0 (no endpoint failing)
     - +15.8
     - +7.4 / +6.8
     - 17 cells added, 2 resized, 81 nets routed again
     - 0

The second round buffered ``scan_out[1]``, repeated 23 slow-slew nets and the
detours of failing paths (26 repeaters), and its setup repair reached +2.0 ps
on the estimate, short of its 22.1 ps target, which read +4.8 ps on extraction.
The third round repeated the two nets still over 288 ps. A fourth round, run
as the stage then had it, held two violations in its incremental detailed
route through more than twenty iterations, on a round that had repeated one
net at 288 to 320 ps; it was stopped, and the stage now runs three rounds. The
third round's database is the stage's.

.. list-table::
   :header-rows: 1

   * - Bank, final stage
     - R24
     - R29
   * - Setup at SS (ps)
     - -1.5
     - +7.4
   * - Hold at SS / FF (ps)
     - +25.5 / +4.4
     - +25.2 / +6.8
   * - Pins over the slew limit at SS
     - 16 (worst 529.8 ps)
     - 0
   * - Output ports without a buffer
     - 1 (``scan_out[1]``)
     - 0
   * - Utilization (``make targets``)
     - 53.1%
     - 53.2%

Sign-off
--------

``signoff run signoff/tag_bank.toml -j 6 --record`` on the final bank took 36
minutes beside the slice's rebuild. A first run, with the pending rows for the
bank's slack and electrical still listed, failed both groups only because
nothing failed under those rows; the rows were removed and the run repeated:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 866 s
   PASS  slack        72 of 72 items passed, 867 s
   PASS  drc          3 of 3 items passed, 1921 s
   PASS  mutants      2 of 2 items passed, 2123 s
   SIGNOFF PASS tag_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off reads setup at +7.4 ps and hold at +6.8 ps, as the final stage did.
The project's own checks on the final bank pass: the scan check (four chains
of 1,232 to 1,233 flops, eight lockup latches), the shift simulation of all
four chains through the new port buffer, and ``make targets`` (53.2%
utilization, no SLVT cell).

What failed or went unchecked
-----------------------------

The rounds of the second trial ran from R24's first round, which was not run
again, since the stage's first round did not change. Each round ran at a fixed
thread count, but the first trial and the second used ten and fourteen
threads, so a rebuild with make at another count may route differently. The
measured margin rests on the estimate of the round's start: a path that
neither fails on extraction nor reads optimistic there gets only the fixed
5 ps, and a round that changes many nets can still lose more than that, as
the first trial's second round lost 42 ps. The stopped fourth round was not
examined further. The slice has not yet been built on this bank, and the bank
has not been read flat under a slice.
