# Bad scan stitch: a synchronizer's first stage followed in its chain by another flop

source [file join [file dirname [info script]] scan_walk.tcl]

# Find the flop that follows another in its chain
proc case_following {inst} {
  set iterm [case_next [case_output $inst]]
  if {$iterm eq "" || [[$iterm getMTerm] getName] ne "SI"} {
    return ""
  }
  return [$iterm getInst]
}

# Swap the second stage with the flop after it: first, third, second, fourth
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *sync.metastable* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set second [case_following $inst]
  if {$second eq ""} {
    continue
  }
  set third [case_following $second]
  if {$third eq ""} {
    continue
  }
  set fourth [case_following $third]
  if {$fourth eq ""} {
    continue
  }
  puts "Moving [$second getName] behind [$third getName]"
  foreach flop [list $third $second $fourth] source [list $inst $third $second] {
    case_feed $flop [case_output $source]
  }
  break
}
