# Hold repair of rlu on global-route parasitics at SS and FF, with setup protected

read_db build/pnr/5_1_setup.odb
source flow/session.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir build/pnr/reports
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# hold; the routes come back with the database
if {![grt::have_routes]} { utl::error FLW 70 "build/pnr/5_1_setup.odb holds no global route" }
estimate_parasitics -global_routing
# Paths from data inputs are repaired with more margin (the set-up's grt_input_hold_margin, with its
# reason): their minimum input delay is lowered from 0 by that much while hold is repaired, against the
# same mean arrival as in the port constraints, and set back to 0 after.
set core_inputs {}
set cfg_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {core_clk cfg_clk scan_en}} continue
  if {$name eq "cfg_rst_n" || [string match axil_* $name]} { lappend cfg_inputs $port } else { lappend core_inputs $port }
}
puts "hold margin of [llength $core_inputs] core_clk and [llength $cfg_inputs] cfg_clk inputs: [expr {$::rlu_grt_hold_margin + $::rlu_grt_input_hold_margin}] ps"
proc input_min_delay {delay} {
  set_input_delay {*}[at_mean_arrival core_clk] -min $delay $::core_inputs
  set_input_delay {*}[at_mean_arrival cfg_clk] -min $delay $::cfg_inputs
}
input_min_delay [expr {-$::rlu_grt_input_hold_margin}]
repair_hold $::rlu_grt_hold_margin
input_min_delay 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/pnr/reports/congestion_repair_hold.rpt
check_placement -verbose
global_connect

# The technology LEF of the kit has no antenna rules, so there is nothing to repair; the check runs
# to show that.
check_antennas -report_file build/pnr/reports/grt_antennas.txt

# reports
estimate_parasitics -global_routing
set report build/pnr/reports/grt_timing.txt
set channel [open $report w]
puts $channel "rlu after global routing and repair: SS and FF Liberty, propagated clocks, global-route parasitics"
puts $channel "setup repaired at SS before, hold margin $::rlu_grt_hold_margin ps, [expr {$::rlu_grt_hold_margin + $::rlu_grt_input_hold_margin}] ps from data inputs\n"
close $channel
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The func mode of sign-off holds scan_en at 0. Its worst slacks head the report, since the WNS
# correlation with sign-off reads the first line.
set_case_analysis 0 [get_ports scan_en]
set func_setup [expr {[[lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack] 0] slack] * 1e12}]
set func_hold [expr {[[lindex [find_timing_paths -path_delay min -scenes FF -sort_by_slack] 0] slack] * 1e12}]
set channel [open $report]
set text [read $channel]
close $channel
set channel [open $report w]
puts $channel [format "worst slack max %.1f" $func_setup]
puts $channel [format "worst slack min %.1f" $func_hold]
puts $channel "(func mode with scan_en at 0: setup at SS, hold at FF)\n"
puts -nonewline $channel $text
close $channel
puts [format "func mode: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" $func_setup $func_hold]

write_guides build/pnr/route.guide
write_db build/pnr/5_1_grt.odb
