include = "signoff/tsr_slice.limits.toml"
design = "designs/tsr_slice.json"

[files]
synth = "build/tsr_slice/1_synth.v"
odb = "build/tsr_slice/7_final.odb"
gds = "build/tsr_slice/7_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tsr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsr_slice_shift.sdc"]

# PORT BUDGETS
# The top drives and samples every port from its own flops, so the budgets
# leave it room for its flop, wire, buffers and the skew between the levels.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst", "cfg_*", "wr_*", "col_*", "match_*"]
input_ns = [-0.0574, 0.3844]
output_ns = [-0.0954, 0.3354]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [-0.0944, 2.5]
output_ns = [-0.0944, 2.5]

# MACROS
# The kit ships no model for some of its fakeram blocks and one that ORs
# writes for the others, so every SRAM is simulated from the project's model.
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# The bench runs the whole engine, so the top's SRAMs need their models too.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are stitched after placement; the RTL ties scan_out low"
