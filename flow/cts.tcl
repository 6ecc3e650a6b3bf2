# Clock trees of rlu: core_clk from a root at the port to a trunk centred on the south band of flops,
# the gated branches, the west strip and the macros balanced to it, and cfg_clk balanced to core_clk

read_db build/pnr/3_place.odb
set ::env(RLU_CORNERS) SS
source flow/session.tcl
read_flow_sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
set start [clock seconds]
proc progress {step} { puts [format "cts: %s after %d s" $step [expr {[clock seconds] - $::start}]] }

# clock cells
# The tree takes the SLVT twins of the set-up's clock buffers: at SS they cut the insertion delay by
# about 50 ps, and so the derates on every port path, for under 2% more SLVT cells. The gates take the
# same flavour, so that gated and free branches track each other across corners.
set clock_vt SL
set clock_buffers {}
foreach name $::rlu_clock_buffers { lappend clock_buffers [regsub {_L$} $name _$clock_vt] }
set root_buffer [regsub {_L$} $::rlu_clock_root_buffer _$clock_vt]
# A macro's clock pin loads 25 fF, so its own buffer is the largest of the list.
set macro_buffer [lindex $clock_buffers end]

proc place_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# macro clock pins
# The tree builder gives the SRAMs a tree of their own and clocks them far ahead of the flops, so
# their clock pins come off the net here, and each gets a buffer of its own beside it.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    set buffer_master [$db findMaster $macro_buffer]
    set box [$inst getBBox]
    if {$x - [$box xMin] < [$box xMax] - $x} {
      set buffer_x [expr {$x - [$buffer_master getWidth] - 2 * $dbu}]
    } else {
      set buffer_x [expr {$x + 2 * $dbu}]
    }
    set buffer [place_buffer macro_clock_buffer_[llength $macro_pins] $macro_buffer $buffer_x $y]
    $iterm connect [[$buffer findITerm Y] getNet]
    lappend macro_pins [list $iterm $buffer]
  }
}

# clock gates sized by fanout and placed at their sinks' centroid
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks 0
  set sum_x 0
  set sum_y 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  set size [expr {$sinks <= 16 ? 2 : $sinks <= 40 ? 3 : $sinks <= 100 ? 4 : 5}]
  set master [$db findMaster ICGx${size}_ASAP7_75t_$clock_vt]
  $inst swapMaster $master
  $inst setLocation [expr {$sum_x / $sinks - [$master getWidth] / 2}] [expr {$sum_y / $sinks - [$master getHeight] / 2}]
  lappend gates $inst
  puts "cts: gate [$inst getName], $sinks sinks, [$master getName]"
}

# root beside the port
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]
set loads [$port_net getITerms]
set root [place_buffer core_clk_root $root_buffer [$port_box xMin] [expr {3 * $dbu}]]
set root_net [[$root findITerm Y] getNet]
[$root findITerm A] connect $port_net
move_loads $loads $root_net

# west strip
# The ingress registers run up the west edge, 190 um tall and far from the mass of the flops, which
# lies in the south band. They get a subtree of their own, so that the trunk is centred on the band.
set west {}
set sum_x 0
set sum_y 0
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $root_buffer} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
  lassign [$iterm getAvgXY] found x y
  if {$x < 40 * $dbu || ($y > 115 * $dbu && $x < 108 * $dbu)} {
    lappend west $iterm
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set west_tap [place_buffer core_clk_west $root_buffer [expr {$sum_x / [llength $west]}] [expr {$sum_y / [llength $west]}]]
move_loads $west [[$west_tap findITerm Y] getNet]
[$west_tap findITerm A] connect $root_net
puts "cts: west strip, [llength $west] registers"
detailed_placement
progress "gates placed"

# trees
# The tree builder balances the gated branches and the west strip against the free registers. The
# macro buffers stay off the tree and are hung below.
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -dont_use_dummy_load -repair_clock_nets

# Some branch buffers land on the macros and move up to 20 um when legalised, so that is done
# before any arrival is measured.
detailed_placement

# stray sinks
# The tree builder leaves a few registers on a branch net, tens of um from its buffer, where their
# clock slew reaches 75 ps. Each goes down to the nearest leaf net below that branch.
proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set children {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend children [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match *DF* [$master getName]] && [distance $iterm $driver] > 10.0} {
      lappend registers $iterm
    }
  }
  if {![llength $children]} continue
  foreach iterm $registers {
    set best ""
    foreach child $children {
      foreach load [$child getITerms] {
        set d [distance $iterm $load]
        if {$best eq "" || $d < [lindex $best 1]} { set best [list $child $d] }
      }
    }
    move_loads [list $iterm] [lindex $best 0]
    incr moved
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk SS]
progress [format "trees built, %d stray sinks moved down, core_clk mean %.1f ps at SS" $moved $core_mean]

