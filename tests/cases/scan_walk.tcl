# Chain walk for the bad-stitch cases

# Find the next scan element that a net feeds through buffers and inverters: the scan input of a
# stitched flop or the data input of a lockup latch
proc case_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master] && [[$inst findITerm D] getNet] ne $current} {
        return $iterm
      }
      if {$pin eq "D" && [string match DLL* $master]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Output net of a scan element
proc case_output {inst} {
  set pin [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Q"}]
  return [[$inst findITerm $pin] getNet]
}

# List the flops and latches of a chain from its scan input port, up to a bank or the scan output
proc case_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set elements {}
  while 1 {
    set iterm [case_next $net]
    if {$iterm eq ""} {
      return $elements
    }
    set inst [$iterm getInst]
    lappend elements $inst
    set net [case_output $inst]
  }
}

# List the flops alone
proc case_flops {port} {
  set flops {}
  foreach inst [case_chain $port] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Take a flop's scan input from another net
proc case_feed {flop net} {
  set si [$flop findITerm SI]
  $si disconnect
  $si connect $net
}
