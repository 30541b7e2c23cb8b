export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TOP_FLOW_DIR := $(PROJECT_ROOT)/flow/cortez_dpp

export DESIGN_NAME     = cortez_dpp
export DESIGN_NICKNAME = cortez_dpp
export PLATFORM        = ihp-sg13g2
export NUM_CORES      ?= 4

# KIT VIEWS
# The pad cells and the SRAMs come from the kit itself, so the platform's own pad views stay out.
KIT_REF   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR  = $(KIT_REF)/sg13g2_sram
IO_DIR    = $(KIT_REF)/sg13g2_io
SRAMS     = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export LOAD_ADDITIONAL_FILES = 0

# Channel partition views, written by the partition flow
export DPP_CHANNEL_VIEWS ?= $(PROJECT_ROOT)/$(or $(CHANNEL_VIEWS),build/flow/dpp_channel/views)
DPP_CHANNEL_LEF  ?= $(DPP_CHANNEL_VIEWS)/dpp_channel.lef
DPP_CHANNEL_GDS  ?= $(DPP_CHANNEL_VIEWS)/dpp_channel.gds
DPP_CHANNEL_SLOW ?= $(wildcard $(DPP_CHANNEL_VIEWS)/dpp_channel_slow.lib)
DPP_CHANNEL_FAST ?= $(wildcard $(DPP_CHANNEL_VIEWS)/dpp_channel_fast.lib)
DPP_CHANNEL_TYP  ?= $(wildcard $(DPP_CHANNEL_VIEWS)/dpp_channel_typ.lib)

export ADDITIONAL_LEFS = $(IO_DIR)/lef/sg13g2_io.lef \
                         $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                         $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef) \
                         $(DPP_CHANNEL_LEF)
export ADDITIONAL_SLOW_LIBS = $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(DPP_CHANNEL_SLOW)
export ADDITIONAL_FAST_LIBS = $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(DPP_CHANNEL_FAST)
export ADDITIONAL_TYP_LIBS  = $(IO_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(DPP_CHANNEL_TYP)
export ADDITIONAL_GDS = $(IO_DIR)/gds/sg13g2_io.gds \
                        $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                        $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds) \
                        $(wildcard $(DPP_CHANNEL_GDS))

# Both corners are repaired, and synthesis maps against the slow one.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# The partition is hardened on its own, so its RTL is read for its ports only.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/dpp_pkg.sv \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/channel/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/core/*.sv)) \
                        $(PROJECT_ROOT)/rtl/cortez_dpp.sv
export SYNTH_BLACKBOXES = dpp_channel
# The shared blocks keep their hierarchy, so that their cells carry the instance name that the
# placement fences select them by.
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_hierarchy.tcl
export SDC_FILE = $(TOP_FLOW_DIR)/func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export ABC_AREA = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# FLOORPLAN
# The east edge's 23 pads set the die height to 2,600 um. The core is 1,882.44 um tall (498 rows)
# inside 320 um of seal ring, bond pad and pad row and about 40 um of core ring on every side, so
# the east bank stack (1,799.92 um) keeps 40 um to the core edge at both ends. The core width
# gives 53% utilization, counted as standard cells of both levels plus SRAMs at the floorplan:
#   SRAMs                                               1,285,492 um2
#   channel partition, 4 x 115,828 (after scan swap)      463,312 um2
#   top, 457,121 synthesized + 87,322 for 6,016 scan swaps 544,443 um2
#   hold buffers at SRAM inputs, 1,700 x 16.33             27,760 um2
#   total 2,321,007 um2 / 0.53 = 4.379 mm2, so 2,326.56 um (4,847 sites) wide
# With the shared blocks kept as modules the top measures 475,382 um2 synthesized and 564,636 um2
# after 6,149 scan swaps, which with the rows above puts the floorplan at 53.5%.
export DIE_AREA  = 0 0 3050 2600
export CORE_AREA = 360 355.32 2686.56 2237.76
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pads.tcl
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS         = $(TOP_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL       = $(TOP_FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 40 40
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/fences.tcl
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export REMOVE_ABC_BUFFERS  = 1

# PLACEMENT
# Port nets run from the pads to the bond pads and must never be buffered.
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY     = 0.60
# The fences set where each block goes, so global placement is driven by wire length alone. Its
# timing-driven repair stops on a net in a fence (RSZ-2008, wire step options empty), whether its
# repairs are kept or not, and at whatever overflow it starts.
export GPL_TIMING_DRIVEN     = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
# Repair buffers on the long wires over the bank columns stand where there are no rows, and the
# nearest rows can be 460 um away, beyond the legalizer's default reach. The reach
# (in um) is given under a name of its own, since later stages drop the placement variables.
export LEGALIZER_REACH       = 600 600
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(LEGALIZER_REACH)}
export PRE_DETAIL_PLACE_TCL  = $(TOP_FLOW_DIR)/release_fences.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/place.tcl

# CLOCK TREE
# The trunk and its branches are placed by clock_trunk.tcl, and the tree builder works below their
# taps. Liberty's fanout limit of 8 binds the tree too. Timing repair waits for the port
# constraints that need the built tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.03

# ROUTING AND FILL
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/antennas.tcl
# Thirty rounds left one overflow at the FIFO's pin edge.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
# The stage's own repair is skipped. On the gated chip the reroute after its timing repair ran for
# over 30 minutes in maze routing, and the post-route ECO passes repair against extracted
# parasitics anyway.
export SKIP_INCREMENTAL_REPAIR = 1
# Decap cells break Metal1 spacing on this kit, so the rows are filled with plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
