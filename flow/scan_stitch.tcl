# Scan chain stitching

source flow/settings.tcl

read_db $out/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains and clocks of each level. The TAP's tck flops stay out, so that the tester keeps the TAP
# while it shifts. Reset inputs feed the first stage of a synchronizer.
set chain_count [dict get {tag_bank 4 llc_slice 32} $level]
set chained_clocks [dict get {tag_bank {clk} llc_slice {clk pclk}} $level]
set asynchronous_ports [dict get {tag_bank {} llc_slice {rst_n presetn trst_n}} $level]
set lockup_master DLLx1_ASAP7_75t_R

# Cell classes by master name
proc is_flop {master} {
  return [regexp {^(SDF|DFF)} [$master getName]]
}
proc is_passing {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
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
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_passing $master]} {
      set net [[input_of $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a data net back through buffers and inverters to its source: a port name or an instance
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

proc position {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_position {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock of every flip-flop
step "Finding scan flip-flops"
set clock_of [dict create]
set scan_flops {}
set left_out [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  dict set clock_of $inst $clock
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  if {$clock in $chained_clocks} {
    lappend scan_flops $inst
  } else {
    dict incr left_out "$clock"
  }
}
puts "[llength $scan_flops] scan flip-flops on $chained_clocks"
dict for {clock count} $left_out {
  puts "Left out of the chains: $count scan flip-flops on clock '$clock'"
}
if {[dict exists $left_out ""]} {
  error "some scan flip-flops have a clock that reaches no port"
}

# Find the synchronizers: a first stage takes its D straight from a reset input or from a flop of
# another clock. Each first stage is stitched straight into its second stage, so that its output
# feeds the synchronizer alone and no chain ends on it.
set second_of [dict create]
foreach inst $scan_flops {
  set source [data_source [[$inst findITerm D] getNet]]
  set first 0
  if {[lindex $source 0] eq "port" && [lindex $source 1] in $asynchronous_ports} {
    set first 1
  } elseif {[lindex $source 0] eq "inst" && [dict exists $clock_of [lindex $source 1]]} {
    set first [expr {[dict get $clock_of [lindex $source 1]] ne [dict get $clock_of $inst]}]
  }
  if {!$first} {
    continue
  }
  set second ""
  foreach other $scan_flops {
    if {$other ne $inst && [data_source [[$other findITerm D] getNet]] eq [list inst $inst]} {
      set second $other
      break
    }
  }
  if {$second eq ""} {
    error "synchronizer stage [$inst getName] has no second stage among the scan flip-flops"
  }
  dict set second_of $inst $second
  puts "Synchronizer [$inst getName] -> [$second getName]"
}

# Group the flops into units: a synchronizer's two stages, or one flop
set units {}
set paired [dict create]
dict for {first second} $second_of {
  dict set paired $second 1
}
foreach inst $scan_flops {
  if {[dict exists $paired $inst]} {
    continue
  }
  set members [list $inst]
  if {[dict exists $second_of $inst]} {
    lappend members [dict get $second_of $inst]
  }
  lassign [position $inst] x y
  lappend units [list $members $x $y [dict get $clock_of $inst]]
}

# Order units along bands of a strip: each band of the given height runs in x, the next one back,
# the bands following each other in y, upwards or downwards
proc serpentine {units band upwards} {
  set banded {}
  foreach unit $units {
    lappend banded [list [expr {int(floor([lindex $unit 2] / $band))}] $unit]
  }
  set order [expr {$upwards ? "-increasing" : "-decreasing"}]
  set ordered {}
  set previous ""
  set row {}
  set flip 0
  foreach entry [lsort -integer $order -index 0 $banded] {
    if {[lindex $entry 0] ne $previous && $previous ne ""} {
      lappend ordered {*}[lsort -integer [expr {$flip ? "-decreasing" : "-increasing"}] -index 1 $row]
      set flip [expr {!$flip}]
      set row {}
    }
    set previous [lindex $entry 0]
    lappend row [lindex $entry 1]
  }
  lappend ordered {*}[lsort -integer [expr {$flip ? "-decreasing" : "-increasing"}] -index 1 $row]
  return $ordered
}

# Order units by nearest neighbour, starting from a point
proc nearest_path {units x y} {
  set ordered {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend ordered $unit
    set x [lindex $unit 1]
    set y [lindex $unit 2]
  }
  return $ordered
}

proc unit_size {unit} {
  return [llength [lindex $unit 0]]
}

# Hand units out to chains of the given sizes in their order, a synchronizer pair kept whole.
# A pair that overfills a chain is made up for in the next one.
proc fill_chains {units sizes} {
  set chains {}
  set taken 0
  set target 0
  set start 0
  foreach size $sizes {
    set target [expr {$target + $size}]
    set chain {}
    while {$start < [llength $units] && $taken < $target} {
      set unit [lindex $units $start]
      lappend chain $unit
      incr taken [unit_size $unit]
      incr start
    }
    lappend chains $chain
  }
  return $chains
}

# Lockup latch on the launching flop's clock, placed beside it and legalised later
set lockups 0
proc add_lockup {name clock_net near data_net {output ""}} {
  global block lockup_master lockups
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $name]
  lassign [position $near] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  if {$output eq ""} {
    set output [odb::dbNet_create $block ${name}_q]
  }
  [$latch findITerm Q] connect $output
  incr lockups
  return $output
}

# Output net of a flop, made when the flop drives nothing yet
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block [$inst getName]_scan]
  }
  return [$iterm getNet]
}

# Remove the tie and buffers that held a scan output low before stitching
proc release_output {net} {
  set driver [driver_of $net]
  while {$driver ne ""} {
    set inst [$driver getInst]
    set driven [$driver getNet]
    set input [input_of $inst]
    set upstream [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    if {$driven ne $net && [llength [$driven getITerms]] == 0} {
      odb::dbNet_destroy $driven
    }
    set driver ""
    if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1 && [llength [$upstream getBTerms]] == 0} {
      set driver [driver_of $upstream]
    }
  }
}

# Stitch one chain from a net through its units, with a lockup latch wherever the clock changes;
# returns the net that leaves the last element and the elements in order
proc stitch {chain_name net units} {
  global clock_of
  set elements {}
  set previous ""
  set index 0
  foreach unit $units {
    foreach inst [lindex $unit 0] {
      set clock [dict get $clock_of $inst]
      if {$previous ne "" && [dict get $clock_of $previous] ne $clock} {
        set name scan_lockup_${chain_name}_$index
        set net [add_lockup $name [[$previous findITerm CLK] getNet] $previous $net]
        lappend elements [list lockup $name [dict get $clock_of $previous]]
        incr index
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [output_net $inst]
      lappend elements [list flop [$inst getName] $clock]
      set previous $inst
    }
  }
  return [list $net $elements $previous]
}

# Placement buffered the long run from a slice scan input to its bank. Tap that run at the
# repeater nearest the segment's first flop, and remove the repeaters beyond it.
set removed_repeaters 0
proc tap_repeaters {port near} {
  global block removed_repeaters
  set net [[$block findBTerm $port] getNet]
  set run [list [list $net [pin_position [$block findBTerm $port]] ""]]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set repeater [[lindex $loads 0] getInst]
    set net [[output_of $repeater] getNet]
    lappend run [list $net [position $repeater] $repeater]
  }
  lassign [position $near] x y
  set best 0
  set best_distance -1
  set index 0
  foreach tap $run {
    lassign [lindex $tap 1] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set beyond [lrange $run [expr {$best + 1}] end]
  foreach tap $beyond {
    odb::dbInst_destroy [lindex $tap 2]
    incr removed_repeaters
  }
  foreach tap $beyond {
    odb::dbNet_destroy [lindex $tap 0]
  }
  return [lindex $run $best 0]
}

set description {}
if {$level eq "tag_bank"} {
  # Cut the bank into four strips of equal flop count, west to east. Each chain runs up the west
  # half of its strip and down the east half, in bands of eight rows, so that it starts and ends
  # near the spine edge.
  step "Stitching four bank chains"
  set total 0
  foreach unit $units {
    incr total [unit_size $unit]
  }
  set sizes {}
  for {set i 0} {$i < $chain_count} {incr i} {
    lappend sizes [expr {($total * ($i + 1)) / $chain_count - ($total * $i) / $chain_count}]
  }
  set band [expr {int(2.16 * $dbu)}]
  set strips [fill_chains [lsort -integer -index 1 $units] $sizes]
  for {set i 0} {$i < $chain_count} {incr i} {
    set strip [lsort -integer -index 1 [lindex $strips $i]]
    set half [expr {[llength $strip] / 2}]
    set ordered [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
      [serpentine [lrange $strip $half end] $band 0]]

    # Lockup latches at both ends of the chain, on the bank clock
    set first [lindex $ordered 0 0 0]
    set in_net [[$block findBTerm scan_in\[$i\]] getNet]
    set net [add_lockup scan_lockup_${i}_start [[$first findITerm CLK] getNet] $first $in_net]
    lassign [stitch $i $net $ordered] net elements last
    set out_net [[$block findBTerm scan_out\[$i\]] getNet]
    release_output $out_net
    add_lockup scan_lockup_${i}_end [[$last findITerm CLK] getNet] $last $net $out_net

    set elements [concat [list [list lockup scan_lockup_${i}_start clk]] $elements [list [list lockup scan_lockup_${i}_end clk]]]
    set flops [llength [lsearch -all -index 0 $elements flop]]
    lappend description [list $i scan_in\[$i\] scan_out\[$i\] $flops $elements]
  }
} else {
  # Read the bank chains' lengths from the stitched bank, following each from its scan input
  step "Reading the bank chains"
  set bank_db [odb::dbDatabase_create]
  odb::read_db $bank_db $::env(BANK_BUILD)/4_2_scan.odb
  set bank_block [[$bank_db getChip] getBlock]
  set bank_lengths {}
  for {set m 0} {$m < 4} {incr m} {
    set net [[$bank_block findBTerm scan_in\[$m\]] getNet]
    set out_net [[$bank_block findBTerm scan_out\[$m\]] getNet]
    set length 0
    while {$net ne $out_net} {
      set next ""
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {($pin eq "SI" && [is_flop $master]) || ($pin eq "D" && [string match DLL* [$master getName]])} {
          set next [$iterm getInst]
        }
      }
      if {$next eq ""} {
        error "bank chain $m is broken after $length flops"
      }
      if {[is_flop [$next getMaster]]} {
        incr length
      }
      set net [[output_of $next] getNet]
    }
    lappend bank_lengths $length
  }
  puts "Bank chains: $bank_lengths flops"

  # Banks by generate index
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tag_bank" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }

  # Size the top segments so that every chain, its bank part included, has the same length
  # within one flop
  set total 0
  foreach unit $units {
    incr total [unit_size $unit]
  }
  set grand $total
  for {set n 0} {$n < $chain_count} {incr n} {
    incr grand [lindex $bank_lengths [expr {$n % 4}]]
  }
  set capacity {}
  for {set n 0} {$n < $chain_count} {incr n} {
    set length [expr {($grand * ($n + 1)) / $chain_count - ($grand * $n) / $chain_count}]
    lappend capacity [expr {$length - [lindex $bank_lengths [expr {$n % 4}]]}]
  }
  if {[tcl::mathfunc::min {*}$capacity] < 0} {
    error "too few top flops to balance the chains"
  }
  puts "$total top flops in segments of [tcl::mathfunc::min {*}$capacity] to [tcl::mathfunc::max {*}$capacity]"

  # Chain n runs from scan_in[n] on the south edge to the scan input of its bank, bank n / 4
  set starts {}
  set ends {}
  for {set n 0} {$n < $chain_count} {incr n} {
    set bank [dict get $banks [expr {$n / 4}]]
    lappend starts [pin_position [$block findBTerm scan_in\[$n\]]]
    lappend ends [pin_position [$bank findITerm scan_in\[[expr {$n % 4}]\]]]
  }

  # Hand the top flops to the banks by place. Cut them west to east into one group for each
  # column of two banks, as many as the column's eight chains take, and cut each group south to
  # north between the column's lower and upper bank. A bank's flops are then cut into its four
  # chains in order of their distance from the bank's pins, so that the last chain runs nearest.
  step "Assigning top flops to 32 chains"
  set by_x {}
  dict for {index bank} $banks {
    lappend by_x [list $index {*}[lindex $ends [expr {4 * $index}]]]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set columns {}
  foreach {west east} $by_x {
    lappend columns [lsort -integer -index 2 [list $west $east]]
  }
  set bank_sizes [dict create]
  dict for {index bank} $banks {
    dict set bank_sizes $index [tcl::mathop::+ {*}[lrange $capacity [expr {4 * $index}] [expr {4 * $index + 3}]]]
  }
  set column_sizes {}
  foreach column $columns {
    lappend column_sizes [expr {[dict get $bank_sizes [lindex $column 0 0]] + [dict get $bank_sizes [lindex $column 1 0]]}]
  }
  set members [lrepeat $chain_count {}]
  foreach group [fill_chains [lsort -integer -index 1 $units] $column_sizes] column $columns {
    set sizes [list [dict get $bank_sizes [lindex $column 0 0]] [dict get $bank_sizes [lindex $column 1 0]]]
    foreach part [fill_chains [lsort -integer -index 2 $group] $sizes] bank $column {
      lassign $bank index pin_x pin_y
      set distances {}
      foreach unit $part {
        lappend distances [list [expr {abs([lindex $unit 1] - $pin_x) + abs([lindex $unit 2] - $pin_y)}] $unit]
      }
      set ordered {}
      foreach entry [lsort -integer -decreasing -index 0 $distances] {
        lappend ordered [lindex $entry 1]
      }
      set chains [lrange $capacity [expr {4 * $index}] [expr {4 * $index + 3}]]
      set m 0
      foreach segment [fill_chains $ordered $chains] {
        lset members [expr {4 * $index + $m}] $segment
        incr m
      }
    }
  }

  # Within a segment, run the pclk flops first, from the scan input, and then the clk flops,
  # ending at the bank, so that a segment changes clock at most once
  step "Stitching 32 slice chains"
  for {set n 0} {$n < $chain_count} {incr n} {
    set bank [dict get $banks [expr {$n / 4}]]
    set bank_pin [$bank findITerm scan_in\[[expr {$n % 4}]\]]
    set net [$bank_pin getNet]
    set groups [dict create]
    foreach unit [lindex $members $n] {
      dict lappend groups [lindex $unit 3] $unit
    }
    set ordered {}
    lassign [lindex $starts $n] x y
    foreach clock [lsearch -all -inline -not $chained_clocks clk] {
      if {[dict exists $groups $clock]} {
        set path [nearest_path [dict get $groups $clock] $x $y]
        lappend ordered {*}$path
        lassign [lrange [lindex $path end] 1 2] x y
      }
    }
    if {[dict exists $groups clk]} {
      lassign [lindex $ends $n] ex ey
      lappend ordered {*}[lreverse [nearest_path [dict get $groups clk] $ex $ey]]
    }
    set elements {}
    set flops 0
    if {[llength $ordered]} {
      $bank_pin disconnect
      set net [tap_repeaters scan_in\[$n\] [lindex $ordered 0 0 0]]
      lassign [stitch $n $net $ordered] net elements last
      foreach unit $ordered {
        incr flops [unit_size $unit]
      }

      # Latch the segment's end on its own clock where it is not the bank's
      if {[dict get $clock_of $last] ne "clk"} {
        set name scan_lockup_${n}_bank
        set net [add_lockup $name [[$last findITerm CLK] getNet] $last $net]
        lappend elements [list lockup $name [dict get $clock_of $last]]
      }
      $bank_pin connect $net
    }
    set bank_length [lindex $bank_lengths [expr {$n % 4}]]
    lappend elements [list bank [$bank getName] chain [expr {$n % 4}] flops $bank_length]
    lappend description [list $n scan_in\[$n\] scan_out\[$n\] [expr {$flops + $bank_length}] $elements]
  }
  puts "Removed $removed_repeaters repeaters beyond the first flop of a segment"
}

# Legalise the lockup latches
step "Placing $lockups lockup latches"
detailed_placement
check_placement -verbose

# Describe the chains for pattern generation, and measure their wire between elements
set file [open $out/scan_chains.txt w]
puts $file "# Scan chains of $level, each from its scan input to its scan output"
puts $file "# Every scan flip-flop has only QN and inverts the bit it passes on; lockup latches do not."
if {$level eq "llc_slice"} {
  puts $file "# A bank line stands for that chain of the bank's own description, with its two lockup latches;"
  puts $file "# the lockup count of a slice chain leaves them out."
}
set lengths {}
set wire 0
set longest_link 0
foreach chain $description {
  lassign $chain n input output length elements
  lappend lengths $length
  set latches [llength [lsearch -all -index 0 $elements lockup]]
  puts $file ""
  puts $file "chain $n in $input out $output flops $length lockups $latches"
  set previous ""
  foreach element $elements {
    puts $file "  [string map {\\ ""} [join $element " "]]"
    if {[lindex $element 0] eq "bank"} {
      continue
    }
    set here [position [$block findInst [lindex $element 1]]]
    if {$previous ne ""} {
      set link [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set wire [expr {$wire + $link}]
      set longest_link [expr {max($longest_link, $link)}]
    }
    set previous $here
  }
}
close $file
puts "Chain lengths: [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches"
puts [format "Chain wire between elements: %.0f um, longest link %.1f um" [expr {$wire / double($dbu)}] [expr {$longest_link / double($dbu)}]]

write_db $out/4_2_scan.odb
