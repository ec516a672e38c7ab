# Filter partition, for the implementation flow
source /opt/signoff/sdc.tcl

# Core clock
set clk_period 941
create_clock -name clk -period $clk_period [get_ports clk]

# scan_en stays free here, so that repair also sees the shift
# paths; the sign-off modes hold it by case analysis.
source [file join $::env(SDC_FOLDER) steq_part_io.sdc]
