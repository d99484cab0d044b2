# Hubnerite-LA, mode shift (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode forces the clock gates open and bypasses the reset synchronizers. scan_en is left free
# and timed from its port with the scan chains below.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the margin of the kit's cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drive and load
# Every input, the clocks too, is driven by a BUFx4 and every output drives 10 fF. The timing
# views for the chip must be written from a copy without set_driving_cell, because
# write_timing_model adds the clock port's driver to every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Streams, clk_core
# The functional ports are idle while shifting and keep their functional budgets.
set core [at_mean_arrival clk_core]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tdest[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tdest[*] m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$core -max 400 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 400 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Register port, clk_reg
set reg [at_mean_arrival clk_reg]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$reg -max 2500 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 2500 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# Scan chains
# The tester gets 4 ns of the 10 ns shift period at each end, which leaves 2 ns for the first and
# last flop of a chain. Chains 0 to 15 shift on clk_core and chain 16 on clk_reg.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[16]}]

# Scan enable
# scan_en reaches the scan flops of both clocks and gets the tester's budget against each.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$reg -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$reg -min 0 -add_delay [get_ports scan_en]

# Bound the pairing of each scan_en budget with the other clock's flops by one shift period
# instead of the 1 ns crossing bound below. It is no crossing, because those flops check scan_en
# against their own clock's budget, and the 4 ns budget could never meet 1 ns. Hold stays off
# there as on every crossing.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_reg]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_reg] -through [get_ports scan_en] -to [get_clocks clk_core]

# Resets are asynchronous to both clocks. test_mode bypasses the reset synchronizers here, so
# the bound of one core period covers the whole reset tree. The zero input delays only give the
# paths a start point, and hold has no meaning on them.
set resets [get_ports {rst_core_n rst_reg_n}]
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$reg 0 [get_ports rst_reg_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings between clk_core and clk_reg
# The clocks are asynchronous. Every crossing is either a synchronizer first stage or a payload
# that is held until its synchronized request arrives. The bound is the functional one, one core
# period, and hold is not meaningful.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
