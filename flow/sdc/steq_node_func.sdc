# Node top, functional mode
source /opt/signoff/sdc.tcl
set sdc_folder [file dirname [info script]]

set mode func

# Clocks
set clk_period 941
set tck_period 40000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

# Mode
# Scan and test control are off in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_folder steq_node_io.sdc]
