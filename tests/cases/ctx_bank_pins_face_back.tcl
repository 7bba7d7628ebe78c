# The east context macro of the placed bank turned to MY, as in the first plan's bank (design review R11):
# the west context column's pins then face its back across the 10 um channel.
source flow/lib/floorplan.tcl
read_db build/ctx_bank/place.odb

set east ""
foreach name [instances_of fakeram_256x128] {
  set inst [[ord::get_db_block] findInst $name]
  if {$east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin]} {
    set east $inst
  }
}
set x [[$east getBBox] xMin]
set y [[$east getBBox] yMin]
$east setPlacementStatus PLACED
$east setOrient MY
$east setLocation $x $y
$east setPlacementStatus FIRM

write_db build/ctx_bank/case_pins_face_back.odb
