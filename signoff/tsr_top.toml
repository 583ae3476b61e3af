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
reason = "the read data loads when the core accepts a read, before its acknowledge, and holds until the core sees the request fall, across a core reset too; reg_rdata loads it only after the acknowledge synchronizer, while the request is still high"
# BUMPS
# Written by signoff/gen_bumps.tcl from build/tsr_top/3_pdn.odb.
[power.sources]
VDD = [
  ["M9", 39.885, 82.692],
  ["M9", 39.885, 84.470],
  ["M9", 39.885, 86.248],
  ["M9", 39.885, 88.026],
  ["M9", 39.885, 89.804],
  ["M9", 39.885, 91.582],
  ["M9", 39.885, 93.360],
  ["M9", 39.885, 95.138],
  ["M9", 34.329, 82.692],
  ["M9", 34.329, 84.470],
  ["M9", 34.329, 86.248],
  ["M9", 34.329, 88.026],
  ["M9", 34.329, 89.804],
  ["M9", 34.329, 91.582],
  ["M9", 34.329, 93.360],
  ["M9", 34.329, 95.138],
  ["M9", 28.773, 82.692],
  ["M9", 28.773, 84.470],
  ["M9", 28.773, 86.248],
  ["M9", 28.773, 88.026],
  ["M9", 28.773, 89.804],
  ["M9", 28.773, 91.582],
  ["M9", 28.773, 93.360],
  ["M9", 28.773, 95.138],
  ["M9", 39.885, 182.692],
  ["M9", 39.885, 184.470],
  ["M9", 39.885, 186.248],
  ["M9", 39.885, 188.026],
  ["M9", 39.885, 189.804],
  ["M9", 39.885, 191.582],
  ["M9", 39.885, 193.360],
  ["M9", 39.885, 195.138],
  ["M9", 34.329, 182.692],
  ["M9", 34.329, 184.470],
  ["M9", 34.329, 186.248],
  ["M9", 34.329, 188.026],
  ["M9", 34.329, 189.804],
  ["M9", 34.329, 191.582],
  ["M9", 34.329, 193.360],
  ["M9", 34.329, 195.138],
  ["M9", 28.773, 182.692],
  ["M9", 28.773, 184.470],
  ["M9", 28.773, 186.248],
  ["M9", 28.773, 188.026],
  ["M9", 28.773, 189.804],
  ["M9", 28.773, 191.582],
  ["M9", 28.773, 193.360],
  ["M9", 28.773, 195.138],
  ["M9", 89.889, 32.692],
  ["M9", 89.889, 34.470],
  ["M9", 89.889, 36.248],
  ["M9", 89.889, 38.026],
  ["M9", 89.889, 39.804],
  ["M9", 89.889, 41.582],
  ["M9", 89.889, 43.360],
  ["M9", 89.889, 45.138],
  ["M9", 84.333, 32.692],
  ["M9", 84.333, 34.470],
  ["M9", 84.333, 36.248],
  ["M9", 84.333, 38.026],
  ["M9", 84.333, 39.804],
  ["M9", 84.333, 41.582],
  ["M9", 84.333, 43.360],
  ["M9", 84.333, 45.138],
  ["M9", 78.777, 32.692],
  ["M9", 78.777, 34.470],
  ["M9", 78.777, 36.248],
  ["M9", 78.777, 38.026],
  ["M9", 78.777, 39.804],
  ["M9", 78.777, 41.582],
  ["M9", 78.777, 43.360],
  ["M9", 78.777, 45.138],
  ["M9", 89.889, 132.692],
  ["M9", 89.889, 134.470],
  ["M9", 89.889, 136.248],
  ["M9", 89.889, 138.026],
  ["M9", 89.889, 139.804],
  ["M9", 89.889, 141.582],
  ["M9", 89.889, 143.360],
  ["M9", 89.889, 145.138],
  ["M9", 84.333, 132.692],
  ["M9", 84.333, 134.470],
  ["M9", 84.333, 136.248],
  ["M9", 84.333, 138.026],
  ["M9", 84.333, 139.804],
  ["M9", 84.333, 141.582],
  ["M9", 84.333, 143.360],
  ["M9", 84.333, 145.138],
  ["M9", 78.777, 132.692],
  ["M9", 78.777, 134.470],
  ["M9", 78.777, 136.248],
  ["M9", 78.777, 138.026],
  ["M9", 78.777, 139.804],
  ["M9", 78.777, 141.582],
  ["M9", 78.777, 143.360],
  ["M9", 78.777, 145.138],
  ["M9", 89.889, 232.692],
  ["M9", 89.889, 234.470],
  ["M9", 89.889, 236.248],
  ["M9", 89.889, 238.026],
  ["M9", 89.889, 239.804],
  ["M9", 89.889, 241.582],
  ["M9", 89.889, 243.360],
  ["M9", 89.889, 245.138],
  ["M9", 84.333, 232.692],
  ["M9", 84.333, 234.470],
  ["M9", 84.333, 236.248],
  ["M9", 84.333, 238.026],
  ["M9", 84.333, 239.804],
  ["M9", 84.333, 241.582],
  ["M9", 84.333, 243.360],
  ["M9", 84.333, 245.138],
  ["M9", 78.777, 232.692],
  ["M9", 78.777, 234.470],
  ["M9", 78.777, 236.248],
  ["M9", 78.777, 238.026],
  ["M9", 78.777, 239.804],
  ["M9", 78.777, 241.582],
  ["M9", 78.777, 243.360],
  ["M9", 78.777, 245.138],
  ["M9", 139.893, 82.692],
  ["M9", 139.893, 84.470],
  ["M9", 139.893, 86.248],
  ["M9", 139.893, 88.026],
  ["M9", 139.893, 89.804],
  ["M9", 139.893, 91.582],
  ["M9", 139.893, 93.360],
  ["M9", 139.893, 95.138],
  ["M9", 134.337, 82.692],
  ["M9", 134.337, 84.470],
  ["M9", 134.337, 86.248],
  ["M9", 134.337, 88.026],
  ["M9", 134.337, 89.804],
  ["M9", 134.337, 91.582],
  ["M9", 134.337, 93.360],
  ["M9", 134.337, 95.138],
  ["M9", 128.781, 82.692],
  ["M9", 128.781, 84.470],
  ["M9", 128.781, 86.248],
  ["M9", 128.781, 88.026],
  ["M9", 128.781, 89.804],
  ["M9", 128.781, 91.582],
  ["M9", 128.781, 93.360],
  ["M9", 128.781, 95.138],
  ["M9", 139.893, 182.692],
  ["M9", 139.893, 184.470],
  ["M9", 139.893, 186.248],
  ["M9", 139.893, 188.026],
  ["M9", 139.893, 189.804],
  ["M9", 139.893, 191.582],
  ["M9", 139.893, 193.360],
  ["M9", 139.893, 195.138],
  ["M9", 134.337, 182.692],
  ["M9", 134.337, 184.470],
  ["M9", 134.337, 186.248],
  ["M9", 134.337, 188.026],
  ["M9", 134.337, 189.804],
  ["M9", 134.337, 191.582],
  ["M9", 134.337, 193.360],
  ["M9", 134.337, 195.138],
  ["M9", 128.781, 182.692],
  ["M9", 128.781, 184.470],
  ["M9", 128.781, 186.248],
  ["M9", 128.781, 188.026],
  ["M9", 128.781, 189.804],
  ["M9", 128.781, 191.582],
  ["M9", 128.781, 193.360],
  ["M9", 128.781, 195.138],
  ["M9", 189.897, 32.692],
  ["M9", 189.897, 34.470],
  ["M9", 189.897, 36.248],
  ["M9", 189.897, 38.026],
  ["M9", 189.897, 39.804],
  ["M9", 189.897, 41.582],
  ["M9", 189.897, 43.360],
  ["M9", 189.897, 45.138],
  ["M9", 184.341, 32.692],
  ["M9", 184.341, 34.470],
  ["M9", 184.341, 36.248],
  ["M9", 184.341, 38.026],
  ["M9", 184.341, 39.804],
  ["M9", 184.341, 41.582],
  ["M9", 184.341, 43.360],
  ["M9", 184.341, 45.138],
  ["M9", 178.785, 32.692],
  ["M9", 178.785, 34.470],
  ["M9", 178.785, 36.248],
  ["M9", 178.785, 38.026],
  ["M9", 178.785, 39.804],
  ["M9", 178.785, 41.582],
  ["M9", 178.785, 43.360],
  ["M9", 178.785, 45.138],
  ["M9", 189.897, 132.692],
  ["M9", 189.897, 134.470],
  ["M9", 189.897, 136.248],
  ["M9", 189.897, 138.026],
  ["M9", 189.897, 139.804],
  ["M9", 189.897, 141.582],
  ["M9", 189.897, 143.360],
  ["M9", 189.897, 145.138],
  ["M9", 184.341, 132.692],
  ["M9", 184.341, 134.470],
  ["M9", 184.341, 136.248],
  ["M9", 184.341, 138.026],
  ["M9", 184.341, 139.804],
  ["M9", 184.341, 141.582],
  ["M9", 184.341, 143.360],
  ["M9", 184.341, 145.138],
  ["M9", 178.785, 132.692],
  ["M9", 178.785, 134.470],
  ["M9", 178.785, 136.248],
  ["M9", 178.785, 138.026],
  ["M9", 178.785, 139.804],
  ["M9", 178.785, 141.582],
  ["M9", 178.785, 143.360],
  ["M9", 178.785, 145.138],
  ["M9", 189.897, 232.692],
  ["M9", 189.897, 234.470],
  ["M9", 189.897, 236.248],
  ["M9", 189.897, 238.026],
  ["M9", 189.897, 239.804],
  ["M9", 189.897, 241.582],
  ["M9", 189.897, 243.360],
  ["M9", 189.897, 245.138],
  ["M9", 184.341, 232.692],
  ["M9", 184.341, 234.470],
  ["M9", 184.341, 236.248],
  ["M9", 184.341, 238.026],
  ["M9", 184.341, 239.804],
  ["M9", 184.341, 241.582],
  ["M9", 184.341, 243.360],
  ["M9", 184.341, 245.138],
  ["M9", 178.785, 232.692],
  ["M9", 178.785, 234.470],
  ["M9", 178.785, 236.248],
  ["M9", 178.785, 238.026],
  ["M9", 178.785, 239.804],
  ["M9", 178.785, 241.582],
  ["M9", 178.785, 243.360],
  ["M9", 178.785, 245.138],
  ["M9", 239.901, 82.692],
  ["M9", 239.901, 84.470],
  ["M9", 239.901, 86.248],
  ["M9", 239.901, 88.026],
  ["M9", 239.901, 89.804],
  ["M9", 239.901, 91.582],
  ["M9", 239.901, 93.360],
  ["M9", 239.901, 95.138],
  ["M9", 234.345, 82.692],
  ["M9", 234.345, 84.470],
  ["M9", 234.345, 86.248],
  ["M9", 234.345, 88.026],
  ["M9", 234.345, 89.804],
  ["M9", 234.345, 91.582],
  ["M9", 234.345, 93.360],
  ["M9", 234.345, 95.138],
  ["M9", 228.789, 82.692],
  ["M9", 228.789, 84.470],
  ["M9", 228.789, 86.248],
  ["M9", 228.789, 88.026],
  ["M9", 228.789, 89.804],
  ["M9", 228.789, 91.582],
  ["M9", 228.789, 93.360],
  ["M9", 228.789, 95.138],
  ["M9", 239.901, 182.692],
  ["M9", 239.901, 184.470],
  ["M9", 239.901, 186.248],
  ["M9", 239.901, 188.026],
  ["M9", 239.901, 189.804],
  ["M9", 239.901, 191.582],
  ["M9", 239.901, 193.360],
  ["M9", 239.901, 195.138],
  ["M9", 234.345, 182.692],
  ["M9", 234.345, 184.470],
  ["M9", 234.345, 186.248],
  ["M9", 234.345, 188.026],
  ["M9", 234.345, 189.804],
  ["M9", 234.345, 191.582],
  ["M9", 234.345, 193.360],
  ["M9", 234.345, 195.138],
  ["M9", 228.789, 182.692],
  ["M9", 228.789, 184.470],
  ["M9", 228.789, 186.248],
  ["M9", 228.789, 188.026],
  ["M9", 228.789, 189.804],
  ["M9", 228.789, 191.582],
  ["M9", 228.789, 193.360],
  ["M9", 228.789, 195.138],
  ["M9", 289.905, 32.692],
  ["M9", 289.905, 34.470],
  ["M9", 289.905, 36.248],
  ["M9", 289.905, 38.026],
  ["M9", 289.905, 39.804],
  ["M9", 289.905, 41.582],
  ["M9", 289.905, 43.360],
  ["M9", 289.905, 45.138],
  ["M9", 284.349, 32.692],
  ["M9", 284.349, 34.470],
  ["M9", 284.349, 36.248],
  ["M9", 284.349, 38.026],
  ["M9", 284.349, 39.804],
  ["M9", 284.349, 41.582],
  ["M9", 284.349, 43.360],
  ["M9", 284.349, 45.138],
  ["M9", 278.793, 32.692],
  ["M9", 278.793, 34.470],
  ["M9", 278.793, 36.248],
  ["M9", 278.793, 38.026],
  ["M9", 278.793, 39.804],
  ["M9", 278.793, 41.582],
  ["M9", 278.793, 43.360],
  ["M9", 278.793, 45.138],
  ["M9", 289.905, 132.692],
  ["M9", 289.905, 134.470],
  ["M9", 289.905, 136.248],
  ["M9", 289.905, 138.026],
  ["M9", 289.905, 139.804],
  ["M9", 289.905, 141.582],
  ["M9", 289.905, 143.360],
  ["M9", 289.905, 145.138],
  ["M9", 284.349, 132.692],
  ["M9", 284.349, 134.470],
  ["M9", 284.349, 136.248],
  ["M9", 284.349, 138.026],
  ["M9", 284.349, 139.804],
  ["M9", 284.349, 141.582],
  ["M9", 284.349, 143.360],
  ["M9", 284.349, 145.138],
  ["M9", 278.793, 132.692],
  ["M9", 278.793, 134.470],
  ["M9", 278.793, 136.248],
  ["M9", 278.793, 138.026],
  ["M9", 278.793, 139.804],
  ["M9", 278.793, 141.582],
  ["M9", 278.793, 143.360],
  ["M9", 278.793, 145.138],
  ["M9", 289.905, 232.692],
  ["M9", 289.905, 234.470],
  ["M9", 289.905, 236.248],
  ["M9", 289.905, 238.026],
  ["M9", 289.905, 239.804],
  ["M9", 289.905, 241.582],
  ["M9", 289.905, 243.360],
  ["M9", 289.905, 245.138],
  ["M9", 284.349, 232.692],
  ["M9", 284.349, 234.470],
  ["M9", 284.349, 236.248],
  ["M9", 284.349, 238.026],
  ["M9", 284.349, 239.804],
  ["M9", 284.349, 241.582],
  ["M9", 284.349, 243.360],
  ["M9", 284.349, 245.138],
  ["M9", 278.793, 232.692],
  ["M9", 278.793, 234.470],
  ["M9", 278.793, 236.248],
  ["M9", 278.793, 238.026],
  ["M9", 278.793, 239.804],
  ["M9", 278.793, 241.582],
  ["M9", 278.793, 243.360],
  ["M9", 278.793, 245.138],
  ["M9", 339.909, 82.692],
  ["M9", 339.909, 84.470],
  ["M9", 339.909, 86.248],
  ["M9", 339.909, 88.026],
  ["M9", 339.909, 89.804],
  ["M9", 339.909, 91.582],
  ["M9", 339.909, 93.360],
  ["M9", 339.909, 95.138],
  ["M9", 334.353, 82.692],
  ["M9", 334.353, 84.470],
  ["M9", 334.353, 86.248],
  ["M9", 334.353, 88.026],
  ["M9", 334.353, 89.804],
  ["M9", 334.353, 91.582],
  ["M9", 334.353, 93.360],
  ["M9", 334.353, 95.138],
  ["M9", 328.797, 82.692],
  ["M9", 328.797, 84.470],
  ["M9", 328.797, 86.248],
  ["M9", 328.797, 88.026],
  ["M9", 328.797, 89.804],
  ["M9", 328.797, 91.582],
  ["M9", 328.797, 93.360],
  ["M9", 328.797, 95.138],
  ["M9", 339.909, 182.692],
  ["M9", 339.909, 184.470],
  ["M9", 339.909, 186.248],
  ["M9", 339.909, 188.026],
  ["M9", 339.909, 189.804],
  ["M9", 339.909, 191.582],
  ["M9", 339.909, 193.360],
  ["M9", 339.909, 195.138],
  ["M9", 334.353, 182.692],
  ["M9", 334.353, 184.470],
  ["M9", 334.353, 186.248],
  ["M9", 334.353, 188.026],
  ["M9", 334.353, 189.804],
  ["M9", 334.353, 191.582],
  ["M9", 334.353, 193.360],
  ["M9", 334.353, 195.138],
  ["M9", 328.797, 182.692],
  ["M9", 328.797, 184.470],
  ["M9", 328.797, 186.248],
  ["M9", 328.797, 188.026],
  ["M9", 328.797, 189.804],
  ["M9", 328.797, 191.582],
  ["M9", 328.797, 193.360],
  ["M9", 328.797, 195.138],
]
VSS = [
  ["M9", 37.107, 32.692],
  ["M9", 37.107, 34.470],
  ["M9", 37.107, 36.248],
  ["M9", 37.107, 38.026],
  ["M9", 37.107, 39.804],
  ["M9", 37.107, 41.582],
  ["M9", 37.107, 43.360],
  ["M9", 37.107, 45.138],
  ["M9", 31.551, 32.692],
  ["M9", 31.551, 34.470],
  ["M9", 31.551, 36.248],
  ["M9", 31.551, 38.026],
  ["M9", 31.551, 39.804],
  ["M9", 31.551, 41.582],
  ["M9", 31.551, 43.360],
  ["M9", 31.551, 45.138],
  ["M9", 25.995, 32.692],
  ["M9", 25.995, 34.470],
  ["M9", 25.995, 36.248],
  ["M9", 25.995, 38.026],
  ["M9", 25.995, 39.804],
  ["M9", 25.995, 41.582],
  ["M9", 25.995, 43.360],
  ["M9", 25.995, 45.138],
  ["M9", 37.107, 132.692],
  ["M9", 37.107, 134.470],
  ["M9", 37.107, 136.248],
  ["M9", 37.107, 138.026],
  ["M9", 37.107, 139.804],
  ["M9", 37.107, 141.582],
  ["M9", 37.107, 143.360],
  ["M9", 37.107, 145.138],
  ["M9", 31.551, 132.692],
  ["M9", 31.551, 134.470],
  ["M9", 31.551, 136.248],
  ["M9", 31.551, 138.026],
  ["M9", 31.551, 139.804],
  ["M9", 31.551, 141.582],
  ["M9", 31.551, 143.360],
  ["M9", 31.551, 145.138],
  ["M9", 25.995, 132.692],
  ["M9", 25.995, 134.470],
  ["M9", 25.995, 136.248],
  ["M9", 25.995, 138.026],
  ["M9", 25.995, 139.804],
  ["M9", 25.995, 141.582],
  ["M9", 25.995, 143.360],
  ["M9", 25.995, 145.138],
  ["M9", 37.107, 232.692],
  ["M9", 37.107, 234.470],
  ["M9", 37.107, 236.248],
  ["M9", 37.107, 238.026],
  ["M9", 37.107, 239.804],
  ["M9", 37.107, 241.582],
  ["M9", 37.107, 243.360],
  ["M9", 37.107, 245.138],
  ["M9", 31.551, 232.692],
  ["M9", 31.551, 234.470],
  ["M9", 31.551, 236.248],
  ["M9", 31.551, 238.026],
  ["M9", 31.551, 239.804],
  ["M9", 31.551, 241.582],
  ["M9", 31.551, 243.360],
  ["M9", 31.551, 245.138],
  ["M9", 25.995, 232.692],
  ["M9", 25.995, 234.470],
  ["M9", 25.995, 236.248],
  ["M9", 25.995, 238.026],
  ["M9", 25.995, 239.804],
  ["M9", 25.995, 241.582],
  ["M9", 25.995, 243.360],
  ["M9", 25.995, 245.138],
  ["M9", 87.111, 82.692],
  ["M9", 87.111, 84.470],
  ["M9", 87.111, 86.248],
  ["M9", 87.111, 88.026],
  ["M9", 87.111, 89.804],
  ["M9", 87.111, 91.582],
  ["M9", 87.111, 93.360],
  ["M9", 87.111, 95.138],
  ["M9", 81.555, 82.692],
  ["M9", 81.555, 84.470],
  ["M9", 81.555, 86.248],
  ["M9", 81.555, 88.026],
  ["M9", 81.555, 89.804],
  ["M9", 81.555, 91.582],
  ["M9", 81.555, 93.360],
  ["M9", 81.555, 95.138],
  ["M9", 75.999, 82.692],
  ["M9", 75.999, 84.470],
  ["M9", 75.999, 86.248],
  ["M9", 75.999, 88.026],
  ["M9", 75.999, 89.804],
  ["M9", 75.999, 91.582],
  ["M9", 75.999, 93.360],
  ["M9", 75.999, 95.138],
  ["M9", 87.111, 182.692],
  ["M9", 87.111, 184.470],
  ["M9", 87.111, 186.248],
  ["M9", 87.111, 188.026],
  ["M9", 87.111, 189.804],
  ["M9", 87.111, 191.582],
  ["M9", 87.111, 193.360],
  ["M9", 87.111, 195.138],
  ["M9", 81.555, 182.692],
  ["M9", 81.555, 184.470],
  ["M9", 81.555, 186.248],
  ["M9", 81.555, 188.026],
  ["M9", 81.555, 189.804],
  ["M9", 81.555, 191.582],
  ["M9", 81.555, 193.360],
  ["M9", 81.555, 195.138],
  ["M9", 75.999, 182.692],
  ["M9", 75.999, 184.470],
  ["M9", 75.999, 186.248],
  ["M9", 75.999, 188.026],
  ["M9", 75.999, 189.804],
  ["M9", 75.999, 191.582],
  ["M9", 75.999, 193.360],
  ["M9", 75.999, 195.138],
  ["M9", 137.115, 32.692],
  ["M9", 137.115, 34.470],
  ["M9", 137.115, 36.248],
  ["M9", 137.115, 38.026],
  ["M9", 137.115, 39.804],
  ["M9", 137.115, 41.582],
  ["M9", 137.115, 43.360],
  ["M9", 137.115, 45.138],
  ["M9", 131.559, 32.692],
  ["M9", 131.559, 34.470],
  ["M9", 131.559, 36.248],
  ["M9", 131.559, 38.026],
  ["M9", 131.559, 39.804],
  ["M9", 131.559, 41.582],
  ["M9", 131.559, 43.360],
  ["M9", 131.559, 45.138],
  ["M9", 126.003, 32.692],
  ["M9", 126.003, 34.470],
  ["M9", 126.003, 36.248],
  ["M9", 126.003, 38.026],
  ["M9", 126.003, 39.804],
  ["M9", 126.003, 41.582],
  ["M9", 126.003, 43.360],
  ["M9", 126.003, 45.138],
  ["M9", 137.115, 132.692],
  ["M9", 137.115, 134.470],
  ["M9", 137.115, 136.248],
  ["M9", 137.115, 138.026],
  ["M9", 137.115, 139.804],
  ["M9", 137.115, 141.582],
  ["M9", 137.115, 143.360],
  ["M9", 137.115, 145.138],
  ["M9", 131.559, 132.692],
  ["M9", 131.559, 134.470],
  ["M9", 131.559, 136.248],
  ["M9", 131.559, 138.026],
  ["M9", 131.559, 139.804],
  ["M9", 131.559, 141.582],
  ["M9", 131.559, 143.360],
  ["M9", 131.559, 145.138],
  ["M9", 126.003, 132.692],
  ["M9", 126.003, 134.470],
  ["M9", 126.003, 136.248],
  ["M9", 126.003, 138.026],
  ["M9", 126.003, 139.804],
  ["M9", 126.003, 141.582],
  ["M9", 126.003, 143.360],
  ["M9", 126.003, 145.138],
  ["M9", 137.115, 232.692],
  ["M9", 137.115, 234.470],
  ["M9", 137.115, 236.248],
  ["M9", 137.115, 238.026],
  ["M9", 137.115, 239.804],
  ["M9", 137.115, 241.582],
  ["M9", 137.115, 243.360],
  ["M9", 137.115, 245.138],
  ["M9", 131.559, 232.692],
  ["M9", 131.559, 234.470],
  ["M9", 131.559, 236.248],
  ["M9", 131.559, 238.026],
  ["M9", 131.559, 239.804],
  ["M9", 131.559, 241.582],
  ["M9", 131.559, 243.360],
  ["M9", 131.559, 245.138],
  ["M9", 126.003, 232.692],
  ["M9", 126.003, 234.470],
  ["M9", 126.003, 236.248],
  ["M9", 126.003, 238.026],
  ["M9", 126.003, 239.804],
  ["M9", 126.003, 241.582],
  ["M9", 126.003, 243.360],
  ["M9", 126.003, 245.138],
  ["M9", 187.119, 82.692],
  ["M9", 187.119, 84.470],
  ["M9", 187.119, 86.248],
  ["M9", 187.119, 88.026],
  ["M9", 187.119, 89.804],
  ["M9", 187.119, 91.582],
  ["M9", 187.119, 93.360],
  ["M9", 187.119, 95.138],
  ["M9", 181.563, 82.692],
  ["M9", 181.563, 84.470],
  ["M9", 181.563, 86.248],
  ["M9", 181.563, 88.026],
  ["M9", 181.563, 89.804],
  ["M9", 181.563, 91.582],
  ["M9", 181.563, 93.360],
  ["M9", 181.563, 95.138],
  ["M9", 176.007, 82.692],
  ["M9", 176.007, 84.470],
  ["M9", 176.007, 86.248],
  ["M9", 176.007, 88.026],
  ["M9", 176.007, 89.804],
  ["M9", 176.007, 91.582],
  ["M9", 176.007, 93.360],
  ["M9", 176.007, 95.138],
  ["M9", 187.119, 182.692],
  ["M9", 187.119, 184.470],
  ["M9", 187.119, 186.248],
  ["M9", 187.119, 188.026],
  ["M9", 187.119, 189.804],
  ["M9", 187.119, 191.582],
  ["M9", 187.119, 193.360],
  ["M9", 187.119, 195.138],
  ["M9", 181.563, 182.692],
  ["M9", 181.563, 184.470],
  ["M9", 181.563, 186.248],
  ["M9", 181.563, 188.026],
  ["M9", 181.563, 189.804],
  ["M9", 181.563, 191.582],
  ["M9", 181.563, 193.360],
  ["M9", 181.563, 195.138],
  ["M9", 176.007, 182.692],
  ["M9", 176.007, 184.470],
  ["M9", 176.007, 186.248],
  ["M9", 176.007, 188.026],
  ["M9", 176.007, 189.804],
  ["M9", 176.007, 191.582],
  ["M9", 176.007, 193.360],
  ["M9", 176.007, 195.138],
  ["M9", 237.123, 32.692],
  ["M9", 237.123, 34.470],
  ["M9", 237.123, 36.248],
  ["M9", 237.123, 38.026],
  ["M9", 237.123, 39.804],
  ["M9", 237.123, 41.582],
  ["M9", 237.123, 43.360],
  ["M9", 237.123, 45.138],
  ["M9", 231.567, 32.692],
  ["M9", 231.567, 34.470],
  ["M9", 231.567, 36.248],
  ["M9", 231.567, 38.026],
  ["M9", 231.567, 39.804],
  ["M9", 231.567, 41.582],
  ["M9", 231.567, 43.360],
  ["M9", 231.567, 45.138],
  ["M9", 226.011, 32.692],
  ["M9", 226.011, 34.470],
  ["M9", 226.011, 36.248],
  ["M9", 226.011, 38.026],
  ["M9", 226.011, 39.804],
  ["M9", 226.011, 41.582],
  ["M9", 226.011, 43.360],
  ["M9", 226.011, 45.138],
  ["M9", 237.123, 132.692],
  ["M9", 237.123, 134.470],
  ["M9", 237.123, 136.248],
  ["M9", 237.123, 138.026],
  ["M9", 237.123, 139.804],
  ["M9", 237.123, 141.582],
  ["M9", 237.123, 143.360],
  ["M9", 237.123, 145.138],
  ["M9", 231.567, 132.692],
  ["M9", 231.567, 134.470],
  ["M9", 231.567, 136.248],
  ["M9", 231.567, 138.026],
  ["M9", 231.567, 139.804],
  ["M9", 231.567, 141.582],
  ["M9", 231.567, 143.360],
  ["M9", 231.567, 145.138],
  ["M9", 226.011, 132.692],
  ["M9", 226.011, 134.470],
  ["M9", 226.011, 136.248],
  ["M9", 226.011, 138.026],
  ["M9", 226.011, 139.804],
  ["M9", 226.011, 141.582],
  ["M9", 226.011, 143.360],
  ["M9", 226.011, 145.138],
  ["M9", 237.123, 232.692],
  ["M9", 237.123, 234.470],
  ["M9", 237.123, 236.248],
  ["M9", 237.123, 238.026],
  ["M9", 237.123, 239.804],
  ["M9", 237.123, 241.582],
  ["M9", 237.123, 243.360],
  ["M9", 237.123, 245.138],
  ["M9", 231.567, 232.692],
  ["M9", 231.567, 234.470],
  ["M9", 231.567, 236.248],
  ["M9", 231.567, 238.026],
  ["M9", 231.567, 239.804],
  ["M9", 231.567, 241.582],
  ["M9", 231.567, 243.360],
  ["M9", 231.567, 245.138],
  ["M9", 226.011, 232.692],
  ["M9", 226.011, 234.470],
  ["M9", 226.011, 236.248],
  ["M9", 226.011, 238.026],
  ["M9", 226.011, 239.804],
  ["M9", 226.011, 241.582],
  ["M9", 226.011, 243.360],
  ["M9", 226.011, 245.138],
  ["M9", 287.127, 82.692],
  ["M9", 287.127, 84.470],
  ["M9", 287.127, 86.248],
  ["M9", 287.127, 88.026],
  ["M9", 287.127, 89.804],
  ["M9", 287.127, 91.582],
  ["M9", 287.127, 93.360],
  ["M9", 287.127, 95.138],
  ["M9", 281.571, 82.692],
  ["M9", 281.571, 84.470],
  ["M9", 281.571, 86.248],
  ["M9", 281.571, 88.026],
  ["M9", 281.571, 89.804],
  ["M9", 281.571, 91.582],
  ["M9", 281.571, 93.360],
  ["M9", 281.571, 95.138],
  ["M9", 276.015, 82.692],
  ["M9", 276.015, 84.470],
  ["M9", 276.015, 86.248],
  ["M9", 276.015, 88.026],
  ["M9", 276.015, 89.804],
  ["M9", 276.015, 91.582],
  ["M9", 276.015, 93.360],
  ["M9", 276.015, 95.138],
  ["M9", 287.127, 182.692],
  ["M9", 287.127, 184.470],
  ["M9", 287.127, 186.248],
  ["M9", 287.127, 188.026],
  ["M9", 287.127, 189.804],
  ["M9", 287.127, 191.582],
  ["M9", 287.127, 193.360],
  ["M9", 287.127, 195.138],
  ["M9", 281.571, 182.692],
  ["M9", 281.571, 184.470],
  ["M9", 281.571, 186.248],
  ["M9", 281.571, 188.026],
  ["M9", 281.571, 189.804],
  ["M9", 281.571, 191.582],
  ["M9", 281.571, 193.360],
  ["M9", 281.571, 195.138],
  ["M9", 276.015, 182.692],
  ["M9", 276.015, 184.470],
  ["M9", 276.015, 186.248],
  ["M9", 276.015, 188.026],
  ["M9", 276.015, 189.804],
  ["M9", 276.015, 191.582],
  ["M9", 276.015, 193.360],
  ["M9", 276.015, 195.138],
  ["M9", 337.131, 32.692],
  ["M9", 337.131, 34.470],
  ["M9", 337.131, 36.248],
  ["M9", 337.131, 38.026],
  ["M9", 337.131, 39.804],
  ["M9", 337.131, 41.582],
  ["M9", 337.131, 43.360],
  ["M9", 337.131, 45.138],
  ["M9", 331.575, 32.692],
  ["M9", 331.575, 34.470],
  ["M9", 331.575, 36.248],
  ["M9", 331.575, 38.026],
  ["M9", 331.575, 39.804],
  ["M9", 331.575, 41.582],
  ["M9", 331.575, 43.360],
  ["M9", 331.575, 45.138],
  ["M9", 326.019, 32.692],
  ["M9", 326.019, 34.470],
  ["M9", 326.019, 36.248],
  ["M9", 326.019, 38.026],
  ["M9", 326.019, 39.804],
  ["M9", 326.019, 41.582],
  ["M9", 326.019, 43.360],
  ["M9", 326.019, 45.138],
  ["M9", 337.131, 132.692],
  ["M9", 337.131, 134.470],
  ["M9", 337.131, 136.248],
  ["M9", 337.131, 138.026],
  ["M9", 337.131, 139.804],
  ["M9", 337.131, 141.582],
  ["M9", 337.131, 143.360],
  ["M9", 337.131, 145.138],
  ["M9", 331.575, 132.692],
  ["M9", 331.575, 134.470],
  ["M9", 331.575, 136.248],
  ["M9", 331.575, 138.026],
  ["M9", 331.575, 139.804],
  ["M9", 331.575, 141.582],
  ["M9", 331.575, 143.360],
  ["M9", 331.575, 145.138],
  ["M9", 326.019, 132.692],
  ["M9", 326.019, 134.470],
  ["M9", 326.019, 136.248],
  ["M9", 326.019, 138.026],
  ["M9", 326.019, 139.804],
  ["M9", 326.019, 141.582],
  ["M9", 326.019, 143.360],
  ["M9", 326.019, 145.138],
  ["M9", 337.131, 232.692],
  ["M9", 337.131, 234.470],
  ["M9", 337.131, 236.248],
  ["M9", 337.131, 238.026],
  ["M9", 337.131, 239.804],
  ["M9", 337.131, 241.582],
  ["M9", 337.131, 243.360],
  ["M9", 337.131, 245.138],
  ["M9", 331.575, 232.692],
  ["M9", 331.575, 234.470],
  ["M9", 331.575, 236.248],
  ["M9", 331.575, 238.026],
  ["M9", 331.575, 239.804],
  ["M9", 331.575, 241.582],
  ["M9", 331.575, 243.360],
  ["M9", 331.575, 245.138],
  ["M9", 326.019, 232.692],
  ["M9", 326.019, 234.470],
  ["M9", 326.019, 236.248],
  ["M9", 326.019, 238.026],
  ["M9", 326.019, 239.804],
  ["M9", 326.019, 241.582],
  ["M9", 326.019, 243.360],
  ["M9", 326.019, 245.138],
]
