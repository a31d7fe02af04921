# Scan chain check

# Usage: LEVEL=tag_bank DB=build/tag_bank/4_2_scan.odb openroad -exit scripts/check_scan.tcl
# For llc_slice, BANK_DB names the stitched bank database, through whose chains the slice's pass.
# A CASE file, if given, is sourced after the database is read, to show that a bad stitch fails.

set level $::env(LEVEL)
read_db $::env(DB)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  puts "Applying case $::env(CASE)"
  source $::env(CASE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Targets from the specification: 2% between all chains, one flop between a bank's four
set chain_count [dict get {tag_bank 4 llc_slice 32} $level]
set chained_clocks [dict get {tag_bank {clk} llc_slice {clk pclk}} $level]
set asynchronous_ports [dict get {tag_bank {} llc_slice {rst_n presetn trst_n}} $level]
set balance_pct 2.0
set bank_spread 1

# Keep each lockup latch beside the flop whose clock it shares
set lockup_reach_um 10.0

# Cell classes by master name
proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}
proc is_flop {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}
proc is_passing {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}
proc is_latch {master} {
  return [regexp {^(DLL|DHL)} [$master getName]]
}
proc is_gate {master} {
  return [string match AND2* [$master getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# The first few names of a list, in parentheses
proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 2] {, }])"
}

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_passing [$inst getMaster]]} {
      set net [[input_of $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a data net back through buffers and inverters to a port name or an instance
proc data_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_passing [$inst getMaster]]} {
      return [list inst $inst]
    }
    set net [[input_of $inst] getNet]
  }
  return {}
}

# An AND gate that passes a bank's scan input while scan_en is high
proc is_scan_gate {inst} {
  if {![is_gate [$inst getMaster]]} {
    return 0
  }
  return [expr {[data_source [[$inst findITerm B] getNet]] eq [list port scan_en]}]
}

# Scan elements that a net feeds, through buffers, inverters and scan input gates: scan inputs of
# flops, lockup latches, a bank's scan input and scan output ports. A flop whose scan input still
# shares its own D net is not stitched and is skipped when it stands beside a stitched one.
proc scan_loads {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_latch $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list bank $iterm]
    } elseif {([is_passing $master] || ($pin eq "A" && [is_scan_gate $inst])) && $depth < 64} {
      set output [[output_of $inst] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [expr {$depth + 1}]]
      }
    }
  }
  if {[llength $found] > 1} {
    set stitched {}
    foreach load $found {
      lassign $load kind object
      if {$kind eq "flop" && [[$object findITerm SI] getNet] eq [[$object findITerm D] getNet]} {
        continue
      }
      lappend stitched $load
    }
    set found $stitched
  }
  return $found
}

# Trace one chain from a scan input port. Each element is {kind name clock instance}, and a bank
# adds the index of its chain. Returns the elements, the name of the port reached and any fault.
proc trace_chain {block input} {
  set net [[$block findBTerm $input] getNet]
  set elements {}
  set seen [dict create]
  while 1 {
    set loads [scan_loads $net 0]
    if {[llength $loads] == 0} {
      return [list $elements "" "the chain stops after [llength $elements] elements"]
    }
    if {[llength $loads] > 1} {
      return [list $elements "" "the chain forks after [llength $elements] elements"]
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      return [list $elements [$object getName] ""]
    }
    if {$kind eq "bank"} {
      set inst [$object getInst]
      regexp {scan_in\[(\d+)\]} [[$object getMTerm] getName] -> index
      lappend elements [list bank [$inst getName] [clock_root [[$inst findITerm clk] getNet]] $inst $index]
      set net [[$inst findITerm scan_out\[$index\]] getNet]
      continue
    }
    if {[dict exists $seen $object]} {
      return [list $elements "" "the chain loops back to [plain [$object getName]]"]
    }
    dict set seen $object 1
    set clock [clock_root [[$object findITerm CLK] getNet]]
    lappend elements [list $kind [$object getName] $clock $object]
    set net [[output_of $object] getNet]
    if {$net eq "NULL"} {
      return [list $elements "" "the chain stops at [plain [$object getName]]"]
    }
  }
}

