Slice clock tree balanced for its port registers
================================================

This run changes the slice's clock tree stage so that the registers on port
paths stand near the mean clock arrival, which the clock check of sign-off
holds them to. It was judged on R23's placed slice, with R23's bank views, at
the tree stage and at global route, and the slice was then rebuilt with the
changed stage on R24's bank, with ``make top-route`` at ten threads, through
detailed routing and one extraction (see the end of this record).

Cause
-----

Sign-off of R23's slice failed the clock check on port skew: at SS 313 of the
850 port registers stood more than 45.5 ps from the mean arrival of all 2,936
registers of ``clk`` (5% of the period), the worst ``cfg_inject_mask[0]_reg``
at 120.0 ps after it. ``scripts/clock_wire_fit.tcl`` reads the same figures
from R23's routed slice with its extracted parasitics, group by group:

.. list-table::
   :header-rows: 1

   * - Registers (mean offset, ps)
     - Count
     - Routed, extracted
     - Tree stage, M5 wire values
     - Global route
   * - ``link_middle_flit``
     - 296
     - -2
     - -7
     - -14
   * - ``link_out_flit``
     - 296
     - +57
     - +25
     - +23
   * - ``rsp_valid`` and the result state
     - 18
     - +47
     - +72
     - +56
   * - ``cfg_inject_mask``
     - 3
     - +101
     - +111
     - +116
   * - ``rsp_addr``
     - 40
     - -26
     - -20
     - -22
   * - Port registers over 45.5 ps
     - 851
     - 313
     - 21
     - 21

The whole second link stage, 296 port registers, sat 57 ps after the mean.
Its clock gate hangs behind four delay buffers that the tree builder added
and a repeater of the stage's own slow-net mending, and the stage's alignment
of the gated branches only ever delayed an early branch. Neither the tree
stage's estimate nor the global route's saw the miss: both read the link stage
about 25 ps after the mean. The spine's registers sit behind about fifteen
levels of short nets, the link stages behind fewer levels with long wires, and
the M5 wire values (0.019 ohm and 0.17 fF a micron) make the short nets too
slow. The result registers at the north edge and the injection mask registers
sit behind repeaters that the mending put above long leaf wires.

Fix
---

* The tree stage judges its alignment on clock wires of 0.03 ohm and 0.07 fF
  a micron, fitted on R23's routed slice, and goes back to the M5 values for
  the banks' alignment and for repair. Estimated on placement with the fitted
  values, R23's routed slice reads within 13 ps of extraction on each group
  (link stages +2 and +47, result registers +53, mask +88, addresses -27) and
  317 port registers over, against 313.
* A late gated branch loses the tree builder's delay buffers that clock that
  branch alone, one at a time, until it stands within half a buffer of the
  mean.
* A new step balances the port registers leaf by leaf: a leaf whose port
  registers stand more than 20 ps before the mean gets a clock buffer ahead of
  its leaf buffer, and a late leaf's buffer is hung on the net one or two
  buffers higher when that net's driver stands within 80 um.

.. list-table::
   :header-rows: 1

   * - R23's placed slice, tree stage
     - Before
     - After
   * - Second link stage behind the mean (fitted values)
     - 55.8 ps
     - 8.2 ps, two delay buffers taken out
   * - Port register leaves changed
     - 0
     - 17 delayed, 2 hung higher
   * - Worst port register from the mean (fitted values)
     - +105.7 ps
     - +91.5 ps
   * - Port registers over 45.5 ps (fitted values)
     - 317
     - 20
   * - Setup at SS after the tree stage
     - -89.0 ps (TNS -973.5 ps)
     - -81.4 ps (TNS -728.5 ps)
   * - Setup at SS after global route
     - -114.7 ps (TNS -4,768 ps)
     - -113.5 ps (TNS -4,331 ps)

.. code-block:: text

   Branch u_link_second.u_flit_gate.u_cell: 296 registers -55.8 ps ahead, 0 buffers added, 2 removed, -8.2 ps ahead now
   Port registers, pass 1: 104 leaves, worst 114.4 ps from the mean of 486.2 ps, 17 changed
   Port registers: clkbuf_leaf_34_clk_regs stays, clock_repeat_7 is 187 um away
   Port registers, pass 3: 104 leaves, worst 91.7 ps from the mean of 487.5 ps, 0 changed

What is left
------------

The 18 result registers (+57 ps on the fitted values) and two of the mask
registers (up to +91.5 ps) stay late: the buffer one level above their leaves
stands 168 to 188 um away, and hanging the leaf there would bring back the long
wire that the mending repeated. Their routed figures were +47 and +101 ps in
R23.

Global route does not judge this change: on R23 it read the second link stage
at +23 ps where extraction read +57 ps. The stage's own report of the port
registers rests on the fitted values. The global-route stage of this trial
ended with hold at -22.1 ps at FF on its final estimate, against +5.5 ps on
R23, which the repair stage on the routed database has to mend.

Rebuild on R24's bank
---------------------

``make top-route`` rebuilt the slice from its floorplan on R24's bank views
with the changed stage. Detailed routing took 100 minutes and ended with no
violation. The repair stage's first step then extracted the routed slice
(``ECO_STEP=extract_before``); the stage's repair, the final stage and
sign-off have not run on it. Against R23 at the same step:

.. list-table::
   :header-rows: 1

   * - Routed and extracted, before repair
     - R23
     - This run
   * - Port registers over 45.5 ps of the mean
     - 312
     - 10
   * - Worst port register from the mean (ps)
     - +120.2
     - +102.4 (``cfg_inject_mask[0]_reg``)
   * - Second link stage, result registers, mask registers (ps)
     - +57, +46, +102
     - -7, +52, +84
   * - Setup at SS (ps)
     - -108.3 (TNS -2,224)
     - -95.1 (TNS -2,757)
   * - Hold at SS and FF (ps)
     - -1.2, -15.6
     - -27.7, -19.7

.. code-block:: text

   Port registers, pass 2: 104 leaves, worst 77.8 ps from the mean of 488.5 ps, 0 changed
   Port registers: 6 leaves delayed, 7 raised
   5_3_eco_before SS    -95.1    -2757.1    -27.7    -111.5
   5_3_eco_before FF    134.5        0.0    -19.7    -253.1

The ten port registers left over are the ones that the tree stage could not
move: eight result registers at +52 ps and two mask registers at +65.6 and
+102.4 ps. The worst setup path now ends at ``rsp_error[4]_reg`` (-95.1 ps);
the path from ``rsp_ready`` into the egress FIFO's read pointer is no longer
among the six worst endpoints. The worst hold paths at FF are scan paths into
the first link stage (-19.7 ps), whose clock now comes 24 ps after the mean,
for the repair stage to mend.
