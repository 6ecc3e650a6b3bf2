# Wire delays of every signal net at SS for scripts/rc_correlation.py

set side $::env(RLU_CORR_SIDE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(RLU_CORR_DB)
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} { read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] }
}
foreach master {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$master.lib }

# parasitics
if {$side eq "grt"} {
  # The routes come from the guides stored in the database. A guide file read back has no via layers,
  # and OpenROAD then builds broken RC trees, so route.guide is not used here.
  if {![grt::have_routes]} { utl::error FLW 101 "$::env(RLU_CORR_DB) holds no global route" }
  source $::env(RLU_CORR_LAYER_RC)
} elseif {$side eq "signoff"} {
  # The sign-off extraction switches the SPEF divider to | when a flat name holds a slash.
  set spef $::env(RLU_CORR_SPEF)
  set channel [open $spef r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
} else {
  utl::error FLW 100 "RLU_CORR_SIDE must be grt or signoff, not $side"
}

# functional mode
read_sdc constraints/rlu_func.sdc
if {$side eq "grt"} { estimate_parasitics -global_routing }

# nets
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer_names {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > 0} { dict set layer_names [$layer getNumber] [$layer getName] }
}
set scene [sta::cmd_scene]

set channel [open $::env(RLU_CORR_OUT) w]
puts $channel [join {net drivers driver loads wire_cap_ff delay_ps length_um layers} \t]
set written 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] ne "SIGNAL"} continue
  set loads [sta::net_load_pins $net]
  if {![llength $loads]} continue
  set drivers [sta::net_driver_pins $net]
  set load_names [lsort [lmap load $loads { get_full_name $load }]]
  set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]

  # A net's figure is the wire delay to its slowest load, rise or fall.
  set driver_name ""
  set worst ""
  if {[llength $drivers] == 1} {
    set driver [lindex $drivers 0]
    set driver_name [get_full_name $driver]
    foreach load $loads {
      foreach edge [get_timing_edges -from $driver -to $load] {
        foreach property {delay_max_rise delay_max_fall} {
          set delay [get_property $edge $property]
          if {$worst eq "" || $delay > $worst} { set worst $delay }
        }
      }
    }
  }

  # routed length by layer, on the routed database only
  set length 0.0
  set layers {}
  set wire [$db_net getWire]
  if {$side eq "signoff" && $wire ne "NULL"} {
    set index 0
    foreach layer_length [drt::route_layer_lengths $wire] {
      if {$layer_length > 0 && [dict exists $layer_names $index]} {
        set microns [expr {double($layer_length) / $dbu}]
        set length [expr {$length + $microns}]
        lappend layers [format %s:%.3f [dict get $layer_names $index] $microns]
      }
      incr index
    }
  }

  puts $channel [join [list [get_full_name $net] [llength $drivers] $driver_name [join $load_names " "] \
    [format %.4f $wire_cap] $worst [format %.3f $length] [join $layers ,]] \t]
  incr written
}
puts $channel "# end $written nets"
close $channel
puts "$side: $written signal nets written to $::env(RLU_CORR_OUT)"
