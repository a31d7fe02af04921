# Bad Vt mix: two of every five logic cells swapped to SLVT

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set database [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_[RL]$} $name -> base] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr index
  set twin [$database findMaster ${base}_ASAP7_75t_SL]
  if {$index % 5 < 2 && $twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
