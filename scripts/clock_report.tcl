# Clock tree figures of a placed rlu database at SS, FF and TT, with the flow's limits; exits 1 on a miss
#   env RLU_CHECK_DB=build/pnr/4_1_tree.odb openroad -exit scripts/clock_report.tcl
# With RLU_CHECK_SPEF set to a folder that holds CORNER.spef for every corner, as sign-off's
# parasitics folder does, a routed database is timed on that extraction in place of the placement
# estimate.

set database build/pnr/4_1_tree.odb
if {[info exists ::env(RLU_CHECK_DB)]} { set database $::env(RLU_CHECK_DB) }
set corners {SS FF TT}
if {[info exists ::env(RLU_CHECK_CORNERS)]} { set corners $::env(RLU_CHECK_CORNERS) }

# limits (ps)
set port_skew_share 0.05
set port_skew_floor 30.0
set slew_limit_tt 60.0
set macro_lead 60.0
set macro_lead_tolerance 15.0
set cfg_balance 15.0

set failures {}
proc miss {text} {
  lappend ::failures $text
  puts "MISS $text"
}

# Liberty, one view a corner
# The macros have only a typical view, so every corner past the first reads a copy under its own name.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
define_corners {*}$corners
set copies build/tech/clock_report_lib
file mkdir $copies
foreach corner $corners {
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach master {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} {
    if {$corner eq [lindex $corners 0]} {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
      continue
    }
    set channel [open $platform/lib/NLDM/$master.lib]
    set text [read $channel]
    close $channel
    regsub {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text "library (\\1_$corner)" text
    set channel [open $copies/${master}_$corner.lib w]
    puts -nonewline $channel $text
    close $channel
    read_liberty -corner $corner $copies/${master}_$corner.lib
  }
}

read_db $database
source build/tech/setup.tcl
set ::clock_tree_built 1
read_sdc constraints/rlu_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(RLU_CHECK_SPEF)] && $::env(RLU_CHECK_SPEF) ne ""} {
  foreach corner $corners {
    set spef $::env(RLU_CHECK_SPEF)/$corner.spef
    if {![file exists $spef]} { utl::error FLW 140 "$spef is missing" }
    read_spef -corner $corner $spef
  }
  puts "parasitics: extracted, from $::env(RLU_CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}
set block [ord::get_db_block]

# latencies at register clock pins, midway between early and late as the port budgets count them
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
proc pin_latency {pin clock corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found $clock $corner]} { return "" }
  return [expr {[dict get $found $clock $corner] * 1e12}]
}

# port registers
# scan_en is held at 0 in the functional mode and the clock ports feed only the trees, so neither
# counts. Scan inputs and outputs do: their chain ends must meet the same window.
set data_inputs {}
foreach port [get_ports -quiet *] {
  set name [get_full_name $port]
  if {$name in {core_clk cfg_clk scan_en}} continue
  if {[get_property $port direction] eq "input"} { lappend data_inputs $port }
}
set port_cells [concat \
  [get_fanout -from $data_inputs -flat -endpoints_only -only_cells -trace_arcs enabled] \
  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs enabled]]
set port_instances {}
foreach cell $port_cells { dict set port_instances [get_full_name $cell] 1 }

