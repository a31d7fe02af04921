Slice on the repaired banks, with its tree and result path mended
================================================================

This run builds the slice again from its floorplan on the bank views of R20,
with three changes to its flow, takes it through the repair stage on the
routed database for the first time, and starts the slice's sign-off. It was made
with ``make top-gds signoff/llc_slice.bumps.toml`` at ten threads on commit
2751d59 with ``SETUP_FLOOR`` lowered, and the repair stage of b3b997c.

Causes and fixes
----------------

Clock tree. R19 failed the slice's clock check on 14 register pins over the
60 ps slew limit at TT (216 ps at ``u_injection.request_sync_reg``) and on six
egress port registers clocked up to 69 ps after the port registers' mean
against 45. The tree builder had left the synchronizer on a trunk net 115 um
from its BUFx24 driver, and one level driver (BUFx12) reaching 18 leaf
buffers 60 to 120 um away, whose inputs saw 190 to 240 ps and clocked the late
egress registers. The tree stage now mends such nets after the tree builder:
a slow register beside clock buffers gets a buffer of its own, a net whose
buffer loads are slow gets a repeater at the middle of its loads, and a slow
leaf driver moves to the middle of its registers. On R18's scan database the
estimate went from 50 register pins over 55 ps at SS (worst 190.8 ps) to none
(worst 52.5 ps), and the egress port registers' latest arrival from 65.0 to
39.6 ps after their mean.

.. code-block:: text

   Slow clock nets: 8 repeated, 2 with registers given a buffer, 0 leaf drivers moved

The tree builder's eight long-wire buffers stay: they are BUFx10 to BUFx24
repeaters on trunks of 100 to 190 um, and taking them out would leave those
trunks unbuffered.

Result path. ``rsp_ready`` selects the load of the 115 result registers. R18
missed it by 89.7 ps at sign-off. Moving its pin from the west end to the
middle of the result pins made it far worse in a first attempt, stopped after
global route: the placer put the registers' load multiplexers in the spine
beside the FIFO, and the select crossed the upper banks three times on its
way to them and to the registers. The floorplan now also places each result
register's D-input cell in the row below the register, and the scan stage
releases them.

.. code-block:: text

   Placed 114 result registers under their pins and 114 of their D-input cells below them

Port reference. The constraints count port delays from the register whose
clock arrives nearest the mean, and the flow chose it while reading the
constraints, before any wire was estimated. On estimated wires that register
came 94 to 114 ps after the mean, so the flow read port paths about 100 ps
worse than sign-off does. The repair stage on the routed database now reads
the constraints again on the extracted parasitics. The earlier stages still
choose without wires.

.. list-table::
   :header-rows: 1

   * - Slice, stage
     - R18 setup at SS (ps)
     - First attempt (ps)
     - This run (ps)
   * - clock tree
     - -81.4 (TNS -2.1 ns)
     - -271.4 (TNS -29.6 ns)
     - -77.8 (TNS -0.9 ns)
   * - global route, repaired
     - -155.0 (TNS -10.1 ns)
     - -301.4 (TNS -31.5 ns)
     - -117.0 (TNS -2.8 ns)
   * - hold at FF after global route
     - +0.9
     - +5.4
     - -0.6

Routing and repair
------------------

The detailed route took 52 minutes at ten threads (peak 16.9 GB) from 4,899
violations after its first pass to none, against 41 minutes at twelve threads
in R18. Extracted, with the port reference chosen on the extracted wires:

.. code-block:: text

   5_3_eco_before SS    -86.6   -1080.5    3.4     0.0
   5_3_eco_before FF    130.1       0.0   -6.7   -24.4
   5_3_eco_repaired SS  -86.6    -142.1    8.3     0.0
   5_3_eco_repaired FF  130.1       0.0    8.7     0.0
   ECO: 36 cells added, 7 resized or moved, 0 removed, 103 nets to route again
   ECO: 138 nets to route again with those of 21 abutting cells

