# Nets of release 1.2's final netlist that the change joins, each with the RTL function that it
# must carry (scripts/eco_nets.py checks them by random simulation of that netlist). A port ending
# in _n is bound to a net that carries the complement.

# resets
define core_reset (p("test_mode") & ~p("rst_core_n")) | (~p("test_mode") & q("u_core_reset.stage_q[1]"))
define reg_reset (p("test_mode") & ~p("rst_reg_n")) | (~p("test_mode") & q("u_reg_reset.stage_q[1]"))
# net5107, the input of the buffer that drives net5106 in the propagation engine, reaches the
# engine's output register about 125 ps earlier at SS (runs/eco-3.rst)
bind core_reset_propagate net5107 core_reset
bind core_reset_control net5108 core_reset
# net5117 is a buffer of the register unit's reset tree. eco-2 and the first runs of eco-3 took
# _45178_, which random simulation passed but which also falls when a command write is served
# without credit; scripts/eco_regs_equiv.py refuted it (runs/eco-3.rst).
bind reg_reset_n net5117 ~reg_reset

# propagation engine's output register
define kind_propagate ~q("u_ctrl.exec_job[1]") & q("u_ctrl.exec_job[0]")
bind entry_n[0] _02831_ ~q("u_propagate.map_entry_q[0]")
bind entry_n[1] _02832_ ~q("u_propagate.map_entry_q[1]")
bind entry_n[2] _02833_ ~q("u_propagate.map_entry_q[2]")
bind entry_n[3] _02834_ ~q("u_propagate.map_entry_q[3]")
bind entry_n[4] _02835_ ~q("u_propagate.map_entry_q[4]")
bind entry_n[5] _02836_ ~q("u_propagate.map_entry_q[5]")
bind entry_n[6] _02837_ ~q("u_propagate.map_entry_q[6]")
bind entry_n[7] _02838_ ~q("u_propagate.map_entry_q[7]")
bind entry_n[8] _02839_ ~q("u_propagate.map_entry_q[8]")
bind entry_n[9] _02840_ ~q("u_propagate.map_entry_q[9]")
bind entry_n[10] _02841_ ~q("u_propagate.map_entry_q[10]")
bind entry_n[11] _02842_ ~q("u_propagate.map_entry_q[11]")
bind entry_n[12] _02843_ ~q("u_propagate.map_entry_q[12]")
bind entry_n[13] _02844_ ~q("u_propagate.map_entry_q[13]")
bind entry_n[14] _02845_ ~q("u_propagate.map_entry_q[14]")
bind entry_n[15] _02846_ ~q("u_propagate.map_entry_q[15]")
bind entry_n[16] _02847_ ~q("u_propagate.map_entry_q[16]")
bind entry_n[17] _02848_ ~q("u_propagate.map_entry_q[17]")
bind entry_n[18] _02849_ ~q("u_propagate.map_entry_q[18]")
bind entry_n[19] _02850_ ~q("u_propagate.map_entry_q[19]")
bind entry_n[20] _02851_ ~q("u_propagate.map_entry_q[20]")
bind entry_n[21] _02852_ ~q("u_propagate.map_entry_q[21]")
bind entry_n[22] _02853_ ~q("u_propagate.map_entry_q[22]")
bind entry_n[23] _01822_ ~q("u_propagate.map_entry_q[23]")
bind map_valid_n _01819_ ~q("u_propagate.map_valid")
bind accept_n _02029_ ~q("u_stream_out.accept_q")
bind select_propagate_n _36758_ ~(q("u_ctrl.exec_valid") & kind_propagate)
bind gate_enable_n _46003_ ~(q("u_propagate.active_q") | q("u_ctrl.exec_start") | core_reset)
# In the flow's constraints these two arrive from the rst_core_n port through the test-mode bypass,
# about 130 ps before the setup edge at SS (runs/eco-3.rst): the cells after them map first. The
# enable is taken in its complement, at the AND3 ahead of the gate's inverter, whose INVx1 would
# otherwise drive the new wire too.
late core_reset_propagate
late gate_enable_n

# control unit's mailbox
bind snapshot_load_n net5114 q("u_ctrl.status_request") | q("u_ctrl.u_sync.stage_q[1][0]")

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
define addr_is_4 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & ~p("reg_addr[3]") & p("reg_addr[2]") & ~p("reg_addr[1]") & ~p("reg_addr[0]")
define addr_is_5 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & ~p("reg_addr[3]") & p("reg_addr[2]") & ~p("reg_addr[1]") & p("reg_addr[0]")
define addr_is_6 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & ~p("reg_addr[3]") & p("reg_addr[2]") & p("reg_addr[1]") & ~p("reg_addr[0]")
define addr_is_7 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & ~p("reg_addr[3]") & p("reg_addr[2]") & p("reg_addr[1]") & p("reg_addr[0]")
define addr_is_8 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & p("reg_addr[3]") & ~p("reg_addr[2]") & ~p("reg_addr[1]") & ~p("reg_addr[0]")
define addr_is_9 ~p("reg_addr[9]") & ~p("reg_addr[8]") & ~p("reg_addr[7]") & ~p("reg_addr[6]") & ~p("reg_addr[5]") & ~p("reg_addr[4]") & p("reg_addr[3]") & ~p("reg_addr[2]") & ~p("reg_addr[1]") & p("reg_addr[0]")
define request_new p("reg_req") & ~q("u_regs.request_wait_q") & ~reg_reset
define handshake_open q("u_regs.command_request") | q("u_regs.u_sync.stage_q[1][4]")
define serve request_new & ~(request_new & p("reg_we") & addr_is_9 & handshake_open)
define serve_write serve & p("reg_we")
define serve_read serve & ~p("reg_we")
define status_capture q("u_regs.u_sync.stage_q[1][0]") & ~q("u_regs.status_acknowledge") & ~reg_reset
define read_value_5 (addr_is_4 & q("u_regs.lambda_q[5]")) | (addr_is_5 & q("u_regs.threshold_q[5]")) | (addr_is_6 & q("u_regs.width_q[5]")) | (addr_is_7 & q("u_regs.slot_q[1]")) | (addr_is_8 & q("u_regs.distances_q[5]"))
bind status_capture net4244 status_capture
bind status_seen_n _02008_ ~q("u_regs.status_seen_q")
bind enable_write_n _35896_ ~(serve_write & addr_is_3)
bind status_write _35701_ serve_write & addr_is_2
bind write_data_5 net188 p("reg_wdata[5]")
bind address_is_2_n _35668_ ~addr_is_2
bind address_is_3 _35895_ addr_is_3
bind serve_read net4294 serve_read
bind irq_next_old _14099_ ~reg_reset & ((q("u_regs.irq_status_q[0]") & q("u_regs.irq_enable_q[0]")) | (q("u_regs.irq_status_q[1]") & q("u_regs.irq_enable_q[1]")) | (q("u_regs.irq_status_q[2]") & q("u_regs.irq_enable_q[2]")) | (q("u_regs.irq_status_q[3]") & q("u_regs.irq_enable_q[3]")) | (q("u_regs.irq_status_q[4]") & q("u_regs.irq_enable_q[4]")))
bind read_next_5_old _10853_ ~reg_reset & ((serve_read & read_value_5) | (~serve_read & q("u_regs.reg_rdata[5]")))
load irq_next \u_regs.reg_irq$_SDFF_PP0_/D
load read_next_5 \u_regs.reg_rdata[5]$_SDFFE_PP0P_/D
