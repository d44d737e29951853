include = "signoff/cresset.limits.toml"
design = "design.json"

# The top's timing audit at SS (6,850 port delays, one thread) took 60
# minutes alone in release 1.7's clean run, the length of its time-out, so
# every tool of the top's sign-off gets twice its time
patience = 2

[vars]
plane_views = "build/plane/views"

[files]
synth = "build/cresset/synth.v"
def = "build/cresset/final.def"
gds = "build/cresset/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cresset_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cresset_shift.sdc"]

# Scan chain ports, idle in the functional mode and timed there with a
# nominal budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Hardened plane, views from its own build
[[macro]]
name = "cresset_plane"
lef = "$plane_views/cresset_plane.lef"
gds = "build/plane/final.gds"
lib = { slow = "$plane_views/cresset_plane_slow.lib", typical = "$plane_views/cresset_plane_typical.lib", fast = "$plane_views/cresset_plane_fast.lib" }

# Kit SRAMs, typical view only; the SDC derates them by 10%
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lane*_n"]
to = ["u_plane*.rst_core_n", "u_plane*.rst_lane0_n", "u_plane*.rst_lane1_n"]
modes = ["func"]
reason = "reset pins of the planes, which release them through their own reset synchronizers, judged at the plane's level"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_out", "u_regs.ack_core"]
reason = "four-phase register port handshake between clk_cfg and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_we", "u_regs.req_addr", "u_regs.req_wdata", "u_regs.rdata_core"]
reason = "register port request and read data, held for the whole handshake and taken behind the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_en", "scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow, after synthesis"

# Coverage
[[coverage.exclude]]
module = "cresset_ctx_engine"
text = ["default: begin"]
reason = "both cases are full: the update stage's operation is one of the nine kinds that the issue stage writes whenever u_valid is set, and the mode register takes only the six mode codes, from its reset or from mode_next"

# The bench builds the planes at the shallowest elastic buffer depth, 12
# (design.json), so that the bench check runs it. The product's depth, 24,
# is the plane level's, and here it runs the ppm and skew runs for coverage
# and mutants. The mutant check builds the RTL at its own default depth, 24,
# whatever a bench defines.
[[extra_bench]]
top = "cresset_tb"
files = ["tb/cresset_cell_pkg.sv", "tb/cresset_ref_pkg.sv", "tb/cresset_stim_pkg.sv", "tb/cresset_tb.sv"]
inc = ["tb"]
plusargs = ["+test=ppm +seed=2", "+test=skew +seed=3"]
defines = { CRESSET_EB_DEPTH = 24 }

# The SRAM wrappers' unit bench, which counts the edges at each macro's clock
# pin against the cycles with ce and compares the read data with an ungated
# model. The top's bench cannot see the SRAM clocks.
[[extra_bench]]
top = "sram_gate_tb"
files = ["tests/unit/sram_gate_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# Power over the workload run's sustained window, all eight lanes full at
# 400 Gb/s, whose ends the run prints
[power]
workload = "test=workload,seed=1"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"