# Trace the bank's four chains in its own database, for the slice
set bank_chains [dict create]
if {$level eq "llc_slice"} {
  set bank_db [odb::dbDatabase_create]
  odb::read_db $bank_db $::env(BANK_DB)
  set bank_block [[$bank_db getChip] getBlock]
  for {set m 0} {$m < 4} {incr m} {
    lassign [trace_chain $bank_block scan_in\[$m\]] elements reached fault
    set flops [llength [lsearch -all -index 0 $elements flop]]
    set ends [list [lindex $elements 0] [lindex $elements end]]
    set latched 1
    foreach end $ends {
      if {[lindex $end 0] ne "latch" || ![string match DLL* [[[lindex $end 3] getMaster] getName]] || [lindex $end 2] ne "clk"} {
        set latched 0
      }
    }
    verdict bank_chain_$m [expr {$fault eq "" && $reached eq "scan_out\[$m\]" && $latched}] \
      "bank chain $m of $flops flops reaches [expr {$reached eq "" ? "no port" : $reached}], lockup latches at both ends: [expr {$latched ? "yes" : "no"}][expr {$fault eq "" ? "" : ", $fault"}]"
    dict set bank_chains $m $flops
  }
}

# Find every flop's clock and the first stages of synchronizers
set clock_of [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    dict set clock_of $inst [clock_root [[$inst findITerm CLK] getNet]]
    if {[is_scan_flop [$inst getMaster]]} {
      lappend scan_flops $inst
    }
  }
}
set first_stages [dict create]
foreach inst [dict keys $clock_of] {
  set source [data_source [[$inst findITerm D] getNet]]
  if {[lindex $source 0] eq "port" && [lindex $source 1] in $asynchronous_ports} {
    dict set first_stages $inst 1
  } elseif {[lindex $source 0] eq "inst" && [dict exists $clock_of [lindex $source 1]] &&
            [dict get $clock_of [lindex $source 1]] ne [dict get $clock_of $inst]} {
    dict set first_stages $inst 1
  }
}
puts "Read [llength $scan_flops] scan flops and [dict size $first_stages] synchronizer first stages of $level"