# taps: every net of the tree above the gates and the west tap, with its arrival at SS and its pins
set taps {}
set west_nets {}
set nets [list $root_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver_inst [[$net getFirstOutput] getInst]
  if {$driver_inst eq $west_tap || [dict exists $west_nets [[[$driver_inst findITerm A] getNet] getName]]} {
    dict set west_nets [$net getName] 1
  }
  set driver [$net getFirstOutput]
  set arrival [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" core_clk SS]
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points $x $y
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  if {$arrival ne ""} { lappend taps [list $net $arrival $points] }
}
puts "cts: [llength $taps] taps"

# Each hung input takes the tap whose arrival, plus its own delay down to the registers or the macro
# pin, lands nearest the target. Wire to the tap is counted at 0.2 ps/um. Gates and the west tap
# search within 30 um, since a longer wire took a gate's clock slew to 72 ps at TT. Macros start
# within 30 um, so that they hang beside their pin, and widen by that step up to 120 um until a tap
# lands within 10 ps. A long wire there is read slower by the placement estimate than by sign-off's
# extraction: R16's log bank 2 hung 72.9 um from its tap with a lead of 45.1 ps on the estimate and
# 75.3 ps extracted, where the macros hung within 37 um agreed within 9 ps. Holding macros within
# 60 um (tried on R17's tree) left two macros 102 and 155 ps late, and their early taps then hung
# 110 to 115 um away, so the reach stays. Launch buffers and branches search within 60 um. The west
# tap never hangs on its own subtree.
proc choose_tap {iterm target delay limit steps skip} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set candidates {}
  foreach tap $::taps {
    lassign $tap net arrival points
    if {[dict exists $skip [$net getName]]} continue
    set distance ""
    foreach {x y} $points {
      set d [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]
      if {$distance eq "" || $d < $distance} { set distance $d }
    }
    lappend candidates [list $net $arrival $distance [expr {abs($arrival + $delay + 0.2 * $distance - $target)}]]
  }
  set best ""
  for {set step 1} {$step <= $steps} {incr step} {
    set reach [expr {$step * $limit}]
    foreach candidate $candidates {
      if {[lindex $candidate 2] > $reach} continue
      if {$best eq "" || [lindex $candidate 3] < [lindex $best 3]} { set best $candidate }
    }
    if {$best ne "" && [lindex $best 3] <= 10.0} break
  }
  if {$best eq ""} { set best [lindex [lsort -real -index 2 $candidates] 0] }
  return [lrange $best 0 2]
}

proc tap_of {iterm} {
  set net [$iterm getNet]
  foreach tap $::taps {
    if {[lindex $tap 0] ne $net} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [[$net getFirstOutput] getAvgXY] found x y
    return [list [lindex $tap 1] [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($::dbu)}]]
  }
  return ""
}

