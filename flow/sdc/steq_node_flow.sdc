# Node top, for the implementation flow
source /opt/signoff/sdc.tcl

set mode func

# Clocks
set clk_period 941
set tck_period 40000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]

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

# scan_en and test_mode stay free here, so that repair also sees the shift
# paths; the sign-off modes hold them by case analysis.
source [file join $::env(SDC_FOLDER) steq_node_io.sdc]

# test_mode and scan_en are static: they change only with the clock stopped
# or at the shift rate, and the sign-off modes hold them by case analysis, so
# no mode times them at 941 ps. Given 40% of the period as an input delay
# here, scan_en had about 535 ps to reach every scan flop across the die, and
# repair after global routing spent itself on 3,535 SE pins (run
# node_route). The flow gives both the whole period instead.
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports {test_mode scan_en}]

# Margins at the partitions' inputs
# write_timing_model leaves out the 5% derates, so the partition views give
# each input a hold requirement about 10 ps below flat timing's at FF, and
# flat timing reads the block's own hold 4 to 6 ps worse again. Repair here
# therefore gives the partition clock pins 25 ps of hold uncertainty, the
# clock's 10 ps and 15 ps for the views (hold at u_part3/sample_data[12] in
# run node_grid: +3.7 ps against the view, -11.2 ps flat). A pin's
# uncertainty replaces the clock's for both checks. The same omission makes
# the views' setup optimistic: at SS, u_regs.floor_value[31] to
# u_part1/cfg_pwr_floor[31] met by 10.4 ps against the view and missed by
# 11.6 ps flat in run node_closure4, since flat timing derates the
# partition's own 184 ps from the pin to the register (late) and its 197 ps
# of clock tree (early). The views also give each input one setup value,
# taken at the slew of the BUFx4 that drives it in the view's session: at SS
# in run clean2, scan_in[4] to u_part1/sample_data_q[7] met by 38.6 ps
# against the view and missed by 3.5 ps flat, where the pin saw 98 ps of
# slew and the partition's first hold buffer behind it took 90 ps. Setup
# therefore gets the clock's 30 ps and 45 ps for the views.
set_clock_uncertainty -setup 75 [get_pins u_part*/clk]
set_clock_uncertainty -hold 25 [get_pins u_part*/clk]
