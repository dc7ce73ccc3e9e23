include = "signoff/sgm_d16.limits.toml"
name = "sgm_d16_ghz"
design = "build/d16/design.json"

# Layouts of the 16-disparity derivative and of its ECO
# The derivative's design file, RTL, benches, cases and SRAM models live in the patched copy
# that make builds in its build folder. Either folder can be moved for a trial run, as in
# -D eco_build=build/d16_eco-trial.
[vars]
build = "build/d16"
eco_build = "build/d16_eco"

[files]
synth = "$build/synth/quartzite_sgm_d16.v"
def = "$eco_build/sgm_d16_ghz.def"
gds = "$eco_build/sgm_d16_ghz.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgm_func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sgm_shift.sdc"]

# Core clock, 1.0 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0

[[goal]]
figure = "period_core_clk_ns"
max = 1.0

# Frozen against the derivative's routed 960 MHz layout
# Ports, pins, outline and clock tree stay those of the derivative, whose views the chip
# already uses. The logic may only be resized, buffered or cloned, so registers keep their
# names.
[frozen]
start = "$build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the 1.0 GHz derivative changes timing alone on the routed 960 MHz layout of the 16-disparity derivative, whose function, pins, grid and clock tree are frozen"

[[macro]]
name = "fakeram_256x64"
model = ["$build/source/sim/fakeram_256x64.sv", "$build/source/sim/volume_access_check.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$build/source/sim/array_clock_pkg.sv", "$build/source/sim/fakeregfile_128x64.sv"]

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

# Power at the revision's own period
# The bench runs the core clock at the period it is given first, ahead of the one that
# sign-off adds from design.json.
[power]
workload = "test=workload,seed=1 +period_ns=1.0"
