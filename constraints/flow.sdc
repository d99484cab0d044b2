# Hubnerite-LA, constraints for synthesis and place and route (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Scan ports carry nothing in this mode. They keep the budgets of their domain so that no
# endpoint is left unconstrained. Chains 0 to 15 shift on clk_core and chain 16 on clk_reg.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg -max 2500 [get_ports {scan_in[16]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg -max 2500 [get_ports {scan_out[16]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[16]}]

# Test inputs
# scan_en and test_mode are left free here, unlike in the sign-off modes, so that the shift paths
# from each flop to the next scan input are timed and get hold repair. They are budgeted like the
# streams, which is tighter than any tester needs. Their setup paths are left out where the
# input is static: test_mode everywhere (it also gates the clock gates, whose check falls early
# in the tree), and scan_en into the register clock's domain, whose crossing bound would count
# the core tree's mean arrival against it. Their hold checks stay. scan_en also gets a zero hold
# budget against clk_reg, because the crossing's hold false path below would otherwise drop the
# check at the register clock's 209 flops.
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 400 $test_in
set_input_delay {*}$core -min 0 $test_in
set_input_delay {*}$reg -min 0 -add_delay [get_ports scan_en]
set_false_path -setup -from [get_ports test_mode]
set_false_path -setup -from [get_ports scan_en] -to [get_clocks clk_reg]

# Resets are asynchronous to both clocks and enter through reset synchronizers. The bound of one
# core period keeps the path to the first stage short. The zero input delays only give the paths
# a start point, and hold has no meaning on them.
set resets [get_ports {rst_core_n rst_reg_n}]
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$reg 0 [get_ports rst_reg_n]
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings between clk_core and clk_reg
# The clocks are asynchronous. Every crossing is either a synchronizer first stage or a payload
# that is held until its synchronized request arrives, two destination cycles later. One period of
# the faster clock bounds the payload skew well inside that window, and hold is not meaningful.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
