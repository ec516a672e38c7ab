# Node top, scan shift mode
source /opt/signoff/sdc.tcl
set sdc_folder [file dirname [info script]]

set mode shift

# Clocks
set clk_period 10000
set tck_period 40000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

# Mode
# The testers shift with scan_en and test_mode held high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_folder steq_node_io.sdc]
