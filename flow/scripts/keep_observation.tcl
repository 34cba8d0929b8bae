# Gate enable observation registers
# They load nothing until the scan chains are stitched after placement, and the floorplan removes
# unloaded cells, so they are marked to stay. The scan swap builds them again without the mark.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*gate_observed*} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}

# Nine port-0 gates and the four staging banks' port-1 gates
if {$kept != 13} {
  utl::error FLW 910 "found $kept gate enable observation registers, not 13"
}
utl::report "kept $kept gate enable observation registers"
