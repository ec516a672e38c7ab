# Filter partition, for the implementation flow
source /opt/signoff/sdc.tcl

# Core clock
set clk_period 941
create_clock -name clk -period $clk_period [get_ports clk]

# Input hold margin
# Hold repair on one input's path moves its wire, and the neighbouring port
# wires lose their coupling to it. In run clean7, cfg_pwr_shift[3] lost
# 5.5 fF in the partition's ECO and arrived 6.3 ps earlier at FF, and
# psum_in_data[17] lost 4.1 fF and 8.3 ps at the node, which then missed
# hold at sign-off. Repair gives every data input 10 ps of hold beyond the
# clock's margin. A session that writes timing views sets the margin to 0
# first, since a view carries no input delay.
if {![info exists input_hold_margin]} {
  set input_hold_margin 10
}

# scan_en stays free here, so that repair also sees the shift
# paths; the sign-off modes hold it by case analysis.
source [file join $::env(SDC_FOLDER) steq_part_io.sdc]

# scan_en is static: it changes only with the clock stopped or at the shift
# rate, and the sign-off modes hold it by case analysis, so no mode times it
# at 941 ps. With half the period as an input delay, its paths to the clock
# gates' test enables, checked against the gates' early clock, missed by
# 98 ps after the tree and led setup repair (run part_gating1). The flow
# gives it the whole period, as at the node.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
