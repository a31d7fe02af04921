Slice scan outputs, shift paths and ingress head
================================================

This run reads the slice's worst setup paths at global route on a trial slice,
changes the constraints and the slice's stages where they timed paths that
sign-off does not, rebuilds the slice on the final bank, and then places the
ingress head's registers by hand where its worst paths called for it. The
bank under it was rebuilt with ``make THREADS=10 bank-views`` from an empty
build folder on the same machine, with R32's figures (+7.4 ps setup at SS,
+6.8 ps hold at FF), and ``signoff run signoff/tag_bank.toml`` on it gave
SIGNOFF PASS with 29 groups passing.

Cause
-----

The trial slice was built with the committed stages at five threads on bank
views written from the routed bank before its repair stage, so that its
stages could run while the bank's repair rounds ran. Its global route read
-118.9 ps at SS, and its worst endpoints were ``scan_out`` ports:

.. code-block:: text

   scan_out[12] (output)                1775.90 1894.82 -118.92 (VIOLATED)
   scan_out[28] (output)                1775.90 1843.36  -67.46 (VIOLATED)
   g_bank[3].u_bank/scan_in[3] (tag_bank)  905.01  958.75  -53.75 (VIOLATED)
   u_egress.read_pointer[3]_reg/D (SDFHx1_ASAP7_75t_L) 1414.90 1476.98  -62.09 (VIOLATED)

``scan_out[12]`` comes from bank 3, in the upper row. The bank's model puts
its end latch's bit 402.6 ps after the falling edge of ``clk``, and eleven
repeaters take it 643 ps across the slice to the south edge, where the
functional modes gave it 70% of 909 ps. Only the tester reads ``scan_out``,
and only while it shifts, where the shift mode times the same path against
30% of 10 ns, the budget that the specification gives the scan ports. The
functional modes now leave ``scan_out`` untimed.

The path into ``g_bank[3].u_bank/scan_in[3]`` is the chain's link from the
counters into the bank. The slice's stages leave ``scan_en`` free, so that
repair sees the shift paths' hold, and so they also timed the links' setup at
909 ps. Sign-off's functional modes hold ``scan_en`` at 0, which gates every
bank's scan input, and its shift mode times them at 10 ns. The stages now leave
out the setup of paths into flops' SI pins and the banks' scan inputs, and keep
their hold.

The global route stage read the constraints before it had any wire, so the
ports' reference register, the one whose clock arrives nearest the mean, was
chosen on ideal wires. Read again on the routed parasitics, the reference
arrives 35 ps earlier, which makes the inputs 35 ps easier and the outputs 35 ps
harder. The stage now reads the constraints again after its first global
route, and the final stage after extraction, as the repair stage already did.

Results
-------

On the trial slice, the same database read under each set of constraints, and
then the tree and global route stages run again with the changes:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (ps)
     - TNS SS (ps)
     - Hold SS / FF (ps)
     - Worst endpoint
   * - Global route, committed constraints
     - -118.9
     - -6,629
     - +23.2 / +1.1
     - ``scan_out[12]``
   * - The same, constraints read on the routed parasitics
     - -154.3
     - -4,696
     - +23.2 / -2.9
     - ``scan_out[12]``
   * - The same, ``scan_out`` untimed at speed
     - -53.7
     - -4,006
     - +23.2 / -2.9
     - ``g_bank[3].u_bank/scan_in[3]``
   * - The same, shift paths' setup left out
     - -39.6
     - -3,750
     - +23.2 / -2.9
     - ``dispatch_addr[13]_reg``
   * - Tree and global route run again with the changes
     - -40.3
     - -2,935
     - +23.6 / +4.7
     - ``dispatch_addr[13]_reg``

After the tree stage the trial read -37.7 ps at SS, against -91.2 ps before.
The global route's repair now spends itself on functional paths, and the TNS
fell by a fifth, but the worst path did not move.

Slice on the final bank
-----------------------

``make THREADS=6`` then built the slice with these changes (commit d17c081)
on the final bank's views, from the floorplan to global route in 18 minutes:

