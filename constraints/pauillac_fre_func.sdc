# Pauillac-FRE top timing, functional mode

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeregfile has a typical view only, so it takes 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# test controls
# Scan is off in functional mode, where the tester holds scan_en and test_mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set apb_arrival [at_mean_arrival apb_pclk]

# parser interface
set parser_inputs [get_ports {frag_tvalid frag_tdata* frag_tkeep* frag_tlast frag_tuser* dgram_tready desc_valid desc_data*}]
set_input_delay {*}$core_arrival -max 400 $parser_inputs
set_input_delay {*}$core_arrival -min 0 $parser_inputs

set parser_outputs [get_ports {frag_tready dgram_tvalid dgram_tdata* dgram_tkeep* dgram_tlast dgram_tuser* desc_ready}]
set_output_delay {*}$core_arrival -max 400 $parser_outputs
set_output_delay {*}$core_arrival -min 0 $parser_outputs

# queue manager interface
set_input_delay {*}$core_arrival -max 500 [get_ports rel_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports rel_ready]

set queue_outputs [get_ports {rel_valid rel_data*}]
set_output_delay {*}$core_arrival -max 500 $queue_outputs
set_output_delay {*}$core_arrival -min 0 $queue_outputs

# APB interface
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_arrival -max 5000 $apb_inputs
set_input_delay {*}$apb_arrival -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_arrival -max 5000 $apb_outputs
set_output_delay {*}$apb_arrival -min 0 $apb_outputs

# scan ports
# The scan ports carry no data in functional mode, since scan_en is low, so
# they take a nominal 100 ps. The timer still checks each chain's first SI pin,
# so each port counts from the clock of its chain (chain 3 is on apb_pclk).
for {set chain 0} {$chain < 36} {incr chain} {
  set chain_arrival [expr {$chain == 3 ? $apb_arrival : $core_arrival}]
  set_input_delay {*}$chain_arrival -max 100 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$chain_arrival -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$chain_arrival -max 100 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$chain_arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# In functional mode each scan_out is held at 0 by its AND gate with scan_en
# (case analysis above), so it needs no exception. The slices' own chains end
# in such a gate inside the slice, which the slice's timing view cannot show,
# so their scan_out pins are set to 0 here. The scan trace fails on any chain
# whose scan_out does not pass such a gate.
set_case_analysis 0 [get_pins {u_slice_*/scan_out[*]}]

# Inside a slice each scan_in reaches only the scan inputs of its flops,
# whose scan enables come from scan_en through buffers alone, and scan_en is
# held low here, so no data on scan_in is captured in functional mode. The
# slice's timing view still checks setup at scan_in, which is dropped; hold
# stays checked. The scan trace fails when a scan_in reaches any other pin or
# a scan flop takes its enable from elsewhere.
set_false_path -setup -to [get_pins {u_slice_*/scan_in[*]}]

# asynchronous resets
# The resets count from the clock edge itself, not from the mean arrival of
# the registers: their bound below ignores clock latency, and the top's tree
# is over 1 ns long.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
# core_rst_n is asserted asynchronously into the core reset synchronizer, so
# its wire is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no hold check, because its assertion is asynchronous.
set_false_path -hold -from [get_ports core_rst_n]

set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
# apb_presetn is asserted asynchronously into the APB reset synchronizer, so
# its wire is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_presetn]
# apb_presetn has no hold check, because its assertion is asynchronous.
set_false_path -hold -from [get_ports apb_presetn]

# clock domain crossings
# APB requests cross into the core through two-flop synchronizers, with
# address and data held stable meanwhile. The bound keeps each crossing
# within one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# Acknowledges and read data return to the APB side through two-flop
# synchronizers, with the data held stable. The bound keeps each crossing
# within one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The two clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
