# Flat timing of the slice with its banks

# Usage: CORNER=SS MODE=func sta -no_init -no_splash -exit scripts/flat_timing.tcl
# Each session takes one corner and one mode. The file names below can be replaced from the
# environment. PARASITICS=none reads no SPEF and IDEAL_CLOCKS=1 keeps the clocks ideal, for
# netlists that are not routed yet, and the result line then says so.
# A CASE file, if given, is sourced after the constraints, to show that a bad input fails.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {text} {
  puts "FLAT TIMING FAIL: $text"
  exit 1
}

set corner [setting CORNER SS]
set mode [setting MODE func]
set out [setting OUT build/flat_timing]
set top_netlist [setting TOP_NETLIST build/llc_slice/6_final.v]
set bank_netlist [setting BANK_NETLIST build/tag_bank/6_final.v]
set top_spef [setting TOP_SPEF build/llc_slice/6_final_${corner}.spef]
set bank_spef [setting BANK_SPEF build/tag_bank/6_final_${corner}.spef]
set parasitics [setting PARASITICS spef]
set ideal_clocks [setting IDEAL_CLOCKS 0]
set sdc constraints/llc_slice.$mode.sdc
set banks 8

if {$corner ni {SS FF}} {
  stop "corner $corner, wanted SS or FF"
}
if {$mode ni {func shift capture mbist}} {
  stop "mode $mode, wanted func, shift, capture or mbist"
}
puts "Flat timing of llc_slice in $mode at $corner"

# Kit and macro views of this corner
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set libraries {}
foreach flavor {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  lappend libraries $lib_dir/$macro.lib
}

# Check that every input exists
set inputs [concat $libraries [list $top_netlist $bank_netlist $sdc]]
if {$parasitics ne "none"} {
  lappend inputs $top_spef $bank_spef
}
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  stop "missing [join $missing {, }]"
}

# Read and link both levels
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
read_verilog $bank_netlist
read_verilog $top_netlist
if {![link_design llc_slice]} {
  stop "llc_slice does not link"
}

# Check that every bank holds its netlist and that no cell but the taps and fill is a black box
set bank_cells [dict create]
foreach cell [get_cells -quiet -filter "ref_name == tag_bank" *] {
  if {[get_property $cell is_hierarchical]} {
    dict set bank_cells [get_full_name $cell] 0
  }
}
set timed [dict create]
set leaves 0
set physical 0
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaves
  set name [get_full_name $cell]
  set owner [string range $name 0 [expr {[string first / $name] - 1}]]
  if {[dict exists $bank_cells $owner]} {
    dict incr bank_cells $owner
  }
  set reference [get_property $cell ref_name]
  if {![dict exists $timed $reference]} {
    dict set timed $reference [llength [get_lib_cells -quiet */$reference]]
  }
  if {[dict get $timed $reference]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
    incr physical
  } else {
    lappend boxes "$name ($reference)"
  }
}
set counts [lsort -unique [dict values $bank_cells]]
puts "Linked [dict size $bank_cells] of $banks banks with [join $counts { or }] cells each, $leaves leaf cells,\
  $physical taps and fill cells, [llength $boxes] black boxes"
if {[dict size $bank_cells] != $banks || [llength $counts] != 1 || $counts == 0 || [llength $boxes]} {
  stop "[dict size $bank_cells] of $banks banks linked with [join $counts { or }] cells, black boxes [lrange $boxes 0 4]"
}

# Read the top's parasitics, then the bank's once for each copy
if {$parasitics ne "none"} {
  read_spef $top_spef
  foreach cell [get_cells -filter "ref_name == tag_bank" *] {
    read_spef -path [get_full_name $cell] $bank_spef
  }
}

# Constrain the mode, with propagated clocks once the tree is built
set ::clock_tree_built [expr {!$ideal_clocks}]
read_sdc $sdc
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}

# Derate the macros twice as much as the cells, as the bank's constraints do, because the kit gives them only
# a typical view
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying case $::env(CASE)"
  source $::env(CASE)
}

# Report slack, the worst paths, annotation and unconstrained endpoints
file mkdir $out
set report $out/flat_${mode}_${corner}.rpt
set file [open $report w]
puts $file "Flat timing of llc_slice in $mode at $corner"
puts $file "Netlists $top_netlist and $bank_netlist ($banks copies)"
puts $file [expr {$parasitics eq "none" ? "Parasitics none" : "Parasitics $top_spef and $bank_spef"}]
puts $file "Clocks [expr {$ideal_clocks ? "ideal" : "propagated"}]: [join [lmap clock [all_clocks] {get_name $clock}]]"
set results {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  set failing [sta::endpoint_violation_count $side]
  if {$worst >= 1e-6} {
    puts $file [format "%-6s no timed path" $check]
    continue
  }
  puts $file [format "%-6s WNS %9.1f ps  TNS %11.1f ps  failing endpoints %d" \
    $check [sta::time_sta_ui $worst] [sta::time_sta_ui $tns] $failing]
  dict set results $check [sta::time_sta_ui $worst]
}

# Count slew and capacitance misses on leaf pins, the banks' first cells included, whose slew
# sign-off reads only through the bank's model
set slew_misses [sta::max_slew_violation_count]
set capacitance_misses [sta::max_capacitance_violation_count]
puts $file [format "%-6s pins over the limit %d" slew $slew_misses]
puts $file [format "%-6s pins over the limit %d" load $capacitance_misses]
close $file

# Append the tool's own reports
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $report
if {$parasitics ne "none"} {
  report_parasitic_annotation -report_unannotated >> $report
}
check_setup -verbose -unconstrained_endpoints -loops -generated_clocks >> $report

# Check that every section is in the report
set text [read [open $report]]
set sections {"^setup +WNS +-?[0-9]" "^hold +WNS +-?[0-9]" "^slew +pins over the limit [0-9]" "^load +pins over the limit [0-9]" "Startpoint:" "max_delay/setup" "min_delay/hold" "slack \\("}
if {$parasitics ne "none"} {
  lappend sections "unannotated drivers"
}
foreach section $sections {
  if {![regexp -line $section $text]} {
    stop "the report $report has no section matching '$section'"
  }
}
puts [join [lrange [split $text "\n"] 0 7] "\n"]

# Judge the mode at this corner
set passed [expr {[dict get $results setup] >= 0.0 && [dict get $results hold] >= 0.0 && $slew_misses == 0 && $capacitance_misses == 0}]
set caveats {}
if {$parasitics eq "none"} {
  lappend caveats "without parasitics"
}
if {$ideal_clocks} {
  lappend caveats "with ideal clocks"
}
set caveat [expr {[llength $caveats] ? " ([join $caveats {, }], not a sign-off figure)" : ""}]
puts [format "FLAT TIMING %s: %s at %s, setup %.1f ps, hold %.1f ps, %d slew and %d load misses%s" \
  [expr {$passed ? "PASS" : "FAIL"}] $mode $corner [dict get $results setup] [dict get $results hold] \
  $slew_misses $capacitance_misses $caveat]
exit [expr {!$passed}]
