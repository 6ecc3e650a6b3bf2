# Placed rlu with a signal wire on M1 across an empty stretch of a row, where the filler placer will put
# decaps, and a via up to M2 at its end. flow/final.tcl must report the decaps near it and replace them.
#   RLU_CASE_DIR=build/pnr/cases openroad -exit tests/cases/final_wire_over_gap.tcl
#   RLU_FINAL_INPUT=build/pnr/cases/final_wire_over_gap.odb RLU_FINAL_DIR=build/pnr/cases/final openroad -exit flow/final.tcl

set case_dir build/pnr/cases
if {[info exists ::env(RLU_CASE_DIR)]} { set case_dir $::env(RLU_CASE_DIR) }
read_db build/pnr/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the widest gap in one row
set row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 300]
set row_box [$row getBBox]
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == [$row_box yMin] && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]} {
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set gap {0 0}
set last [$row_box xMin]
foreach span [lsort -integer -index 0 $spans] {
  lassign $span x0 x1
  if {$x0 - $last > [lindex $gap 1] - [lindex $gap 0]} { set gap [list $last $x0] }
  set last [expr {max($last, $x1)}]
}
lassign $gap gap_x0 gap_x1
puts "gap of [expr {$gap_x1 - $gap_x0}] dbu at y [$row_box yMin]"

# the wire, half a row up and 0.1 um inside the gap at both ends
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} break
}
set y [expr {[$row_box yMin] + 135}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint [expr {$gap_x0 + 100}] $y
$encoder addPoint [expr {$gap_x1 - 100}] $y
$encoder addTechVia [$tech findVia VIA12]
$encoder addPoint [expr {$gap_x1 - 100}] [expr {$y + 200}]
$encoder end
puts "M1 wire of [$net getName] from [expr {$gap_x0 + 100}] to [expr {$gap_x1 - 100}] at y $y"

file mkdir $case_dir
write_db $case_dir/final_wire_over_gap.odb