# Trace every chain
set lengths {}
set in_chain [dict create]
for {set n 0} {$n < $chain_count} {incr n} {
  lassign [trace_chain $block scan_in\[$n\]] elements reached fault
  set flops 0
  set latches 0
  set problems {}
  if {$fault ne ""} {
    lappend problems $fault
  } elseif {$reached ne "scan_out\[$n\]"} {
    lappend problems "the chain reaches $reached"
  }

  # Count flops and check each clock change. A change of clock is allowed only right after a
  # negative-level lockup latch on the launching flop's clock. A bank starts and ends with its
  # own lockup latches on clk.
  set previous ""
  foreach element $elements {
    lassign $element kind name clock inst
    if {$kind eq "bank"} {
      incr flops [dict get $bank_chains [lindex $element 4]]
      set kind lockup
    } elseif {$kind eq "flop"} {
      incr flops
      dict lappend in_chain $inst $n
    } else {
      incr latches
      if {![string match DLL* [[$inst getMaster] getName]]} {
        lappend problems "[plain $name] is not a negative-level latch"
      }
      if {$previous ne "" && [lindex $previous 2] ne $clock} {
        lappend problems "lockup [plain $name] on $clock follows [plain [lindex $previous 1]] on [lindex $previous 2]"
      }
      if {![$inst isPlaced]} {
        lappend problems "lockup [plain $name] is not placed"
      }
      set kind lockup
    }
    if {$previous ne "" && [lindex $previous 2] ne $clock && [lindex $previous 0] ne "lockup"} {
      lappend problems "[plain [lindex $previous 1]] on [lindex $previous 2] feeds [plain $name] on $clock without a lockup latch"
    }
    set previous [list $kind $name $clock]
  }

  # Check that each bank's scan input at the slice comes through a gate with scan_en, so that
  # it stays at 0 outside shift
  foreach element $elements {
    lassign $element kind name clock inst index
    if {$kind ne "bank"} {
      continue
    }
    set source [data_source [[$inst findITerm scan_in\[$index\]] getNet]]
    if {[lindex $source 0] ne "inst" || ![is_scan_gate [lindex $source 1]]} {
      lappend problems "scan_in\[$index\] of [plain $name] is not gated by scan_en"
    }
  }

  # Check the lockup latches at a bank chain's two ends
  if {$level eq "tag_bank"} {
    foreach end [list [lindex $elements 0] [lindex $elements end]] {
      if {[lindex $end 0] ne "latch"} {
        lappend problems "the chain ends at [plain [lindex $end 1]] without a lockup latch"
      }
    }
  }

  # Check that each synchronizer's first stage feeds its own second stage and nothing else
  for {set i 0} {$i < [llength $elements]} {incr i} {
    lassign [lindex $elements $i] kind name clock inst
    if {$kind ne "flop" || ![dict exists $first_stages $inst]} {
      continue
    }
    lassign [lindex $elements [expr {$i + 1}]] next_kind next_name next_clock next_inst
    if {$next_kind ne "flop" || [data_source [[$next_inst findITerm D] getNet]] ne [list inst $inst]} {
      lappend problems "synchronizer stage [plain $name] ends a chain or segment"
    }
  }

  # Check that each lockup latch stands beside its flop: the one before it, or the first flop
  # for a latch at a chain's start
  for {set i 0} {$i < [llength $elements]} {incr i} {
    lassign [lindex $elements $i] kind name clock inst
    if {$kind ne "latch"} {
      continue
    }
    set neighbour [lindex $elements [expr {$i == 0 ? 1 : $i - 1}]]
    if {[lindex $neighbour 0] ne "flop"} {
      continue
    }
    set distance [expr {(abs([[$inst getBBox] xMin] - [[[lindex $neighbour 3] getBBox] xMin]) +
                         abs([[$inst getBBox] yMin] - [[[lindex $neighbour 3] getBBox] yMin])) / double($dbu)}]
    if {$distance > $lockup_reach_um} {
      lappend problems [format "lockup %s stands %.1f um from %s" [plain $name] $distance [plain [lindex $neighbour 1]]]
    }
  }

  lappend lengths $flops
  verdict chain_$n [expr {[llength $problems] == 0}] \
    "$flops flops, $latches lockup latches, from scan_in\[$n\] to [expr {$reached eq "" ? "nowhere" : $reached}][expr {[llength $problems] ? ": [join [lrange $problems 0 3] {, }]" : ""}]"
}

# Check that every scan flop on a chained clock is in one chain, and no other is
set missing {}
set doubled {}
set foreign {}
foreach inst $scan_flops {
  set clock [dict get $clock_of $inst]
  set chains [expr {[dict exists $in_chain $inst] ? [dict get $in_chain $inst] : {}}]
  if {$clock ni $chained_clocks} {
    if {[llength $chains]} {
      lappend foreign "[plain [$inst getName]] on $clock"
    }
  } elseif {[llength $chains] == 0} {
    lappend missing [plain [$inst getName]]
  } elseif {[llength $chains] > 1} {
    lappend doubled [plain [$inst getName]]
  }
}
verdict coverage [expr {[llength $missing] + [llength $doubled] + [llength $foreign] == 0}] \
  "[dict size $in_chain] flops in chains, [llength $missing] left out[examples $missing], [llength $doubled] in two chains[examples $doubled], [llength $foreign] on other clocks[examples $foreign]"

# Check that every chained flop shifts on scan_en
set unshifted {}
foreach inst [dict keys $in_chain] {
  if {[data_source [[$inst findITerm SE] getNet]] ne [list port scan_en]} {
    lappend unshifted [plain [$inst getName]]
  }
}
verdict scan_enable [expr {[llength $unshifted] == 0}] \
  "[llength $unshifted] flops in chains whose SE does not follow scan_en[examples $unshifted]"

# Check the balance
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread_pct [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
verdict balance [expr {$spread_pct <= $balance_pct}] \
  [format "%d to %d flops, %.2f%% apart, limit %.0f%%" $shortest $longest $spread_pct $balance_pct]
if {$level eq "tag_bank"} {
  verdict bank_balance [expr {$longest - $shortest <= $bank_spread}] \
    "the four chains differ by [expr {$longest - $shortest}] flops, limit $bank_spread"
}

# Sum up
if {$failures} {
  puts "SCAN FAIL: $failures checks failed"
  exit 1
}
puts "SCAN PASS"
