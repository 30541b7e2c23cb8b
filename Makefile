FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
export FLOW_HOME PYTHON_EXE

NUM_CORES := 4
# The chip's flow runs on eight threads; results repeat only at a fixed thread count.
TOP_NUM_CORES := 8
ORFS_PLATFORM := ihp-sg13g2

# ORFS RUNS
# Each level keeps its settings in flow/LEVEL/config.mk and its work under
# build/flow/LEVEL. ORFS runs from the project root, so every path in a
# config.mk is relative to the root.
#
# The platform appends the clock gate cells to DONT_USE_CELLS, so the list is
# given on the command line: sg13g2_slgcp_1 stays usable for the RTL's clock
# gates, and the I/O pads are kept out of ABC's buffering.
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=build/flow/$(1) \
	NUM_CORES=$(or $(3),$(NUM_CORES)) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(2)

results = build/flow/$(1)/results/$(ORFS_PLATFORM)/$(1)/base

CHANNEL_RESULTS := $(call results,dpp_channel)
TOP_RESULTS := $(call results,cortez_dpp)

# Views of the hardened partition, read by the top's config.mk. CI builds
# the top's floorplan on an outline written from the globally placed
# partition, which has no timing views.
export DPP_CHANNEL_VIEWS := build/flow/dpp_channel/views
CHANNEL_OUTLINE := build/flow/dpp_channel/outline

# STAGES
# Stage names map to ORFS targets. globalplace stops after global placement
# with placed pins, which is what CI runs.
orfs_target_synth := synth
orfs_target_floorplan := floorplan
orfs_target_globalplace := 3_3_place_gp
orfs_target_place := place
orfs_target_cts := cts
orfs_target_route := route
orfs_target_final := finish

STAGES := synth floorplan globalplace place cts route final
CHANNEL_STAGES := $(addprefix channel-,$(STAGES))
TOP_STAGES := $(addprefix top-,$(STAGES))

.PHONY: $(CHANNEL_STAGES) $(TOP_STAGES)

$(CHANNEL_STAGES): channel-%:
	$(call orfs,dpp_channel,$(orfs_target_$*))

$(TOP_STAGES): top-%:
	$(call orfs,cortez_dpp,$(orfs_target_$*),$(TOP_NUM_CORES))

# Any other ORFS target of a level, e.g. make orfs LEVEL=dpp_channel TARGET=gui_place
.PHONY: orfs
orfs:
	$(call orfs,$(LEVEL),$(TARGET))

# PARTITION VIEWS
# Each corner's Liberty is written in an OpenROAD session of its own, because
# with several corners loaded every view gets the slow clock-to-output.
ABSTRACT_CORNERS := slow typ fast

abstract = LEVEL_NAME=dpp_channel LEVEL_DATABASE=$(CHANNEL_RESULTS)/$(1) LEVEL_VIEWS=$(2) \
	LEVEL_SDC=flow/dpp_channel/dpp_channel.sdc ABSTRACT_VIEW=1 VIEW_CORNER=$(3) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/$(ORFS_PLATFORM) \
	openroad -no_init -threads $(NUM_CORES) -exit flow/lib/abstract.tcl

.PHONY: channel-abstract channel-outline
channel-abstract: channel-final
	mkdir -p $(DPP_CHANNEL_VIEWS)
	for corner in $(ABSTRACT_CORNERS); do \
	  $(call abstract,6_final.odb,$(DPP_CHANNEL_VIEWS),$$corner) \
	    > $(DPP_CHANNEL_VIEWS)/abstract_$$corner.log 2>&1 || exit 1; \
	done
	cp $(CHANNEL_RESULTS)/6_final.gds $(DPP_CHANNEL_VIEWS)/dpp_channel.gds

channel-outline: channel-globalplace
	mkdir -p $(CHANNEL_OUTLINE)
	$(call abstract,3_3_place_gp.odb,$(CHANNEL_OUTLINE),) > $(CHANNEL_OUTLINE)/abstract.log 2>&1

# CHIP GDS
# The chip's GDS is the database's GDS with the kit's seal ring around the die, the kit's metal
# fill, and Activ fill in tiles outside the cells (the kit's Activ filler takes hours at this
# size). Every added shape ends up in the top cell. The kit's scripts run in KLayout with the
# kit's technology.
TOP_DIE := $(shell sed -n 's/^export DIE_AREA *= *0 0 //p' flow/cortez_dpp/config.mk)
TOP_GDS := $(TOP_RESULTS)/cortez_dpp_chip.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
kit_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz

.PHONY: top-seal top-fill top-gds
top-seal: $(TOP_RESULTS)/7_1_sealring.gds
top-fill top-gds: $(TOP_GDS)

$(TOP_RESULTS)/6_final.gds:
	$(MAKE) top-final

$(TOP_RESULTS)/7_1_sealring.gds: $(TOP_RESULTS)/6_final.gds
	$(kit_klayout) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(word 1,$(TOP_DIE)) -rd height=$(word 2,$(TOP_DIE)) \
	  -rd input=$< -rd output=$@ > $(TOP_RESULTS)/7_1_sealring.log 2>&1

