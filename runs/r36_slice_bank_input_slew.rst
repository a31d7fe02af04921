Slice finish stage: slew at the banks' inputs
=============================================

This run holds the banks' input pins to the slew limit in the slice's finish
stage, so that flat timing across the hierarchy passes, and makes the flat
timing check count slew and capacitance misses. It starts, as R35 did, from
the repair stage's database of R33's slice on R33's bank.

Cause
-----

Flat timing of R35's final slice with its banks missed by 12.2 ps at SS in
func, capture and mbist on two endpoints inside banks 0 and 4, where the
slice's sign-off read +2.8 ps and passed. The path runs from the slice's
``cfg_inject_mask[0]_reg`` into the banks' ``inject_mask[0]_reg``. Its last
net in the slice is 311 um long (76.5 fF of wire behind a BUFx6f) and reaches
the banks' pins at 839.6 ps of slew:

.. code-block:: text

   flat      place9303/Y (BUFx6f)  79.3 fF  175.8 ps
             g_bank[0].u_bank/hold7329/Y   424.4 ps   -12.2 ps slack
   slice     g_bank[0].u_bank/cfg_inject_mask[0]  839.6 ps of slew
             library setup time 71.3 ps             +131.9 ps slack

The bank's timing model clamps its setup table at its largest slew and carries
no slew limit on its pins, so neither the slice's repair nor sign-off's
electrical check counts such a pin. With the limit set on the design, 355 bank
input pins of R35's final slice read over 320 ps at SS, up to 874.5 ps
(``req_pc[8]`` of banks 3 and 7). The bank's own final database has no macro
input over the limit.

Fix
---

The finish stage and the final stage's report now set the cells' 320 ps limit
on the whole design (``set_max_transition``), which reaches the banks' input
pins, and the first round's slew repair buffers those nets before it repairs
setup and hold. ``scripts/flat_timing.tcl`` now also counts the leaf pins over
their slew or capacitance limit, the banks' first cells included, and fails on
any. On R35's final slice it counts 355 slew misses. On this run's final slice,
which passes, ``tests/cases/flat_timing_slow_input.tcl`` (a 600 ps edge set
on the pins behind ``req_valid``) makes it fail, with one slew miss
(``wire2180/A``) and setup at -2.6 ps in func at SS.

Results
-------

Both rounds ran in a trial folder at ten threads with the stage's commands,
as ``make top-finish`` runs them, and the final stage and GDS with the
commands of ``make top-final top-gds``. The results were then taken into the
build folder under make's stamps.

The first round's slew repair found 161 nets over the limit, against 24 in
R35, and put 298 buffers on them. Its setup and hold repair did the same moves
as R35's (4 repeaters, 117 cells resized, 120 hold buffers). It added 439
cells, took the wires off 739 nets and routed them in one attempt (8,747,
252, 163, 1 and then no violations). On its extraction setup read -1.2 ps at
SS (TNS -3.0 ps), hold +2.8 ps at FF, and one pin stood over the slew limit
(``place9912/A``, 337.7 ps). The second round buffered 8 nets, resized 10
cells, added 10 hold buffers and hung one more clock buffer higher
(``clkbuf_5_1_0_clk_regs``, 26 port registers at +39.1 to +42.0 ps); it routed
67 nets to no violations.

.. code-block:: text

   Stage          Corner   Setup_ps    Setup_TNS    Hold_ps     Hold_TNS
   6_final        SS           13.4          0.0       23.0          0.0
   6_final        FF          144.4          0.0       13.0          0.0

.. list-table::
   :header-rows: 1

   * - Figure
     - R35 final
     - R36 final
   * - Setup at SS, stage's extraction (ps)
     - +2.8
     - +13.4
   * - Hold at FF, stage's extraction (ps)
     - +15.0
     - +13.0
   * - Bank input pins over 320 ps at SS
     - 355 (874.5 ps)
     - 0 (279.8 ps, ``g_bank[0].u_bank/req_tag[1]``)
   * - Flat setup at SS, func, capture and mbist (ps)
     - -12.2
     - +7.1 (``dispatch_addr[22]_reg``)
   * - Flat hold at FF (ps)
     - +6.8
     - +6.8
   * - Flat slew and load misses
     - 355 and 0
     - 0 and 0
   * - Logic cells of the slice
     - 19,332
     - 19,610

``make flat-timing`` passes every mode at SS and FF (shift +619.2 ps at SS).
``make targets`` passes (SLVT share 0%, widest channel 11.99 um). The slice's
part of ``make scan-check-final`` passes, with each of its four bad stitches
failing, and the slice's shift simulation passes through all 32 chains of
1,326 to 1,327 flops. The bank's parts of those checks did not run again,
since the bank did not change since R35's run of them.

A whole sign-off run on the final slice (``signoff run signoff/llc_slice.toml
-j 14 --record``) then passed every group it judged:

.. code-block:: text

   setup/func/SS         0.013383 ns (at least 0), u_training.count[15]_reg/QN to train_in_index[0]_reg/D
   hold/func/FF          0.013024 ns (at least 0), u_egress.entries[3][45]_reg/QN to u_egress.entries[1][66]_reg/SI
   port_skew/func/FF/clk 0.045039 ns (at most 0.04545), u_egress.entries[3][97]_reg/CLK; 0 of 849 port registers over
   slew/func/SS          0 pins over; worst u_inflight_queue.entries[2][4]_reg/SI 0.2864 ns (at most 0.32)
   drop/VDD              1.7689 % (at most 2)
   drop/VSS              1.8598 % (at most 2)
   drc                   3 of 3 items passed (525 of 2622 windows drawn)
   SIGNOFF PASS llc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The port skew of ``clk`` at FF passes by 0.4 ps (45.0 ps against 45.5 ps),
where R35 read 36.8 ps. The second round's raised branch put
``u_egress.entries[3][97]_reg`` latest; it is the first item to watch in any
later change of the slice's clock.

What was not done
-----------------

The bank's own input pins are held to the limit only by its own repair, with
the input transition that its constraints assume. The slice's stages before
the finish stage still repair without the limit on the banks' pins, so the
finish stage's first round carries the whole of that repair on the routed
database. The repair stage's pin swaps remain at both levels.
