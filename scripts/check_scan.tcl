# Scan chain check

# Usage: LEVEL=tag_bank DB=build/tag_bank/4_2_scan.odb openroad -exit scripts/check_scan.tcl
# For llc_slice, BANK_DB names the bank database, whose chains the slice's chains pass through.
# CHAIN_FILE, if given, names the chain description that the database must match element by element.
# SUMMARY, if given, receives the chains and lockup latches as traced, for the documents.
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

# Hold the wire of each chain's runs of one clock to 1.5 times that of a nearest-neighbour order of
# the same elements, which a chain stitched without regard to place exceeds many times over
set order_limit 1.5

# Cell classes by master name
proc is_scan_flop {master} {
  return [string match SDF* [$master getName]]
}
proc is_flop {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}
proc is_passing {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}
proc is_inverting {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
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

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# The first few names of a list, in parentheses
proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 2] {, }])"
}

# Centre of an instance, a port or an instance pin
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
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

# Name the input of an AND gate that scan_en drives, or return an empty string. Repair may swap
# the gate's two inputs, so either may carry scan_en.
proc scan_gate_enable {inst} {
  if {![is_gate [$inst getMaster]]} {
    return ""
  }
  foreach pin {A B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [data_source [$iterm getNet]] eq [list port scan_en]} {
      return $pin
    }
  }
  return ""
}

# An AND gate that passes a bank's scan input while scan_en is high
proc is_scan_gate {inst} {
  return [expr {[scan_gate_enable $inst] ne ""}]
}

# Scan elements that a net feeds, through buffers, inverters and scan input gates: scan inputs of flops, lockup
# latches, a bank's scan input and scan output ports, each with the inverters passed on the way.
# A flop whose scan input still shares its own D net is not stitched and is skipped when it
# stands beside a stitched one.
proc scan_loads {net depth inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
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
      lappend found [list flop $inst $inversions]
    } elseif {[is_latch $master] && $pin eq "D"} {
      lappend found [list latch $inst $inversions]
    } elseif {[$master isBlock] && [string match scan_in* $pin]} {
      lappend found [list bank $iterm $inversions]
    } elseif {([is_passing $master] || ($pin in {A B} && [scan_gate_enable $inst] ni [list "" $pin])) && $depth < 64} {
      set output [[output_of $inst] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output [expr {$depth + 1}] [expr {$inversions + [is_inverting $master]}]]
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
# adds the index of its chain. Returns the elements, the name of the port reached, any fault and
# the number of inversions on the way, those of the flops' QN outputs included.
proc trace_chain {block input} {
  set net [[$block findBTerm $input] getNet]
  set elements {}
  set seen [dict create]
  set inversions 0
  while 1 {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] == 0} {
      return [list $elements "" "the chain stops after [llength $elements] elements" $inversions]
    }
    if {[llength $loads] > 1} {
      return [list $elements "" "the chain forks after [llength $elements] elements" $inversions]
    }
    lassign [lindex $loads 0] kind object passed
    incr inversions $passed
    if {$kind eq "port"} {
      return [list $elements [$object getName] "" $inversions]
    }
    if {$kind eq "bank"} {
      set inst [$object getInst]
      regexp {scan_in\[(\d+)\]} [[$object getMTerm] getName] -> index
      lappend elements [list bank [$inst getName] [clock_root [[$inst findITerm clk] getNet]] $inst $index]
      set net [[$inst findITerm scan_out\[$index\]] getNet]
      continue
    }
    if {[dict exists $seen $object]} {
      return [list $elements "" "the chain loops back to [plain [$object getName]]" $inversions]
    }
    dict set seen $object 1
    set clock [clock_root [[$object findITerm CLK] getNet]]
    lappend elements [list $kind [$object getName] $clock $object]
    set output [output_of $object]
    if {[[$output getMTerm] getName] eq "QN"} {
      incr inversions
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      return [list $elements "" "the chain stops at [plain [$object getName]]" $inversions]
    }
  }
}

