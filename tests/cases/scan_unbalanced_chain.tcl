# Bad scan stitch: thirty flops of bank chain 0 moved into chain 1

# List the flops of a chain, following scan inputs and lockup latches from its port
proc case_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $flops
    }
    if {[string match SDF* [[$next getMaster] getName]]} {
      lappend flops $next
      set net [[$next findITerm QN] getNet]
    } else {
      set net [[$next findITerm Q] getNet]
    }
  }
}

set from [case_chain scan_in\[0\]]
set to [case_chain scan_in\[1\]]
set before [lindex $from 99]
set first [lindex $from 100]
set last [lindex $from 129]
set after [lindex $from 130]
set host [lindex $to 500]
set guest [lindex $to 501]

# Close the gap in chain 0
[$after findITerm SI] disconnect
[$after findITerm SI] connect [[$before findITerm QN] getNet]

# Splice the run into chain 1
[$first findITerm SI] disconnect
[$first findITerm SI] connect [[$host findITerm QN] getNet]
[$guest findITerm SI] disconnect
[$guest findITerm SI] connect [[$last findITerm QN] getNet]
