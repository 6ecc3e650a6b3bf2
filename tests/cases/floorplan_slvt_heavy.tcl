# Placed rlu with every RVT cell turned to its SLVT twin, which takes the SLVT share far above 35%.
# scripts/check_floorplan.tcl must report it and exit 1.
#   openroad -exit tests/cases/floorplan_slvt_heavy.tcl
#   RLU_CHECK_DB=build/pnr/cases/floorplan_slvt_heavy.odb openroad -exit scripts/check_floorplan.tcl

read_db build/pnr/3_place.odb
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "$swapped cells turned to SLVT"

file mkdir build/pnr/cases
write_db build/pnr/cases/floorplan_slvt_heavy.odb