# Wire between points in the order given
proc chain_wire {points} {
  set wire 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    incr wire [distance [lindex $points [expr {$i - 1}]] [lindex $points $i]]
  }
  return $wire
}

# Wire of a nearest-neighbour order of units from the first one, each unit a list of points that
# stay together in their order
proc nearest_wire {units} {
  set wire [chain_wire [lindex $units 0]]
  lassign [lindex $units 0 end] x y
  set rest [lrange $units 1 end]
  while {[llength $rest]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $rest {
      set point [lindex $unit 0]
      set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $index
        set best_distance $d
      }
      incr index
    }
    set unit [lindex $rest $best]
    incr wire [expr {$best_distance + [chain_wire $unit]}]
    lassign [lindex $unit end] x y
    set rest [lreplace $rest $best $best]
  }
  return $wire
}

# Wire of a chain's own flops and latches within each run of one clock, in the chain's order and
# in a nearest-neighbour order of the same run. A synchronizer's two stages stay together, and a
# lockup latch ends the run of its clock.
proc order_wires {elements} {
  global first_stages
  set runs {}
  set run {}
  set run_clock ""
  set joined 0
  foreach element $elements {
    lassign $element kind name clock inst
    if {$kind eq "bank"} {
      continue
    }
    set point [centre $inst]
    if {$joined} {
      lset run end [concat [lindex $run end] [list $point]]
    } else {
      if {$clock ne $run_clock && [llength $run]} {
        lappend runs $run
        set run {}
      }
      set run_clock $clock
      lappend run [list $point]
    }
    set joined [expr {$kind eq "flop" && [dict exists $first_stages $inst]}]
  }
  if {[llength $run]} {
    lappend runs $run
  }
  set wire 0
  set reference 0
  foreach run $runs {
    incr wire [chain_wire [concat {*}$run]]
    incr reference [nearest_wire $run]
  }
  return [list $wire $reference]
}

# Place of an element's scan input or output: a flop or latch centre, or the bank's chain pin
proc element_point {element side} {
  lassign $element kind name clock inst index
  if {$kind eq "bank"} {
    set pin [expr {$side eq "in" ? "scan_in\[$index\]" : "scan_out\[$index\]"}]
    return [centre [$inst findITerm $pin]]
  }
  return [centre $inst]
}

