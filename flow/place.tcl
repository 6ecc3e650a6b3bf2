# Placement of rlu: global placement, scan chains, repair and timing at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set sdc constraints/rlu_flow.sdc
if {[info exists ::env(RLU_SDC)]} { set sdc $::env(RLU_SDC) }
set tech_setup build/tech/setup.tcl
if {[info exists ::env(RLU_TECH_SETUP)]} { set tech_setup $::env(RLU_TECH_SETUP) }

read_db build/pnr/2_pdn.odb
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} { read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] }
}
foreach master {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$master.lib }
source $tech_setup

# OpenSTA only warns when an object in the SDC matches nothing, so treat any warning while reading it as an error.
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log warning]} {
  utl::error FLW 50 "$sdc: $warning"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# macros must be placed and fixed, inside the L and clear of each other
set die [$block getDieArea]
set notch_x {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 51 "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 52 "macro [$inst getName] lies outside the die"
  }
  if {$notch_x ne "" && [$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    utl::error FLW 53 "macro [$inst getName] reaches into the notch"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 54 "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# every supply pin on its net
# The grid itself is checked by its own stage (pdn-check). check_power_grid takes one to two
# minutes a net here, so it runs again only on the repaired placement below.
global_connect

set_routing_layers -signal M2-M7 -clock M4-M7

# port registers against their pins
# R10 placed the retransmit output register 110 to 200 um west of its pins, beside the queue that
# feeds it, so rtx_ready crossed the die to reach its 260 load enables (-71.7 ps at global route,
# eight buffers on the way). The ingress ready register sat 127 um from its pin (-28.6 ps). Such
# registers are set down in the rows nearest their pins, four columns 3 um apart from the core's
# edge, and fixed for global placement, so that their enables and buffers gather round them and
# only their full-cycle inputs cross the die. The placer's regions can't serve here, because it
# counts every fixed cell of the die into a region's area (GPL-0302 and then GPL-0304).
proc driven_port {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] { return $bterm }
    if {$depth == 0} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [[$load getInst] getName] eq [$inst getName]} continue
      set port [driven_port [$load getInst] [expr {$depth - 1}]]
      if {$port ne ""} { return $port }
    }
  }
  return ""
}

proc pin_side_registers {pattern} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set port [driven_port $inst 2]
    if {$port eq ""} { utl::error FLW 56 "[$inst getName] drives no port" }
    set box [[lindex [$port getBPins] 0] getBBox]
    lappend registers [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box xMin] < [$core xMin]}] $inst]
  }
  if {$registers eq ""} { utl::error FLW 57 "no register matches $pattern" }
  set taken {}
  foreach register [lsort -integer -index 0 $registers] {
    lassign $register y west inst
    set row [expr {int(round(double($y - [$core yMin]) / $row_height))}]
    for {set step 0} {1} {incr step} {
      set try [expr {$row + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      set column 0
      while {$column < 4 && [dict exists $taken "$try $column"]} { incr column }
      if {$column < 4} break
    }
    dict set taken "$try $column" 1
    set width [[$inst getMaster] getWidth]
    set offset [expr {(1 + $column) * 3 * $dbu}]
    set x [expr {$west ? [$core xMin] + $offset : [$core xMax] - $offset - $width}]
    set x [expr {$x / $site_width * $site_width}]
    $inst setLocation $x [expr {[$core yMin] + $try * $row_height}]
    $inst setOrient [dict get $::row_orient [expr {[$core yMin] + $try * $row_height}]]
    $inst setPlacementStatus FIRM
    lappend ::pin_side $inst
  }
  puts "place: [llength $registers] registers of $pattern set beside their pins"
}
set pin_side {}
set row_orient {}
foreach row [$block getRows] { dict set row_orient [[$row getBBox] yMin] [$row getOrient] }
pin_side_registers {u_catchup.rtx_*}
pin_side_registers {u_ingress.in_tready*}

# global placement
# The routed block must sit at 52% of the L, macros included, and the tree, hold buffers and repair
# still add 8 to 24% of cell area after this step. Bins are capped at 60% so that the crowded regions
# (the bank channel and the east edge) keep room for that growth.
# Routability mode stays off. Its estimate reported overflow that global routing of the same
# placement did not find, and it gave the same wirelength and slack in a third more time.
set placement_density 0.60
global_placement -timing_driven -density $placement_density
foreach inst $pin_side { $inst setPlacementStatus PLACED }

# scan chains
source flow/scan_stitch.tcl

# Legalized here already, so that keep-outs can be judged on this database.
detailed_placement

# every endpoint must be timed
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [utl::teeStringEnd]
if {[regexp -nocase {unconstrained endpoint|unclocked|no clock|combinational loop|generated clock} $setup_log]} {
  utl::error FLW 55 "check_setup found unconstrained or unclocked logic"
}

write_db build/pnr/3_1_gpl.odb
if {[info exists ::env(RLU_STOP_AFTER)] && $::env(RLU_STOP_AFTER) eq "gpl"} { exit }

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $::rlu_slew_margin -cap_margin $::rlu_cap_margin
detailed_placement
optimize_mirroring

# setup repair with the placement margin; clocks are still ideal, so hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -setup_margin $::rlu_place_setup_margin
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} { check_power_grid -net $net }

source flow/scan_chains.tcl

# timing at the slow corner
estimate_parasitics -placement
file mkdir build/pnr/reports
set timing_report build/pnr/reports/place_timing.txt
set scan_flops 0
set clock_gates 0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} { incr scan_flops }
  if {[string match ICG* $master_name]} { incr clock_gates }
  if {[string match TAPCELL* $master_name] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master_name]} { incr slvt_cells }
}
set channel [open $timing_report w]
puts $channel "rlu after placement: SS 0.63 V 100 C Liberty, ideal clocks, placement parasitics"
puts $channel "Constraints $sdc (setup uncertainty, 5% derates, 10% on the macros)"
puts $channel "$scan_flops scan flops, $clock_gates clock gates, setup margin $::rlu_place_setup_margin ps in repair"
puts $channel [format "%d cells, %.1f%% SLVT (at most %s%%)" $cells [expr {100.0 * $slvt_cells / $cells}] $::rlu_slvt_max_percent]
puts $channel ""
close $channel
report_worst_slack -max -digits 1 >> $timing_report
report_tns -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing_report

# The flow leaves scan_en free, so its paths into SE head the list above. Sign-off holds it in the
# functional mode, so the functional paths are reported on their own as well.
set functional_starts [all_registers -clock_pins]
foreach port [all_inputs] {
  if {[get_name $port] ne "scan_en"} { lappend functional_starts $port }
}
set channel [open $timing_report a]
puts $channel "\nFunctional paths, from registers and every input but scan_en"
close $channel
report_checks -path_delay max -from $functional_starts -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $timing_report
set channel [open $timing_report a]
puts $channel "\nirq, launched from its cfg_clk register"
close $channel
report_checks -path_delay max -to [get_ports irq] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $timing_report
report_worst_slack -max -digits 1
report_tns -digits 1

write_db build/pnr/3_place.odb
write_def build/pnr/3_place.def
