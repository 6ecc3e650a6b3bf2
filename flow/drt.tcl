# Detailed routing of rlu on M2 to M7

read_db build/pnr/5_1_grt.odb
source flow/session.tcl
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  utl::error FLW 61 "build/pnr/5_1_grt.odb holds no global routes"
}
file mkdir build/pnr/reports

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route \
  -output_drc build/pnr/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

check_antennas -report_file build/pnr/reports/drt_antennas.txt

write_db build/pnr/5_2_route.odb