# Check the lockup latches of one chain and describe each: its master, clock and place, the
# number of flops before it, and the elements on either side with their distances. A latch must
# stand beside the flop whose clock it shares among the two it joins.
proc check_latches {block elements input output bank_flops} {
  global lockup_reach_um
  set problems {}
  set records {}
  set flops 0
  set last [expr {[llength $elements] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    lassign [lindex $elements $i] kind name clock inst index
    if {$kind eq "flop"} {
      incr flops
      continue
    }
    if {$kind eq "bank"} {
      incr flops [dict get $bank_flops $index]
      continue
    }
    set here [centre $inst]
    set sides {}
    foreach j [list [expr {$i - 1}] [expr {$i + 1}]] side {out in} port [list $input $output] {
      if {$j < 0 || $j > $last} {
        set bterm [$block findBTerm $port]
        lappend sides [list [plain $port] "" [distance $here [centre $bterm]]]
      } else {
        set neighbour [lindex $elements $j]
        set neighbour_clock [expr {[lindex $neighbour 0] eq "flop" ? [lindex $neighbour 2] : ""}]
        lappend sides [list [plain [lindex $neighbour 1]] $neighbour_clock [distance $here [element_point $neighbour $side]]]
      }
    }
    set beside 0
    foreach side $sides {
      if {[lindex $side 1] eq $clock && [um [lindex $side 2]] <= $lockup_reach_um} {
        set beside 1
      }
    }
    if {!$beside} {
      lappend problems [format "lockup %s on %s stands %.1f and %.1f um from the elements it joins, none a flop of its clock within %.0f um" \
        [plain $name] $clock [um [lindex $sides 0 2]] [um [lindex $sides 1 2]] $lockup_reach_um]
    }
    lappend records [list [plain $name] [[$inst getMaster] getName] $clock $flops \
      [format %.3f [um [lindex $here 0]]] [format %.3f [um [lindex $here 1]]] \
      [lindex $sides 0 0] [format %.3f [um [lindex $sides 0 2]]] [lindex $sides 1 0] [format %.3f [um [lindex $sides 1 2]]]]
  }
  return [list $problems $records]
}

# Every latch of a database, found by its master
proc all_latches {block} {
  set latches {}
  foreach inst [$block getInsts] {
    if {[is_latch [$inst getMaster]]} {
      lappend latches $inst
    }
  }
  return $latches
}

# Describe an element as the chain description writes it
proc element_line {element bank_flops} {
  lassign $element kind name clock inst index
  if {$kind eq "bank"} {
    return "bank [plain $name] chain $index flops [dict get $bank_flops $index]"
  }
  return "[dict get {flop flop latch lockup} $kind] [plain $name] $clock"
}

# Read the chain description: a header line for each chain and an indented line for each element
set described [dict create]
if {[info exists ::env(CHAIN_FILE)] && $::env(CHAIN_FILE) ne ""} {
  set file [open $::env(CHAIN_FILE)]
  set chain ""
  set unread {}
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) in (\S+) out (\S+) flops (\d+) lockups (\d+)$} $line -> chain input output flops latches]} {
      dict set described $chain header "$input $output $flops $latches"
      dict set described $chain elements {}
    } elseif {[regexp {^  (\S.*)$} $line -> text] && $chain ne ""} {
      dict with described $chain {
        lappend elements $text
      }
    } elseif {$line ne "" && ![string match #* $line]} {
      lappend unread $line
    }
  }
  close $file
  verdict chain_file [expr {[llength $unread] == 0 && [dict size $described] == $chain_count}] \
    "read [dict size $described] chains from $::env(CHAIN_FILE), [llength $unread] lines not understood[examples $unread]"
}

