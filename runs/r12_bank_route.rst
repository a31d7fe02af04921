Bank routed to GDS
==================

The bank was taken from its stitched placement through the clock tree, global
route, detailed route, fill, extraction and GDS (``make bank-final
bank-views``) at commit c35b2b9, on the RTL of commit 7105ea5, with eight
threads. It is the first bank with a GDS and the first whole sign-off run of
the bank. Its setup still misses by 460 ps, from the cross-column hit path of
review item L3, which this run does not change.

Clock tree
----------

Two faults in the tree showed up as hold misses at global route. A leaf
cluster 40 um wide took registers from both tag columns, so its wire ran round
the macros, and a register at the far end saw 129 ps of wire delay and 388 ps of
slew (-112 ps of hold at FF). The macros' clock pins, hung on the nearest leaf,
put up to 52 um of wire on that leaf. Leaf clusters are now held to 20 um, and
each macro clock pin gets a BUFx12 of its own beside the nearest leaf, fed from
that leaf's branch.

.. list-table::
   :header-rows: 1

   * - After the tree
     - Before (R10)
     - After
   * - Setup at SS (ps)
     - -72.1
     - -71.5
   * - Hold at SS / FF (ps)
     - +23.9 / +9.5
     - +28.3 / +9.9
   * - Hold buffers
     - 1,998
     - 1,157
   * - Skew that the tool reports (ps)
     - 137
     - 117

Tag macro 3 is still clocked about 100 ps after the registers, because the
level-four net that feeds its buffer is long. Its clock pins sit at the top of
the macros, far from the strip's registers.

Global route
------------

Repair inside an incremental global route stopped the router with GRT-0228
(an edge usage of 65535 at a corner of the die), and hold repair on the
router's own parasitics left no iteration in 20 minutes. The stage now writes
the routed parasitics as SPEF and reads them back over placement estimates,
repairs there in about a minute, legalises and routes again from scratch.

.. code-block:: text

   6_1_global_route_unrepaired SS   -575.4   -26647.2   -12.2     -17.4
   6_1_global_route_unrepaired FF    -67.3     -178.6   -65.8   -8698.9
   6_1_global_route            SS   -473.3   -39284.6    26.0       0.0
   6_1_global_route            FF     -0.8       -0.8     3.2       0.0

Repair reached -62.8 ps on the read-back parasitics, but the nets that it
changed are timed on placement estimates, and the second route gives them back
their detour round the macros. Hold needed 1,455 buffers. The route has no
overflow.

Detailed route and final
------------------------

The detailed router took 35 minutes and left one violation of 11,784 after
its first pass: an M4 spacing between the age macro's ``read_word[0]`` pin and
the sampler's history macro, which abut at (126.8, 89.2). The two macros need
a gap between them.

.. code-block:: text

   6_final            SS         -460.2     -18643.5       21.9          0.0
   6_final            FF           16.2          0.0        2.5          0.0
   Design area 11714 um^2 57% utilization.

``runs/tag_bank_route.png`` shows the routed bank without its supply straps.

Sign-off
--------

The first ``signoff run signoff/tag_bank.toml`` passed 22 checks, among them
LVS, equivalence, crossings, DRC, gate-level simulation, coverage, IR and
power. It also failed ``structure``, because ``scan_mode`` has no load in the
bank, whose reset arrives synchronized from the slice. That port is now listed
under ``[[allow]]`` with this reason. A second run with ``--record`` wrote
``runs/signoff.csv`` and ended as follows.

.. code-block:: text

   FAIL  electrical   slew/func/SS: 59 pins over; worst _39756_/A2 0.6006 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.46024 ns, b2_syndrome[79]_reg/QN to b3_hit_way[11]_reg/D; 311 of 10576 endpoints miss
   FAIL  slack        output_setup/func/SS: -0.048408 ns, scan_lockup_0_end/Q to scan_out[0]
   FAIL  slack        hold/func/FF: -0.003637 ns, req_pc[6] to b0_pc[6]_reg/D
   FAIL  routing      rules/Metal_Spacing/M4: 1, u_sampler.u_history.u_macro and u_age_array.read_word[0]
   OPEN  mutants      25 of 30 caught (bar 26)
   SIGNOFF FAIL tag_bank (not signed off): 23 passed; failed: routing, slack, electrical; open: mutants

The slew misses are on nets that the second global route lengthened after
repair. The scan outputs miss because their budget is counted to the rising
edge, while every bank chain ends on a negative-level lockup latch. No repair
has run on the routed database, so the slew, the scan outputs and the 3.6 ps
of hold stay open, each listed in ``signoff/pending``.
