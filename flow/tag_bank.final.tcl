# Fill, final database, netlist and parasitics

source flow/settings.tcl
source flow/tag_bank.corners.tcl

read_db $out/6_3_eco.odb
read_corner_views {SS FF}

# Fill the empty sites, decaps first
step "Filling"
set fillers {}
foreach size {6 4 2 1} {
  foreach vt $vts {
    lappend fillers DECAPx${size}_ASAP7_75t_$vt
  }
}
foreach vt $vts {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $out/6_final.odb

# Write the layout for streaming and the netlist without physical cells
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

# Extract parasitics with the platform's rules. The kit has one set of rules, so each corner's
# SPEF carries the same values under its own name.
step "Extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set corners {SS TT FF}
foreach corner $corners {
  write_spef $out/6_final_$corner.spef
}

# Time the slow and fast corners on the extracted parasitics
step "Timing"
read_built_constraints
foreach corner {SS FF} {
  read_spef -corner $corner $out/6_final_$corner.spef
}
report_stage 6_final
report_clock_skew

# Write the hand-off constraints for normal operation, with the test controls held off again
set_case_analysis 0 [get_ports {scan_en scan_mode}]
write_sdc $out/6_final.sdc
report_design_area
