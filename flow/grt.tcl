# Global routing of rlu, then electrical and setup repair on global-route parasitics at SS

read_db build/pnr/4_cts.odb
set ::env(RLU_CORNERS) SS
source flow/session.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
file mkdir build/pnr/reports

# routing resources
# Signals on M2 to M7, M8 and M9 belong to the chip grid. Every layer keeps a quarter of its tracks
# in reserve for detailed routing, as the platform sets.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file build/pnr/reports/congestion.rpt -verbose

# electrical repair, with the slew margin that global-route parasitics need (see the set-up)
estimate_parasitics -global_routing
repair_design -slew_margin $::rlu_grt_slew_margin -cap_margin $::rlu_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/pnr/reports/congestion_repair_design.rpt

# setup; hold follows at both corners in the next stage, with setup protected
estimate_parasitics -global_routing
# Without -verbose, repair_timing -setup stopped on an assertion or a segmentation fault in its first
# iterations with SS alone loaded (three trials on R05's databases); with it, the same runs went on.
# After about 250 iterations the worst slack stops moving and the total gains under 1% a hundred
# iterations (R06's tree), so the repair stops at 600.
repair_timing -setup -setup_margin $::rlu_grt_setup_margin -repair_tns 100 -max_iterations 600 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/pnr/reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
set report build/pnr/reports/grt_setup_timing.txt
set channel [open $report w]
puts $channel "rlu after global routing, electrical and setup repair: SS Liberty, propagated clocks, global-route parasitics"
puts $channel "setup margin $::rlu_grt_setup_margin ps\n"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1

write_db build/pnr/5_1_setup.odb
