# Slice grid IR drop on the floorplan

source flow/settings.tcl

read_timing_views SS
read_db $out/3_pdn.odb
read_sdc constraints/llc_slice.func.sdc
set_parasitics

# Give M8 and M9 the resistance that sign-off uses, because the platform leaves them without one.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# Bank power: the plan's macro figures plus the placed bank's logic at the default activity
set macro_mw [expr {4 * 4.0 + 2 * 2.5 + 2.0}]
set logic_mw [lindex [split [string trim [exec cat $::env(BANK_BUILD)/4_place_power.txt]]] 0]
set bank_cells [lindex [split [string trim [exec cat $::env(BANK_BUILD)/4_place_power.txt]]] 1]

# Slice logic: the bank's logic power per cell times the slice's own cell count, shared out
# over the banks, since the slice's cells are not placed yet and sit beside the banks' pins
set block [ord::get_db_block]
set slice_cells 0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tag_bank"} {
    lappend banks [$inst getName]
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    incr slice_cells
  }
}
set slice_mw [expr {$logic_mw * $slice_cells / double($bank_cells)}]
set bank_mw [expr {$macro_mw + $logic_mw + $slice_mw / [llength $banks]}]
puts [format "Bank %.1f mW (macros %.1f, logic %.1f), slice logic %.1f mW for %d cells, total %.1f mW" \
  $bank_mw $macro_mw $logic_mw $slice_mw $slice_cells [expr {$bank_mw * [llength $banks]}]]
foreach name $banks {
  set_pdnsim_inst_power -inst $name -power [expr {$bank_mw / 1000.0}]
}

# Bumps on the checkerboard, VDD where the column and row numbers add up to an even number, fed
# over a 16 um pad on the M9 strap of their rail
set supply 0.63
set bump_size 16.0
set strap_offset [expr {($m9_width + $top_spacing) / 2}]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set files {}
foreach net {VDD VSS} {
  set file [open $out/3_ir_$net.loc w]
  dict set files $net $file
}
for {set i 0} {$bump_x + $i * $bump_pitch < [$die xMax] / double($dbu)} {incr i} {
  for {set j 0} {$bump_y + $j * $bump_pitch < [$die yMax] / double($dbu)} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set side [expr {$net eq "VDD" ? -1 : 1}]
    set x [expr {$bump_x + $i * $bump_pitch + $side * $strap_offset}]
    set y [expr {$bump_y + $j * $bump_pitch}]
    puts [dict get $files $net] [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_size [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
}
dict for {net file} $files {
  close $file
}

# Solve each rail and report it against the slice's 2.0% share
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $out/3_ir_grid.rpt w]
set share 2.0
puts $report [format "%-4s %10s %10s %8s %8s" Net Worst_mV Average_mV Drop Share]
foreach net {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net -vsrc $out/3_ir_$net.loc -voltage_file $out/3_ir_$net.csv
  set solved [utl::redirectStringEnd]
  puts $solved
  regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $solved -> worst
  regexp {Average IR drop\s*:\s*([0-9.eE+-]+)\s*V} $solved -> average
  set drop [expr {100 * $worst / $supply}]
  puts $report [format "%-4s %10.2f %10.2f %7.2f%% %7.1f%% %s" $net [expr {$worst * 1000}] [expr {$average * 1000}] \
    $drop $share [expr {$drop <= $share ? "within" : "over"}]]
}
close $report
puts [exec cat $out/3_ir_grid.rpt]
