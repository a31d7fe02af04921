Slice finish stage: repair without pin swaps and clock mending
==============================================================

This run finds why the slice's repair stage read +0.4 ps of setup where its
routed and extracted database read -66.5 ps, and turns the finish stage into
rounds that repair the slice once more on its extracted parasitics and mend
its slow clock pin and its late port-register branch. Every trial starts from
the repair stage's database of R33's slice (``5_3_eco.odb`` and its
extraction) on R33's bank, the same that R34 finished.

Cause
-----

The repair stage swaps the inputs of commutative cells. After a swap, the
timer still holds the net's extracted parasitics under the old pin's name, so
the new pin has no wire in front of it. On R33's slice the stage swapped the
inputs of ``_16196_`` (AOI22x1), which put the result-address net that
crosses the channel between banks 5 and 6 (44.7 fF) on ``A1``, whose
extracted node the timer no longer found. The worst path to
``rsp_addr[14]_reg`` then read as if that wire took no time:

.. code-block:: text

   before extraction again (repair stage's view)  worst to rsp_addr[14]_reg  +20.3 ps (from rsp_ready)
   after extraction again                         _20954_ to rsp_addr[14]_reg -66.5 ps
       place7394/Y (BUFx6f)   46.2 fF
       _16196_/A1             349.4 ps of slew, 114.4 ps of wire

The same database read with the repair stage's own extraction and with the
one after its route gives those two figures, and only ``_16196_``'s pins
changed nets between them. The repair stage is shared with the bank, whose
sign-off passes; it still swaps pins, because changing it would build both
levels again.

The status synchronizer flop over the clock slew limit reads 183.1 ps at SS on
the same database, 133 um from its leaf buffer. The late port registers are
the ingress spare entry's 79, at +29.8 to +58.7 ps from the mean of 830 at SS,
under ``clkbuf_5_0_0_clk_regs``, and five result-address registers at
+50.6 ps under ``clock_repeat_4``.

Fix
---

The finish stage (``flow/llc_slice.finish.tcl``) now runs in rounds. Each round
reads the last extracted parasitics and first moves each register whose clock
pin reads over 60 ps at SS beside its clock net's driver, and hangs the
highest clock buffer whose port registers all stand more than 25 ps after the
mean, and some more than 40 ps, on the net above its driver. It estimates
the edited nets on placement, repairs slew, setup and hold without pin swaps,
legalizes the changed cells alone and routes the changes with the last
route's violating nets. The first round repairs setup with 25 ps to spare and
may add repeaters; the second resizes alone with 10 ps to spare.

Two traps came up on the way. An edit to the netlist after the parasitics are
estimated leaves its nets marked, and ``repair_design`` then stops with
EST-0104 (inconsistent parasitics state); the stage therefore estimates and
reads the extraction again after its edits and estimates the edited nets
alone with ``est::estimate_parasitic_net``. A moved cell's nets, in turn, keep
their old extracted parasitics unless they are estimated again: the first
trial moved the synchronizer flop without that, and its input net came out at
389.4 ps of slew.

Trials
------

Every trial routed clean in its first attempt. Setup and hold are the finish
stage's own report on its extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Repair's estimate, setup / hold FF (ps)
     - Routed setup SS, worst / TNS (ps)
     - Routed hold SS / FF (ps)
     - Slew pins over 320 ps
   * - R34 final
     - (finish stage routing violations only)
     -
     - -66.7 / -94
     - +10.3 / +7.8
     - 10
   * - A, ten threads
     - flop moved, slew repair, setup +5 ps
     - +5.2 / +8.0
     - -5.5 / -53.4
     - +9.8 / +7.9
     - 2 (the moved flop's input)
   * - B, five threads
     - A with the branches hung higher and edited nets estimated
     - +5.1 / +8.0
     - -20.0 / -20.0
     - +11.9 / -0.9
     - 0
   * - C, five threads
     - B with setup +15 ps
     - +15.3 / +8.0
     - -5.8 / -52.8
     - +12.0 / -0.9
     - 0
   * - D, ten threads
     - B with setup +25 ps and hold +15 ps
     - +24.6 / +15.0
     - -2.2 / -9.2
     - +22.1 / +9.0
     - 0

The estimates of new repeaters read 10 to 25 ps better than their routes. In A
the crossing net's new repeater put ``rsp_addr[14]_reg`` at -5.5 ps; in B the
same path routed at -20.0 ps. In C a repeater that setup repair put on the
reset's long net (``rebuffer13567``, 114 ps with its wire) took the
``rst_n`` paths into the snapshot registers from +31 to -5.8 ps. The hold miss
of B and C is a scan path (``bank_req_set[4]_reg`` to
``bank_req_tag[9]_reg/SI``) whose capture branch under
``clkbuf_4_0_0_clk_regs`` grew later when the spare entry's branch joined the
net above it. D's 164 new cells are mostly hold buffers; its route took
3,527, 125, 31 and then no violations. D's eight failing endpoints are
snapshot registers behind the reset's 72-load net (worst
``snapshot[91]_reg``, -2.2 ps in the clk group). A fifth trial that resized
alone in its first round was stopped to free the machine.

On B's extraction no port register of clk stands more than 40 ps from the
mean at SS (830 registers by the stage's own count); the synchronizer flop
stands beside its leaf buffer in the south strip.

The build
---------

D's round is the build's first finish round (``5_4_finish_1``), taken in with
the stamp that ``make`` writes for the stage. It ran at ten threads, as
``make`` does, with the stage's commands under the names of a single round.
The second round then ran with ``make``'s command at ten threads on it. It
resized two cells and added 16 hold buffers, routed 46 nets again (551, 102,
99, 1, 1 and then no violations) and read on its own extraction:

.. code-block:: text

   Stage          Corner   Setup_ps    Setup_TNS    Hold_ps     Hold_TNS
   5_4_finish     SS            2.8          0.0       22.2          0.0
   5_4_finish     FF          153.4          0.0       15.0          0.0

with no pin over the slew or capacitance limit at SS or FF.

Final stage and sign-off
------------------------

The final stage (``make top-final top-gds`` at ten threads) ran on the second
round's database and read the same figures as the round. A whole sign-off
run (``signoff run signoff/llc_slice.toml -j 8 --record``) on it then passed
every group it judged. It failed only on the pending rows for slack, clocks
and electrical, whose items had all passed, and those rows are removed.

.. code-block:: text

   setup/func/SS         0.002787 ns (at least 0), _20954_/QN to rsp_addr[14]_reg/D
   hold/func/FF          0.014985 ns (at least 0), bank_req_tag[28]_reg/QN to bank_req_tag[25]_reg/SI
   port_skew/func/SS/clk 0.03372 ns (at most 0.04545), ingress_ready_reg/CLK; 0 of 849 port registers over
   slew/func/TT          37.676 ps (at most 60), u_ingress.spare_entry[53]_reg/CLK; 0 of 3107 pins over
   slew/func/SS          0 pins over; worst place10686/A 0.2983 ns (at most 0.32)
   drc                   3 of 3 items passed (525 of 2622 windows drawn)
   SIGNOFF FAIL llc_slice (not signed off): 26 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - R34 final
     - R35 final
   * - Setup at SS (ps)
     - -66.7 (18 endpoints)
     - +2.8
   * - Hold at FF (ps)
     - +7.8
     - +15.0
   * - Port registers of clk over 45.5 ps from the mean, SS / TT / FF
     - 53 / 42 / 22
     - 0 / 0 / 0
   * - Clock pins over 60 ps at TT
     - 1 (177.8 ps)
     - 0 (37.7 ps)
   * - Pins over the slew limit at SS
     - 10 (368.5 ps)
     - 0 (298.3 ps)

The project's own checks on the final slice: ``make scan-check-final`` and
``make scan-shift-final`` pass (32 slice chains of 1,326 to 1,327 flops, every
bad stitch in ``tests/cases`` fails), and ``make targets`` passes. ``make
flat-timing`` fails. Setup misses by 12.2 ps at SS in func, capture and mbist
on two endpoints inside banks 0 and 4, ``inject_mask[0]_reg``, whose input
net from the slice's ``cfg_inject_mask[0]_reg`` reaches the banks' pins at
839.6 ps of slew. The slice reads that path at +131.9 ps, because the bank's
model clamps its setup table at 71.3 ps and carries no slew limit on its
pins. 355 bank input pins stand over 320 ps on this slice, up to 874.5 ps
(``req_pc[8]`` of banks 3 and 7), and sign-off does not see them. Record R36
takes them up.

What was not done
-----------------

The sign-off run above recorded a FAIL verdict, since the pending rows were
still in place; no run has yet printed SIGNOFF PASS for this slice. Port skew
was read by the stage itself only on B's extraction. The repair stage's pin
swaps remain at both levels.
