# Timing ECO of rlu on the routed database: flavour swaps in place, or sizing and buffers with
# incremental detailed routing

# steps
# The vt and vt-hold steps choose threshold flavour swaps alone, for setup at SS and for hold at FF.
# Their databases give only the masters, which flow/eco_apply.tcl carries onto the routed database that
# final takes. The setup and hold steps also size and buffer, and route the changed nets again. Setup is repaired with
# SS alone, since with both corners loaded it made no headway in 20 minutes (run R05).
set step $::env(RLU_ECO_STEP)
if {$step eq "setup"} {
  set input build/pnr/5_2_route.odb
  set spef build/pnr/eco/route.spef
  set output build/pnr/5_4_eco_setup.odb
  set ::env(RLU_CORNERS) SS
} elseif {$step eq "vt"} {
  set input build/pnr/5_2_route.odb
  set spef build/pnr/eco/route.spef
  set output build/pnr/5_3_eco_vt.odb
  set ::env(RLU_CORNERS) SS
} elseif {$step eq "vt-hold"} {
  set input build/pnr/5_3_eco_vt.odb
  set spef build/pnr/eco/route.spef
  set output build/pnr/5_3_eco.odb
  set ::env(RLU_CORNERS) {SS FF}
} elseif {$step eq "hold"} {
  set input build/pnr/5_4_eco_setup.odb
  set spef build/pnr/eco/eco_setup.spef
  set output build/pnr/5_4_eco_routed.odb
  set ::env(RLU_CORNERS) {SS FF}
} else {
  utl::error FLW 110 "RLU_ECO_STEP is '$step', not vt, vt-hold, setup or hold"
}

# The ECO judges slack on extracted wires, which match sign-off, so hold keeps a small margin only.
set eco_setup_iterations 200
set eco_vt_iterations 1000
# The swap step times the nets of swapped cells on global-route estimates, which read better than the
# extraction that the swaps keep: R14's swaps ended at +0.1 ps in the step and at -4.7 ps on the
# route's extraction, and R11's at -34.8 ps against -50.5 ps at sign-off. The step aims 15 ps high.
set eco_vt_setup_margin 15
set eco_hold_margin 3

read_db $input
source flow/session.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir build/pnr/reports
set report build/pnr/reports/eco_$step.txt
set started [clock seconds]
puts "ECO step $step on $input"

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {![grt::have_routes]} { utl::error FLW 111 "$input holds no global routes" }

# The resizer's view of timing, in ps
proc timing_figures {title} {
  set channel [open $::report a]
  puts $channel $title
  foreach mode {all func} {
    if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
    set lines [list [format "  %-4s setup WNS %8.1f ps, TNS %10.1f ps" $mode \
      [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]]
    if {"FF" in $::corners} {
      lappend lines [format "  %-4s hold  WNS %8.1f ps, TNS %10.1f ps" $mode \
        [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
    }
    foreach line $lines {
      puts $channel $line
      puts $line
    }
    if {$mode eq "func"} { unset_case_analysis [get_ports scan_en] }
  }
  close $channel
}

# parasitics
# The wires are extracted in a session of their own (flow/eco_extract.tcl), because extraction drops
# the router's patches from the database in memory. The resizer estimates the nets that it changes
# from their global routes, and it keeps the extracted parasitics of every other net only with its
# source set to detailed routing. The global-route estimate runs first because it builds the
# router's net data. Without it, the first pin swap crashed in the router.
estimate_parasitics -global_routing
foreach corner $::corners { read_spef -corner $corner $spef }
est::set_parasitics_src detailed_routing

set channel [open $report w]
puts $channel "rlu timing ECO, step $step, on $input"
puts $channel "Liberty [join $::corners { and }], propagated clocks, $spef, global-route estimates on changed nets\n"
close $channel
timing_figures "before"

# state before the edits
# Each net is known by the ids of its pins, so that a pin swap or a moved load shows as a change.
proc net_pins {net} {
  set ids [lmap iterm [$net getITerms] { $iterm getId }]
  foreach bterm [$net getBTerms] { lappend ids b[$bterm getId] }
  return [lsort $ids]
}
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set signal_nets [$net getName] [net_pins $net]
}
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The clock network stays as the tree stage built it: every cell that drives a clock net is kept out
# of the flavour swaps. R11's hold step made seven buffers on the branch of the west strip slower
# (SLVT to RVT), which clocked 32 ingress port registers up to 57 ps after the mean at SS, against a
# port skew limit of 47.1 ps.
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { dict set clock_cells [[$iterm getInst] getName] 1 }
  }
}
puts "ECO: [dict size $clock_cells] cells drive the clock nets and are not swapped"
if {![dict size $clock_cells]} { utl::error FLW 141 "ECO: no cell drives a clock net" }

