# Final stage of rlu: filler and decap cells, supply connections, final database, DEF and netlists

set platform $::env(FLOW_HOME)/platforms/asap7
set input build/pnr/5_4_eco.odb
if {[info exists ::env(RLU_FINAL_INPUT)]} { set input $::env(RLU_FINAL_INPUT) }
set output_dir build/pnr
if {[info exists ::env(RLU_FINAL_DIR)]} { set output_dir $::env(RLU_FINAL_DIR) }
set tech_setup build/tech/setup.tcl
if {[info exists ::env(RLU_TECH_SETUP)]} { set tech_setup $::env(RLU_TECH_SETUP) }

read_db $input
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} { read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] }
}
foreach master {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$master.lib }
source $tech_setup

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
puts "Final stage on $input"

# signal wires and decap obstructions, in dbu
proc signal_wire_boxes {block layer_names} {
  set boxes {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer ""
    set point ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        set point ""
      } elseif {$opcode == $::odb::dbWireDecoder_RULE} {
        set width [[$decoder getRule] getWidth]
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        lassign [$decoder getPoint] x y
        if {$point ne "" && [$layer getName] in $layer_names} {
          lassign $point last_x last_y
          set half [expr {$width / 2}]
          lappend boxes [list [$layer getName] [expr {min($x, $last_x) - $half}] [expr {min($y, $last_y) - $half}] \
            [expr {max($x, $last_x) + $half}] [expr {max($y, $last_y) + $half}] [$net getName]]
        }
        set point [list $x $y]
      } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer eq "NULL" || [$box_layer getName] ni $layer_names} continue
          lappend boxes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [$net getName]]
        }
        set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set width [$layer getWidth]
      } elseif {$opcode == $::odb::dbWireDecoder_RECT && [$layer getName] in $layer_names} {
        lassign $point x y
        lassign [$decoder getRect] x0 y0 x1 y1
        lappend boxes [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] [$net getName]]
      }
    }
  }
  return $boxes
}

# The obstruction boxes of an instance on the given layers, placed and oriented as the instance.
proc obstruction_boxes {inst layer_names} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set orient [$inst getOrient]
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $layer_names} continue
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$orient in {MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    if {$orient in {MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
    lappend boxes [list [$layer getName] [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
      [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}]]
  }
  return $boxes
}

# Decaps within a layer's spacing of a signal wire or via, each with the net that it meets.
proc decaps_near_wires {block decap_masters} {
  set tech [ord::get_db_tech]
  set layer_names {}
  foreach name $decap_masters {
    foreach box [[[ord::get_db] findMaster $name] getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend layer_names [$layer getName] }
    }
  }
  set layer_names [lsort -unique $layer_names]

  # decap obstructions in buckets of 2 um
  set bucket 2000
  array set buckets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $decap_masters} continue
    foreach box [obstruction_boxes $inst $layer_names] {
      lassign $box layer x0 y0 x1 y1
      for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
          lappend buckets($layer,$bx,$by) [list $inst $x0 $y0 $x1 $y1]
        }
      }
    }
  }

  set wire_boxes [signal_wire_boxes $block $layer_names]
  set found {}
  foreach box $wire_boxes {
    lassign $box layer x0 y0 x1 y1 net
    set spacing [[$tech findLayer $layer] getSpacing]
    set x0 [expr {$x0 - $spacing}]
    set y0 [expr {$y0 - $spacing}]
    set x1 [expr {$x1 + $spacing}]
    set y1 [expr {$y1 + $spacing}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        if {![info exists buckets($layer,$bx,$by)]} continue
        foreach obstruction $buckets($layer,$bx,$by) {
          lassign $obstruction inst ox0 oy0 ox1 oy1
          if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            dict set found [$inst getName] "$net on $layer"
          }
        }
      }
    }
  }
  return [list [llength $wire_boxes] $layer_names $found]
}

# fill
# The filler placer matches each gap to the flavour of its neighbours, so every flavour in use gets
# its own filler and decap cells.
set decap_masters {}
set filler_masters {}
foreach vt {R L SL} {
  foreach size {10 6 4 2 1} { lappend decap_masters DECAPx${size}_ASAP7_75t_$vt }
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement [concat $decap_masters $filler_masters]

# decaps clear of signal wires
# Decap cells carry M1 obstructions, and the router saw their sites empty, so a signal wire on M1
# there can be too close to them or short to them. Such decaps are replaced by plain filler cells of
# the same flavour, which have only the rails. The filler placer can't do that, because it takes the
# filler cells already placed for empty sites.
lassign [decaps_near_wires $block $decap_masters] wire_count layer_names near
puts "[dict size $near] decaps within spacing of $wire_count signal shapes on $layer_names"
set plain 0
dict for {name reason} $near {
  puts "  replacing $name: $reason"
  set inst [$block findInst $name]
  set x [[$inst getBBox] xMin]
  set x_end [[$inst getBBox] xMax]
  set y [[$inst getBBox] yMin]
  set orient [$inst getOrient]
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  odb::dbInst_destroy $inst
  while {$x < $x_end} {
    set master [[ord::get_db] findMaster FILLER_ASAP7_75t_$vt]
    if {$x + [$master getWidth] > $x_end} { set master [[ord::get_db] findMaster FILLERxp5_ASAP7_75t_$vt] }
    set filler [odb::dbInst_create $block $master FILLER_PLAIN_[incr plain]]
    $filler setOrient $orient
    $filler setLocation $x $y
    $filler setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth]}]
  }
}
if {$plain} {
  lassign [decaps_near_wires $block $decap_masters] wire_count layer_names near
  if {[dict size $near]} {
    utl::error FLW 80 "[dict size $near] decaps are still within spacing of signal wires"
  }
}

check_placement -verbose

# every row filled
# The rows stop short of the macros and the notch, so the cells on them, fill included, must cover
# exactly the area of the rows.
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + wide([$box dx]) * [$box dy]}]
}
set cell_area 0
set fill_count 0
set decap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
  if {[string match FILLER* [$master getName]]} { incr fill_count }
  if {[string match DECAP* [$master getName]]} { incr decap_count }
}
set gap_area [expr {($row_area - $cell_area) / double($dbu * $dbu)}]
puts [format "rows %.2f um2, cells %.2f um2, %d filler and %d decap cells" \
  [expr {$row_area / double($dbu * $dbu)}] [expr {$cell_area / double($dbu * $dbu)}] $fill_count $decap_count]
if {$row_area != $cell_area} {
  utl::error FLW 81 [format "rows are not filled: %.4f um2 of row area without a cell" $gap_area]
}

# supplies
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} { puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
    }
  }
}
if {$unconnected} {
  utl::error FLW 82 "$unconnected supply pins are not on a supply net of their kind"
}

# The database and the DEF are written before any extraction, which drops the router's patches.
file mkdir $output_dir
write_db $output_dir/6_final.odb
write_def $output_dir/6_final.def

# netlists
# The plain netlist leaves out taps, fill and decaps, which have no logic. The one with supply pins
# keeps every instance, as a layout-versus-schematic comparison needs.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $output_dir/6_final.v
write_verilog -include_pwr_gnd $output_dir/6_final_pg.v
