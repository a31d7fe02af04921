# Hand-off constraints read back alone

# Usage: LEVEL=tag_bank MODE=func HANDOFF=build/handoff SDC=build/handoff/tag_bank/tag_bank.func.sdc
#        SLACK=build/tag_bank/handoff_func.slack sta -exit scripts/check_handoff_sdc.tcl
# Reads the level's delivered netlist, slow-corner SPEF and the SDC in a session that sees nothing
# else of the project but the kit's Liberty (and, for the slice, the bank's delivered model), and
# compares the worst slacks with those that the project's constraints gave on the final database.

set level $::env(LEVEL)
set mode $::env(MODE)
set handoff [file normalize $::env(HANDOFF)]
set sdc [file normalize $::env(SDC)]
set slack_file [file normalize $::env(SLACK)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Silence the kit's Liberty warning about timing groups on output pins, as the platform does
suppress_msg 1212
set tolerance_ps 0.05
set failures 0

proc verdict {name passed text} {
  global failures
  if {$passed} {
    puts "PASS  $name: $text"
  } else {
    puts "FAIL  $name: $text"
    incr failures
  }
}

# Refuse constraints that source or read another file
set file [open $sdc]
set text [read $file]
close $file
set sourced [regexp -all -line {^\s*(source|read_sdc|include)\s} $text]
verdict stand_alone [expr {$sourced == 0}] "[file tail $sdc] holds $sourced commands that read another file"

# Read the delivered views from the hand-off folder alone
cd $handoff/$level
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
if {$level eq "tag_bank"} {
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
} else {
  read_liberty $handoff/tag_bank/tag_bank_SS.lib
}
read_verilog $level.v
link_design $level
read_spef ${level}_SS.spef
if {[catch {read_sdc $sdc} message]} {
  verdict read 0 $message
}

# Compare the worst slacks
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set file [open $slack_file]
lassign [read $file] expected_setup expected_hold
close $file
verdict slack [expr {abs($setup - $expected_setup) <= $tolerance_ps && abs($hold - $expected_hold) <= $tolerance_ps}] \
  [format "%s %s at SS: setup %.2f ps, hold %.2f ps read back, %.2f and %.2f ps from the project's constraints" \
    $level $mode $setup $hold $expected_setup $expected_hold]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
puts "Clocks read back: [lsort $clocks]"

if {$failures} {
  puts "HANDOFF SDC FAIL: $failures checks failed"
  exit 1
}
puts "HANDOFF SDC PASS"