# Hold misses at FF are mended by moving cells of the failing path to a slower flavour, which keeps
# the wires. A cell is taken only where the setup slack at SS on each of its pins leaves three times
# the hold miss. The launching flop may be taken, the capturing one not: a slower flop has a longer
# clock-to-output, and the capturing flop's hold time would not fall with it. Clock gates, latches and
# the cells of the clock network are never taken.
set vt_slower {SL L L R}
proc vt_hold_repair {} {
  global vt_slower clock_cells
  for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes FF -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
    if {![llength $ends]} break
    set candidates {}
    foreach end $ends {
      set miss [expr {-[$end slack]}]
      set end_inst [get_full_name [[$end pin] instance]]
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        if {[get_full_name $inst] eq $end_inst} continue
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        set name [get_full_name $inst]
        if {[dict exists $candidates $name]} continue
        if {[dict exists $clock_cells [[sta::sta_to_db_inst $inst] getName]]} continue
        set master [get_name $cell]
        if {[regexp {^(ICG|DHL|DLL|TAPCELL)} $master]} continue
        if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} continue
        dict set candidates $name [list $inst $stem $flavour $miss]
      }
    }
    set swapped 0
    dict for {name entry} $candidates {
      lassign $entry inst stem flavour miss
      set setup_slack 1.0
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output}} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $setup_slack} { set setup_slack $slack }
      }
      if {$setup_slack < 3 * $miss + 10e-12} continue
      # the slow library's cell, which the session maps to the fast one at FF
      set slower {}
      foreach lib_cell [get_lib_cells -quiet */${stem}[dict get $vt_slower $flavour]] {
        if {[string match *_SS_* [get_name [$lib_cell liberty_library]]]} { set slower $lib_cell }
      }
      if {$slower eq ""} continue
      replace_cell $inst $slower
      incr swapped
    }
    puts "ECO vt-hold round $round: [llength $ends] hold misses, $swapped cells made slower"
    if {!$swapped} break
  }
}

# A hold miss left after that is tried at its capturing flop, moved from LVT to RVT. In the kit's
# SDFHx1 the slower flavour has the shorter hold time: on R18's route the swap took 4.8 ps off the miss
# into lane 1's port_seq[3] at FF, where no cell of the path could be made slower. The swap stays only
# if the miss shrinks and every pin of the flop keeps 10 ps of setup slack at SS. The flop's clock to
# output grows by about 30 ps, and R18's flop kept 11.2 ps on the path it launches.
set eco_flop_setup_margin 10
proc capture_flop_repair {} {
  global eco_flop_setup_margin
  set misses {}
  foreach end [find_timing_paths -path_delay min -scenes FF -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    lappend misses [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  set swapped 0
  foreach {pin_name before} $misses {
    set inst [[get_pins $pin_name] instance]
    set master [get_name [$inst liberty_cell]]
    if {![regexp {^((SDFH|DFFH).*_ASAP7_75t_)L$} $master -> stem]} continue
    set original {}
    set slower {}
    foreach lib_cell [get_lib_cells -quiet */${stem}L] {
      if {[string match *_SS_* [get_name [$lib_cell liberty_library]]]} { set original $lib_cell }
    }
    foreach lib_cell [get_lib_cells -quiet */${stem}R] {
      if {[string match *_SS_* [get_name [$lib_cell liberty_library]]]} { set slower $lib_cell }
    }
    if {$original eq "" || $slower eq ""} continue
    replace_cell $inst $slower
    # pin slacks read in the SDC's unit, ps
    set after [get_property [get_pins $pin_name] slack_min]
    set setup_slack 1e6
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ni {input output}} continue
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $setup_slack} { set setup_slack $slack }
    }
    if {$after > $before && $setup_slack >= $eco_flop_setup_margin} {
      incr swapped
      puts [format "ECO capture flop: %s to %s, hold %.1f to %.1f ps" [get_full_name $inst] [get_name $slower] \
        $before $after]
    } else {
      puts [format "ECO capture flop: %s kept, hold %.1f to %.1f ps, setup %.1f ps" [get_full_name $inst] \
        $before $after $setup_slack]
      replace_cell $inst $original
    }
  }
  puts "ECO capture flop: [expr {[llength $misses] / 2}] hold misses, $swapped flops made slower"
}

