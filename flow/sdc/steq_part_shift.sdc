# Filter partition, scan shift mode
source /opt/signoff/sdc.tcl
set sdc_folder [file dirname [info script]]

# Core clock at the shift rate
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]

# Mode
# The testers shift with scan_en held high. The partition has no test_mode
# input: the top forces its power request and clamps in test mode.
set_case_analysis 1 [get_ports scan_en]

source [file join $sdc_folder steq_part_io.sdc]
