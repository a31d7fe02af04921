# Slice fill, parasitics and final views

source flow/settings.tcl
source flow/llc_slice.corners.tcl

read_corner_views {SS FF}

# Read the repaired database, or another stage's when FINAL_FROM names it
set final_from 5_3_eco
if {[info exists ::env(FINAL_FROM)]} {
  set final_from $::env(FINAL_FROM)
}
read_db $out/$final_from.odb
read_built_constraints

# Fill the gaps in the rows with filler cells of each threshold voltage alone, because decap
# cells placed after routing can break the spacing to the wires
step "Filling"
set fillers {}
foreach vt $vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

# Final database, DEF and netlist without the physical cells
write_db $out/6_final.odb
write_def $out/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract with the platform's rules. They hold one process corner, so the slow, typical and fast
# SPEF carry the same parasitics, as sign-off's extraction does.
step "Extracting"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $out/6_final_$corner.spef
}
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_final_$corner.spef
}
read_built_constraints

# Report timing, the clock trees, area and cells
step "Reporting"
report_stage 6_final
report_clock_tree 6_final
report_clock_skew -include_internal_latency > $out/6_final_skew.rpt
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/6_final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/6_final_hold_$corner.rpt
}

# Count the banks' input pins against the slew limit too
set_max_transition 320 [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_final_electrical.rpt
report_design_area
report_cell_usage -verbose -file $out/6_final_cells.rpt
