# Node top, for the implementation flow
source /opt/signoff/sdc.tcl

set mode func

# Clocks
set clk_period 941
set tck_period 40000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

# scan_en and test_mode stay free here, so that repair also sees the shift
# paths; the sign-off modes hold them by case analysis.
source [file join $::env(SDC_FOLDER) steq_node_io.sdc]