.. code-block:: text

   Port registers: 848, worst -62.3 ps from the mean, 1 more than 45.5 ps from it
   4_3_cts        SS          -62.0       -294.4       26.7          0.0
   5_1_global_route SS          -61.1      -4368.0       33.2          0.0
   5_1_global_route FF          136.1          0.0        1.4          0.0
   dispatch_pc[8]_reg/D (SDFHx1_ASAP7_75t_L) 1491.35 1552.46  -61.11 (VIOLATED)

Hold at global route no longer misses, where R31 read -26.4 ps at SS and
-23.7 ps at FF. The 30 worst endpoints are all the ingress head's registers
(``dispatch_addr``, ``dispatch_pc``, ``dispatch_opcode``, from -41 to
-61 ps). Their path starts at the head's bank bits, runs through the dispatch
decision at x = 265 um beside the request bus's per-bank valid registers,
which the decision also reads, and comes back through five buffers and about
180 um of wire to the head at x = 87 um, by the mesh-stop ports.

Ingress head placed by hand
---------------------------

The floorplan now places the head's 55 registers as a block centred at
x = 250 um in the spine, below the first link stage. The head's inputs come
from the mesh-stop ports and the spare entry with a full cycle less the port
budget, and its outputs feed the dispatch decision and the request bus's
copies, which stand near 250 um. The floorplan to global route ran at six
threads with the committed stage scripts in a folder of its own, beside the
detailed route of the slice above, and its databases were taken into the
build folder with the stamps that ``make`` writes for them, after which
``make`` started the detailed route on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Head by the ports
     - Head placed by hand
   * - Setup at SS after the tree (ps)
     - -62.0
     - -8.4
   * - Setup at SS at global route, worst / TNS (ps)
     - -61.1 / -4,368
     - -36.9 / -2,298
   * - Hold at SS / FF at global route (ps)
     - +33.2 / +1.4
     - -7.6 / -20.6
   * - Port registers over 45.5 ps after the tree, fitted clock wires
     - 1 (worst -62.3)
     - 6 (worst +52.2)
   * - Global route overflow
     - 0
     - 0

With the head beside the decision, the worst endpoints at global route are
the training block's entries (``u_training.first_entry[52]_reg``, -36.9 ps),
``req_ready`` from the raw reset (-35.4 ps on its 909 ps bound, through the
ready gate, which now stands in the spine), the result address registers
(-20 to -32 ps) and the head itself (-20.8 ps). The hold misses at FF are
scan links from the head into the first link stage, which the scan stitch
joined once they stood side by side, for the repair stage to mend.

Detailed route and repair
-------------------------

The detailed route took 41 minutes at ten threads, from 5,114 violations
after its first pass to 734, 419, 5, 1, 1 and none. Routed and extracted,
before repair, the slice read:

.. code-block:: text

   5_3_eco_read   SS         -134.2      -2715.7       -2.7         -2.7
   5_3_eco_read   FF          142.8          0.0       -1.0         -1.0
   rsp_addr[9]_reg/D (SDFHx1_ASAP7_75t_L) 1371.95 1506.17 -134.22 (VIOLATED)
   rsp_addr[14]_reg/D (SDFHx1_ASAP7_75t_L) 1371.33 1494.42 -123.08 (VIOLATED)
   rsp_opcode[1]_reg/D (SDFHx1_ASAP7_75t_L) 1371.73 1449.24  -77.50 (VIOLATED)
   u_egress.entries[1][82]_reg/D (SDFHx1_ASAP7_75t_L) 1376.19 1448.11  -71.91 (VIOLATED)

Only 112 endpoints fail, against 2,298 ps of TNS at global route, but the
worst lost 97 ps. On the worst path the egress FIFO's read pointer selects
the result address, and ``place7498`` (BUFx5) drives the selected bit about
180 um north from the spine over an upper bank to ``_16344_`` under the
result register. The global route put 34.2 fF on that net and the NAND's
input at 113 ps of slew, for -7.0 ps; extraction puts 46.4 fF on it and
385.5 ps of slew at the NAND's input, whose delay rises from 122 to 206 ps.
This is the estimate's optimism on long nets over the banks that R30 found,
which the global route stage's 30% slew margin covers for slew repair but
not for setup. Ten pins exceed the 320 ps slew limit at SS, the worst this
one, against 283 on R23's final slice.

On the extracted parasitics 53 port registers stand more than 45.5 ps from
the mean clock arrival, 46 of them the ingress spare entry's registers by the
mesh-stop ports at +46 to +60 ps, which the tree stage's fitted clock wires
had put within it.

