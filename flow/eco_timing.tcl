# Timing of a routed rlu database at SS and FF on its extracted parasitics, ahead of and after the ECO

set input $::env(RLU_ECO_INPUT)
set spef $::env(RLU_ECO_SPEF)
set report $::env(RLU_ECO_REPORT)

read_db $input
source flow/session.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} { read_spef -corner $corner $spef }


# slack in ps, with scan_en free as the flow constrains it and held at 0 as the func mode of
# sign-off does
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "rlu $input: SS and FF Liberty, propagated clocks, $spef"
puts $channel "(TNS and violating endpoints over both corners)\n"
foreach mode {all func} {
  if {$mode eq "func"} { set_case_analysis 0 [get_ports scan_en] }
  # A path is read at once, since the next find_timing_paths frees it (a segmentation fault otherwise).
  set setup [[lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack] 0] slack]
  set hold [[lindex [find_timing_paths -path_delay min -scenes FF -sort_by_slack] 0] slack]
  foreach line [list \
    [format "%-4s setup WNS at SS %8.1f ps, TNS %10.1f ps, %5d endpoints violated" $mode \
      [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
      [sta::endpoint_violation_count max]] \
    [format "%-4s hold  WNS at FF %8.1f ps, TNS %10.1f ps, %5d endpoints violated" $mode \
      [expr {$hold * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
      [sta::endpoint_violation_count min]]] {
    puts $channel $line
    puts $line
  }
}
puts $channel "\nfunc mode below\n"
close $channel
report_parasitic_annotation >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