# insertion and port skew
set means {}
foreach clock {core_clk cfg_clk} {
  if {![dict exists $latencies $clock]} {
    miss "$clock reaches no register"
    continue
  }
  set pins [dict get $latencies $clock]
  set period [expr {[get_property [get_clocks $clock] period]}]
  set skew_limit [expr {max($port_skew_share * $period, $port_skew_floor)}]
  foreach corner $corners {
    set sum 0.0
    set count 0
    set low ""
    set high ""
    set port_count 0
    set worst 0.0
    set worst_pin ""
    dict for {pin times} $pins {
      if {![dict exists $times $corner]} continue
      set time [expr {[dict get $times $corner] * 1e12}]
      set sum [expr {$sum + $time}]
      incr count
      if {$low eq "" || $time < $low} { set low $time }
      if {$high eq "" || $time > $high} { set high $time }
    }
    if {!$count} {
      miss "$clock $corner: no register latency"
      continue
    }
    set mean [expr {$sum / $count}]
    dict set means $clock $corner $mean
    dict for {pin times} $pins {
      if {![dict exists $times $corner]} continue
      if {![dict exists $port_instances [get_full_name [$pin instance]]]} continue
      incr port_count
      set off [expr {[dict get $times $corner] * 1e12 - $mean}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "insertion %-8s %s  mean %6.1f  min %6.1f  max %6.1f ps  (%d registers)" \
      $clock $corner $mean $low $high $count]
    puts [format "port skew %-8s %s  %+6.1f ps against the mean at %s, limit %.1f (%d port registers)" \
      $clock $corner $worst $worst_pin $skew_limit $port_count]
    if {!$port_count} { miss "$clock $corner: no port register found" }
    if {abs($worst) > $skew_limit} {
      miss [format "port skew %s %s: %.1f ps at %s, limit %.1f" $clock $corner $worst $worst_pin $skew_limit]
    }
  }
}

# cfg_clk against core_clk
foreach corner $corners {
  if {![dict exists $means core_clk $corner] || ![dict exists $means cfg_clk $corner]} continue
  set apart [expr {[dict get $means cfg_clk $corner] - [dict get $means core_clk $corner]}]
  puts [format "balance   cfg_clk %s  %+6.1f ps from core_clk's mean, limit %.1f" $corner $apart $cfg_balance]
  if {abs($apart) > $cfg_balance} {
    miss [format "cfg_clk %s: %.1f ps from core_clk's mean, limit %.1f" $corner $apart $cfg_balance]
  }
}

# macro leads
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    incr macro_count
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    # distance from the pin's own buffer to the driver of the branch that feeds it
    set distance "-"
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      set buffer [[$net getFirstOutput] getInst]
      set input [$buffer findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
        lassign [$input getAvgXY] found x y
        lassign [[[$input getNet] getFirstOutput] getAvgXY] found driver_x driver_y
        set distance [format "%.1f" [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron])}]]
      }
    }
    foreach corner $corners {
      set arrival [pin_latency $pin core_clk $corner]
      if {$arrival eq "" || ![dict exists $means core_clk $corner]} {
        miss "macro $name $corner: no core_clk latency"
        continue
      }
      set lead [expr {[dict get $means core_clk $corner] - $arrival}]
      puts [format "macro     %-34s %s  latency %6.1f  lead %6.1f ps  (branch driver %s um from its buffer)" $name $corner $arrival $lead $distance]
      # The lead is planned at SS, and it shrinks with every delay at the fast corners.
      if {$corner eq "SS" && abs($lead - $macro_lead) > $macro_lead_tolerance} {
        miss [format "macro %s SS: lead %.1f ps, planned %.1f +- %.1f" $name $lead $macro_lead $macro_lead_tolerance]
      }
      if {$lead < 0} { miss [format "macro %s %s: clocked %.1f ps after the flops" $name $corner [expr {-$lead}]] }
    }
  }
}
if {!$macro_count} { miss "no macro clock pin found" }

# clock-pin slew
set clock_pins {}
foreach clock [dict keys $latencies] { lappend clock_pins {*}[dict keys [dict get $latencies $clock]] }
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![string match ICG* $master]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [expr {[lindex [$vertex slew_scenes_string $edge [list $scene] max 0 6] 0] * 1.0}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "slew      %s  worst clock pin %6.1f ps at %s%s" $corner $worst $worst_pin \
    [expr {$corner eq "TT" ? [format ", limit %.1f" $slew_limit_tt] : ""}]]
  if {$corner eq "TT" && $worst > $slew_limit_tt} {
    miss [format "clock-pin slew TT: %.1f ps at %s, limit %.1f" $worst $worst_pin $slew_limit_tt]
  }
}
if {"TT" ni $corners} { miss "clock-pin slew: TT not loaded, so its limit was not checked" }

# clock buffers and gates by cell
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    dict incr cells $master
    continue
  }
  if {![regexp {^(BUF|INV|CKINV)} $master]} continue
  set output ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
  if {$output eq ""} continue
  if {[sta::is_clock [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]} { dict incr cells $master }
}
foreach master [lsort [dict keys $cells]] { puts [format "cells     %-26s %5d" $master [dict get $cells $master]] }

if {[llength $failures]} {
  puts "CLOCK REPORT FAIL: [llength $failures] limits missed"
  exit 1
}
puts "CLOCK REPORT PASS"
