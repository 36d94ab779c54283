# Slice timing, scan shift

# core clock
# The slice's clock port is clk, and its clock keeps the name of the top's
# port (core_clk) so that both levels share one set of limits.
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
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
# Shift holds scan_en and test_mode high, so every chain shifts on core_clk.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# Functional ports keep their functional budgets, because the wires are the
# same. The scan ports take the top's 5000 ps scan budget plus about 1000 ps of
# repeated wire from the west edge to the far slice (ps).
#
#   path        top part                 slice part
#   scan in     budget 5000, wire 1000   input delay 6000, slice has 4000
#   scan out    wire 1000, budget 5000   output delay 6000, slice has 4000
#
# Inputs change no earlier than 100 ps after the mean clock arrival, as in
# functional mode.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_arrival -max 6000 $scan_inputs
set_input_delay {*}$core_arrival -min 100 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_arrival -max 6000 $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs

set slice_inputs [get_ports {rst_n scan_en test_mode slice_id* timer_tick cfg_timeout* ing_valid ing_data* ing_keep* ing_last ing_first ing_user* ing_entry* eg_grant eg_slot cmp_ready evict_* rb_sel rb_write rb_addr* rb_wdata*}]
set_input_delay {*}$core_arrival -max 600 $slice_inputs
set_input_delay {*}$core_arrival -min 100 $slice_inputs

set slice_outputs [get_ports {ing_credit eg_req eg_len* eg_valid eg_data* eg_keep* eg_last eg_user* cmp_valid cmp_entry* cmp_frags* cmp_pkts* rb_ack rb_rdata*}]
set_output_delay {*}$core_arrival -max 600 $slice_outputs
set_output_delay {*}$core_arrival -min 0 $slice_outputs
