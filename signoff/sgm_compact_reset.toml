include = "signoff/sgm_compact.limits.toml"
name = "sgm_compact_reset"
design = "build/compact_reset/design.json"

# The power-up fix: a metal-only ECO of the compact derivative
# The revision's design file, RTL, bench and cases live in the patched copy that make
# builds under its folder. Its layout is the derivative's, with spare cells rewired.
[vars]
compact_build = "build/compact"
fix_build = "build/compact_reset"

[files]
synth = "$fix_build/synth/quartzite_sgm.v"
def = "$fix_build/sgm_compact_reset.def"
gds = "$fix_build/sgm_compact_reset.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sgm_shift.sdc"]

# Frozen against the derivative's routed layout
# Every cell keeps its master and place, and only spare cells are rewired, so the base
# layers are reused. Routing may change from V1 to M4, and the layers from V4 up are held.
# M1 is not listed, because a layer here holds the vias on it as well, and every spare
# connection needs a new V1 cut on an M1 pin. The M1 mask itself is held by the project's
# GDS comparison (make mask-layers).
[frozen]
start = "$compact_build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the power-up fix is a metal-only change of the compact derivative: spare cells are rewired and only the changed nets are routed again, below V4"

[[macro]]
name = "fakeram_256x128"
model = ["$fix_build/source/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$fix_build/source/sim/array_clock_pkg.sv", "$fix_build/source/sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched at layout"

[[allow]]
what = "unread_input"
names = ["cin_data[102]", "cin_data[103]", "cin_data[104]", "cin_data[105]", "cin_data[106]", "cin_data[107]", "cin_data[108]", "cin_data[109]", "cin_data[110]", "cin_data[111]"]
reason = "bits 111 to 102 of a coincidence beat are reserved, and the interface specification ignores them"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "reg_addr is a byte address of 32-bit registers, and the interface specification ignores its bits 1 and 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.core_ack"]
reason = "request and acknowledge of the four-phase register handshake, each through a two-flop sgm_sync synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_address", "u_regs.hold_write", "u_regs.hold_data"]
reason = "the command is held in reg_clk while the request is up, and core_clk takes it only when the synchronized request qualifies it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "read data is held in core_clk while the acknowledge is up, and reg_clk takes it only when the synchronized acknowledge qualifies it"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register reset enters its own sgm_reset_sync two-flop synchronizer in reg_clk, and a second sgm_sync two-flop synchronizer in the ungated core_clk that blocks new accesses while it is low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset enters its own sgm_reset_sync two-flop synchronizer"
