include = "signoff/tsr_top.limits.toml"
design = "designs/tsr_top.json"

# An early run can point the slice views at a placed slice with -D slice_views=...
[vars]
slice_views = "build/tsr_slice/views"

[files]
synth = "build/tsr_top/1_synth.v"
odb = "build/tsr_top/7_final.odb"
gds = "build/tsr_top/7_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsr_top_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The interface budgets hold while shifting too, and scan has its own.
[[timing.port]]
name = ["synd_*", "mask_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# MACROS
# The kit ships no model for some of its fakeram blocks and one that ORs
# writes for the others, so every SRAM is simulated from the project's model.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# The rescue slice is hardened once and placed four times.
[[macro]]
name = "tsr_slice"
lef = "$slice_views/tsr_slice.lef"
gds = "build/tsr_slice/7_final.gds"
lib = { slow = "$slice_views/tsr_slice_slow.lib", typical = "$slice_views/tsr_slice_typ.lib", fast = "$slice_views/tsr_slice_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the registered resets from the reset ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request"]
reason = "register request level, caught by a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
to = ["u_reg_front.u_ack_sync.meta*"]
from = ["u_reg_core.state*"]
reason = "register acknowledge level from the core state, caught by a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.held_*"]
reason = "the held access is loaded with the request and stays stable while it is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata*"]
reason = "the read data is stable while the acknowledge is high, and reg_rdata loads it only after the acknowledge synchronizer"
