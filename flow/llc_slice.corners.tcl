# Slice corners and stage reports

# Read the kit and bank views of the slow and the fast corner into one session, so that repair
# sees setup and hold at both
proc read_corner_views {corners} {
  global lib_dir vts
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
    read_liberty -corner $corner $::env(BANK_VIEWS)/tag_bank_${corner}.lib
  }
}

# Read the functional constraints with the clocks propagated, and leave the test controls free so
# that repair also sees the shift paths' hold. Each mode's constraints hold them for sign-off.
# Leave out the setup of the shift paths into the scan inputs of the flops and the banks, since the
# chains shift at 100 MHz and the shift mode times them at its 10 ns period. Under the functional
# clock, the links into the banks' scan inputs read up to -54 ps and led setup repair.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_sdc constraints/llc_slice.func.sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_false_path -setup -to [concat [get_pins -quiet */SI] [get_pins -quiet g_bank*/scan_in*]]
}

# Report setup and hold of every corner, print the table and write it as the stage's report
proc report_stage {stage} {
  global out
  set lines [list [format "%-14s %-6s %10s %12s %10s %12s" Stage Corner Setup_ps Setup_TNS Hold_ps Hold_TNS]]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    lappend lines [format "%-14s %-6s %10.1f %12.1f %10.1f %12.1f" $stage $name {*}$figures]
  }
  set file [open $out/${stage}_timing.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# Insertion delay from the bank's clock pin to its registers in each corner's timing model, the
# least value of its min_clock_tree_path table and the largest of its max_clock_tree_path table
proc bank_insertion {corner side} {
  set file [open $::env(BANK_VIEWS)/tag_bank_${corner}.lib]
  set text [read $file]
  close $file
  set delays {}
  set pattern [format {%s_clock_tree_path;[^\}]*?values\(([^\)]*)\)} $side]
  if {[regexp $pattern $text -> values]} {
    set delays [regexp -all -inline {[-0-9.eE]+} $values]
  }
  if {![llength $delays]} {
    return 0.0
  }
  return [tcl::mathfunc::$side {*}$delays]
}

# Report the clock's arrival at the top's registers, at the banks' clock pins and at the banks'
# registers (the pin plus the model's insertion delay), for each corner
proc report_clock_tree {stage} {
  global out
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set bank_pins {}
  foreach cell [get_cells -quiet -filter "ref_name == tag_bank" *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "clk"} {
        lappend bank_pins $pin
      }
    }
  }
  set lines [list [format "%-6s %-6s %6s %8s %8s %8s  %8s %8s  %8s %8s  %8s" \
    Clock Corner Flops Top_min Top_mean Top_max Pin_min Pin_max Bank_min Bank_max Bank-top]]
  foreach clock [lsort [dict keys $registers]] {
    set arrivals {}
    dict for {pin corners} [dict get $registers $clock] {
      dict for {corner time} $corners {
        dict lappend arrivals $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner times} $arrivals {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set figures [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
      set pins {}
      foreach pin $bank_pins {
        set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {[dict exists $at $clock $corner]} {
          lappend pins [sta::time_sta_ui [dict get $at $clock $corner]]
        }
      }
      if {[llength $pins]} {
        set first [tcl::mathfunc::min {*}$pins]
        set last [tcl::mathfunc::max {*}$pins]
        set earliest [expr {$first + [bank_insertion $corner min]}]
        set latest [expr {$last + [bank_insertion $corner max]}]
        lappend figures $first $last $earliest $latest [expr {($earliest + $latest) / 2 - $mean}]
        set format "%-6s %-6s %6d %8.1f %8.1f %8.1f  %8.1f %8.1f  %8.1f %8.1f  %8.1f"
      } else {
        set format "%-6s %-6s %6d %8.1f %8.1f %8.1f"
      }
      lappend lines [format $format $clock $corner {*}$figures]
    }
  }
  set file [open $out/${stage}_clock.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}
