Bank repair on global-route estimates with hold repaired on extraction
======================================================================

This run tried a fourth round of the bank's repair stage on top of R24's
third round, as in R27, but read the extracted parasitics again after setup
repair, so that hold is repaired on extraction. It was made in a copy of
R24's build folder with the commands of ``make bank-eco`` at six threads
(``ECO_ROUND`` 4), beside the project's CI, and the final stage was run on it
with ``flow/tag_bank.final.tcl``. It was not taken to views or sign-off, and
is not kept in this state of the repository, whose bank stays at R24.

Cause
-----

R27 repaired setup and hold on a global-route estimate of every net. That
estimate reads hold at FF 14.5 ps worse than extraction, and a hold buffer
that it called for on ``req_opcode[1]``'s input path broke setup by 5.8 ps at
the final stage.

Change tried
------------

From the second round on, the stage repairs setup on the global-route
estimate of every net, as in R27, then reads the extracted parasitics of the
round's start again at both corners and repairs hold on them. The change to
the repair stage of R24, as run:

.. code-block:: diff

   --- a/flow/eco.tcl
   +++ b/flow/eco.tcl
   @@ -223,6 +223,14 @@ if {$level eq "tag_bank" && $eco_round > 1} {
      report_stage ${eco_db}_detours
    }
    
   +# Estimate every net on the global route before repair, from the second round on. Over the
   +# extracted parasitics, repair read +10.9 ps on a path through a net that it had changed, which the
   +# routed bank then put at -39.8 ps and the global-route estimate reads at -45.3 ps.
   +if {$eco_round > 1} {
   +  estimate_parasitics -global_routing
   +  report_stage ${eco_db}_global
   +}
   +
    # Repair slew and capacitance, then setup at SS, then hold at FF without breaking setup. The
    # resizer keeps the extracted parasitics of the nets that it leaves alone and needs the wire
    # estimates only to size new repeaters.
   @@ -240,10 +248,42 @@ if {$level eq "tag_bank" && $eco_round == 1} {
      step "Repairing slew and capacitance"
      repair_design -slew_margin 10 -cap_margin 10
    }
   +# Run a repair command. Where the resizer stops because a net's global route misses some of its
   +# pins (RSZ-0074), run it again without buffering and cloning, which build trees from the global
   +# routes, and with sizing alone.
   +proc repair_sizing_on_unrouted {name args} {
   +  global out eco_db
   +  set repair_log $out/${eco_db}_${name}.log
   +  utl::teeFileBegin $repair_log
   +  set failed [catch {repair_timing {*}$args} message]
   +  utl::teeFileEnd
   +  if {!$failed} {
   +    return
   +  }
   +  set file [open $repair_log]
   +  set text [read $file]
   +  close $file
   +  if {![regexp {RSZ-0074\] .* net '([^']+)'} $text -> net_name]} {
   +    error "repair stopped: $message"
   +  }
   +  puts "ECO: the global route of $net_name misses some of its pins, repairing again by sizing alone"
   +  repair_timing {*}$args -skip_buffering -skip_gate_cloning
   +}
   +
    step "Repairing setup"
   -repair_timing -setup -repair_tns 100 -skip_buffer_removal -max_passes 200
   +repair_sizing_on_unrouted setup -setup -repair_tns 100 -skip_buffer_removal -max_passes 200
   +
   +# Read the extracted parasitics again for hold repair, from the second round on. The global-route
   +# estimate reads hold at FF 14.5 ps worse than extraction, and a hold buffer that it called for on
   +# an input port's path broke setup by 5.8 ps.
   +if {$eco_round > 1} {
   +  foreach corner {SS FF} {
   +    read_spef -corner $corner $out/${eco_db}_before.spef
   +  }
   +  report_stage ${eco_db}_setup
   +}
    step "Repairing hold"
   -repair_timing -hold -hold_margin 8 -max_buffer_percent 5
   +repair_sizing_on_unrouted hold -hold -hold_margin 8 -max_buffer_percent 5
    foreach net $clock_nets {
      $net setDoNotTouch 0
    }

Result
------

.. code-block:: text

   6_3_eco_setup      SS      0.7       0.0   25.5     0.0
   6_3_eco_setup      FF     80.2       0.0    4.4     0.0
   6_3_eco_repaired   FF     80.2       0.0    8.2     0.0
   ECO: 3 cells added, 17 resized or moved, 0 removed, 78 nets to route again
   6_3_eco            SS      1.2       0.0   25.3     0.0
   6_final            SS      0.0       0.0   25.3     0.0
   6_final            FF     56.7       0.0    6.9     0.0

.. list-table::
   :header-rows: 1

   * - Bank
     - R24
     - R27
     - This run
   * - Setup at SS after the round (ps)
     - -1.5
     - +0.2
     - +1.2
   * - Setup at SS at the final stage (ps)
     - -1.5
     - -5.8
     - 0.0
   * - Hold at FF at the final stage (ps)
     - +4.4
     - +6.9
     - +6.9
   * - Cells added in the round
     - 13 (third round)
     - 121
     - 3

Setup after the round read +0.7 ps on the extracted parasitics read again,
against -8.3 ps on the global-route estimate that repaired it, and the routed
round read +1.2 ps. The final stage, which fills the rows and extracts again,
read 0.0 ps with no failing endpoint. The incremental detailed route of 109
nets took 40 minutes at six threads and ended with no violation.

What failed or went unchecked
-----------------------------

Slew on the same 16 pins and the bare ``scan_out[1]`` port remain, since the
round changes neither. The slice was not rebuilt on this bank, and no sign-off
was run on it.