$(TOP_RESULTS)/7_2_metal_fill.gds: $(TOP_RESULTS)/7_1_sealring.gds
	$(kit_klayout) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ \
	  -rd output_file=$@ $< > $(TOP_RESULTS)/7_2_metal_fill.log 2>&1

$(TOP_GDS): $(TOP_RESULTS)/7_2_metal_fill.gds $(TOP_RESULTS)/6_final.gds flow/cortez_dpp/chip_fill.py
	$(PYTHON_EXE) flow/cortez_dpp/chip_fill.py --input $< --reference $(TOP_RESULTS)/6_final.gds \
	  --top cortez_dpp --output $@ > $(TOP_RESULTS)/7_3_chip_fill.log 2>&1

# SIGN-OFF BEFORE ROUTING
.PHONY: channel-early top-early
channel-early:
	signoff run signoff/dpp_channel.toml -j $(NUM_CORES) \
	  --early $(CHANNEL_RESULTS)/3_3_place_gp.odb --out build/signoff/dpp_channel.early

top-early:
	signoff run signoff/cortez_dpp.toml -j $(NUM_CORES) \
	  --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/cortez_dpp.early

.PHONY: floorplan-check floorplan-check-bad
# The check must catch a bank turned R180, the FIFO 20 um from a bank, supply pads left apart
# from the core grid, and supply nets without a port on their pads.
floorplan-check-bad:
	$(PYTHON_EXE) scripts/check_floorplan.py --def tests/cases/floorplan_bad_macros.def \
	  --expect-fail orientation,spacing
	$(PYTHON_EXE) scripts/check_floorplan.py --def tests/cases/floorplan_bad_pad_supply.def \
	  --expect-fail pad_supplies
	$(PYTHON_EXE) scripts/check_floorplan.py --def tests/cases/floorplan_bad_supply_port.def \
	  --expect-fail pad_supplies

floorplan-check:
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $(TOP_RESULTS)/2_floorplan.odb \
	  --partition-odb $(CHANNEL_RESULTS)/3_3_place_gp.odb --pending signoff/pending

# CI
.PHONY: ci-flow
ci-flow:
	$(MAKE) channel-outline
	$(MAKE) channel-early
	$(MAKE) top-floorplan DPP_CHANNEL_VIEWS=$(CHANNEL_OUTLINE)
	$(MAKE) top-early
	$(MAKE) floorplan-check

# MODELS AND TESTS
.PHONY: model test
model:
	model/murphi/run.sh

test:
	tests/run_tests.sh

# OWN CHECKS
# What sign-off does not judge on the routed chip: setup and hold flat across both levels, the
# core_clk tree from its pad over both levels, chip utilization and the supply grid's current
# density and added drop. They read the sign-off runs of both levels (build/signoff/LEVEL after
# signoff run), so run those first. Each has a bad-input case that must fail.
CHECKS_DIR ?= build/checks
TOP_SIGNOFF := build/signoff/cortez_dpp
CHANNEL_SIGNOFF := build/signoff/dpp_channel
flat_inputs = --top-netlist $(TOP_SIGNOFF)/layout/final.v --top-spef '$(TOP_SIGNOFF)/parasitics/{corner}.spef' \
	--channel-netlist $(CHANNEL_SIGNOFF)/layout/final.v --channel-spef '$(CHANNEL_SIGNOFF)/parasitics/{corner}.spef'
flat_bad_inputs = --top-netlist tests/cases/flat_bad/cortez_dpp.v --channel-netlist tests/cases/flat_bad/dpp_channel.v \
	--top-spef none --channel-spef none

.PHONY: own-checks own-checks-bad flat-timing flat-timing-bad clock-tree clock-tree-bad
.PHONY: utilization utilization-bad grid-current grid-current-bad
own-checks: flat-timing clock-tree utilization grid-current
own-checks-bad: flat-timing-bad clock-tree-bad utilization-bad grid-current-bad

flat-timing:
	$(PYTHON_EXE) scripts/flat_timing.py $(flat_inputs) --top-report $(TOP_SIGNOFF)/report.json \
	  --channel-report $(CHANNEL_SIGNOFF)/report.json --out $(CHECKS_DIR)/flat_timing

# The partition's clock arrives 4.4 ns late, so the boundary path misses hold.
flat-timing-bad:
	$(PYTHON_EXE) scripts/flat_timing.py $(flat_bad_inputs) --sdc-dir tests/cases/flat_bad \
	  --out $(CHECKS_DIR)/flat_timing_bad --expect-fail

clock-tree:
	$(PYTHON_EXE) scripts/clock_tree.py $(flat_inputs) --out $(CHECKS_DIR)/clock_tree

clock-tree-bad:
	$(PYTHON_EXE) scripts/clock_tree.py $(flat_bad_inputs) --sdc tests/cases/flat_bad/func.sdc \
	  --out $(CHECKS_DIR)/clock_tree_bad --expect-fail insertion,skew

