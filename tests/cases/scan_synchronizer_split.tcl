# Bad scan stitch: a synchronizer's first stage followed in its chain by another flop

# Find the flop whose scan input a net feeds
proc case_next {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Swap the second stage with the flop after it: first, third, second, fourth
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match *sync.metastable* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set second [case_next [[$inst findITerm QN] getNet]]
  if {$second eq ""} {
    continue
  }
  set third [case_next [[$second findITerm QN] getNet]]
  if {$third eq ""} {
    continue
  }
  set fourth [case_next [[$third findITerm QN] getNet]]
  if {$fourth eq ""} {
    continue
  }
  puts "Moving [$second getName] behind [$third getName]"
  foreach flop [list $third $second $fourth] source [list $inst $third $second] {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect [[$source findITerm QN] getNet]
  }
  break
}
