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
from = ["u_reg_core.core_ack"]
reason = "register acknowledge level, a register of the core on clk, caught by a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "the slices' scan inputs are read only in shift mode, where scan_in is timed on clk; in func mode scan_en holds each slice's scan muxes on their functional inputs, inside the slice, where the search does not look"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.held_*"]
reason = "the held access is loaded with the request and stays stable while it is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata*"]
reason = "the read data is stable while the acknowledge is high, and reg_rdata loads it only after the acknowledge synchronizer"
# BUMPS
# Written by signoff/gen_bumps.tcl from build/tsr_top/3_pdn.odb.
[power.sources]
VDD = [
  ["M9", 35.997, 82.692],
  ["M9", 35.997, 84.470],
  ["M9", 35.997, 86.248],
  ["M9", 35.997, 88.026],
  ["M9", 35.997, 89.804],
  ["M9", 35.997, 91.582],
  ["M9", 35.997, 93.360],
  ["M9", 35.997, 95.138],
  ["M9", 30.441, 82.692],
  ["M9", 30.441, 84.470],
  ["M9", 30.441, 86.248],
  ["M9", 30.441, 88.026],
  ["M9", 30.441, 89.804],
  ["M9", 30.441, 91.582],
  ["M9", 30.441, 93.360],
  ["M9", 30.441, 95.138],
  ["M9", 24.885, 82.692],
  ["M9", 24.885, 84.470],
  ["M9", 24.885, 86.248],
  ["M9", 24.885, 88.026],
  ["M9", 24.885, 89.804],
  ["M9", 24.885, 91.582],
  ["M9", 24.885, 93.360],
  ["M9", 24.885, 95.138],
  ["M9", 35.997, 182.692],
  ["M9", 35.997, 184.470],
  ["M9", 35.997, 186.248],
  ["M9", 35.997, 188.026],
  ["M9", 35.997, 189.804],
  ["M9", 35.997, 191.582],
  ["M9", 35.997, 193.360],
  ["M9", 35.997, 195.138],
  ["M9", 30.441, 182.692],
  ["M9", 30.441, 184.470],
  ["M9", 30.441, 186.248],
  ["M9", 30.441, 188.026],
  ["M9", 30.441, 189.804],
  ["M9", 30.441, 191.582],
  ["M9", 30.441, 193.360],
  ["M9", 30.441, 195.138],
  ["M9", 24.885, 182.692],
  ["M9", 24.885, 184.470],
  ["M9", 24.885, 186.248],
  ["M9", 24.885, 188.026],
  ["M9", 24.885, 189.804],
  ["M9", 24.885, 191.582],
  ["M9", 24.885, 193.360],
  ["M9", 24.885, 195.138],
  ["M9", 86.001, 32.692],
  ["M9", 86.001, 34.470],
  ["M9", 86.001, 36.248],
  ["M9", 86.001, 38.026],
  ["M9", 86.001, 39.804],
  ["M9", 86.001, 41.582],
  ["M9", 86.001, 43.360],
  ["M9", 86.001, 45.138],
  ["M9", 80.445, 32.692],
  ["M9", 80.445, 34.470],
  ["M9", 80.445, 36.248],
  ["M9", 80.445, 38.026],
  ["M9", 80.445, 39.804],
  ["M9", 80.445, 41.582],
  ["M9", 80.445, 43.360],
  ["M9", 80.445, 45.138],
  ["M9", 74.889, 32.692],
  ["M9", 74.889, 34.470],
  ["M9", 74.889, 36.248],
  ["M9", 74.889, 38.026],
  ["M9", 74.889, 39.804],
  ["M9", 74.889, 41.582],
  ["M9", 74.889, 43.360],
  ["M9", 74.889, 45.138],
  ["M9", 86.001, 132.692],
  ["M9", 86.001, 134.470],
  ["M9", 86.001, 136.248],
  ["M9", 86.001, 138.026],
  ["M9", 86.001, 139.804],
  ["M9", 86.001, 141.582],
  ["M9", 86.001, 143.360],
  ["M9", 86.001, 145.138],
  ["M9", 80.445, 132.692],
  ["M9", 80.445, 134.470],
  ["M9", 80.445, 136.248],
  ["M9", 80.445, 138.026],
  ["M9", 80.445, 139.804],
  ["M9", 80.445, 141.582],
  ["M9", 80.445, 143.360],
  ["M9", 80.445, 145.138],
  ["M9", 74.889, 132.692],
  ["M9", 74.889, 134.470],
  ["M9", 74.889, 136.248],
  ["M9", 74.889, 138.026],
  ["M9", 74.889, 139.804],
  ["M9", 74.889, 141.582],
  ["M9", 74.889, 143.360],
  ["M9", 74.889, 145.138],
  ["M9", 86.001, 232.692],
  ["M9", 86.001, 234.470],
  ["M9", 86.001, 236.248],
  ["M9", 86.001, 238.026],
  ["M9", 86.001, 239.804],
  ["M9", 86.001, 241.582],
  ["M9", 86.001, 243.360],
  ["M9", 86.001, 245.138],
  ["M9", 80.445, 232.692],
  ["M9", 80.445, 234.470],
  ["M9", 80.445, 236.248],
  ["M9", 80.445, 238.026],
  ["M9", 80.445, 239.804],
  ["M9", 80.445, 241.582],
  ["M9", 80.445, 243.360],
  ["M9", 80.445, 245.138],
  ["M9", 74.889, 232.692],
  ["M9", 74.889, 234.470],
  ["M9", 74.889, 236.248],
  ["M9", 74.889, 238.026],
  ["M9", 74.889, 239.804],
  ["M9", 74.889, 241.582],
  ["M9", 74.889, 243.360],
  ["M9", 74.889, 245.138],
  ["M9", 136.005, 82.692],
  ["M9", 136.005, 84.470],
  ["M9", 136.005, 86.248],
  ["M9", 136.005, 88.026],
  ["M9", 136.005, 89.804],
  ["M9", 136.005, 91.582],
  ["M9", 136.005, 93.360],
  ["M9", 136.005, 95.138],
  ["M9", 130.449, 82.692],
  ["M9", 130.449, 84.470],
  ["M9", 130.449, 86.248],
  ["M9", 130.449, 88.026],
  ["M9", 130.449, 89.804],
  ["M9", 130.449, 91.582],
  ["M9", 130.449, 93.360],
  ["M9", 130.449, 95.138],
  ["M9", 124.893, 82.692],
  ["M9", 124.893, 84.470],
  ["M9", 124.893, 86.248],
  ["M9", 124.893, 88.026],
  ["M9", 124.893, 89.804],
  ["M9", 124.893, 91.582],
  ["M9", 124.893, 93.360],
  ["M9", 124.893, 95.138],
  ["M9", 136.005, 182.692],
  ["M9", 136.005, 184.470],
  ["M9", 136.005, 186.248],
  ["M9", 136.005, 188.026],
  ["M9", 136.005, 189.804],
  ["M9", 136.005, 191.582],
  ["M9", 136.005, 193.360],
  ["M9", 136.005, 195.138],
  ["M9", 130.449, 182.692],
  ["M9", 130.449, 184.470],
  ["M9", 130.449, 186.248],
  ["M9", 130.449, 188.026],
  ["M9", 130.449, 189.804],
  ["M9", 130.449, 191.582],
  ["M9", 130.449, 193.360],
  ["M9", 130.449, 195.138],
  ["M9", 124.893, 182.692],
  ["M9", 124.893, 184.470],
  ["M9", 124.893, 186.248],
  ["M9", 124.893, 188.026],
  ["M9", 124.893, 189.804],
  ["M9", 124.893, 191.582],
  ["M9", 124.893, 193.360],
  ["M9", 124.893, 195.138],
  ["M9", 186.009, 32.692],
  ["M9", 186.009, 34.470],
  ["M9", 186.009, 36.248],
  ["M9", 186.009, 38.026],
  ["M9", 186.009, 39.804],
  ["M9", 186.009, 41.582],
  ["M9", 186.009, 43.360],
  ["M9", 186.009, 45.138],
  ["M9", 180.453, 32.692],
  ["M9", 180.453, 34.470],
  ["M9", 180.453, 36.248],
  ["M9", 180.453, 38.026],
  ["M9", 180.453, 39.804],
  ["M9", 180.453, 41.582],
  ["M9", 180.453, 43.360],
  ["M9", 180.453, 45.138],
  ["M9", 174.897, 32.692],
  ["M9", 174.897, 34.470],
  ["M9", 174.897, 36.248],
  ["M9", 174.897, 38.026],
  ["M9", 174.897, 39.804],
  ["M9", 174.897, 41.582],
  ["M9", 174.897, 43.360],
  ["M9", 174.897, 45.138],
  ["M9", 186.009, 132.692],
  ["M9", 186.009, 134.470],
  ["M9", 186.009, 136.248],
  ["M9", 186.009, 138.026],
  ["M9", 186.009, 139.804],
  ["M9", 186.009, 141.582],
  ["M9", 186.009, 143.360],
  ["M9", 186.009, 145.138],
  ["M9", 180.453, 132.692],
  ["M9", 180.453, 134.470],
  ["M9", 180.453, 136.248],
  ["M9", 180.453, 138.026],
  ["M9", 180.453, 139.804],
  ["M9", 180.453, 141.582],
  ["M9", 180.453, 143.360],
  ["M9", 180.453, 145.138],
  ["M9", 174.897, 132.692],
  ["M9", 174.897, 134.470],
  ["M9", 174.897, 136.248],
  ["M9", 174.897, 138.026],
  ["M9", 174.897, 139.804],
  ["M9", 174.897, 141.582],
  ["M9", 174.897, 143.360],
  ["M9", 174.897, 145.138],
  ["M9", 186.009, 232.692],
  ["M9", 186.009, 234.470],
  ["M9", 186.009, 236.248],
  ["M9", 186.009, 238.026],
  ["M9", 186.009, 239.804],
  ["M9", 186.009, 241.582],
  ["M9", 186.009, 243.360],
  ["M9", 186.009, 245.138],
  ["M9", 180.453, 232.692],
  ["M9", 180.453, 234.470],
  ["M9", 180.453, 236.248],
  ["M9", 180.453, 238.026],
  ["M9", 180.453, 239.804],
  ["M9", 180.453, 241.582],
  ["M9", 180.453, 243.360],
  ["M9", 180.453, 245.138],
  ["M9", 174.897, 232.692],
  ["M9", 174.897, 234.470],
  ["M9", 174.897, 236.248],
  ["M9", 174.897, 238.026],
  ["M9", 174.897, 239.804],
  ["M9", 174.897, 241.582],
  ["M9", 174.897, 243.360],
  ["M9", 174.897, 245.138],
  ["M9", 236.013, 82.692],
  ["M9", 236.013, 84.470],
  ["M9", 236.013, 86.248],
  ["M9", 236.013, 88.026],
  ["M9", 236.013, 89.804],
  ["M9", 236.013, 91.582],
  ["M9", 236.013, 93.360],
  ["M9", 236.013, 95.138],
  ["M9", 230.457, 82.692],
  ["M9", 230.457, 84.470],
  ["M9", 230.457, 86.248],
  ["M9", 230.457, 88.026],
  ["M9", 230.457, 89.804],
  ["M9", 230.457, 91.582],
  ["M9", 230.457, 93.360],
  ["M9", 230.457, 95.138],
  ["M9", 224.901, 82.692],
  ["M9", 224.901, 84.470],
  ["M9", 224.901, 86.248],
  ["M9", 224.901, 88.026],
  ["M9", 224.901, 89.804],
  ["M9", 224.901, 91.582],
  ["M9", 224.901, 93.360],
  ["M9", 224.901, 95.138],
  ["M9", 236.013, 182.692],
  ["M9", 236.013, 184.470],
  ["M9", 236.013, 186.248],
  ["M9", 236.013, 188.026],
  ["M9", 236.013, 189.804],
  ["M9", 236.013, 191.582],
  ["M9", 236.013, 193.360],
  ["M9", 236.013, 195.138],
  ["M9", 230.457, 182.692],
  ["M9", 230.457, 184.470],
  ["M9", 230.457, 186.248],
  ["M9", 230.457, 188.026],
  ["M9", 230.457, 189.804],
  ["M9", 230.457, 191.582],
  ["M9", 230.457, 193.360],
  ["M9", 230.457, 195.138],
  ["M9", 224.901, 182.692],
  ["M9", 224.901, 184.470],
  ["M9", 224.901, 186.248],
  ["M9", 224.901, 188.026],
  ["M9", 224.901, 189.804],
  ["M9", 224.901, 191.582],
  ["M9", 224.901, 193.360],
  ["M9", 224.901, 195.138],
  ["M9", 286.017, 32.692],
  ["M9", 286.017, 34.470],
  ["M9", 286.017, 36.248],
  ["M9", 286.017, 38.026],
  ["M9", 286.017, 39.804],
  ["M9", 286.017, 41.582],
  ["M9", 286.017, 43.360],
  ["M9", 286.017, 45.138],
  ["M9", 280.461, 32.692],
  ["M9", 280.461, 34.470],
  ["M9", 280.461, 36.248],
  ["M9", 280.461, 38.026],
  ["M9", 280.461, 39.804],
  ["M9", 280.461, 41.582],
  ["M9", 280.461, 43.360],
  ["M9", 280.461, 45.138],
  ["M9", 274.905, 32.692],
  ["M9", 274.905, 34.470],
  ["M9", 274.905, 36.248],
  ["M9", 274.905, 38.026],
  ["M9", 274.905, 39.804],
  ["M9", 274.905, 41.582],
  ["M9", 274.905, 43.360],
  ["M9", 274.905, 45.138],
  ["M9", 286.017, 132.692],
  ["M9", 286.017, 134.470],
  ["M9", 286.017, 136.248],
  ["M9", 286.017, 138.026],
  ["M9", 286.017, 139.804],
  ["M9", 286.017, 141.582],
  ["M9", 286.017, 143.360],
  ["M9", 286.017, 145.138],
  ["M9", 280.461, 132.692],
  ["M9", 280.461, 134.470],
  ["M9", 280.461, 136.248],
  ["M9", 280.461, 138.026],
  ["M9", 280.461, 139.804],
  ["M9", 280.461, 141.582],
  ["M9", 280.461, 143.360],
  ["M9", 280.461, 145.138],
  ["M9", 274.905, 132.692],
  ["M9", 274.905, 134.470],
  ["M9", 274.905, 136.248],
  ["M9", 274.905, 138.026],
  ["M9", 274.905, 139.804],
  ["M9", 274.905, 141.582],
  ["M9", 274.905, 143.360],
  ["M9", 274.905, 145.138],
  ["M9", 286.017, 232.692],
  ["M9", 286.017, 234.470],
  ["M9", 286.017, 236.248],
  ["M9", 286.017, 238.026],
  ["M9", 286.017, 239.804],
  ["M9", 286.017, 241.582],
  ["M9", 286.017, 243.360],
  ["M9", 286.017, 245.138],
  ["M9", 280.461, 232.692],
  ["M9", 280.461, 234.470],
  ["M9", 280.461, 236.248],
  ["M9", 280.461, 238.026],
  ["M9", 280.461, 239.804],
  ["M9", 280.461, 241.582],
  ["M9", 280.461, 243.360],
  ["M9", 280.461, 245.138],
  ["M9", 274.905, 232.692],
  ["M9", 274.905, 234.470],
  ["M9", 274.905, 236.248],
  ["M9", 274.905, 238.026],
  ["M9", 274.905, 239.804],
  ["M9", 274.905, 241.582],
  ["M9", 274.905, 243.360],
  ["M9", 274.905, 245.138],
  ["M9", 336.021, 82.692],
  ["M9", 336.021, 84.470],
  ["M9", 336.021, 86.248],
  ["M9", 336.021, 88.026],
  ["M9", 336.021, 89.804],
  ["M9", 336.021, 91.582],
  ["M9", 336.021, 93.360],
  ["M9", 336.021, 95.138],
  ["M9", 330.465, 82.692],
  ["M9", 330.465, 84.470],
  ["M9", 330.465, 86.248],
  ["M9", 330.465, 88.026],
  ["M9", 330.465, 89.804],
  ["M9", 330.465, 91.582],
  ["M9", 330.465, 93.360],
  ["M9", 330.465, 95.138],
  ["M9", 324.909, 82.692],
  ["M9", 324.909, 84.470],
  ["M9", 324.909, 86.248],
  ["M9", 324.909, 88.026],
  ["M9", 324.909, 89.804],
  ["M9", 324.909, 91.582],
  ["M9", 324.909, 93.360],
  ["M9", 324.909, 95.138],
  ["M9", 336.021, 182.692],
  ["M9", 336.021, 184.470],
  ["M9", 336.021, 186.248],
  ["M9", 336.021, 188.026],
  ["M9", 336.021, 189.804],
  ["M9", 336.021, 191.582],
  ["M9", 336.021, 193.360],
  ["M9", 336.021, 195.138],
  ["M9", 330.465, 182.692],
  ["M9", 330.465, 184.470],
  ["M9", 330.465, 186.248],
  ["M9", 330.465, 188.026],
  ["M9", 330.465, 189.804],
  ["M9", 330.465, 191.582],
  ["M9", 330.465, 193.360],
  ["M9", 330.465, 195.138],
  ["M9", 324.909, 182.692],
  ["M9", 324.909, 184.470],
  ["M9", 324.909, 186.248],
  ["M9", 324.909, 188.026],
  ["M9", 324.909, 189.804],
  ["M9", 324.909, 191.582],
  ["M9", 324.909, 193.360],
  ["M9", 324.909, 195.138],
]
VSS = [
  ["M9", 33.219, 32.692],
  ["M9", 33.219, 34.470],
  ["M9", 33.219, 36.248],
  ["M9", 33.219, 38.026],
  ["M9", 33.219, 39.804],
  ["M9", 33.219, 41.582],
  ["M9", 33.219, 43.360],
  ["M9", 33.219, 45.138],
  ["M9", 27.663, 32.692],
  ["M9", 27.663, 34.470],
  ["M9", 27.663, 36.248],
  ["M9", 27.663, 38.026],
  ["M9", 27.663, 39.804],
  ["M9", 27.663, 41.582],
  ["M9", 27.663, 43.360],
  ["M9", 27.663, 45.138],
  ["M9", 22.107, 32.692],
  ["M9", 22.107, 34.470],
  ["M9", 22.107, 36.248],
  ["M9", 22.107, 38.026],
  ["M9", 22.107, 39.804],
  ["M9", 22.107, 41.582],
  ["M9", 22.107, 43.360],
  ["M9", 22.107, 45.138],
  ["M9", 33.219, 132.692],
  ["M9", 33.219, 134.470],
  ["M9", 33.219, 136.248],
  ["M9", 33.219, 138.026],
  ["M9", 33.219, 139.804],
  ["M9", 33.219, 141.582],
  ["M9", 33.219, 143.360],
  ["M9", 33.219, 145.138],
  ["M9", 27.663, 132.692],
  ["M9", 27.663, 134.470],
  ["M9", 27.663, 136.248],
  ["M9", 27.663, 138.026],
  ["M9", 27.663, 139.804],
  ["M9", 27.663, 141.582],
  ["M9", 27.663, 143.360],
  ["M9", 27.663, 145.138],
  ["M9", 22.107, 132.692],
  ["M9", 22.107, 134.470],
  ["M9", 22.107, 136.248],
  ["M9", 22.107, 138.026],
  ["M9", 22.107, 139.804],
  ["M9", 22.107, 141.582],
  ["M9", 22.107, 143.360],
  ["M9", 22.107, 145.138],
  ["M9", 33.219, 232.692],
  ["M9", 33.219, 234.470],
  ["M9", 33.219, 236.248],
  ["M9", 33.219, 238.026],
  ["M9", 33.219, 239.804],
  ["M9", 33.219, 241.582],
  ["M9", 33.219, 243.360],
  ["M9", 33.219, 245.138],
  ["M9", 27.663, 232.692],
  ["M9", 27.663, 234.470],
  ["M9", 27.663, 236.248],
  ["M9", 27.663, 238.026],
  ["M9", 27.663, 239.804],
  ["M9", 27.663, 241.582],
  ["M9", 27.663, 243.360],
  ["M9", 27.663, 245.138],
  ["M9", 22.107, 232.692],
  ["M9", 22.107, 234.470],
  ["M9", 22.107, 236.248],
  ["M9", 22.107, 238.026],
  ["M9", 22.107, 239.804],
  ["M9", 22.107, 241.582],
  ["M9", 22.107, 243.360],
  ["M9", 22.107, 245.138],
  ["M9", 83.223, 82.692],
  ["M9", 83.223, 84.470],
  ["M9", 83.223, 86.248],
  ["M9", 83.223, 88.026],
  ["M9", 83.223, 89.804],
  ["M9", 83.223, 91.582],
  ["M9", 83.223, 93.360],
  ["M9", 83.223, 95.138],
  ["M9", 77.667, 82.692],
  ["M9", 77.667, 84.470],
  ["M9", 77.667, 86.248],
  ["M9", 77.667, 88.026],
  ["M9", 77.667, 89.804],
  ["M9", 77.667, 91.582],
  ["M9", 77.667, 93.360],
  ["M9", 77.667, 95.138],
  ["M9", 72.111, 82.692],
  ["M9", 72.111, 84.470],
  ["M9", 72.111, 86.248],
  ["M9", 72.111, 88.026],
  ["M9", 72.111, 89.804],
  ["M9", 72.111, 91.582],
  ["M9", 72.111, 93.360],
  ["M9", 72.111, 95.138],
  ["M9", 83.223, 182.692],
  ["M9", 83.223, 184.470],
  ["M9", 83.223, 186.248],
  ["M9", 83.223, 188.026],
  ["M9", 83.223, 189.804],
  ["M9", 83.223, 191.582],
  ["M9", 83.223, 193.360],
  ["M9", 83.223, 195.138],
  ["M9", 77.667, 182.692],
  ["M9", 77.667, 184.470],
  ["M9", 77.667, 186.248],
  ["M9", 77.667, 188.026],
  ["M9", 77.667, 189.804],
  ["M9", 77.667, 191.582],
  ["M9", 77.667, 193.360],
  ["M9", 77.667, 195.138],
  ["M9", 72.111, 182.692],
  ["M9", 72.111, 184.470],
  ["M9", 72.111, 186.248],
  ["M9", 72.111, 188.026],
  ["M9", 72.111, 189.804],
  ["M9", 72.111, 191.582],
  ["M9", 72.111, 193.360],
  ["M9", 72.111, 195.138],
  ["M9", 133.227, 32.692],
  ["M9", 133.227, 34.470],
  ["M9", 133.227, 36.248],
  ["M9", 133.227, 38.026],
  ["M9", 133.227, 39.804],
  ["M9", 133.227, 41.582],
  ["M9", 133.227, 43.360],
  ["M9", 133.227, 45.138],
  ["M9", 127.671, 32.692],
  ["M9", 127.671, 34.470],
  ["M9", 127.671, 36.248],
  ["M9", 127.671, 38.026],
  ["M9", 127.671, 39.804],
  ["M9", 127.671, 41.582],
  ["M9", 127.671, 43.360],
  ["M9", 127.671, 45.138],
  ["M9", 122.115, 32.692],
  ["M9", 122.115, 34.470],
  ["M9", 122.115, 36.248],
  ["M9", 122.115, 38.026],
  ["M9", 122.115, 39.804],
  ["M9", 122.115, 41.582],
  ["M9", 122.115, 43.360],
  ["M9", 122.115, 45.138],
  ["M9", 133.227, 132.692],
  ["M9", 133.227, 134.470],
  ["M9", 133.227, 136.248],
  ["M9", 133.227, 138.026],
  ["M9", 133.227, 139.804],
  ["M9", 133.227, 141.582],
  ["M9", 133.227, 143.360],
  ["M9", 133.227, 145.138],
  ["M9", 127.671, 132.692],
  ["M9", 127.671, 134.470],
  ["M9", 127.671, 136.248],
  ["M9", 127.671, 138.026],
  ["M9", 127.671, 139.804],
  ["M9", 127.671, 141.582],
  ["M9", 127.671, 143.360],
  ["M9", 127.671, 145.138],
  ["M9", 122.115, 132.692],
  ["M9", 122.115, 134.470],
  ["M9", 122.115, 136.248],
  ["M9", 122.115, 138.026],
  ["M9", 122.115, 139.804],
  ["M9", 122.115, 141.582],
  ["M9", 122.115, 143.360],
  ["M9", 122.115, 145.138],
  ["M9", 133.227, 232.692],
  ["M9", 133.227, 234.470],
  ["M9", 133.227, 236.248],
  ["M9", 133.227, 238.026],
  ["M9", 133.227, 239.804],
  ["M9", 133.227, 241.582],
  ["M9", 133.227, 243.360],
  ["M9", 133.227, 245.138],
  ["M9", 127.671, 232.692],
  ["M9", 127.671, 234.470],
  ["M9", 127.671, 236.248],
  ["M9", 127.671, 238.026],
  ["M9", 127.671, 239.804],
  ["M9", 127.671, 241.582],
  ["M9", 127.671, 243.360],
  ["M9", 127.671, 245.138],
  ["M9", 122.115, 232.692],
  ["M9", 122.115, 234.470],
  ["M9", 122.115, 236.248],
  ["M9", 122.115, 238.026],
  ["M9", 122.115, 239.804],
  ["M9", 122.115, 241.582],
  ["M9", 122.115, 243.360],
  ["M9", 122.115, 245.138],
  ["M9", 183.231, 82.692],
  ["M9", 183.231, 84.470],
  ["M9", 183.231, 86.248],
  ["M9", 183.231, 88.026],
  ["M9", 183.231, 89.804],
  ["M9", 183.231, 91.582],
  ["M9", 183.231, 93.360],
  ["M9", 183.231, 95.138],
  ["M9", 177.675, 82.692],
  ["M9", 177.675, 84.470],
  ["M9", 177.675, 86.248],
  ["M9", 177.675, 88.026],
  ["M9", 177.675, 89.804],
  ["M9", 177.675, 91.582],
  ["M9", 177.675, 93.360],
  ["M9", 177.675, 95.138],
  ["M9", 172.119, 82.692],
  ["M9", 172.119, 84.470],
  ["M9", 172.119, 86.248],
  ["M9", 172.119, 88.026],
  ["M9", 172.119, 89.804],
  ["M9", 172.119, 91.582],
  ["M9", 172.119, 93.360],
  ["M9", 172.119, 95.138],
  ["M9", 183.231, 182.692],
  ["M9", 183.231, 184.470],
  ["M9", 183.231, 186.248],
  ["M9", 183.231, 188.026],
  ["M9", 183.231, 189.804],
  ["M9", 183.231, 191.582],
  ["M9", 183.231, 193.360],
  ["M9", 183.231, 195.138],
  ["M9", 177.675, 182.692],
  ["M9", 177.675, 184.470],
  ["M9", 177.675, 186.248],
  ["M9", 177.675, 188.026],
  ["M9", 177.675, 189.804],
  ["M9", 177.675, 191.582],
  ["M9", 177.675, 193.360],
  ["M9", 177.675, 195.138],
  ["M9", 172.119, 182.692],
  ["M9", 172.119, 184.470],
  ["M9", 172.119, 186.248],
  ["M9", 172.119, 188.026],
  ["M9", 172.119, 189.804],
  ["M9", 172.119, 191.582],
  ["M9", 172.119, 193.360],
  ["M9", 172.119, 195.138],
  ["M9", 233.235, 32.692],
  ["M9", 233.235, 34.470],
  ["M9", 233.235, 36.248],
  ["M9", 233.235, 38.026],
  ["M9", 233.235, 39.804],
  ["M9", 233.235, 41.582],
  ["M9", 233.235, 43.360],
  ["M9", 233.235, 45.138],
  ["M9", 227.679, 32.692],
  ["M9", 227.679, 34.470],
  ["M9", 227.679, 36.248],
  ["M9", 227.679, 38.026],
  ["M9", 227.679, 39.804],
  ["M9", 227.679, 41.582],
  ["M9", 227.679, 43.360],
  ["M9", 227.679, 45.138],
  ["M9", 222.123, 32.692],
  ["M9", 222.123, 34.470],
  ["M9", 222.123, 36.248],
  ["M9", 222.123, 38.026],
  ["M9", 222.123, 39.804],
  ["M9", 222.123, 41.582],
  ["M9", 222.123, 43.360],
  ["M9", 222.123, 45.138],
  ["M9", 233.235, 132.692],
  ["M9", 233.235, 134.470],
  ["M9", 233.235, 136.248],
  ["M9", 233.235, 138.026],
  ["M9", 233.235, 139.804],
  ["M9", 233.235, 141.582],
  ["M9", 233.235, 143.360],
  ["M9", 233.235, 145.138],
  ["M9", 227.679, 132.692],
  ["M9", 227.679, 134.470],
  ["M9", 227.679, 136.248],
  ["M9", 227.679, 138.026],
  ["M9", 227.679, 139.804],
  ["M9", 227.679, 141.582],
  ["M9", 227.679, 143.360],
  ["M9", 227.679, 145.138],
  ["M9", 222.123, 132.692],
  ["M9", 222.123, 134.470],
  ["M9", 222.123, 136.248],
  ["M9", 222.123, 138.026],
  ["M9", 222.123, 139.804],
  ["M9", 222.123, 141.582],
  ["M9", 222.123, 143.360],
  ["M9", 222.123, 145.138],
  ["M9", 233.235, 232.692],
  ["M9", 233.235, 234.470],
  ["M9", 233.235, 236.248],
  ["M9", 233.235, 238.026],
  ["M9", 233.235, 239.804],
  ["M9", 233.235, 241.582],
  ["M9", 233.235, 243.360],
  ["M9", 233.235, 245.138],
  ["M9", 227.679, 232.692],
  ["M9", 227.679, 234.470],
  ["M9", 227.679, 236.248],
  ["M9", 227.679, 238.026],
  ["M9", 227.679, 239.804],
  ["M9", 227.679, 241.582],
  ["M9", 227.679, 243.360],
  ["M9", 227.679, 245.138],
  ["M9", 222.123, 232.692],
  ["M9", 222.123, 234.470],
  ["M9", 222.123, 236.248],
  ["M9", 222.123, 238.026],
  ["M9", 222.123, 239.804],
  ["M9", 222.123, 241.582],
  ["M9", 222.123, 243.360],
  ["M9", 222.123, 245.138],
  ["M9", 283.239, 82.692],
  ["M9", 283.239, 84.470],
  ["M9", 283.239, 86.248],
  ["M9", 283.239, 88.026],
  ["M9", 283.239, 89.804],
  ["M9", 283.239, 91.582],
  ["M9", 283.239, 93.360],
  ["M9", 283.239, 95.138],
  ["M9", 277.683, 82.692],
  ["M9", 277.683, 84.470],
  ["M9", 277.683, 86.248],
  ["M9", 277.683, 88.026],
  ["M9", 277.683, 89.804],
  ["M9", 277.683, 91.582],
  ["M9", 277.683, 93.360],
  ["M9", 277.683, 95.138],
  ["M9", 272.127, 82.692],
  ["M9", 272.127, 84.470],
  ["M9", 272.127, 86.248],
  ["M9", 272.127, 88.026],
  ["M9", 272.127, 89.804],
  ["M9", 272.127, 91.582],
  ["M9", 272.127, 93.360],
  ["M9", 272.127, 95.138],
  ["M9", 283.239, 182.692],
  ["M9", 283.239, 184.470],
  ["M9", 283.239, 186.248],
  ["M9", 283.239, 188.026],
  ["M9", 283.239, 189.804],
  ["M9", 283.239, 191.582],
  ["M9", 283.239, 193.360],
  ["M9", 283.239, 195.138],
  ["M9", 277.683, 182.692],
  ["M9", 277.683, 184.470],
  ["M9", 277.683, 186.248],
  ["M9", 277.683, 188.026],
  ["M9", 277.683, 189.804],
  ["M9", 277.683, 191.582],
  ["M9", 277.683, 193.360],
  ["M9", 277.683, 195.138],
  ["M9", 272.127, 182.692],
  ["M9", 272.127, 184.470],
  ["M9", 272.127, 186.248],
  ["M9", 272.127, 188.026],
  ["M9", 272.127, 189.804],
  ["M9", 272.127, 191.582],
  ["M9", 272.127, 193.360],
  ["M9", 272.127, 195.138],
  ["M9", 333.243, 32.692],
  ["M9", 333.243, 34.470],
  ["M9", 333.243, 36.248],
  ["M9", 333.243, 38.026],
  ["M9", 333.243, 39.804],
  ["M9", 333.243, 41.582],
  ["M9", 333.243, 43.360],
  ["M9", 333.243, 45.138],
  ["M9", 327.687, 32.692],
  ["M9", 327.687, 34.470],
  ["M9", 327.687, 36.248],
  ["M9", 327.687, 38.026],
  ["M9", 327.687, 39.804],
  ["M9", 327.687, 41.582],
  ["M9", 327.687, 43.360],
  ["M9", 327.687, 45.138],
  ["M9", 322.131, 32.692],
  ["M9", 322.131, 34.470],
  ["M9", 322.131, 36.248],
  ["M9", 322.131, 38.026],
  ["M9", 322.131, 39.804],
  ["M9", 322.131, 41.582],
  ["M9", 322.131, 43.360],
  ["M9", 322.131, 45.138],
  ["M9", 333.243, 132.692],
  ["M9", 333.243, 134.470],
  ["M9", 333.243, 136.248],
  ["M9", 333.243, 138.026],
  ["M9", 333.243, 139.804],
  ["M9", 333.243, 141.582],
  ["M9", 333.243, 143.360],
  ["M9", 333.243, 145.138],
  ["M9", 327.687, 132.692],
  ["M9", 327.687, 134.470],
  ["M9", 327.687, 136.248],
  ["M9", 327.687, 138.026],
  ["M9", 327.687, 139.804],
  ["M9", 327.687, 141.582],
  ["M9", 327.687, 143.360],
  ["M9", 327.687, 145.138],
  ["M9", 322.131, 132.692],
  ["M9", 322.131, 134.470],
  ["M9", 322.131, 136.248],
  ["M9", 322.131, 138.026],
  ["M9", 322.131, 139.804],
  ["M9", 322.131, 141.582],
  ["M9", 322.131, 143.360],
  ["M9", 322.131, 145.138],
  ["M9", 333.243, 232.692],
  ["M9", 333.243, 234.470],
  ["M9", 333.243, 236.248],
  ["M9", 333.243, 238.026],
  ["M9", 333.243, 239.804],
  ["M9", 333.243, 241.582],
  ["M9", 333.243, 243.360],
  ["M9", 333.243, 245.138],
  ["M9", 327.687, 232.692],
  ["M9", 327.687, 234.470],
  ["M9", 327.687, 236.248],
  ["M9", 327.687, 238.026],
  ["M9", 327.687, 239.804],
  ["M9", 327.687, 241.582],
  ["M9", 327.687, 243.360],
  ["M9", 327.687, 245.138],
  ["M9", 322.131, 232.692],
  ["M9", 322.131, 234.470],
  ["M9", 322.131, 236.248],
  ["M9", 322.131, 238.026],
  ["M9", 322.131, 239.804],
  ["M9", 322.131, 241.582],
  ["M9", 322.131, 243.360],
  ["M9", 322.131, 245.138],
]
