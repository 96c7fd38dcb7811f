TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_ROOT := $(abspath $(TILE_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = qrd_tile
export DESIGN_NICKNAME = qrd_tile

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(REPO_ROOT)/rtl/, \
  qrd_pkg.sv \
  qrd_gain_correct.sv \
  qrd_cordic_rotator.sv \
  qrd_vector_cell.sv \
  qrd_rotation_cell.sv \
  qrd_chain_link.sv \
  qrd_return_stage.sv \
  qrd_tile_control.sv \
  qrd_clock_gate.sv \
  qrd_tile.sv)
export SDC_FILE = $(TILE_FLOW_DIR)/constraints.sdc
export TILE_SDC = $(SDC_FILE)

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(REPO_ROOT)/flow/common/synth_memories.tcl

# The platform sets DONT_USE_CELLS with '=', so the Makefile passes it on
# make's command line. DFFHQx4 is barred there because it has no scan twin.

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Typical cells for the typical view that sign-off reads at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# FLOORPLAN
export DIE_AREA := $(shell python3 $(TILE_FLOW_DIR)/floorplan.py die)
export CORE_AREA := $(shell python3 $(TILE_FLOW_DIR)/floorplan.py core)
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/post_pdn.tcl

# Repair keeps slews 20% under the library's 320 ps. The scan enable fans out
# to every register, and in tile-23 one BUFx24 on 76 SE pins routed to 341 ps
# at FF, where the global-route estimate had passed it.
export SLEW_MARGIN = 20

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# CLOCK TREE
export PRE_CTS_TCL = $(TILE_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
# Repair aims 20 ps past zero: routed tile-13 ended 11.4 ps short at SS on a
# path inside the tile (u_vector_cell.givens_m_q to u_givens.y_q[0][17]), in
# the flow's last report and in sign-off alike.
export SETUP_SLACK_MARGIN = 20

# FINISH
# Cells on the last register-to-register setup misses become their SLVT twins
# on the routed database, before the final database and GDS are written.
export PRE_FINAL_REPORT_TCL = $(TILE_FLOW_DIR)/eco_vt.tcl
