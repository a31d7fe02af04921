Slice clock tree and first route
================================

The slice was taken through its clock tree and global route
(``make top-cts``, ``make top-route``), on a stitched placement of a first
version of the egress restructure and on bank views written from an unrepaired
bank clock tree (pin 24 fF, insertion 116 to 323 ps at SS). The bank's views
from its placed database cannot drive a tree: they show the bank's clock pin
as 2,446 fF with no insertion, and the tree came out with 18 ns of latency and
2,052 delay buffers. Every figure here is therefore an estimate.

The tree builder balances each bank's clock pin to the insertion delay in the
bank's timing model, and added 52 delay buffers for it. On one tree with the
spine's registers the tree's middle fell in the lower bank row, and the south
strip's branches ran round the banks, spreading the top's arrivals over
174 ps. The south strip's 325 ``clk`` registers now get a branch of their own
from the clock pin, and the link's clock-gate branches and the south branch
are delayed, one buffer at a time, to the spine's mean arrival. The top's skew
is now 66 ps at SS and 83 ps at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS WNS / TNS (ps)
     - Setup FF WNS (ps)
     - Hold SS / FF (ps)
   * - Tree, before repair
     - -1038 / -96,000
     - -607
     - -139 / -83
   * - Tree, after repair
     - -741 / -41,986
     - -560
     - +12.9 / +6.4, 496 hold buffers
   * - Global route, after repair
     - -883 / -41,427
     - -419
     - +10.5 / +4.6, 647 hold buffers

The global route has no overflow, with layer adjustments of 0.5 on M2, 0.3 on
M3 and 0.2 above. The misses have three causes. The top's registers are
clocked 911 to 977 ps after the clock pin at SS, and the 5% derate on that
latency costs about 90 ps on every port path (``link_in_flit`` -186 ps,
``rsp_ready`` -106 ps, top to bank -91 ps). The scan ports' budgets in the
functional constraints do not allow for the clock latency (``scan_in`` to the
first ``pclk`` flop -886 ps, and the bank's last lockup latch to ``scan_out``
-599 ps). And 40 link nets keep up to 1,041 ps of slew against 320 ps, because
repair removed buffers that the link needs.

One pass of the detailed router took 51 minutes on four threads and left
6,919 violations, mostly on M2 and M3 (1,113 end-of-line keep-out, 381 M2
shorts, 518 M3 spacing), and the second pass was stopped. The final and GDS
stages were tried on the global-route database only. No SPEF, GDS with the
bank inside, or sign-off run exists for the slice yet.