# Trace the bank's four chains in its own database, for the slice
set bank_flops [dict create]
set bank_inversions [dict create]
set bank_records [dict create]
if {$level eq "llc_slice"} {
  set bank_db [odb::dbDatabase_create]
  odb::read_db $bank_db $::env(BANK_DB)
  set bank_block [[$bank_db getChip] getBlock]
  set bank_latches 0
  for {set m 0} {$m < 4} {incr m} {
    lassign [trace_chain $bank_block scan_in\[$m\]] elements reached fault inversions
    set flops [llength [lsearch -all -index 0 $elements flop]]
    set latched 1
    foreach end [list [lindex $elements 0] [lindex $elements end]] {
      if {[lindex $end 0] ne "latch" || ![string match DLL* [[[lindex $end 3] getMaster] getName]] || [lindex $end 2] ne "clk"} {
        set latched 0
      }
    }
    lassign [check_latches $bank_block $elements scan_in\[$m\] scan_out\[$m\] {}] problems records
    if {$fault ne ""} {
      lappend problems $fault
    }
    incr bank_latches [llength $records]
    verdict bank_chain_$m [expr {[llength $problems] == 0 && $reached eq "scan_out\[$m\]" && $latched}] \
      "bank chain $m of $flops flops reaches [expr {$reached eq "" ? "no port" : $reached}], lockup latches at both ends: [expr {$latched ? "yes" : "no"}][expr {[llength $problems] ? ", [join [lrange $problems 0 3] {, }]" : ""}]"
    dict set bank_flops $m $flops
    dict set bank_inversions $m $inversions
    dict set bank_records $m $records
  }
  set queried [llength [all_latches $bank_block]]
  verdict bank_latches [expr {$queried == $bank_latches}] \
    "$queried latches in the bank's database, $bank_latches of them at the ends of its chains"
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
set latch_in_chain [dict create]
set banks_used [dict create]
set summary {}
set worst_order 0.0
for {set n 0} {$n < $chain_count} {incr n} {
  lassign [trace_chain $block scan_in\[$n\]] elements reached fault inversions
  set flops 0
  set top_flops 0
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
  set clocks {}
  set banks {}
  foreach element $elements {
    lassign $element kind name clock inst
    if {[lindex $clocks end] ne $clock} {
      lappend clocks $clock
    }
    if {$kind eq "bank"} {
      set index [lindex $element 4]
      incr flops [dict get $bank_flops $index]
      incr inversions [dict get $bank_inversions $index]
      lappend banks [list $inst $index]
      set kind lockup
    } elseif {$kind eq "flop"} {
      incr flops
      incr top_flops
      dict lappend in_chain $inst $n
    } else {
      incr latches
      dict lappend latch_in_chain $inst $n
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

  # Check that a slice chain holds top flops and exactly one bank chain, chain n mod 4 of bank
  # n div 4
  set bank_name ""
  set bank_chain ""
  if {$level eq "llc_slice"} {
    if {[llength $banks] != 1} {
      lappend problems "the chain passes [llength $banks] bank chains"
    } else {
      lassign [lindex $banks 0] bank bank_chain
      set bank_name [plain [$bank getName]]
      if {![regexp {g_bank\[(\d+)\]} $bank_name -> bank_index] ||
          $bank_index != $n / 4 || $bank_chain != $n % 4} {
        lappend problems "the chain passes chain $bank_chain of $bank_name, not chain [expr {$n % 4}] of bank [expr {$n / 4}]"
      }
      dict lappend banks_used "$bank_name $bank_chain" $n
    }
    if {$top_flops == 0} {
      lappend problems "the chain holds no top flops"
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

  # Check each lockup latch's place beside the flops it joins
  lassign [check_latches $block $elements scan_in\[$n\] scan_out\[$n\] $bank_flops] latch_problems records
  lappend problems {*}$latch_problems

  # Check that the chain inverts as its flop count says, since pattern generation counts one
  # inversion for each flop
  if {($inversions - $flops) % 2} {
    lappend problems "the chain inverts $inversions times over $flops flops"
  }

  # Check the placement order of the chain's own flops and latches
  set points {}
  foreach element $elements {
    if {[lindex $element 0] ne "bank"} {
      lappend points [centre [lindex $element 3]]
    }
  }
  set wire [chain_wire $points]
  lassign [order_wires $elements] run_wire reference
  set order [expr {$reference > 0 ? double($run_wire) / $reference : 1.0}]
  set worst_order [expr {max($worst_order, $order)}]
  if {$order > $order_limit} {
    lappend problems [format "its wire within clock runs is %.2f times that of a nearest-neighbour order" $order]
  }

  # Compare the chain with its description
  if {[dict size $described]} {
    set lines {}
    foreach element $elements {
      lappend lines [element_line $element $bank_flops]
    }
    set header "scan_in\[$n\] $reached $flops $latches"
    if {![dict exists $described $n]} {
      lappend problems "the chain description has no chain $n"
    } elseif {[dict get $described $n header] ne $header} {
      lappend problems "the description gives '[dict get $described $n header]' where the database has '$header'"
    } else {
      set expected [dict get $described $n elements]
      for {set i 0} {$i < max([llength $lines], [llength $expected])} {incr i} {
        if {[lindex $lines $i] ne [lindex $expected $i]} {
          lappend problems "element $i is '[lindex $lines $i]' in the database and '[lindex $expected $i]' in the description"
          break
        }
      }
    }
  }

  lappend lengths $flops
  verdict chain_$n [expr {[llength $problems] == 0}] \
    [format "%d flops, %d lockup latches, from scan_in\[%d\] to %s, clocks %s, wire %.0f um (%.2f times nearest-neighbour)%s" \
      $flops $latches $n [expr {$reached eq "" ? "nowhere" : $reached}] [join $clocks ,] [um $wire] $order \
      [expr {[llength $problems] ? ": [join [lrange $problems 0 3] {, }]" : ""}]]

  # Describe the chain and its latches, the bank's own latches at their place in the chain
  lappend summary [list chain $n in scan_in\[$n\] out $reached flops $flops top_flops $top_flops \
    bank [expr {$bank_name eq "" ? "-" : $bank_name}] bank_chain [expr {$bank_chain eq "" ? "-" : $bank_chain}] \
    inversions $inversions clocks [join $clocks ,] wire_um [format %.1f [um $wire]] order [format %.3f $order]]
  foreach record $records {
    lappend summary [list lockup $n {*}$record frame $level]
  }
  if {$bank_chain ne ""} {
    foreach record [dict get $bank_records $bank_chain] {
      lset record 3 [expr {$top_flops + [lindex $record 3]}]
      lset record 0 "$bank_name/[lindex $record 0]"
      lappend summary [list lockup $n {*}$record frame tag_bank]
    }
  }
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

# Check that every latch that the database holds stands in exactly one chain
set stray {}
set queried [all_latches $block]
foreach inst $queried {
  if {![dict exists $latch_in_chain $inst] || [llength [dict get $latch_in_chain $inst]] != 1} {
    lappend stray [plain [$inst getName]]
  }
}
verdict lockup_latches [expr {[llength $stray] == 0 && [llength $queried] == [dict size $latch_in_chain]}] \
  "[llength $queried] latches in the database, [dict size $latch_in_chain] in chains, [llength $stray] outside or in two[examples $stray]"

# Check that the slice's chains take every bank chain once
if {$level eq "llc_slice"} {
  set shared {}
  dict for {bank chains} $banks_used {
    if {[llength $chains] > 1} {
      lappend shared "$bank in chains [join $chains {, }]"
    }
  }
  verdict bank_chains [expr {[dict size $banks_used] == $chain_count && [llength $shared] == 0}] \
    "[dict size $banks_used] of $chain_count bank chains taken, [llength $shared] taken twice[examples $shared]"
}

# Check that every chained flop shifts on scan_en
set unshifted {}
foreach inst [dict keys $in_chain] {
  if {[data_source [[$inst findITerm SE] getNet]] ne [list port scan_en]} {
    lappend unshifted [plain [$inst getName]]
  }
}
verdict scan_enable [expr {[llength $unshifted] == 0}] \
  "[llength $unshifted] flops in chains whose SE does not follow scan_en[examples $unshifted]"

# Check the balance and the placement order
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread_pct [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
verdict balance [expr {$spread_pct <= $balance_pct}] \
  [format "%d to %d flops, %.2f%% apart, limit %.0f%%" $shortest $longest $spread_pct $balance_pct]
if {$level eq "tag_bank"} {
  verdict bank_balance [expr {$longest - $shortest <= $bank_spread}] \
    "the four chains differ by [expr {$longest - $shortest}] flops, limit $bank_spread"
}
verdict placement_order [expr {$worst_order <= $order_limit}] \
  [format "every chain's wire within clock runs at most %.2f times that of a nearest-neighbour order, limit %.1f" $worst_order $order_limit]

# Write the summary
if {[info exists ::env(SUMMARY)] && $::env(SUMMARY) ne ""} {
  set file [open $::env(SUMMARY) w]
  puts $file "# Scan chains of $level traced on $::env(DB) by scripts/check_scan.tcl"
  puts $file "# A lockup line gives the latch, its master, clock, the flops before it in the chain, its place in um"
  puts $file "# in the frame of its own level, and the elements on either side with their distances in um."
  foreach line $summary {
    puts $file $line
  }
  close $file
  puts "Wrote the summary to $::env(SUMMARY)"
}

# Sum up
if {$failures} {
  puts "SCAN FAIL: $failures checks failed"
  exit 1
}
puts "SCAN PASS"
