# Power grid of rlu and static IR drop at the floorplan

set platform $::env(FLOW_HOME)/platforms/asap7
set tech_setup build/tech/setup.tcl
if {[info exists ::env(RLU_TECH_SETUP)]} { set tech_setup $::env(RLU_TECH_SETUP) }

# The grid, its connectivity check and the drop analysis are separate stages: CI, which stops at
# global placement, builds the grid and checks it beside global placement, and analyses no drop.
set step grid
if {[info exists ::env(RLU_PDN_STEP)]} { set step $::env(RLU_PDN_STEP) }
if {$step ni {grid check ir}} { utl::error FLW 23 "RLU_PDN_STEP is $step, not grid, check or ir" }
read_db [expr {$step eq "grid" ? "build/pnr/2_floorplan.odb" : "build/pnr/2_pdn.odb"}]

# every shape of each supply joined to the rest; check_power_grid stops the stage on a break
if {$step eq "check"} {
  file mkdir build/pnr/reports
  set report [open build/pnr/reports/pdn_check.txt w]
  foreach net {VDD VSS} {
    utl::teeStringBegin
    check_power_grid -net $net
    puts $report [string trim [utl::teeStringEnd]]
  }
  close $report
  exit
}

source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} { read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] }
}
set macro_mw {fakeram7_256x256 8.0 fakeram_256x64 3.0 fakeregfile_64x64 2.0}
foreach master [dict keys $macro_mw] { read_liberty $platform/lib/NLDM/$master.lib }
source $tech_setup

# The kit gives M8 and M9 no resistance, which stops the drop analysis. Sign-off takes 0.01 kohm/um
# (0.4 ohm a square at 40 nm), so the grid is judged with the same figure here.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# The notch's inner corner is the one vertex of the L that lies off the die's bounding box.
set notch_x {}
set outline [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$outline size]} {incr index} {
  set point [$outline get $index]
  set x [$point getX]
  set y [$point getY]
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    set notch_x [expr {$x / double($dbu)}]
    set notch_y [expr {$y / double($dbu)}]
  }
}
if {$notch_x eq ""} { utl::error FLW 22 "the die outline has no inner corner, so no notch was found" }

# bump pattern and top straps
# M1 and M2 follow the rails, M5 and M6 are the kit's usual straps, and M7 to M9 carry the current
# down from the bumps. The bumps of both rails sit in columns at x = 25 + 50i um, VDD at y = 25 + 50j
# and VSS at y = 50 + 50j. M8 and M9 alternate every half of an eleventh of the pad pitch, with VDD
# on the column's centre line, so that each 16 um pad spans three VDD or four VSS straps of M9.
set pad_pitch 50.0
set pad_size 16.0
set pad_first 25.0
set top_pitch [expr {round($pad_pitch / 11.0 / 0.002) * 0.002}]
set top_width 1.6
set top_spacing [expr {$top_pitch / 2.0 - $top_width}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_ground [expr {fmod($pad_first - $top_pitch / 2.0, $top_pitch)}]
set top_offset [expr {$first_ground - $core_x}]

if {$step eq "grid"} {
  # supply nets
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS

  # standard cell grid
  define_pdn_grid -name core -voltage_domains CORE -pins {M9}
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  # M7 comes at the pitch of M5 and M6. Signals use little of it, and it feeds the macros' grids.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.428
  add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset -starts_with GROUND
  add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch -offset $top_offset -starts_with GROUND
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # Vias between M6 and M7 straps come 34 nm apart by default against the deck's 45 nm, and those
  # between M8 and M9 break its wire checks, so both get an explicit cut pitch.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # macro grids: M5 straps across the macros' M4 supply pins
  # The core's M5 straps stop at the halo. Rows end 1.08 um short of a macro, so a halo of one row lets
  # the straps reach the last rail and take it by a via stack, where a full halo left it fed from the
  # ends of the macro only.
  define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram_256x64} -halo {0.27 0.27 0.27 0.27}
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 1.35
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}

  # The register file draws several times the power of a RAM for its area, so its straps come at
  # half the pitch.
  define_pdn_grid -name register_file -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo {0.27 0.27 0.27 0.27}
  add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.555 -pitch 1.35 -offset 0.675
  add_pdn_connect -grid register_file -layers {M4 M5}
  add_pdn_connect -grid register_file -layers {M5 M6}

  pdngen

  # connectivity is checked by the stage pdn-check
  write_db build/pnr/2_pdn.odb
  exit
}

