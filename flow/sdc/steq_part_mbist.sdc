# Filter partition, memory BIST mode
source /opt/signoff/sdc.tcl
set sdc_folder [file dirname [info script]]

# Core clock
set clk_period 941
create_clock -name clk -period $clk_period [get_ports clk]

# Mode
# BIST runs at speed in normal operation, so scan stays off,
# and the March paths through every memory collar are timed at 941 ps.
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_folder steq_part_io.sdc]
