include = "signoff/rockling_qrd.limits.toml"
design = "design.json"

[files]
synth = "build/rockling_qrd/results/asap7/rockling_qrd/base/1_2_yosys.v"
odb = "build/rockling_qrd/results/asap7/rockling_qrd/base/6_final.odb"
gds = "build/rockling_qrd/results/asap7/rockling_qrd/base/6_final.gds"

[power]
workload = "+test=workload"

# PORT BUDGETS
# The locked limits give the stream and AHB-Lite budgets in func mode. The
# same absolute budgets hold in shift mode.
[[timing.port]]
name = "*_clk"
driver = "BUFx8_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = "irq"
output_ns = [0.0, 0.900]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.000]
output_ns = [0.0, 4.000]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MODES
[[mode]]
name = "func"
sdc = ["flow/rockling_qrd/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rockling_qrd/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "qrd_tile"
lef = "build/qrd_tile/views/qrd_tile.lef"
gds = "build/qrd_tile/views/qrd_tile.gds"
lib = { slow = "build/qrd_tile/views/qrd_tile_slow.lib", typical = "build/qrd_tile/views/qrd_tile_typical.lib", fast = "build/qrd_tile/views/qrd_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset input enters only its own two-flop qrd_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "scan_en deselects the reset input at the first flop of each reset synchronizer, which then shifts as a link of its chain"

[[crossing]]
scheme = "synchroniser"
from = ["config_req", "event_ack", "config_ack", "event_req", "core_reset_n", "fab_reset_n"]
reason = "request and acknowledge of both four-phase handshakes, and each domain's in-reset level, each into its own qrd_sync"

[[crossing]]
scheme = "qualified"
from = ["fab_config_enable", "fab_config_users", "event_done", "event_error", "event_selected"]
reason = "held from before the request until the acknowledge, and taken only once the request has passed its synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after placement"
