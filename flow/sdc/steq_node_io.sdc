# Node top: margins, drivers, loads, port budgets and crossings

# Margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation of 5% on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have only a typical view, so they carry 10%
foreach memory {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Input hold margin
# The flow SDCs set input_hold_margin, and the sign-off modes leave it at 0.
if {![info exists input_hold_margin]} {
  set input_hold_margin 0
}
set input_min [expr {-$input_hold_margin}]

# Core clock ports, from the mean clock arrival
# The link budgets hold at speed. In scan shift every port has 40% of the
# period, like the ports that have no budget of their own.
set outside [at_mean_arrival clk]
set other_budget [expr {0.4 * $clk_period}]
if {$mode eq "shift"} {
  set sample_budget $other_budget
  set psum_budget $other_budget
  set err_budget $other_budget
} else {
  set sample_budget 376
  set psum_budget 471
  set err_budget 423
}

# Samples from the adjacent front end
set_input_delay {*}$outside -max $sample_budget [get_ports sample_*]
set_input_delay {*}$outside -min $input_min [get_ports sample_*]

# Partial-sum links, through the chain transceivers at the die edge
set_input_delay {*}$outside -max $psum_budget [get_ports psum_in_*]
set_input_delay {*}$outside -min $input_min [get_ports psum_in_*]
set_output_delay {*}$outside -max $psum_budget [get_ports psum_out_*]
set_output_delay {*}$outside -min 0 [get_ports psum_out_*]

# Error links, through the chain transceivers at the die edge
set_input_delay {*}$outside -max $err_budget [get_ports err_in_*]
set_input_delay {*}$outside -min $input_min [get_ports err_in_*]
set_output_delay {*}$outside -max $err_budget [get_ports err_out_*]
set_output_delay {*}$outside -min 0 [get_ports err_out_*]

# Supply request, test control and scan
set_input_delay {*}$outside -max $other_budget [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -min $input_min [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$outside -max $other_budget [get_ports {pwr_req scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {pwr_req scan_out*}]

# Test access port, on tck
set tap_side [at_mean_arrival tck]
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$tap_side -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_side -min $input_min [get_ports {tms tdi}]
set_output_delay {*}$tap_side -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_side -min 0 [get_ports tdo]

# Asynchronous inputs
# rst_n, pwr_good and trst_n have no clock, and each reaches the first stage
# of a synchronizer (trst_n also the TAP's asynchronous resets). One clk
# period bounds the wire, so that a change is seen within two cycles.
set asynchronous [get_ports {rst_n pwr_good trst_n}]
set_max_delay -ignore_clock_latency -from $asynchronous $clk_period
# A synchronizer needs no hold check on its asynchronous input.
set_false_path -hold -from $asynchronous

# Crossings between clk and tck
# Every path between the two clocks is a toggle into a synchronizer or data
# held still until its toggle has crossed. One clk period bounds the skew
# between the bits, so that the data is settled when the toggle is seen.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
