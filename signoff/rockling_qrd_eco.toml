include = ["signoff/rockling_qrd.limits.toml", "signoff/rockling_qrd_eco.frozen.toml"]
design = "designs/rockling_qrd_eco.json"

# The ECO's synthesized netlist, with the registers that synthesis merged under
# another name than in the base (one name of a group of equal registers)
# renamed to the base's name by the ECO stage.
[files]
synth = "build/rockling_qrd/results/asap7/rockling_qrd/eco/1_2_yosys_named.v"
odb = "build/rockling_qrd/results/asap7/rockling_qrd/eco/6_final.odb"
gds = "build/rockling_qrd/results/asap7/rockling_qrd/eco/6_final.gds"

[power]
workload = "+test=workload"
macro_mw.qrd_tile = 4.4066         # tile-26 at u_tile1, the busiest position

# ECO RUNS
# The bench of the design file holds at most twelve runs, which release 1.3's
# runs fill, so the ECO's own runs stand here. Coverage and mutants run them,
# and with no mutant every run must pass.
[[extra_bench]]
top = "rockling_qrd_tb"
files = ["build/eco/tb/rockling_qrd_tb.sv"]
plusargs = [
  "+test=floor_stops",
  "+test=floor_config +seed=8",
  "+test=floor_reset +seed=9",
  "+test=floor_ahb",
  # STATUS and configuration writes in a core reset
  "+test=status_core_reset +seed=10",
  "+test=status_fab_in_core_reset +seed=11",
]

# FROZEN DESIGN AND ECO SIZE
# The [frozen] table against the base top's routed database of the same run
# stands in signoff/rockling_qrd_eco.frozen.toml, which frozen_table.py writes
# from the ECO stage's patch lists (check-eco-frozen-table compares it with a
# fresh copy). The goals on the ECO's size are derived in the specification
# (Norm floor ECO) from the norm-floor trial on release 1.3's routed top.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 215

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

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
model = ["build/eco/rtl/macro/fakeregfile_128x64.sv"]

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
scheme = "synchroniser"
from = ["u_ahb_regs.config_req", "u_ahb_regs.event_ack", "u_core_crossing.config_ack", "u_core_crossing.event_req",
        "u_core_reset_sync.rst_n_out", "u_fab_reset_sync.rst_n_out"]
reason = "request and acknowledge of both four-phase handshakes, and each domain's in-reset level, each into its own qrd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.config_enable", "u_ahb_regs.config_users", "u_ahb_regs.config_floor",
        "u_core_crossing.event_done", "u_core_crossing.event_error", "u_core_crossing.event_selected"]
reason = "held from before the request until the acknowledge, and taken only once the request has passed its synchronizer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[61]", "m_axis_tdata[62]"]
reason = "bits 6:5 of each user byte of the index beat are 0, and bits 63:43 of an R beat are 0; in bytes 5 to 7 no R field shares them"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are handled alike, so only HTRANS[1] tells a transfer from IDLE or BUSY"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched after placement"