# bumps
# Only pads that lie wholly inside the L feed the grid.
file mkdir build/pnr/ir build/pnr/reports
# The limit is 2% of the slow corner's 0.63 V (specification, Power grid and IR drop).
set supply_volts 0.63
set pads {}
foreach {net first_y volts} [list VDD $pad_first $supply_volts VSS [expr {$pad_first + $pad_pitch / 2}] 0.0] {
  set source_file build/pnr/ir/$net.vsrc
  set channel [open $source_file w]
  set count 0
  for {set x $pad_first} {$x + $pad_size / 2 <= $die_width} {set x [expr {$x + $pad_pitch}]} {
    for {set y $first_y} {$y + $pad_size / 2 <= $die_height} {set y [expr {$y + $pad_pitch}]} {
      if {$x + $pad_size / 2 > $notch_x && $y + $pad_size / 2 > $notch_y} continue
      puts $channel "$x, $y, $pad_size, $volts"
      lappend pads [list $net $x $y]
      incr count
    }
  }
  close $channel
  dict set pad_count $net $count
}

# power
# The macros and the logic take the specification's estimates (Power grid and IR drop). The standard
# cells are not placed yet, so the 25 mW of logic is spread evenly over the rows through the tap
# cells. Liberty power is switched off so that nothing is counted twice.
set_power_activity -global -density 0.0 -duty 0.5
set_power_activity -input -density 0.0 -duty 0.5
set macro_total 0.0
set taps {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master_name]} {
    set power [expr {[dict get $macro_mw $master_name] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set macro_total [expr {$macro_total + $power}]
  } elseif {[string match TAPCELL* $master_name]} {
    lappend taps [$inst getName]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
set cell_total 25e-3
set tap_power [expr {$cell_total / [llength $taps]}]
foreach tap $taps { set_pdnsim_inst_power -inst $tap -power $tap_power }

# static IR on each rail
set report [open build/pnr/reports/ir_floorplan.txt w]
puts $report "Static IR drop at the floorplan, rlu"
puts $report ""
puts $report [format "Supply %.2f V, limit 2%% per rail (%.1f mV)" $supply_volts [expr {$supply_volts * 20.0}]]
puts $report [format "Macro power %.1f mW (specification estimates)" [expr {$macro_total * 1e3}]]
puts $report [format "Logic power %.1f mW (specification estimate), spread over %d taps in %.0f um2 of rows" \
  [expr {$cell_total * 1e3}] [llength $taps] $row_area]
puts $report [format "Pads: %d VDD, %d VSS, %.0f um square on M9" [dict get $pad_count VDD] [dict get $pad_count VSS] $pad_size]
puts $report ""
puts $report [format "%-4s %10s %10s %8s" Net "Worst mV" "Average mV" "Drop %"]
set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage $supply_volts
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc build/pnr/ir/$net.vsrc -voltage_file build/pnr/ir/$net.voltage.csv
  set log [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $log -> worst] ||
      ![regexp {Average IR drop\s*:\s*([0-9.eE+-]+)\s*V} $log -> average]} {
    close $report
    utl::error FLW 20 "no IR drop figure for $net in the analysis output"
  }
  set percent [expr {100.0 * $worst / $supply_volts}]

  # where the drop is worst, from the voltage of every supply pin
  set channel [open build/pnr/ir/$net.voltage.csv]
  gets $channel
  set worst_drop -1.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {$net eq "VSS" ? $volts : $supply_volts - $volts}]
    if {$drop > $worst_drop} { set worst_drop $drop; set worst_at "($x, $y) um, $inst" }
  }
  close $channel
  puts $report [format "%-4s %10.2f %10.2f %8.2f   worst at %s" $net [expr {$worst * 1e3}] [expr {$average * 1e3}] $percent $worst_at]
  if {$percent > 2.0} { set failed 1 }
}

# feed points for sign-off: three points on every M9 strap of the pad's own net under each pad
# sources.toml holds them as sign-off's [power] sources take them, to be copied into signoff/rlu.toml.
puts $report ""
puts $report "Feed points on the M9 straps under each pad (layer, x, y in um):"
set toml [open build/pnr/ir/sources.toml w]
puts $toml "# generated by flow/pdn.tcl: feed points of the bump pads for \[power\] in signoff/rlu.toml"
puts $toml [format "# die %.3f x %.3f um, notch above x = %.3f and y = %.3f um" $die_width $die_height $notch_x $notch_y]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$box yMin] [$box yMax]]
    }
  }
  set points {}
  foreach pad $pads {
    lassign $pad pad_net x y
    if {$pad_net ne $net} continue
    foreach strap $straps {
      lassign $strap centre bottom top
      if {abs($centre - $x) > $pad_size / 2 - $top_width / 2} continue
      foreach offset {-6.0 0.0 6.0} {
        set point_y [expr {$y + $offset}]
        if {$point_y * $dbu < $bottom || $point_y * $dbu > $top} continue
        lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
      }
    }
  }
  puts $report "sources.$net = \[[join $points {, }]\]"
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
close $report
puts [exec cat build/pnr/reports/ir_floorplan.txt]
if {$failed} { utl::error FLW 21 "static IR drop above 2% at the floorplan" }