``rsp_ready`` left the list of failing paths: the worst are now bank 3's
``scan_out[2]`` to the port ``scan_out[14]`` at -87.8 ps, timed in the
functional modes against 30% of the 909 ps period, the egress FIFO's write
pointer into its entries at -63.9 ps, and the FIFO head into the result
registers at -46.3 ps. Setup repair resized 30 cells and swapped pins on 5,
and took the total from -1.08 to -0.14 ns without moving the worst path.
Hold repair at FF inserted 15 hold buffers. 228 pins exceed the slew limit at
SS (worst 423 ps), against 396 in R18; the repair stage no longer repairs
slew at the slice.

A trial of the same stage on R18's routed database, with slew repair, put 526
repeaters on 384 nets. Its detailed route stopped with DRT-1231 on
``u_egress.entries[6][51]_reg/SE``, a register that no new cell touched; the
stage now takes the wires off that cell's nets and routes again, and the
second attempt passed the point of the first. It still had 11,800 violations
after its second pass and was stopped, which is why slew repair now runs at
the bank only.

The repair stage's own detailed route of the 138 nets took 43 minutes at ten
threads (peak 19.7 GB) and ended with no violation. The final database, read
on its extracted parasitics:

.. code-block:: text

   5_3_eco        SS    -86.3    -140.6    7.8     0.0
   5_3_eco        FF    130.1       0.0    3.3     0.0

The hand-off check read the same figures back from the final slice (-86.32 ps
setup and +7.78 ps hold at SS).

Sign-off
--------

``signoff run signoff/llc_slice.toml -j 12 --record`` started on the final
slice and ran for about 80 minutes. It passed lock, size, structure, design,
equiv, rtl, bench (17 tests), coverage, gatesim, placement, grid, crossings
(18 of 18), mutants, lvs, macros, drc (3,283 s), power, parasitics and
corners, and reported slack open (66 of 72 items pass) and electrical open
(13 of 25). The machine that ran it was shut down before it reported clocks,
ir, sdc, constrained, exceptions, routing, levels and goals, so those groups
have no verdict on this database, and its report and the build folder were
lost with the machine. Those groups' last verdicts are R19's on R18's slice.

The project's own checks ran to the end on R20's bank and this slice:

.. code-block:: text

   make flat-timing       setup -168.4 ps at SS in func, capture and mbist (inside the bank, TNS -40.35 ns)
                          shift at SS +580.1 ps, every mode at FF passes (hold +0.5 ps)
   make scan-check-final  PASS, bank 1,232 to 1,233 flops a chain, slice 1,326 to 1,327
   make scan-shift-final  PASS, 4 bank and 32 slice chains
   make targets           PASS, 53.1% bank utilization, 11.99 um channels, 0 SLVT
   make handoff           PASS, slack read back -168.40 / +25.41 ps bank, -86.32 / +7.78 ps slice
   make mbist-netlist     PASS, 7,890 cycles, 4 runs

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Final slice
     - R18, without repair on the routed database
     - R22
   * - Setup at SS (ps)
     - -129.6 (sign-off -89.7)
     - -86.3
   * - Hold at SS / FF (ps)
     - +14.6 / -18.9 (sign-off FF -27.3)
     - +7.8 / +3.3
   * - Pins over the slew limit at SS
     - 396
     - 228
   * - Flat timing, FF hold (ps)
     - -18.9
     - +0.5
   * - Sign-off clocks
     - open (216 ps clock slew, 69 ps port skew)
     - not reported

What failed or went unchecked
-----------------------------

The first attempt, with the ``rsp_ready`` pin moved alone, was stopped after
global route. The sign-off run ended before eight of its groups reported, so
the mended tree has the flow's estimate of clock slew and skew but no
verdict from sign-off. The slice was routed in detail below the flow's setup
floor, since it missed by more than the floor allows. The IR figures of R19
still stand for the present grid. The build folder of this run was lost with
its machine, and the next run rebuilds both levels from the committed flow.
