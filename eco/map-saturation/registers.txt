# Registers that release 1.3 adds, as 'LABEL RTL_REGISTER': the flop's label in the change file
# (from eco/map-saturation/delta.sv) and its register in the patched RTL. make eco-regs-equiv
# pairs them through the change before the layout and through the stage's mapping after it, and
# compares the next states of these registers and of those whose D input the change moves
# (scripts/eco_regs_equiv.py).
map_saturated_q u_propagate.map_saturated
saturate_pending_q u_ctrl.saturate_pending_q
snapshot_saturated_q u_ctrl.status_snapshot_q[25]
status_q u_regs.irq_status_q[5]
enable_q u_regs.irq_enable_q[5]
