# Hold cells on the routed rlu: a delay cell ahead of each capturing pin that still misses hold at FF
# after the flavour swaps, with its two nets routed again

read_db build/pnr/5_4_eco.odb
source flow/session.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set output build/pnr/5_5_eco_hold.odb
set report build/pnr/reports/eco_hold_cells.txt
file mkdir build/pnr/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {![grt::have_routes]} { utl::error FLW 150 "build/pnr/5_4_eco.odb holds no global routes" }

# parasitics as in flow/eco.tcl: the route's extraction, global-route estimates on the new nets
estimate_parasitics -global_routing
foreach corner {SS FF} { read_spef -corner $corner build/pnr/eco/route.spef }
est::set_parasitics_src detailed_routing

# func mode, as sign-off times hold
set_case_analysis 0 [get_ports scan_en]

# A cell goes in only where the setup slack at SS through the pin leaves room for its slow-corner
# delay, about 70 ps for the largest cell below with its wire.
set hold_margin 3
set setup_reserve 100
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use [get_lib_cells $delay_cells]

proc slack_ps {kind scene pin} {
  set path [lindex [find_timing_paths -path_delay $kind -scenes $scene -to [get_pins $pin]] 0]
  if {$path eq ""} { return 1e6 }
  return [expr {[$path slack] * 1e12}]
}

set channel [open $report w]
puts $channel "rlu hold cells on build/pnr/5_4_eco.odb: SS and FF Liberty, build/pnr/eco/route.spef, func mode"
puts $channel [format "hold WNS at FF before %.1f ps\n" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# misses
set misses {}
foreach path [find_timing_paths -path_delay min -scenes FF -slack_max [expr {$hold_margin * 1e-12}] \
                -group_path_count 50 -endpoint_path_count 1] {
  lappend misses [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]
}
if {[llength $misses] > 20} { utl::error FLW 151 "[expr {[llength $misses] / 2}] hold misses at FF: more than this stage should mend" }

# state before the edits, to find the nets to route again
set cells {}
foreach inst [$block getInsts] { dict set cells [$inst getName] 1 }

set inserted 0
foreach {pin hold} $misses {
  set setup [slack_ps max SS $pin]
  if {$setup < $setup_reserve} {
    puts $channel [format "%-60s hold %6.1f ps, setup %6.1f ps: left, setup too close" $pin $hold $setup]
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "NULL"} { utl::error FLW 152 "$pin is not an instance pin" }
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set name eco_hold_$inserted
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $delay_cells 0]] $name]
  set buffered [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED

  # the smallest cell that meets hold with the margin and keeps setup met
  foreach cell $delay_cells {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -global_routing
    foreach corner {SS FF} { read_spef -corner $corner build/pnr/eco/route.spef }
    est::set_parasitics_src detailed_routing
    set hold_after [slack_ps min FF $pin]
    set setup_after [slack_ps max SS $pin]
    if {$hold_after >= $hold_margin || $setup_after < $setup_reserve / 2} break
  }
  puts $channel [format "%-60s hold %6.1f ps, setup %6.1f ps: %s, hold %6.1f ps, setup %6.1f ps on estimates" \
    $pin $hold $setup $cell $hold_after $setup_after]
  incr inserted
}

if {$inserted == 0} {
  puts $channel "\nno cell inserted"
  close $channel
  write_db $output
  exit
}

# placement of the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_route -start_incremental
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# The nets of each new cell are routed again, and their old wires destroyed.
set reroute {}
foreach inst [$block getInsts] {
  if {[dict exists $cells [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] $net }
  }
}
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file build/pnr/reports/congestion_eco_hold_cells.rpt

# incremental detailed routing, again after DRT-1231 on an untouched net with that net's wires destroyed
set drc_report build/pnr/reports/eco_hold_cells_drc.rpt
set route_start [clock seconds]
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch { detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1 } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$pins eq "" || [incr attempts] > 3} { utl::error FLW 153 "detailed route stopped: $message" }
  foreach {-> access_pin} $pins {
    set split [string last / $access_pin]
    set inst [$block findInst [string range $access_pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { utl::error FLW 154 "DRT-1231 names $access_pin, which is not an instance pin" }
    set net [[$inst findITerm [string range $access_pin [expr {$split + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
check_antennas -report_file build/pnr/reports/eco_hold_cells_antennas.txt

if {![file exists $drc_report]} { utl::error FLW 155 "$drc_report was not written" }
set drc_channel [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $drc_channel]]
close $drc_channel
puts $channel "\ncells inserted    $inserted"
puts $channel "nets routed again [dict size $reroute]"
puts $channel "routing DRC after $drc_count"
puts $channel "detailed route    [expr {[clock seconds] - $route_start}] s"
close $channel
if {$drc_count} { utl::error FLW 156 "$drc_count routing violations after the hold cells" }
puts "ECO hold cells: $inserted inserted, [dict size $reroute] nets routed again"
write_db $output