# arrival of each hung item at its sinks: the registers below a gate or the west tap, or the macro pin
proc item_arrivals {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set time [expr {[dict get $corners SS] * 1e12}]
    set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    set net [$iterm getNet]
    set gated 0
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      if {[dict exists $::branch_nets [$net getName]]} { dict lappend found [dict get $::branch_nets [$net getName]] $time }
      set inst [[$net getFirstOutput] getInst]
      if {[string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "core_clk_west"} {
        dict lappend found [$inst getName] $time
        set gated [string match ICG* [[$inst getMaster] getName]]
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$gated} continue
    set name [get_full_name [$pin instance]]
    foreach {prefix gate} $::lane_prefixes {
      if {[string first $prefix $name] == 0} { dict lappend found "free $gate" $time }
    }
  }
  set arrivals {}
  dict for {name times} $found { dict set arrivals $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] }
  dict set arrivals mean [mean_clock_arrival core_clk SS]
  foreach pair $::macro_pins {
    lassign $pair iterm buffer
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set arrivals [$buffer getName] [pin_arrival $pin core_clk SS]
  }
  return $arrivals
}

# Gates and the west tap move only when their registers land more than 15 ps from the mean, because
# every hung input adds wire to a branch of the trunk and delays all of its registers. The macros
# start from a guess of 50 ps through their own buffer. Every later round uses each item's measured
# delay from its tap, and the target follows the mean.
set macro_lead 60.0

# ack lanes
# The registers behind a lane's port gate launch the paths into the lane's own free registers
# (port_seq to frontier), the worst setup paths of the design. So each lane gate is hung to clock its
# registers 5 ps ahead of the lane's free registers, and never more than 25 ps ahead of the mean.
set lane_lead 5.0
set lane_prefixes {}
foreach gate $gates {
  if {[regexp {^(u_ack\.g_lane.*\.u_lane\.)u_port_gate\.u_icg$} [$gate getName] all prefix]} {
    lappend lane_prefixes [string map {\\ {}} $prefix] [$gate getName]
  }
}
proc lane_target {arrivals name} {
  if {![dict exists $arrivals "free $name"]} { return [dict get $arrivals mean] }
  set free [dict get $arrivals "free $name"]
  return [expr {max([dict get $arrivals mean] - 25.0, $free - $::lane_lead)}]
}

# port registers
# The tree builder leaves whole branches of the register tree up to 60 ps late, and the port
# registers there break the port skew limit. For every leaf net that clocks a port register more
# than 25 ps from the mean, the highest branch above it whose registers all lie more than 10 ps
# late (or early) on the same side is hung like a gate, with its registers aimed at the mean.
set data_inputs {}
foreach port [get_ports *] {
  if {[get_full_name $port] in {core_clk cfg_clk scan_en}} continue
  if {[get_property $port direction] eq "input"} { lappend data_inputs $port }
}
set port_registers {}
foreach cell [concat \
  [get_fanout -from $data_inputs -flat -endpoints_only -only_cells -trace_arcs enabled] \
  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled]] {
  dict set port_registers [get_full_name $cell] 1
}
set tap_nets {}
foreach tap $taps { dict set tap_nets [[lindex $tap 0] getName] 1 }

