# Timing repair of rlu after the clock trees, at SS and FF, with the constraints read again

read_db build/pnr/4_1_tree.odb
source flow/session.tcl
set block [ord::get_db_block]

# constraints again with the tree built, so that port budgets count from the mean arrival
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# repair at both corners
estimate_parasitics -placement
repair_design -slew_margin $::rlu_slew_margin -cap_margin $::rlu_cap_margin
# After the tree about 800 endpoints miss setup by up to 55 ps, most of them port paths that lose
# to the derates on 350 ps of insertion delay. Setup repair with both corners loaded made no headway
# in 20 minutes, also on the worst endpoint alone (run R05), so this stage repairs hold only and the
# setup misses are left to the ECO stage.
repair_timing -hold -hold_margin $::rlu_cts_hold_margin
detailed_placement
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
file mkdir build/pnr/reports
set report build/pnr/reports/cts_timing.txt
set channel [open $report w]
puts $channel "rlu after clock tree synthesis: SS and FF Liberty, propagated clocks, placement parasitics"
puts $channel "hold repair only, margin $::rlu_cts_hold_margin ps\n"
foreach clock {core_clk cfg_clk} {
  foreach corner {SS FF} {
    puts $channel [format "mean arrival %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]]} continue
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach corner {SS FF} {
      puts $channel [format "macro clock %s %s %.1f ps" $pin_name $corner [pin_arrival $pin_name core_clk $corner]]
    }
  }
}
puts $channel "cfg_clk balance buffers [llength [get_cells cfg_clk_balance_*]]\n"
close $channel
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db build/pnr/4_cts.odb
