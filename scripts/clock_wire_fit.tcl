# Port register arrivals under a clock wire model

# Read one slice database at SS with extracted parasitics (SPEF), or with clock wires estimated on
# placement at CLOCK_R ohm and CLOCK_C fF a micron, and write the arrival of clk at each port
# register against the mean arrival of all registers. The clock tree stage's wire model was fitted
# with it against a routed and extracted slice.
source flow/settings.tcl
read_abstracts
read_timing_views SS
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/llc_slice.func.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_parasitics
  set_wire_rc -clock -resistance $::env(CLOCK_R) -capacitance $::env(CLOCK_C)
  estimate_parasitics -placement
}

# Mean arrival of all registers of clk
lassign [::clock_arrival::measure clk] name pins means
set mean [sta::time_sta_ui [dict get $means [lindex $means 0]]]
puts [format "Mean arrival of clk at %d registers: %.1f ps" [dict size $pins] $mean]

# Port registers, on paths from the data inputs or to the outputs
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk tck}} {
    lappend inputs $port
  }
}
set cells [dict create]
foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set pin [get_property $path_end endpoint]
  if {![get_property $pin is_port]} {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
  set pin [get_property $path_end startpoint]
  if {![get_property $pin is_port]} {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# Write each port register's offset from the mean
set file [open $::env(RESULT) w]
set count 0
set over 0
set worst 0.0
dict for {pin corners} $pins {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $cells $cell]} {
    continue
  }
  set offset [expr {[sta::time_sta_ui [dict get $corners [lindex $corners 0]]] - $mean}]
  puts $file [format "%s %.1f" $cell $offset]
  incr count
  if {abs($offset) > $::env(TOLERANCE)} {
    incr over
  }
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
}
close $file
if {!$count} {
  error "no port register found"
}
puts [format "Port registers: %d, worst %.1f ps from the mean, %d more than %s ps from it" $count $worst $over $::env(TOLERANCE)]
