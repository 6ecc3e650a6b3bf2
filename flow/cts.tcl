# Clock trees of rlu: core_clk and cfg_clk from the south edge, the macros hung ahead of the flops,
# and cfg_clk balanced to core_clk

read_db build/pnr/3_place.odb
source flow/session.tcl
read_flow_sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree builder gives the SRAMs a tree of their own and clocks them far ahead of the flops. We take
# their clock pins off the net here and hang each on a branch of the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    lappend macro_clock_pins $iterm
    $iterm disconnect
  }
}

# trees
# Dummy loads are left out: with the fast corner's Liberty loaded the tree builder finds no master for
# them (CTS-0118).
clock_tree_synthesis \
  -root_buf $::rlu_clock_root_buffer \
  -buf_list $::rlu_clock_buffers \
  -sink_clustering_enable \
  -balance_levels \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# a buffer is gated when a clock gate lies between it and the root
proc behind_gate {inst} {
  while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input_net [$iterm getNet] }
    }
    if {$input_net eq "NULL"} { return 0 }
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
  }
  return 0
}

# macro clock pins
# Each macro clock pin gets a clock buffer of its own beside it, fed from the free core_clk net whose
# clock buffer input, at SS, suits best, weighing 0.3 ps per um of distance to that input. The macro
# should be clocked 60 ps ahead of the flops' mean, which covers its 50 ps hold with the 10% derate
# and leaves the write paths into the macros their margin. A first choice assumes 20 ps from the net
# to the macro pin; the delay measured through the own buffer then picks the net again.
set core_mean [mean_clock_arrival core_clk SS]
set macro_target [expr {$core_mean - 60.0}]
set taps {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [behind_gate $inst]} continue
  set arrival [pin_arrival "[$inst getName]/A" core_clk SS]
  if {$arrival eq ""} continue
  lassign [$input getAvgXY] found x y
  lappend taps [list $net $arrival $x $y]
}

proc nearest_tap {iterm target} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach tap $::taps {
    lassign $tap net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
    set cost [expr {abs($arrival - $target) + 0.3 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival $distance] }
  }
  return [lrange $best 1 end]
}

set buffer_master [[ord::get_db] findMaster [lindex $::rlu_clock_buffers 0]]
set first_arrivals {}
set macro_buffers {}
foreach iterm $macro_clock_pins {
  lassign [nearest_tap $iterm [expr {$macro_target - 20.0}]] net arrival distance
  lassign [$iterm getAvgXY] found pin_x pin_y
  set name macro_clock_buffer_[llength $macro_buffers]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set macro_box [[$iterm getInst] getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    $buffer setLocation [expr {$pin_x - [$buffer_master getWidth] - 2 * $dbu}] $pin_y
  } else {
    $buffer setLocation [expr {$pin_x + 2 * $dbu}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  set buffer_net [odb::dbNet_create $block ${name}_net]
  $buffer_net setSigType CLOCK
  [$buffer findITerm Y] connect $buffer_net
  $iterm connect $buffer_net
  [$buffer findITerm A] connect $net
  lappend first_arrivals $arrival
  lappend macro_buffers $name
}
global_connect
estimate_parasitics -placement

# Three rounds, since the delay to the macro follows the distance to the net chosen.
set tap_arrivals $first_arrivals
for {set round 1} {$round <= 3} {incr round} {
  set next_arrivals {}
  foreach iterm $macro_clock_pins buffer $macro_buffers tap_arrival $tap_arrivals {
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set delay [expr {[pin_arrival $pin_name core_clk SS] - $tap_arrival}]
    lassign [nearest_tap $iterm [expr {$macro_target - $delay}]] net arrival distance
    set input [[$block findInst $buffer] findITerm A]
    $input disconnect
    $input connect $net
    lappend next_arrivals $arrival
    puts [format "macro %s round %d: buffer on %s, %.1f ps at SS at the nearest buffer input, %.1f um away, %.1f ps to the macro" \
      $pin_name $round [$net getName] $arrival $distance $delay]
  }
  set tap_arrivals $next_arrivals
  estimate_parasitics -placement
}
set core_mean [mean_clock_arrival core_clk SS]
foreach iterm $macro_clock_pins {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "macro %s: clocked %.1f ps ahead of the flops' mean at SS" $pin_name \
    [expr {$core_mean - [pin_arrival $pin_name core_clk SS]}]]
}

# cfg_clk balanced to core_clk
# Its tree is far smaller than core_clk's, so a chain of clock buffers goes in at its root. The first
# buffer measures the delay of one, and the rest of the chain is sized from it to bring the means at
# SS within 15 ps, half the allowed 30 ps.
proc balance_buffer {index} {
  set port_net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
  set root [[lindex [$port_net getITerms] 0] getInst]
  lassign [$root getLocation] x y
  insert_buffer -buffer_cell [lindex $::rlu_clock_buffers 0] -net [get_nets [$port_net getName]] \
    -buffer_name cfg_clk_balance_$index -net_name cfg_clk_balance_net_$index \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
set core_mean [mean_clock_arrival core_clk SS]
set cfg_mean [mean_clock_arrival cfg_clk SS]
set balance_buffers 0
if {$core_mean - $cfg_mean > 15.0} {
  balance_buffer 1
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival cfg_clk SS] - $cfg_mean}]
  set balance_buffers [expr {max(1, round(($core_mean - $cfg_mean) / $step))}]
  for {set index 2} {$index <= $balance_buffers} {incr index} { balance_buffer $index }
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival cfg_clk SS]
}
puts [format "cfg_clk: %d balance buffers, means at SS core_clk %.1f ps, cfg_clk %.1f ps" \
  $balance_buffers $core_mean $cfg_mean]

write_db build/pnr/4_1_tree.odb
