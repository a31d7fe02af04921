Bank repair on global-route estimates of every net
==================================================

This run tried a fourth round of the bank's repair stage on the routed
database, on top of R24's third round, with every net estimated on the
global route before repair. It was made in a copy of R24's build folder with
the commands of ``make bank-eco`` at four threads (``ECO_ROUND`` 4), beside
the slice's rebuild, after which ``make`` wrote the stage's input record
again and built the final bank and its views. The round is not kept (see
Final stage and outcome).

Cause
-----

R25 showed that the repair's estimate of a net that it changes is near the
placement estimate once the extracted parasitics are read over the
estimates: on one routed bank the same path read -39.8 ps extracted,
-45.3 ps on a global-route estimate and +164.5 ps on a placement estimate,
and the repair had read +10.9 ps. R24's third round had stopped at its own
estimate of +0.7 ps and routed at -1.5 ps.

Change tried
------------

From the second round on, after the detour repeaters, the stage estimates
every net on the global route and repairs on that estimate alone, without the
extracted parasitics. Where the resizer stops because a net's global route
misses some of its pins (RSZ-0074 on ``_01104_``, whose restored guides miss
two of its eight pins), the stage repeats the repair by sizing alone. The
bank ran four rounds (``BANK_ECO_ROUNDS``).

Result
------

.. code-block:: text

   6_3_eco_read       SS     -1.5      -3.9   25.5     0.0
   6_3_eco_global     SS    -16.6    -381.1   26.3     0.0
   6_3_eco_global     FF     78.2       0.0  -10.1  -213.0
   ECO: the global route of _01104_ misses some of its pins, repairing again by sizing alone
   6_3_eco_repaired   SS     -8.3     -22.6   31.2     0.0
   ECO: 121 cells added, 17 resized or moved, 0 removed, 314 nets to route again
   6_3_eco            SS      0.2       0.0   25.3     0.0
   6_3_eco            FF     80.1       0.0    6.9     0.0

.. list-table::
   :header-rows: 1

   * - Bank
     - R24
     - This run
   * - Setup at SS, extracted (ps)
     - -1.5 on three endpoints
     - +0.2
   * - Repair's own estimate (ps)
     - +0.7
     - -8.3
   * - Hold at SS and FF (ps)
     - +25.5, +4.4
     - +25.3, +6.9
   * - Pins over the slew limit at SS
     - 16
     - 16
   * - Incremental detailed route
     - 30 min at ten threads
     - 61 min at four threads, 577 nets, no violation

The global-route estimate read the bank 8.5 ps worse than extraction here,
and 5.5 ps worse on R25's fifth round, so it now errs on the safe side. Hold
repair on that estimate added 24 hold buffers for misses of up to 10.1 ps at
FF that extraction does not show.

Final stage and outcome
-----------------------

The final stage fills the rows and extracts the bank again, and there the
round read -5.8 ps at SS on one endpoint, where R24 read -1.5 ps on three:

.. code-block:: text

   6_final            SS     -5.8      -5.8   25.3     0.0

      0.8   15.5    1.8  882.5 v req_opcode[1] (in)
      0.6   32.3  104.2  986.7 v hold8201/Y (HB4xp67_ASAP7_75t_R)
      0.5   10.8   36.1 1022.7 v hold6951/Y (BUFx2_ASAP7_75t_R)
      9.5   60.9   49.8 1072.6 v input5746/Y (BUFx2_ASAP7_75t_R)
                 66.8   10.5 1083.0 v b0_opcode[1]_reg/D (SDFHx1_ASAP7_75t_L)

``hold8201`` is one of the 24 hold buffers of this round. The global-route
estimate reads hold at FF 14.5 ps worse than extraction (-10.1 against
+4.4 ps), so hold repair on it put a 104 ps delay cell on the input port path
of ``req_opcode[1]``, which extraction showed no hold miss on. The input
port's budget counts from the register nearest the mean clock arrival, which
each session chooses again, so the repair stage's own extraction read this
path with slack to spare and the final stage did not.

The round is not kept: the bank stays at R24's third round and the stage at
that of R24. The next trial repairs setup on the global-route estimate and
hold on the extracted parasitics, read again after setup repair.

What failed or went unchecked
-----------------------------

Slew on the same 16 pins and the bare ``scan_out[1]`` port remain, since this
round changes neither. The resizer still could not buffer, only size, because
of RSZ-0074, so the round had little room. Whether a fresh global route in the
repair's session removes RSZ-0074 was not tried.
