# rlu constraints for implementation (ps, fF); scan_en is left free so that shift paths get hold repair too

source [file join [file dirname [info script]] rlu_ports.sdc]

# scan enable
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# scan_en changes only while the tester runs both clocks at 100 MHz (10 ns), and it is 0 in
# functional operation, so its paths to the 6,568 scan-enable pins get 10 ns for setup, ten core or
# five cfg periods counted at the capture clock, and keep their hold check at the launch edge. The
# cfg_clk pair names -end for hold too, since a hold multiplier otherwise counts launch (core) periods.
# The sign-off modes hold scan_en by case analysis and carry no such exception.
set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path -setup -end 5 -from [get_ports scan_en] -to [get_clocks cfg_clk]
set_multicycle_path -hold -end 4 -from [get_ports scan_en] -to [get_clocks cfg_clk]