The repair stage's one round then resized 117 cells (85 of them to a faster
threshold voltage), cloned one, swapped pins on nine and inserted 28 hold
buffers, which read +0.4 ps at SS and +9.7 / +8.4 ps of hold at SS / FF on
the extraction with placement estimates for the changed nets. Its incremental
detailed route of 205 nets stopped on a pin without an access point
(``u_egress.entries[6][63]_reg/SE``, DRT-1231). The stage took the wires off
that cell's nets as well and routed again, which went from 1,892 violations
to 151 in two passes and then held at 151 through 62 more, and the stage
ended there after 70 minutes. Extracted again:

.. code-block:: text

   5_3_eco        SS          -66.5        -81.1        9.8          0.0
   5_3_eco        FF          142.8          0.0        8.0          0.0
   rsp_addr[14]_reg/D (SDFHx1_ASAP7_75t_L) 1382.65 1449.11  -66.46 (VIOLATED)
   snapshot[155]_reg/D (SDFHx1_ASAP7_75t_L) 1319.83 1322.93   -3.10 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed, before repair
     - After the repair stage
   * - Setup at SS, worst / TNS (ps)
     - -36.9 / -2,298
     - -134.2 / -2,716
     - -66.5 / -81
   * - Hold at SS / FF (ps)
     - -7.6 / -20.6
     - -2.7 / -1.0
     - +9.8 / +8.0
   * - Pins over the 320 ps slew limit at SS
     -
     - 10 (worst 385.5 ps)
     - 10 (worst 368.9 ps)
   * - Detailed route violations
     -
     - 0
     - 151

Nine endpoints still fail, all but one within 3.1 ps. The last,
``rsp_addr[14]_reg``, has the same cause as the worst path before repair: a
BUFx6f in the spine drives 46.2 fF over an upper bank to the result
register's multiplexer, whose input sees 367 ps of slew and whose delay is
213 ps. The four slowest slew pins are such nets. The slice's repair stage
repairs neither slew nor these nets' length, which the bank's rounds do with
a repeater halfway along the way round a macro.

The 151 violations are 97 metal spacing, 21 end-of-line keep-out, 17 shorts
and 16 others, 77 of them on M2, 46 on M1, 18 on M3 and 9 on M4, spread
from x = 229 to 563 um. Their cause was not read in this run.

Final stage and own checks
--------------------------

``make THREADS=10 build/llc_slice/6_final.odb`` filled and extracted the
repaired slice with the same figures (-66.5 ps setup at SS, +8.0 ps hold at
FF). The project's own checks on it, with R33's final bank:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan check of the final slice, ``scripts/check_scan.tcl``
     - SCAN PASS, 32 chains of 1,326 to 1,327 flops, 7 lockup latches
   * - Shift simulation of the final slice netlist, ``scripts/scan_shift.sh``
     - SCAN PASS on all 32 chains
   * - Slice targets, ``scripts/check_targets.tcl``
     - TARGETS PASS, widest channel 11.99 um, no SLVT cell
   * - Flat timing, ``make flat-timing``, SS
     - func, capture and mbist -66.5 ps setup, +21.4 ps hold; shift +619.0 ps
   * - Flat timing, FF
     - every mode passes, hold +6.8 ps

Flat timing reads the slice's own path into ``rsp_addr[14]_reg`` as worst,
and nothing inside the bank. The layout picture ``runs/llc_slice_route.png``
is this final slice.

What failed or went unchecked
-----------------------------

The trial slice stood on views of a bank before its repair, whose interface
timing differs from the final bank's, so its figures only compare the
constraints and the stages with each other. The false path to ``scan_out``
rests on the tester's protocol as the specification gives it; no testbench
asserts that ``scan_out`` is read only while the chains shift. The first
slice on the final bank was stopped 32 minutes into its detailed route, when
the head's placement was measured, so it has no routed figure. The databases of the slice with the head placed by
hand were not rebuilt by ``make`` itself from the floorplan on; the stage
scripts, inputs and thread count were those that ``make`` uses. The tree stage
stopped with ``invalid command name "NULL"`` while it balanced the port
registers of a trial slice built on the bank's placement abstract, whose
timing model carries no clock tree; the stage runs on the final views, and the
cause was not found.
