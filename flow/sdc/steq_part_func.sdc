# Filter partition, functional mode
source /opt/signoff/sdc.tcl
set sdc_folder [file dirname [info script]]

# Core clock
set clk_period 941
create_clock -name clk -period $clk_period [get_ports clk]

# Mode
# Scan is off in normal operation.
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_folder steq_part_io.sdc]
