# Bad input: a 600 ps edge at the pins that the request valid input drives

set loads [get_pins -of_objects [get_nets req_valid] -filter "direction == input"]
if {![llength $loads]} {
  error "no pin behind req_valid"
}
puts "Case: [llength $loads] pins behind req_valid"
set_assigned_transition -max 600 $loads
