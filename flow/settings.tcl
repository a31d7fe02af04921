# Kit views and run settings

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set level $::env(LEVEL)
set out $::env(OUT)
set_thread_count $::env(THREADS)
source $platform/liberty_suppressions.tcl

# Print a step with the minutes since the session started
set session_start [clock seconds]
proc step {text} {
  global session_start
  puts [format "== %s (%.1f min)" $text [expr {([clock seconds] - $session_start) / 60.0}]]
}

# Cells and macros
set site asap7sc7p5t
set vts {R L}
set bank_macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

# Bar the cells that the platform bars for pin access and the flip-flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFHQN* DFFLQNx2* DFFLQNx3*}

# Slice bumps: VDD and VSS alternate on one 50 um grid, so each rail's bumps are 100 um apart
# along a row and a column. The first bump, a VDD bump, stands at (bump_x, bump_y), and each
# lands on its own rail's M9 strap of the pair beneath it.
set bump_pitch 50.0
set bump_x 20.0
set bump_y 24.8
set m9_width 2.2
set top_spacing 0.8

# Read technology, cell and macro abstracts
proc read_abstracts {} {
  global platform vts level bank_macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "tag_bank"} {
    foreach macro $bank_macros {
      read_lef $platform/lef/$macro.lef
    }
  } else {
    read_lef $::env(BANK_VIEWS)/tag_bank.lef
  }
}

# Read Liberty for one corner (SS, TT or FF)
proc read_timing_views {corner} {
  global lib_dir vts level bank_macros
  foreach vt $vts {
    set flavor [dict get {R RVT L LVT} $vt]
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  if {$level eq "tag_bank"} {
    foreach macro $bank_macros {
      read_liberty $lib_dir/$macro.lib
    }
  } else {
    read_liberty $::env(BANK_VIEWS)/tag_bank_${corner}.lib
  }
}

# Parasitic estimates
proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
}

# Find the clock nets from the clock ports through buffers, inverters and clock gates to the sinks
proc clock_network_nets {} {
  set block [ord::get_db_block]
  set found [dict create]
  set queue {}
  foreach port {clk pclk tck} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || !([regexp {^(BUF|INV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK"))} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [dict values $found]
}
