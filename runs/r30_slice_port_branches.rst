Slice port-register branches and slew at global route
=====================================================

This run changed the slice's clock tree stage and global route stage and
judged both on R26's placed slice with R24's bank views, at the clock tree and
at global route. It was made in a worktree of the repository with its own
build folder at four threads, beside R29's bank rounds. Nothing was routed in
detail. Two further ideas were measured on R26's routed slice and left out.

Cause
-----

R26's routed and extracted slice had ten port registers more than 45.5 ps
from the mean clock arrival, and 302 pins over the 320 ps slew limit at SS.

The late port registers are the far result registers (``rsp_addr``) and two
mask registers. The tree builder's branch to the result registers runs up and
down the spine through buffers with one load each, and the mending of slow
clock nets put two more buffers on it:

.. code-block:: text

   clkbuf_2_3_1_clk_regs   (348.9, 342.4)  2 loads
   clkbuf_3_7_0_clk_regs   (348.9, 329.1)  1 load
   clkbuf_3_7_1_clk_regs   (348.9, 283.0)  2 loads
   clkbuf_4_15_0_clk_regs  (348.9, 285.7)  1 load
   wire12083               (348.2, 339.7)  6 loads
   clock_repeat_8          (405.8, 365.6)  12 loads
   clkbuf_leaf_92_clk_regs (421.0, 367.7)  rsp_addr[33]_reg and others

The stage could only hang a late leaf buffer one or two levels higher, and
every such net had its driver 83 to 177 um from the leaf, beyond the 80 um
that it allows.

The slew misses sit on long nets in the spine's dense buses: the link's
middle stage, the banks' response buses and the scan paths into the egress
queue. Their extracted capacitance exceeds the global-route estimate by 30 to
60%, because their neighbours run beside them the whole way. The stage's
repair had judged them on that estimate and left 68 pins over the limit where
extraction finds 302.

.. list-table::
   :header-rows: 1

   * - Net
     - Routed length (um)
     - Estimate (fF)
     - Extracted (fF)
     - Load slew, estimate (ps)
     - Load slew, extracted (ps)
   * - ``link_middle_flit[194]``
     - 88 on M6
     - 17.8
     - 27.6
     - 289
     - 454
   * - ``net10277``
     - 168 on M4
     - 32.3
     - 42.4
     - 238
     - 412
   * - ``net7302``
     - 152 on M3
     - 26.0
     - 34.4
     - 217
     - 403
   * - ``bank_rsp_error[16]``
     - 149 on M6
     - 26.7
     - 41.2
     - 228
     - 390

Changes
-------

* Clock tree stage: where no net one or two levels above a late leaf lies
  within 80 um, the stage walks up to three buffers above the leaf, and hangs
  the first of them whose port registers all stand more than 20 ps late on a
  net one to three levels above it whose driver lies within 80 um. Failing
  that, it moves each late port register of the leaf onto the leaf net of the
  same clock gate, with its driver within 40 um, whose registers stand nearest
  the mean. A leaf below a buffer moved in the same pass waits for the next
  pass, since its arrivals are out of date.
* Global route stage: ``repair_design`` runs with 30% of slew and
  capacitance to spare, which covers the median excess of 21% on long M6 nets
  and most of the spread.

Results
-------

On R26's placed slice, with R24's bank views:

.. list-table::
   :header-rows: 1

   * - Figure
     - R26
     - R30
   * - Port registers over 45.5 ps, tree stage, fitted clock wires
     - 32 (worst +76.2 ps)
     - 0 (worst +34.1 ps)
   * - Setup at SS after the tree (ps)
     - -84.1
     - -81.1
   * - Hold at SS / FF after the tree (ps)
     - +23.2 / +8.4
     - +25.5 / +8.4
   * - Slew misses that global-route repair found
     - 97
     - 731 (with 30% to spare)
   * - Buffers and resized cells of that repair
     - 56 and 6
     - 593 and 322
   * - Setup at SS at global route (ps)
     - -106.2
     - -83.2
   * - Hold at SS / FF at global route (ps)
     - -2.0 / -22.6
     - +24.0 / +3.6
   * - Global route overflow
     - 0
     - 0

The tree stage hung ``wire12083`` on ``clknet_3_7_1_clk_regs`` in its first
pass (41 port registers from +38.9 to +7.8 ps on its own estimate), hung two
other branches, and moved 86 registers between leaf nets:

.. code-block:: text

   Port registers: wire12083 hung on clknet_3_7_1_clk_regs, 41 registers from 38.9 to 7.8 ps from the mean
   Port registers, pass 4: 100 leaves, worst 29.5 ps from the mean of 485.6 ps, 33 changed
   Port registers: 11 leaves delayed, 13 raised, 86 registers moved
   Port registers: 851, worst 34.1 ps from the mean, 0 more than 45.5 ps from it

The last line is ``scripts/clock_wire_fit.tcl`` on the tree stage's database
with 0.03 ohm and 0.07 fF a micron of clock wire, which followed extraction
within 13 ps on R23.

Ideas measured and left out
---------------------------

* Layer values fitted to R26's routed slice, as R15 did for the bank (M2
  29.7 ohm/um and 0.150 fF/um, M6 0.207 fF/um, and so on), made the global
  route's first estimate read -63.4 ps where the platform's values read
  -114.6 ps, and the platform's values had followed extraction within 11 ps
  on R26 (-106.2 at global route, -95.1 routed). The fitted values follow the
  median net, while the critical nets are the dense ones. Fitted to M5 they
  also changed the tree stage's clock wires. Not kept.
* The repair stage on the routed slice estimated on the global route, as the
  bank does from its second round. On R26's routed slice that estimate reads
  -52.4 ps where extraction reads -95.1 ps; on the worst path, ``net7302``
  (152 um on M3) takes 101 ps on the estimate and 198 ps extracted. Not kept:
  the slice's repair stage stays on extraction with placement estimates for
  the nets that it changes.

What failed or went unchecked
-----------------------------

Nothing here was routed in detail, so the routed slew count and port skew of
these changes are not known. The global route trial stopped after its reports
and before writing its database, because its script was replaced on disk
while it ran; the figures above come from its reports. The register moves
shift registers between leaves by 5 to 20 ps at a time and add load to the
receiving leaves; their effect on the routed tree is not yet measured.
