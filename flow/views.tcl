# Tag bank hand-off views from the routed database

source flow/settings.tcl

set corner $::env(CORNER)
set views $out/views
file mkdir $views
read_timing_views $corner
read_db $out/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/tag_bank.abstract.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final_$corner.spef

# Timing model for this corner alone, because with several corners loaded a fast view takes the
# slow corner's clock-to-output
step "Writing the $corner timing model"
write_timing_model -library_name tag_bank_$corner -cell_name tag_bank $views/tag_bank_$corner.lib

# Physical abstract, once
if {$corner eq "SS"} {
  step "Writing the abstract"
  write_abstract_lef -bloat_occupied_layers $views/tag_bank.lef
}