# Setup misses at SS through hold cells. The hold repair's delay cell, HB4xp67, gives about 30 ps at
# FF and about 280 ps at SS with a 250 ps slew, and the vt step keeps hold cells as they are. On R16
# the only setup misses left on the route's extraction ran from ack inputs through such a cell into
# the lanes' port registers (-27.6 ps). Each hold cell on a failing setup path (func mode, SS) is
# moved one flavour faster (R to L), which keeps its wires, and moved back at once if the worst hold
# slack through it, over both corners, then falls under the ECO's hold margin.
proc hold_cell_setup_repair {} {
  global eco_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  set swapped 0
  set refused 0
  set tried {}
  for {set round 1} {$round <= 5} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
    if {![llength $ends]} break
    set candidates {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} continue
        set name [get_full_name $inst]
        if {[dict exists $tried $name]} continue
        if {![regexp {^(HB[0-9]xp67_ASAP7_75t_)R$} [get_name $cell] -> stem]} continue
        dict set candidates $name [list $inst $stem]
      }
    }
    if {![dict size $candidates]} break
    dict for {name entry} $candidates {
      lassign $entry inst stem
      dict set tried $name 1
      set faster {}
      set slower {}
      foreach lib_cell [get_lib_cells -quiet */${stem}L] {
        if {[string match *_SS_* [get_name [$lib_cell liberty_library]]]} { set faster $lib_cell }
      }
      foreach lib_cell [get_lib_cells -quiet */${stem}R] {
        if {[string match *_SS_* [get_name [$lib_cell liberty_library]]]} { set slower $lib_cell }
      }
      if {$faster eq "" || $slower eq ""} { utl::error FLW 142 "ECO: no SS cell ${stem}L or ${stem}R" }
      replace_cell $inst $faster
      set hold 1.0
      foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold} { set hold $slack }
      }
      if {$hold < $eco_hold_margin * 1e-12} {
        replace_cell $inst $slower
        incr refused
      } else {
        incr swapped
      }
    }
    puts "ECO hold-cell setup round $round: [llength $ends] setup misses, $swapped hold cells made faster, $refused kept for hold"
  }
  unset_case_analysis [get_ports scan_en]
}

# repair
set repair_start [clock seconds]
if {$step eq "setup"} {
  # Without -verbose, repair_timing -setup stopped on an assertion or a segmentation fault (R05's
  # databases). The iteration cap keeps the nets to route again to a few hundred (280 on R05's).
  repair_timing -setup -setup_margin 0 -repair_tns 0 -max_iterations $eco_setup_iterations -verbose
} elseif {$step eq "vt-hold"} {
  hold_cell_setup_repair
  vt_hold_repair
  capture_flop_repair
} elseif {$step eq "vt"} {
  # Flavours of one cell share their layout but for the threshold implant, so a swap keeps every wire
  # and the step needs no routing. Every other move is barred, and every violating endpoint is taken.
  # Hold cells stay as they are: their faster flavours are barred, and R11's swap put a BUFx4 of
  # another footprint in place of an HB4xp67.
  set hold_cells [get_cells -quiet -hierarchical -filter {ref_name =~ HB*}]
  set_dont_touch $hold_cells
  dict for {name _} $clock_cells { [$block findInst $name] setDoNotTouch 1 }
  repair_timing -setup -setup_margin $eco_vt_setup_margin -repair_tns 100 -max_iterations $eco_vt_iterations -verbose \
    -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering \
    -skip_buffer_removal -skip_last_gasp
  unset_dont_touch $hold_cells
  dict for {name _} $clock_cells { [$block findInst $name] setDoNotTouch 0 }
} else {
  repair_hold $eco_hold_margin
}
set repair_time [expr {[clock seconds] - $repair_start}]
timing_figures "after repair, before routing"
proc footprint {master} { regsub {_ASAP7_75t_(R|L|SL)$} $master {} }

