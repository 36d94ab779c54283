# Slice timing, functional mode

# core clock
# The slice's clock port is clk, and its clock keeps the name of the top's
# port (core_clk) so that both levels share one set of limits.
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram has a typical view only, so it takes 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test controls
# Scan is off in functional mode, where the top holds scan_en and test_mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
# A session that writes the slice's timing view sets write_timing_view, and
# the clock port then gets no driving cell, which the view would otherwise
# count into every arc.
if { [info exists ::write_timing_view] && $::write_timing_view } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Interface budgets
#
# The top drives every slice input from a launch register in its centre and
# collects every slice output into a centre register, with no register in
# between. For the far slice the repeated wire takes about 530 ps each way.
# The 1000 ps cycle is shared between the two levels as below (ps).
#
#   path              top part                          slice part
#   broadcast in      clock to Q 60, wire 530, margin 10  input delay 600, slice has 400
#   collection out    wire 530, setup 20, margin 50       output delay 600, slice has 400
#
# The slice's 400 ps hold its edge buffer and the S1 register on inputs, and
# the output register's clock to Q and edge buffer on outputs.
#
# Every input comes from a top register through at least the channel's wire,
# and the top repairs hold at the slice pins against the slice's view, so an
# input changes no earlier than 100 ps after the mean clock arrival. The slice
# then needs no hold buffers at its inputs for the spread of its own tree.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

set slice_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_arrival -max 600 $slice_inputs
set_input_delay {*}$core_arrival -min 100 $slice_inputs

set slice_outputs [all_outputs]
set_output_delay {*}$core_arrival -max 600 $slice_outputs
set_output_delay {*}$core_arrival -min 0 $slice_outputs

# scan output
# In functional mode each scan_out is held at 0 by its AND gate with scan_en
# (case analysis above), so it needs no exception.
