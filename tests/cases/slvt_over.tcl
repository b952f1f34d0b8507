# ============================================================================
# slvt_over.tcl  Two in five logic cells swapped to SLVT
# ============================================================================
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name] || [$inst isDoNotTouch]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL" && [incr index] % 5 < 2} {
    $inst swapMaster $twin
  }
}
puts "slvt_over: [expr {$index * 2 / 5}] cells swapped to SLVT"