# flavour swaps alone: nothing moves, nothing is routed
if {$step in {vt vt-hold}} {
  set swaps 0
  set slvt 0
  set counted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $name]} { utl::error FLW 116 "ECO $step: $name was inserted" }
    lassign [dict get $cells $name] old_master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { utl::error FLW 117 "ECO $step: $name moved" }
    if {$old_master ne $master} {
      if {[footprint $old_master] ne [footprint $master]} { utl::error FLW 118 "ECO $step: $name went from $old_master to $master" }
      incr swaps
    }
    if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  if {[llength [$block getInsts]] != [dict size $cells]} { utl::error FLW 119 "ECO $step: cells were removed" }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $signal_nets $name] || [dict get $signal_nets $name] ne [net_pins $net]} {
      utl::error FLW 120 "ECO $step: the pins of net $name changed"
    }
  }
  set slvt_percent [expr {100.0 * $slvt / $counted}]
  if {$slvt_percent > $::rlu_slvt_max_percent} {
    utl::error FLW 121 [format "ECO $step: SLVT at %.1f%% of cells, above %s%%" $slvt_percent $::rlu_slvt_max_percent]
  }
  set channel [open $report a]
  puts $channel ""
  puts $channel "flavour swaps     $swaps (wires kept, nothing routed)"
  puts $channel [format "SLVT              %.1f%% of %d cells" $slvt_percent $counted]
  puts $channel [format "repair %d s, whole step %d s" $repair_time [expr {[clock seconds] - $started}]]
  close $channel
  puts "ECO $step: $swaps flavour swaps, SLVT [format %.1f $slvt_percent]%"
  write_db $output
  exit
}

# placement of new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
  if {[footprint [lindex [dict get $cells $name] 0]] ne [footprint [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
global_route -start_incremental
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect

# changed cells and nets
# A swap between flavours of one cell keeps its footprint and pins, so its wires stay.
set resized 0
set flavour_swaps 0
set inserted 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells $name]} {
    incr inserted
    lappend changed_insts $inst
    continue
  }
  lassign [dict get $cells $name] old_master location orient
  if {$old_master ne $master} {
    incr resized
    if {[footprint $old_master] eq [footprint $master]} { incr flavour_swaps } else { lappend changed_insts $inst }
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} { lappend changed_insts $inst }
}
set removed [expr {[dict size $cells] - ([llength [$block getInsts]] - $inserted)}]

set reroute {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set reroute [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $signal_nets $name] || [dict get $signal_nets $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
# The incremental global route already destroys the wires of the nets that it routes again (all of
# them in the setup step of R05), so the loop below catches the rest.
set destroyed 0
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental -congestion_report_file build/pnr/reports/congestion_eco_$step.rpt
puts "ECO $step: $resized cells resized ($flavour_swaps of them flavour swaps), $inserted inserted,\
  $removed removed, [dict size $reroute] nets to route again ($destroyed with wires destroyed)"

# incremental detailed routing
# The router still takes pin access and its first pass over the whole die: on R05's database, with 280
# nets to route, pin access took 15 minutes at 4 threads and the first pass had reached 24 GB at a
# fifth of the die when the machine ran out of memory.
# It can also stop with DRT-1231 (a pin without an access point) on a net that was not touched. That
# net's wires are destroyed too and the route runs again.
set drc_report build/pnr/reports/eco_${step}_drc.rpt
set route_start [clock seconds]
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$pins eq "" || [incr attempts] > 3} { utl::error FLW 112 "detailed route stopped: $message" }
  foreach {-> pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} { utl::error FLW 113 "DRT-1231 names $pin, which is not an instance pin" }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "DRT-1231 on $pin: wires of [$net getName] destroyed"
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set reroute [$net getName] $net
  }
}
set route_time [expr {[clock seconds] - $route_start}]
check_antennas -report_file build/pnr/reports/eco_${step}_antennas.txt

# routing violations left
if {![file exists $drc_report]} { utl::error FLW 114 "$drc_report was not written" }
set channel [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

set channel [open $report a]
puts $channel ""
puts $channel "cells resized     $resized ($flavour_swaps flavour swaps, wires kept)"
puts $channel "cells inserted    $inserted"
puts $channel "cells removed     $removed"
puts $channel "nets routed again [dict size $reroute]"
puts $channel "routing DRC after $drc_count"
puts $channel [format "repair %d s, detailed route %d s, whole step %d s" $repair_time $route_time \
  [expr {[clock seconds] - $started}]]
close $channel

write_db $output
