export DESIGN_NAME = dpp_channel
export PLATFORM = ihp-sg13g2

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/dpp_pkg.sv rtl/lib/clock_gate.sv $(sort $(wildcard rtl/channel/*.sv))
export SDC_FILE = flow/dpp_channel/dpp_channel.sdc
export LEVEL_SDC = flow/dpp_channel/dpp_channel.sdc

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 10000
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The core is square, at 60% utilization of the cell area measured after scan
# replacement (2_1_cells_scan.rpt), rounded up to whole sites and rows.
CELL_AREA_UM2 = 108628
UTILIZATION = 0.60
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
CORE_SIDE := $(shell awk 'BEGIN { printf "%.4f", sqrt($(CELL_AREA_UM2) / $(UTILIZATION)) }')
CORE_WIDTH := $(shell awk 'BEGIN { n = int($(CORE_SIDE) / $(SITE_WIDTH)); if (n * $(SITE_WIDTH) < $(CORE_SIDE)) n++; printf "%.2f", n * $(SITE_WIDTH) }')
CORE_HEIGHT := $(shell awk 'BEGIN { n = int($(CORE_SIDE) / $(ROW_HEIGHT)); if (n * $(ROW_HEIGHT) < $(CORE_SIDE)) n++; printf "%.2f", n * $(ROW_HEIGHT) }')
MARGIN_X = 4.80
MARGIN_Y = 3.78
export CORE_AREA = $(MARGIN_X) $(MARGIN_Y) \
  $(shell awk 'BEGIN { printf "%.2f %.2f", $(MARGIN_X) + $(CORE_WIDTH), $(MARGIN_Y) + $(CORE_HEIGHT) }')
export DIE_AREA = 0 0 \
  $(shell awk 'BEGIN { printf "%.2f %.2f", 2 * $(MARGIN_X) + $(CORE_WIDTH), 2 * $(MARGIN_Y) + $(CORE_HEIGHT) }')

export MAKE_TRACKS = flow/lib/tracks.tcl
export FASTROUTE_TCL = flow/dpp_channel/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export POST_FLOORPLAN_TCL = flow/dpp_channel/floorplan.tcl
export PDN_TCL = flow/dpp_channel/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/dpp_channel/scan.tcl
export PRE_IO_PLACEMENT_TCL = flow/dpp_channel/pins.tcl
export POST_DETAIL_PLACE_TCL = flow/dpp_channel/place.tcl

# CLOCK TREE
# IHP's fanout limit of 8 binds the tree too. Left to choose, the tree builder
# takes sg13g2_buf_16 throughout, whose internal power made the clock network
# 4.1 of the partition's 9.35 mW in release 1.1. Leaf clusters of at most eight
# flops within 50 um are driven by sg13g2_buf_2, the levels above by buf_4, and
# buf_8 only where a long wire needs it. CTS_ARGS replaces the flow's own
# arguments, so the cluster settings are repeated here.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 50
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -tree_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/dpp_channel/clock.tcl
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# ROUTING AND FILL
export PRE_DETAIL_ROUTE_TCL = flow/dpp_channel/antennas.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
