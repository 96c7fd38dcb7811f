include = "signoff/qrd_tile.limits.toml"
design = "$design_file"

# The power runs by tile position replace the design file with a copy whose
# bench instance is another tile, so the tile's own run stays on u_tile0.
[vars]
design_file = "designs/qrd_tile.json"

[files]
synth = "build/qrd_tile/results/asap7/qrd_tile/base/1_2_yosys.v"
odb = "build/qrd_tile/results/asap7/qrd_tile/base/6_final.odb"
gds = "build/qrd_tile/results/asap7/qrd_tile/base/6_final.gds"

[power]
workload = "+test=workload"

# MODES
[[mode]]
name = "func"
sdc = ["flow/qrd_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/qrd_tile/shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "chain_in_*"
input_ns = [-0.040, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "return_in_*"
input_ns = [-0.040, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "chain_out_*"
output_ns = [-0.050, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "return_out_*"
output_ns = [-0.050, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "bank_rdata"
input_ns = [0.096, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "bank_*"
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
input_ns = [-0.100, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan_en is held by case analysis in both modes.
[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.100, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.100, 5.000]
output_ns = [0.0, 5.000]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after placement"

# BENCH MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["chain_out_cmd_start", "chain_out_cmd_skip"]
reason = "every tile forwards the command with start and skip cleared, so the next tile treats all its rows as Givens rows"

[[allow]]
what = "unread_input"
names = ["chain_in_y_valid"]
reason = "the tile takes y by its own row-slot schedule; the valid feeds only the landing assertions, which synthesis leaves out"
