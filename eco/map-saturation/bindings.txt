# Nets of release 1.2's final netlist that the change joins, with the RTL function that each must
# carry (scripts/eco_nets.py checks them by random simulation of that netlist)

# resets
define core_reset (p("test_mode") & ~p("rst_core_n")) | (~p("test_mode") & q("u_core_reset.stage_q[1]"))
define reg_reset (p("test_mode") & ~p("rst_reg_n")) | (~p("test_mode") & q("u_reg_reset.stage_q[1]"))

# propagation engine's output register
define entry_full q("u_propagate.map_entry_q[0]") & q("u_propagate.map_entry_q[1]") & q("u_propagate.map_entry_q[2]") & q("u_propagate.map_entry_q[3]") & q("u_propagate.map_entry_q[4]") & q("u_propagate.map_entry_q[5]") & q("u_propagate.map_entry_q[6]") & q("u_propagate.map_entry_q[7]") & q("u_propagate.map_entry_q[8]") & q("u_propagate.map_entry_q[9]") & q("u_propagate.map_entry_q[10]") & q("u_propagate.map_entry_q[11]") & q("u_propagate.map_entry_q[12]") & q("u_propagate.map_entry_q[13]") & q("u_propagate.map_entry_q[14]") & q("u_propagate.map_entry_q[15]") & q("u_propagate.map_entry_q[16]") & q("u_propagate.map_entry_q[17]") & q("u_propagate.map_entry_q[18]") & q("u_propagate.map_entry_q[19]") & q("u_propagate.map_entry_q[20]") & q("u_propagate.map_entry_q[21]") & q("u_propagate.map_entry_q[22]") & q("u_propagate.map_entry_q[23]")
define kind_propagate ~q("u_ctrl.exec_job[1]") & q("u_ctrl.exec_job[0]")
bind map_valid ? q("u_propagate.map_valid")
bind map_ready ? q("u_stream_out.accept_q") & q("u_ctrl.exec_valid") & kind_propagate
bind gate_enable ? q("u_propagate.active_q") | q("u_ctrl.exec_start") | core_reset
bind core_reset ? core_reset
bind map_move ? q("u_propagate.map_valid") & q("u_stream_out.accept_q") & q("u_ctrl.exec_valid") & kind_propagate
bind select_propagate ? q("u_ctrl.exec_valid") & kind_propagate
bind accept_propagate ? q("u_stream_out.accept_q") & kind_propagate
bind map_move_gated ? q("u_propagate.map_valid") & q("u_stream_out.accept_q") & q("u_ctrl.exec_valid") & kind_propagate & (q("u_propagate.active_q") | q("u_ctrl.exec_start"))

# register unit
bias reg_addr[4] 0.1
bias reg_addr[5] 0.1
bias reg_addr[6] 0.1
bias reg_addr[7] 0.1
bias reg_addr[8] 0.1
bias reg_addr[9] 0.1
bias reg_addr[2] 0.3
bias reg_addr[3] 0.3
define addr_is_2 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & ~p("reg_addr[3]") & ~p("reg_addr[2]") & p("reg_addr[1]") & ~p("reg_addr[0]")
define addr_is_3 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & ~p("reg_addr[3]") & ~p("reg_addr[2]") & p("reg_addr[1]") & p("reg_addr[0]")
define addr_is_9 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & p("reg_addr[3]") & ~p("reg_addr[2]") & ~p("reg_addr[1]") & p("reg_addr[0]")
define request_new p("reg_req") & ~q("u_regs.request_wait_q") & ~reg_reset
define handshake_open q("u_regs.command_request") | q("u_regs.u_sync.stage_q[1][4]")
define serve request_new & ~(request_new & p("reg_we") & addr_is_9 & handshake_open)
define serve_write serve & p("reg_we")
define serve_read serve & ~p("reg_we")
define status_capture q("u_regs.u_sync.stage_q[1][0]") & ~q("u_regs.status_acknowledge") & ~reg_reset
bind reg_reset ? reg_reset
bind status_capture ? status_capture
bind status_seen ? q("u_regs.status_seen_q")
bind enable_write ? serve_write & addr_is_3
bind status_write ? serve_write & addr_is_2
bind addr_is_2 ? addr_is_2
bind addr_is_3 ? addr_is_3
bind serve_read ? serve_read
bind serve_read_or_reset ? serve_read | reg_reset
bind irq_any ? (q("u_regs.irq_status_q[0]") & q("u_regs.irq_enable_q[0]")) | (q("u_regs.irq_status_q[1]") & q("u_regs.irq_enable_q[1]")) | (q("u_regs.irq_status_q[2]") & q("u_regs.irq_enable_q[2]")) | (q("u_regs.irq_status_q[3]") & q("u_regs.irq_enable_q[3]")) | (q("u_regs.irq_status_q[4]") & q("u_regs.irq_enable_q[4]"))
bind irq_next ? ~reg_reset & ((q("u_regs.irq_status_q[0]") & q("u_regs.irq_enable_q[0]")) | (q("u_regs.irq_status_q[1]") & q("u_regs.irq_enable_q[1]")) | (q("u_regs.irq_status_q[2]") & q("u_regs.irq_enable_q[2]")) | (q("u_regs.irq_status_q[3]") & q("u_regs.irq_enable_q[3]")) | (q("u_regs.irq_status_q[4]") & q("u_regs.irq_enable_q[4]")))

# control unit
bind snapshot_load ? ~q("u_ctrl.status_request") & ~q("u_ctrl.u_sync.stage_q[1][0]")
define addr_is_4 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & ~p("reg_addr[3]") & p("reg_addr[2]") & ~p("reg_addr[1]") & ~p("reg_addr[0]")
define addr_is_5 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & ~p("reg_addr[3]") & p("reg_addr[2]") & ~p("reg_addr[1]") & p("reg_addr[0]")
define addr_is_6 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & ~p("reg_addr[3]") & p("reg_addr[2]") & p("reg_addr[1]") & ~p("reg_addr[0]")
define addr_is_7 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & ~p("reg_addr[3]") & p("reg_addr[2]") & p("reg_addr[1]") & p("reg_addr[0]")
define addr_is_8 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & p("reg_addr[3]") & ~p("reg_addr[2]") & ~p("reg_addr[1]") & ~p("reg_addr[0]")
define read_value_5 (addr_is_4 & q("u_regs.lambda_q[5]")) | (addr_is_5 & q("u_regs.threshold_q[5]")) | (addr_is_6 & q("u_regs.width_q[5]")) | (addr_is_7 & q("u_regs.slot_q[1]")) | (addr_is_8 & q("u_regs.distances_q[5]"))
bind read_value_5 ? read_value_5
bind rdata_next_5 ? ~reg_reset & ((serve_read & read_value_5) | (~serve_read & q("u_regs.reg_rdata[5]")))
