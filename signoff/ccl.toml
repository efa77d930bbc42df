include = "signoff/ccl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ccl/1_2_yosys.v"
odb = "build/ccl/6_final.odb"
gds = "build/ccl/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/ccl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccl_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ccl_bist.sdc"]

# scan flops are swapped in and stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the chains after synthesis"

# drivers and loads of the neighbouring blocks, and the budgets in scan shift
[[timing.port]]
name = "*clk"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "s_mask_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_mask_*"
modes = ["shift"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]

[[timing.port]]
name = "m_desc_*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_desc_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# the ring's handshake runs against the data, on ring_clk
[[timing.port]]
name = "ring_in_ready"
output_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_ready"
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"
