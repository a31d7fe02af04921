# Bank corners and stage reports

# Read the kit and macro views of the slow and the fast corner into one session, so that repair
# sees setup and hold at both
proc read_corner_views {corners} {
  global lib_dir vts bank_macros
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $vts {
      set flavor [dict get {R RVT L LVT} $vt]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
    }
    foreach macro $bank_macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

# Read the functional constraints with the clocks propagated, and leave the test controls free so
# that repair also sees the shift paths. Each mode's constraints hold them for sign-off.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/tag_bank.func.sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

# Report setup and hold of every corner, print the table and write it as the stage's report
proc report_stage {stage} {
  global out
  set lines [list [format "%-18s %-6s %10s %12s %10s %12s" Stage Corner Setup_ps Setup_TNS Hold_ps Hold_TNS]]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    lappend lines [format "%-18s %-6s %10.1f %12.1f %10.1f %12.1f" $stage $name {*}$figures]
  }
  set file [open $out/${stage}_timing.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# Estimate parasitics with the platform's values, then set the bank's own values for the routing
# layers. They are fitted to the extracted bank on its global route's wire lengths, because the
# global router counts M2 about 1.7 times as long as the detailed route draws it, the detailed
# router moves about a fifth more length onto M4, and the platform's M2 and M3 resistances lie
# 55% and 16% above the extraction rules. Placement estimates use set_wire_rc and do not change.
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M2 -resistance 3.30E-02 -capacitance 1.95E-01
  set_layer_rc -layer M3 -resistance 3.00E-02 -capacitance 1.54E-01
  set_layer_rc -layer M4 -resistance 2.40E-02 -capacitance 2.10E-01
  set_layer_rc -layer M5 -resistance 1.90E-02 -capacitance 1.72E-01
}
