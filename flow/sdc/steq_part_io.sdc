# Filter partition: margins, drivers, loads and port budgets

# Margins
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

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
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Input hold margin
# The flow SDC sets input_hold_margin, and the sign-off modes leave it at 0.
if {![info exists input_hold_margin]} {
  set input_hold_margin 0
}

# Port budgets
# Both sides of the boundary are registered. The top gets half of the period
# for its register, the isolation clamps and the wire through the channels,
# and the partition keeps the other half for its pin-to-register paths.
set outside [at_mean_arrival clk]
set budget [expr {0.5 * $clk_period}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min [expr {-$input_hold_margin}] $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
