# Sign-off of release 1.3, the map-saturation interrupt as a metal-only change on release 1.2.
# It differs from signoff/hubnerite.toml in these points alone: the design and its synthesized
# netlist are the patched copy's (make eco-copy eco-synth), the layout is the ECO's flow variant
# (make metal-eco), the macro models come from the copy, [frozen] holds the base layers of
# release 1.2, and one more crossing entry names the mailbox's new payload bits.
include = ["signoff/hubnerite.limits.toml", "signoff/hubnerite.power.toml"]
design = "$copy/signoff-design.json"

[vars]
copy = "build/eco/map-saturation"
synth_flow = "build/eco/map-saturation-flow"
base = "build/flow/results/asap7/hubnerite/base"
results = "build/flow/results/asap7/hubnerite/map-saturation"
layout = "6_final"

[files]
synth = "$synth_flow/results/asap7/hubnerite/base/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "pins", "outline", "ports"]
reason = "release 1.3 is a metal-only change on the base layers of release 1.2"

# window banks; the kit's model ORs writes into the stored word
[[macro]]
name = "fakeram_256x128"
model = ["$copy/rtl/macros/fakeram_256x128.sv"]

# the kit's fakeregfile models have the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["$copy/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$copy/rtl/macros/fakeregfile_64x64.sv"]

# Budgets that the specification leaves open: the scan ports in func carry
# nothing and get the stream budget; every port in shift gets the same; the
# board-side driver and load of every port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# Output bits that no record uses are zero by the interface's record formats
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]", "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "bits 46 to 63 of every output beat are zero in all three record formats of the interface"

# No register has a field above bit 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map has no writable field above bit 15"

# Clock-domain crossings, as the specification's Clocks, resets and modes section lists them
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage_q"]
modes = ["func"]
reason = "the core reset pin enters its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage_q"]
modes = ["func"]
reason = "the register reset pin enters its two-stage reset synchronizer"

# In shift mode test_mode bypasses both reset synchronizers, and scan_en is timed rather than held,
# so the reset pins reach the registers' data inputs directly.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers; the tester holds both resets inactive while it shifts, and the shift SDC bounds the reset tree by one core period"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.command_request", "u_regs.status_acknowledge", "u_ctrl.command_acknowledge", "u_ctrl.core_ready", "u_ctrl.queue_free_code", "u_ctrl.status_request"]
reason = "handshake levels and the free-entry code (one bit changes at a time) through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_payload"]
reason = "the command is held while its request is high and captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.status_snapshot_q"]
reason = "the status snapshot is held while its request is high and captured on the synchronized request"

# Release 1.3: the snapshot's saturation bit (mailbox payload bit 25) sits in the spare flop that the
# stage maps it to on release 1.2's base, the same on every rebuild. It keeps its scan net, so the
# RTL register's name matches nothing in the layout.
[[crossing]]
scheme = "qualified"
from = ["spare_c34_01_sdfhx1"]
reason = "the snapshot's saturation bit is held while the status request is high and captured on the synchronized request"