utilization:
	$(PYTHON_EXE) scripts/chip_utilization.py --odb $(TOP_RESULTS)/6_final.odb \
	  --partition-odb $(CHANNEL_RESULTS)/6_final.odb

# The ten SRAMs alone fill 66% of this core.
utilization-bad:
	$(PYTHON_EXE) scripts/chip_utilization.py --def tests/cases/utilization_bad_core.def \
	  --partition-odb tests/cases/utilization_bad_partition.def --expect-fail utilization

grid-current:
	$(PYTHON_EXE) scripts/grid_current.py --top-run $(TOP_SIGNOFF) --channel-run $(CHANNEL_SIGNOFF)

# A 0.2 um Metal2 strap and a single Via1 cut over their limits, and 3.1% of VDD drop over both levels.
grid-current-bad:
	$(PYTHON_EXE) scripts/grid_current.py --top-run tests/cases/grid_bad/top --channel-run tests/cases/grid_bad/channel \
	  --expect-fail density/top,drop/VDD

# NETLIST SIMULATIONS
# Scan shift through every chain, scan capture, memory BIST and the four-state reset check, on
# the partition's routed database and the chip's. SIM_TOP may name an earlier stage, such as
# 3_place.odb, while the chip is not routed yet. Each has a bad case with a planted fault that must
# be caught.
SIM_CHANNEL ?= $(CHANNEL_RESULTS)/6_final.odb
SIM_CHANNEL_SYNTH ?= $(CHANNEL_RESULTS)/1_2_yosys.v
SIM_TOP ?= $(TOP_RESULTS)/6_final.odb
SIM_TOP_SYNTH ?= $(TOP_RESULTS)/1_synth.odb
netlist_sim = $(PYTHON_EXE) scripts/netlist/netlist_sim.py

SIM_CHECKS := sim-scan-channel sim-scan-chip sim-capture sim-capture-chip sim-bist sim-reset
.PHONY: netlist-sims netlist-sims-bad $(SIM_CHECKS) $(addsuffix -bad,$(SIM_CHECKS))

netlist-sims netlist-sims-bad: netlist-sims%:
	@status=0; for check in $(addsuffix $*,$(SIM_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

sim-scan-channel:
	$(netlist_sim) scan $(SIM_CHANNEL) --name channel_scan

# One flop's scan input tied low halfway along the chain
sim-scan-channel-bad:
	$(netlist_sim) --expect-fail scan $(SIM_CHANNEL) --cut --name channel_scan_bad

sim-scan-chip:
	$(netlist_sim) scan $(SIM_TOP) --partition $(SIM_CHANNEL) --name chip_scan

# One top flop's scan input tied low halfway along chain 3
sim-scan-chip-bad:
	$(netlist_sim) --expect-fail scan $(SIM_TOP) --partition $(SIM_CHANNEL) --cut --name chip_scan_bad

sim-capture:
	$(netlist_sim) capture $(SIM_CHANNEL) $(SIM_CHANNEL_SYNTH) --name channel_capture

# The data input of the sample_valid port register tied low in the routed netlist
sim-capture-bad:
	$(netlist_sim) --expect-fail capture $(SIM_CHANNEL) $(SIM_CHANNEL_SYNTH) --plant --name channel_capture_bad

sim-capture-chip:
	$(netlist_sim) capture $(SIM_TOP) $(SIM_TOP_SYNTH) --partition $(SIM_CHANNEL) \
	  --reference-partition $(SIM_CHANNEL_SYNTH) --name chip_capture

# The same fault, in every partition of the chip
sim-capture-chip-bad:
	$(netlist_sim) --expect-fail capture $(SIM_TOP) $(SIM_TOP_SYNTH) --partition $(SIM_CHANNEL) \
	  --reference-partition $(SIM_CHANNEL_SYNTH) --plant --name chip_capture_bad

sim-bist:
	$(netlist_sim) bist $(SIM_TOP) --partition $(SIM_CHANNEL) --name bist

# Bit 5 of one spectra macro's read data stuck at 1, forced in its model during the run
sim-bist-bad:
	$(netlist_sim) --expect-fail bist $(SIM_TOP) --partition $(SIM_CHANNEL) --stuck --name bist

sim-reset:
	$(netlist_sim) reset $(SIM_TOP) --partition $(SIM_CHANNEL) --name reset

# rst_n never asserted
sim-reset-bad:
	$(netlist_sim) --expect-fail reset $(SIM_TOP) --partition $(SIM_CHANNEL) --skip-reset --name reset_bad

# WHOLE SIGN-OFF
# Both levels from the sources to GDS, every check of the sign-off command at both levels, then
# the project's own checks and netlist simulations, which read those runs. Every step runs even
# after a failure, and the target fails if any did.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) channel-abstract || status=1; \
	$(MAKE) top-gds || status=1; \
	signoff run signoff/dpp_channel.toml -j $(NUM_CORES) --out build/signoff/dpp_channel || status=1; \
	signoff run signoff/cortez_dpp.toml -j $(NUM_CORES) --out build/signoff/cortez_dpp || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) netlist-sims || status=1; \
	exit $$status