# offsets of the free registers below every tap net
set below {}
set far_leaves {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
  set off [expr {[dict get $corners SS] * 1e12 - $core_mean}]
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {![dict exists $tap_nets [$net getName]]} continue
  if {abs($off) > 25.0 && [dict exists $port_registers [get_full_name [$pin instance]]]} { dict set far_leaves $net 1 }
  while {$net ne $root_net && [dict exists $tap_nets [$net getName]]} {
    set name [$net getName]
    if {[dict exists $below $name]} {
      lassign [dict get $below $name] low high
      dict set below $name [list [expr {min($low, $off)}] [expr {max($high, $off)}]]
    } else {
      dict set below $name [list $off $off]
    }
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
}
proc one_side {name} {
  lassign [dict get $::below $name] low high
  return [expr {$low > 10.0 || $high < -10.0}]
}
set branch_nets {}
set branches {}
dict for {net flag} $far_leaves {
  if {![one_side [$net getName]]} continue
  while 1 {
    set parent [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    if {$parent eq $root_net || ![dict exists $below [$parent getName]] || ![one_side [$parent getName]]} break
    set net $parent
  }
  set buffer [[$net getFirstOutput] getInst]
  if {$buffer eq $west_tap || ![string match BUF* [[$buffer getMaster] getName]]} continue
  if {[dict exists $branch_nets [$net getName]]} continue
  dict set branch_nets [$net getName] [$buffer getName]
  lappend branches $buffer
}

# A branch never hangs on a net below any hung branch, so that no loop can form.
set branch_skip $west_nets
foreach tap $taps {
  set net [lindex $tap 0]
  set walk $net
  while {$walk ne $root_net && $walk ne "NULL" && [$walk getFirstOutput] ne "NULL"} {
    if {[dict exists $branch_nets [$walk getName]]} {
      dict set branch_skip [$net getName] 1
      break
    }
    set walk [[[[$walk getFirstOutput] getInst] findITerm A] getNet]
  }
}
puts "cts: [dict size $far_leaves] leaf nets clock port registers more than 25 ps from the mean, [llength $branches] branches hung"

# early launch
# u_ingress.log_end launches the worst paths of the design, into every ack lane's frontier and the
# bitmap's flags (run R07 at global route: -131.9 ps at SS, with log_end clocked 8 ps after the mean
# and up to 25 ps after its capture registers). The paths into log_end come from itself and the
# record handshake, and have room. So its registers move to a leaf buffer of their own, hung to
# clock them 30 ps ahead of the mean, which the port skew limit of 47.1 ps still allows.
set launch_lead 30.0
# In R09 one buffer drove every log_end register, and its leaf broke the clock slew limit at TT
# (65.6 ps on 17 pins, against 60). R10 to R16 sorted the registers by x and dealt them out in groups
# of 12, which let a group run tall: in R16 group 3 reached u_ingress.log_end[3], placed 40 um east
# and 12 um north of the rest, and that one clock pin read 89.3 ps at TT on sign-off's extraction.
# So the groups are now made by distance in both coordinates. The westmost register left seeds a
# group, which takes the registers left nearest to it, at most 12 and none more than 15 um away
# (Manhattan). A register with none in reach gets a buffer of its own.
set launch_radius 15.0
set launch_sinks {}
foreach inst [$block getInsts] {
  if {![string match {u_ingress.log_end?\[*} [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} continue
  lassign [$iterm getAvgXY] found x y
  lappend launch_sinks [list $x $y $iterm]
}
set launch_sinks [lsort -integer -index 0 $launch_sinks]
set launch_tap [[lindex $launch_sinks 0 2] getNet]
set launch_buffers {}
set left $launch_sinks
set group 0
while {[llength $left] > 0} {
  lassign [lindex $left 0] seed_x seed_y
  set near {}
  foreach sink $left {
    lassign $sink x y
    lappend near [list [expr {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu)}] $sink]
  }
  set members {}
  set rest {}
  foreach pair [lsort -real -index 0 $near] {
    lassign $pair distance sink
    if {$distance <= $launch_radius && [llength $members] < 12} {
      lappend members $sink
    } else {
      lappend rest $sink
    }
  }
  set left [lsort -integer -index 0 $rest]
  set sum_x 0
  set sum_y 0
  set iterms {}
  set span 0.0
  foreach sink $members {
    lassign $sink x y iterm
    incr sum_x $x
    incr sum_y $y
    lappend iterms $iterm
  }
  set size [llength $iterms]
  set center_x [expr {$sum_x / $size}]
  set center_y [expr {$sum_y / $size}]
  foreach sink $members {
    lassign $sink x y
    set span [expr {max($span, (abs($x - $center_x) + abs($y - $center_y)) / double($dbu))}]
  }
  set buffer [place_buffer clock_launch_log_end_$group [lindex $clock_buffers end] $center_x $center_y]
  set net [[$buffer findITerm Y] getNet]
  move_loads $iterms $net
  [$buffer findITerm A] connect $launch_tap
  dict set branch_nets [$net getName] [$buffer getName]
  lappend launch_buffers $buffer
  puts [format "cts: %d log_end registers on %s, farthest %.1f um from it" $size [$buffer getName] $span]
  incr group
}
estimate_parasitics -placement

set hung {}
set delays {}
set arrivals [item_arrivals]
foreach gate [concat $gates [list $west_tap] $branches] {
  set input [expr {[string match ICG* [[$gate getMaster] getName]] ? [$gate findITerm CLK] : [$gate findITerm A]}]
  set tap [tap_of $input]
  if {$tap eq ""} continue
  lassign $tap arrival distance
  set kind [expr {[lsearch -exact $branches $gate] >= 0 ? "branch" : [lsearch -exact $lane_prefixes [$gate getName]] >= 0 ? "lane" : "gate"}]
  set target [expr {$kind eq "lane" ? [lane_target $arrivals [$gate getName]] : $core_mean}]
  set off [expr {[dict get $arrivals [$gate getName]] - $target}]
  puts [format "cts: %-5s %-50s %+6.1f ps from its target" $kind [$gate getName] $off]
  if {$kind eq "gate" && abs($off) <= 15.0} continue
  lappend hung [list $kind $gate $input]
  dict set delays [$gate getName] [expr {[dict get $arrivals [$gate getName]] - $arrival - 0.2 * $distance}]
}
foreach pair $macro_pins {
  lassign $pair iterm buffer
  lappend hung [list macro $buffer [$buffer findITerm A]]
  dict set delays [$buffer getName] 50.0
}
foreach buffer $launch_buffers {
  lappend hung [list launch $buffer [$buffer findITerm A]]
  dict set delays [$buffer getName] 35.0
}
proc item_target {kind name arrivals} {
  switch $kind {
    macro { return [expr {[dict get $arrivals mean] - $::macro_lead}] }
    launch { return [expr {[dict get $arrivals mean] - $::launch_lead}] }
    lane { return [lane_target $arrivals $name] }
    default { return [dict get $arrivals mean] }
  }
}
set reach 30.0
set best {}
for {set round 1} {$round <= 4} {incr round} {
  set chosen {}
  foreach item $hung {
    lassign $item kind inst input
    set target [item_target $kind [$inst getName] $arrivals]
    set skip [expr {$inst eq $west_tap ? $west_nets : {}}]
    if {$kind eq "branch"} { set skip $branch_skip }
    set steps [expr {$kind eq "macro" ? 4 : $kind in {launch branch} ? 2 : 1}]
    lassign [choose_tap $input $target [dict get $delays [$inst getName]] $reach $steps $skip] net arrival distance
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    dict set chosen [$inst getName] [list $arrival $distance $net]
  }
  estimate_parasitics -placement
  set arrivals [item_arrivals]
  set core_mean [dict get $arrivals mean]
  set worst 0.0
  foreach item $hung {
    lassign $item kind inst input
    set name [$inst getName]
    lassign [dict get $chosen $name] arrival distance net
    set target [item_target $kind $name $arrivals]
    set off [expr {[dict get $arrivals $name] - $target}]
    set worst [expr {max($worst, abs($off))}]
    if {![dict exists $best $name] || abs($off) < abs([lindex [dict get $best $name] 1])} {
      dict set best $name [list $net $off $arrival $distance]
    }
    dict set delays $name [expr {[dict get $arrivals $name] - $arrival - 0.2 * $distance}]
    puts [format "cts: round %d %-5s %-50s tap %6.1f ps, %5.1f um away, %+6.1f ps off target" \
      $round $kind $name $arrival $distance $off]
  }
  progress [format "round %d, worst %.1f ps off target" $round $worst]
  if {$worst < 5.0} break
}

# The rounds can swing between two taps, so each item goes back to the best one seen.
foreach item $hung {
  lassign $item kind inst input
  lassign [dict get $best [$inst getName]] net off arrival distance
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  puts [format "cts: %-5s %-50s tap %6.1f ps, %5.1f um away, %+6.1f ps off target" $kind [$inst getName] $arrival $distance $off]
}
estimate_parasitics -placement

# early taps
# A macro or lane gate still more than 8 ps late has no tap early enough within reach. It gets a
# buffer of its own midway to an earlier tap, up to 210 um away for a macro and 90 um for a gate,
# because one wire that long would cost more than the buffer.
set arrivals [item_arrivals]
set core_mean [dict get $arrivals mean]
set early_taps 0
foreach item $hung {
  lassign $item kind inst input
  if {$kind ni {macro lane launch}} continue
  set name [$inst getName]
  set target [item_target $kind $name $arrivals]
  if {[dict get $arrivals $name] - $target <= 8.0} continue
  lassign [tap_of $input] arrival distance
  set delay [expr {[dict get $arrivals $name] - $arrival - 0.2 * $distance + 20.0}]
  set early [place_buffer clock_early_tap_$early_taps [lindex $clock_buffers end] 0 0]
  incr early_taps
  $input disconnect
  $input connect [[$early findITerm Y] getNet]
  set early_input [$early findITerm A]
  for {set pass 1} {$pass <= 2} {incr pass} {
    lassign [choose_tap $input $target $delay $reach [expr {$kind in {macro launch} ? 7 : 3}] {}] net arrival distance
    if {[$early_input getNet] ne "NULL"} { $early_input disconnect }
    $early_input connect $net
    set near ""
    lassign [$input getAvgXY] found pin_x pin_y
    foreach tap $taps {
      if {[lindex $tap 0] ne $net} continue
      foreach {x y} [lindex $tap 2] {
        set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$near eq "" || $d < [lindex $near 0]} { set near [list $d $x $y] }
      }
    }
    lassign $near d x y
    $early setLocation [expr {round(($x + $pin_x) / 2)}] [expr {round(($y + $pin_y) / 2)}]
    # The midpoint can fall on a macro, so the buffer is legalised before it is measured.
    detailed_placement
    estimate_parasitics -placement
    set arrivals [item_arrivals]
    set core_mean [dict get $arrivals mean]
    set target [item_target $kind $name $arrivals]
    set off [expr {[dict get $arrivals $name] - $target}]
    set delay [expr {[dict get $arrivals $name] - $arrival - 0.2 * $distance}]
    puts [format "cts: early tap %s pass %d, tap %6.1f ps, %5.1f um away, %+6.1f ps off target" $name $pass $arrival $distance $off]
    if {$pass == 1 || abs($off) < abs($kept_off)} {
      set kept [list $net [$early getLocation]]
      set kept_off $off
    }
    if {abs($off) < 5.0} break
  }
  lassign $kept net location
  if {[$early_input getNet] ne $net} {
    $early_input disconnect
    $early_input connect $net
    $early setLocation {*}$location
    estimate_parasitics -placement
    set arrivals [item_arrivals]
  }
}
set arrivals [item_arrivals]

# early macros and branches
# A macro still more than 8 ps ahead of its planned lead has no later tap in reach, so a small clock
# buffer goes in series ahead of its own, at most two of them. A hung branch can be as far ahead:
# R12's west strip kept half its registers 92 ps early, because the only taps within reach of the
# west edge were the root and the strip's own subtree, and the ingress ready register there missed
# setup by 117.6 ps at global route. A branch takes up to six such buffers, about 18 ps each.
set delay_buffers 0
foreach item $hung {
  lassign $item kind inst input
  if {$kind ni {macro branch}} continue
  set name [$inst getName]
  set limit [expr {$kind eq "macro" ? 2 : 6}]
  for {set pass 1} {$pass <= $limit} {incr pass} {
    set off [expr {[dict get $arrivals $name] - [item_target $kind $name $arrivals]}]
    if {$off >= -8.0} break
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets [[$input getNet] getName]] \
      -load_pins [get_pins $name/A] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
    incr delay_buffers
    estimate_parasitics -placement
    set arrivals [item_arrivals]
    puts [format "cts: delay buffer ahead of %s, %+6.1f ps off target before" $name $off]
  }
}

foreach item $hung {
  lassign $item kind inst input
  set name [$inst getName]
  puts [format "cts: %-5s %-50s %+6.1f ps off target" $kind $name [expr {[dict get $arrivals $name] - [item_target $kind $name $arrivals]}]]
}
progress "$early_taps early taps"

# cfg_clk balanced to core_clk
# Its tree is far smaller than core_clk's, so a chain of clock buffers goes in at its root. The first
# buffer measures the delay of one. The chain is then built one short of the estimate, since it is
# not linear in its length, and grown a buffer at a time until the means at SS lie within half a
# buffer's delay of the target. The chain speeds up more from SS to FF than core_clk's tree, whose
# delay has more wire in it, so balanced at SS cfg_clk came 18 ps early at FF (run R06). R16 aimed
# 8 ps late at SS, and sign-off's extraction then put cfg_clk's mean 18.1 ps after core_clk's at SS,
# +6.5 at TT and -2.6 at FF, about 6 ps later at each corner than the placement estimate of the same
# tree (+12.3, +0.2, -9.0). The target is therefore core_clk's mean at SS, which moves the extracted
# figures by about 8 ps to near +10 at SS and -10 at FF, inside the limit of 15 at both ends.
proc balance_buffer {index} {
  set port_net [[[ord::get_db_block] findBTerm cfg_clk] getNet]
  set root [[lindex [$port_net getITerms] 0] getInst]
  lassign [$root getLocation] x y
  insert_buffer -buffer_cell [lindex $::clock_buffers 0] -net [get_nets [$port_net getName]] \
    -buffer_name cfg_clk_balance_$index -net_name cfg_clk_balance_net_$index \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
set core_mean [mean_clock_arrival core_clk SS]
set cfg_mean [mean_clock_arrival cfg_clk SS]
set cfg_late 0.0
set cfg_target [expr {$core_mean + $cfg_late}]
set balance_buffers 0
if {$cfg_target - $cfg_mean > 7.5} {
  balance_buffer 1
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival cfg_clk SS] - $cfg_mean}]
  set balance_buffers [expr {max(1, int(($cfg_target - $cfg_mean) / $step) - 1)}]
  for {set index 2} {$index <= $balance_buffers} {incr index} { balance_buffer $index }
  estimate_parasitics -placement
  set cfg_mean [mean_clock_arrival cfg_clk SS]
  while {$cfg_target - $cfg_mean > $step && $balance_buffers < 40} {
    incr balance_buffers
    balance_buffer $balance_buffers
    estimate_parasitics -placement
    set cfg_mean [mean_clock_arrival cfg_clk SS]
  }
}

