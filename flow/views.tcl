# Hand-off views of rlu: abstract LEF, netlist and SPEF, or the timing model of one corner (RLU_VIEW)

set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(RLU_VIEW)
set input build/pnr/6_final.odb
if {[info exists ::env(RLU_VIEWS_INPUT)]} { set input $::env(RLU_VIEWS_INPUT) }
set output_dir build/views
if {[info exists ::env(RLU_VIEWS_DIR)]} { set output_dir $::env(RLU_VIEWS_DIR) }
set sdc $output_dir/model/rlu_func.sdc
if {[info exists ::env(RLU_VIEWS_SDC)]} { set sdc $::env(RLU_VIEWS_SDC) }
set tech_setup build/tech/setup.tcl
if {[info exists ::env(RLU_TECH_SETUP)]} { set tech_setup $::env(RLU_TECH_SETUP) }
# Only for trying the scripts before routing: placement estimates stand in for the extracted SPEF.
set placed_only [expr {[info exists ::env(RLU_VIEWS_PLACED)] && $::env(RLU_VIEWS_PLACED)}]
if {$view ni {abstract SS FF}} { utl::error FLW 90 "RLU_VIEW is $view, not abstract, SS or FF" }

read_db $input
set block [ord::get_db_block]
file mkdir $output_dir

# Liberty of one corner
# A session holds one corner only. With both loaded, the fast model gets the slow clock-to-output.
# The macros have a typical view alone, which the SDC derates at both corners.
set corner [expr {$view eq "abstract" ? "SS" : $view}]
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
foreach master {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64} { read_liberty $platform/lib/NLDM/$master.lib }
source $tech_setup

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr routed_nets }
}
if {!$routed_nets && !$placed_only} {
  utl::error FLW 91 "$input has no routed signal net; views are written from the routed database"
}

if {$view eq "abstract"} {
  # parasitics
  if {$placed_only} {
    estimate_parasitics -placement -spef_file $output_dir/rlu.spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $output_dir/rlu.spef
  }

  write_abstract_lef -bloat_occupied_layers $output_dir/rlu.lef

  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical_only [$master getName] }
    }
  }
  write_verilog -remove_cells $physical_only $output_dir/rlu.v
  exit
}

# parasitics, then constraints, whose port budgets follow the clock arrivals
read_spef $output_dir/rlu.spef

# The model is written from the functional constraints without set_driving_cell, which
# write_timing_model would otherwise add to every arc from an input, the clock's included.
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell} $sdc_text]} {
  utl::error FLW 93 "$sdc sets a driving cell"
}
set ::clock_tree_built [expr {!$placed_only}]
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_log warning]} {
  utl::error FLW 92 "$sdc: $warning"
}
if {!$placed_only} { set_propagated_clock [all_clocks] }

write_timing_model -library_name rlu_$view -cell_name rlu $output_dir/rlu_$view.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
