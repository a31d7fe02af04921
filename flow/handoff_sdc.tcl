# Stand-alone constraints of one mode for the hand-off

source flow/settings.tcl

set mode $::env(MODE)
set handoff $::env(HANDOFF)
file mkdir $handoff

# Read the final database with its slow-corner parasitics, so that each port delay takes the
# register nearest the mean clock arrival of the routed tree as its reference pin, as sign-off does
read_timing_views SS
read_db $out/6_final.odb
read_spef $out/6_final_SS.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc

# Record the worst slacks, which the constraints read back alone must give again
step "Timing the $mode mode at SS"
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "%s %s SS worst setup slack %.2f ps, hold %.2f ps" $level $mode $setup $hold]
set file [open $out/handoff_$mode.slack w]
puts $file [format "%.2f %.2f" $setup $hold]
close $file

# Write the constraints as the timer holds them: numbers, ports, pins and library cells, with
# nothing sourced
step "Writing $handoff/$level.$mode.sdc"
write_sdc -no_timestamp $handoff/$level.$mode.sdc