# trim
# One buffer of the chain is about 20 ps at SS, more than the balance allows on either side of the
# target. So the chain stops short, and its buffers go one at a time from SLVT to LVT, a few ps each,
# until the mean lies within 3 ps of the target.
set chain {}
foreach inst [$block getInsts] {
  if {[string match cfg_clk_balance_* [$inst getName]]} { lappend chain $inst }
}
set trims 0
foreach buffer $chain {
  if {$cfg_target - $cfg_mean <= 3.0} break
  set fast [$buffer getMaster]
  $buffer swapMaster [$db findMaster [regsub {_SL$} [$fast getName] _L]]
  estimate_parasitics -placement
  set trimmed [mean_clock_arrival cfg_clk SS]
  if {$trimmed - $cfg_target > 3.0} {
    $buffer swapMaster $fast
    estimate_parasitics -placement
    break
  }
  set cfg_mean $trimmed
  incr trims
}
progress [format "cfg_clk: %d balance buffers, %d of them LVT, means at SS core_clk %.1f ps, cfg_clk %.1f ps (target %.1f)" \
  $balance_buffers $trims $core_mean $cfg_mean $cfg_target]

# legalise, and name every clock cell that moves more than 5 um
set places {}
foreach inst [$block getInsts] {
  if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [$inst getName] ne ""} { dict set places $inst [$inst getLocation] }
}
detailed_placement
dict for {inst place} $places {
  lassign $place x y
  lassign [$inst getLocation] new_x new_y
  set shift [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  if {$shift > 5.0} { puts [format "cts: %s moved %.1f um in legalisation" [$inst getName] $shift] }
}
write_db build/pnr/4_1_tree.odb
progress "written"
