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
# The chip's final database is the post-route ECO's (flow variant eco).
TOP_FINAL := $(patsubst %/base,%/eco,$(TOP_RESULTS))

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
# The chip's GDS is the database's GDS with the kit's seal ring around the die and our own fill
# in tiles: Activ and GatPoly outside every cell, metal on every layer. The kit's filler.py
# takes hours for Activ at this size and leaves the core's metal under its minimum density.
# Every added shape ends up in the top cell.
TOP_DIE := $(shell sed -n 's/^export DIE_AREA *= *0 0 //p' flow/cortez_dpp/config.mk)
TOP_GDS = $(TOP_FINAL)/cortez_dpp_chip.gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
kit_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
FILL_THREADS ?= 2

.PHONY: top-seal top-fill top-gds
top-seal: $(TOP_FINAL)/7_1_sealring.gds
top-fill top-gds: $(TOP_GDS)

$(TOP_FINAL)/6_final.gds:
	$(MAKE) top-final
	$(MAKE) top-eco

# The seal ring cell's w runs along y, so the die's height goes in as its width.
$(TOP_FINAL)/7_1_sealring.gds: $(TOP_FINAL)/6_final.gds
	$(kit_klayout) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$(word 2,$(TOP_DIE)) -rd height=$(word 1,$(TOP_DIE)) \
	  -rd input=$< -rd output=$@ > $(TOP_FINAL)/7_1_sealring.log 2>&1

$(TOP_GDS): $(TOP_FINAL)/7_1_sealring.gds $(TOP_FINAL)/6_final.gds flow/cortez_dpp/chip_fill.py
	$(PYTHON_EXE) flow/cortez_dpp/chip_fill.py --input $< --reference $(TOP_FINAL)/6_final.gds \
	  --top cortez_dpp --threads $(FILL_THREADS) --output $@ > $(TOP_FINAL)/7_2_chip_fill.log 2>&1

# POST-ROUTE ECO
# The routed chip is repaired against its extracted parasitics and routed again, in three passes
# beside the base run: flow variant eco_1 from the routed base, eco_2 from eco_1 and eco from
# eco_2. Nets that a pass adds or changes are judged by estimates, which missed the readout and
# BIST nets' capacitance by up to four times and hold at SRAM pins by up to 0.4 ns, so each later
# pass repairs what the extraction of the one before shows, and changes fewer nets. The final
# database is results/ihp-sg13g2/cortez_dpp/eco/6_final.odb with its 6_final.gds. Each pass times
# the test modes and the link outputs as sign-off times them, one session a mode, and hands the
# misses to its repair session.
ECO_WORK_HOME ?= build/flow/cortez_dpp
ECO_THREADS := $(TOP_NUM_CORES)
eco_results = $(ECO_WORK_HOME)/results/$(ORFS_PLATFORM)/cortez_dpp/$(1)
ECO_RESULTS = $(call eco_results,eco)

# $(1) variant, $(2) input folder, $(3) targets
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/cortez_dpp/config.mk \
	WORK_HOME=$(ECO_WORK_HOME) \
	FLOW_VARIANT=$(1) \
	NUM_CORES=$(ECO_THREADS) \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	ECO_INPUT=$(abspath $(2)) \
	$(3)
eco_session = $(call eco_orfs,$(1),$(2),run RUN_SCRIPT=flow/cortez_dpp/$(3).tcl RUN_LOG_NAME_STEM=$(4) $(5))

# $(1) variant, $(2) input folder, $(3) estimate of changed nets (global_routing or placement)
define eco_pass
	mkdir -p $(call eco_results,$(1))
	$(call eco_session,$(1),$(2),eco_extract,6_eco_1_extract)
	SIGNOFF_MODE=func $(call eco_session,$(1),$(2),eco_modes,6_eco_2_func,CORNERS=slow ECO_SDC=flow/cortez_dpp/func.sdc)
	SIGNOFF_MODE=shift $(call eco_session,$(1),$(2),eco_modes,6_eco_2_shift,ECO_SDC=flow/cortez_dpp/shift.sdc)
	SIGNOFF_MODE=capture $(call eco_session,$(1),$(2),eco_modes,6_eco_2_capture,ECO_SDC=flow/cortez_dpp/capture.sdc)
	ECO_ESTIMATE=$(3) $(call eco_session,$(1),$(2),eco,6_eco_3_repair)
	cp $(2)/6_final.sdc $(call eco_results,$(1))/6_1_fill.sdc
	cp $(2)/6_final.sdc $(call eco_results,$(1))/6_final.sdc
endef

.PHONY: top-eco top-eco-1 top-eco-2 top-eco-3
top-eco:
	$(MAKE) top-eco-1
	$(MAKE) top-eco-2
	$(MAKE) top-eco-3

top-eco-1:
	$(call eco_pass,eco_1,$(TOP_RESULTS),global_routing)
	cp $(call eco_results,eco_1)/6_1_fill.odb $(call eco_results,eco_1)/6_final.odb

top-eco-2:
	$(call eco_pass,eco_2,$(call eco_results,eco_1),placement)
	cp $(call eco_results,eco_2)/6_1_fill.odb $(call eco_results,eco_2)/6_final.odb

top-eco-3:
	$(call eco_pass,eco,$(call eco_results,eco_2),placement)
	$(call eco_orfs,eco,$(call eco_results,eco_2),do-6_report do-gds)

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
	  --partition-odb $(CHANNEL_RESULTS)/3_3_place_gp.odb --pending tb/pending

# CI
.PHONY: ci-flow
ci-flow:
	$(MAKE) channel-outline
	$(MAKE) channel-early
	$(MAKE) top-floorplan DPP_CHANNEL_VIEWS=$(CHANNEL_OUTLINE)
	$(MAKE) top-early
	$(MAKE) floorplan-check
	$(MAKE) pin-list-check PIN_LIST_ODB=$(TOP_RESULTS)/2_floorplan.odb
	$(MAKE) pin-list-check-bad PIN_LIST_ODB=$(TOP_RESULTS)/2_floorplan.odb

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

# ANTENNAS WITH EACH DIODE COUNTED FROM ITS OWN LAYER
# The kit's deck lets a diode anywhere on a net lift the whole net to the with-diode limit, even
# where the diode joins the gate only through a higher metal. scripts/antenna_strict.py runs a
# copy of the deck, written at run time, that counts a diode only from the layer that joins it,
# on the chip's GDS with seal ring and fill. Ratios up to 220 against the deck's 200 are listed
# and pass. Its cases: a gate whose diode joins through Metal4 only must fail, and the same with
# the diode on Metal1, beside a gate at a ratio of 209, must pass.
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict antenna-strict-bad
antenna-strict:
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(TOP_GDS) --top cortez_dpp \
	  --out $(CHECKS_DIR)/antenna_strict --threads $(ANTENNA_THREADS)

antenna-strict-bad:
	$(PYTHON_EXE) tests/cases/antenna_strict/make_cases.py $(CHECKS_DIR)/antenna_cases
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(CHECKS_DIR)/antenna_cases/good.gds \
	  --top antenna_case --out $(CHECKS_DIR)/antenna_cases/good --threads 1
	$(PYTHON_EXE) scripts/antenna_strict.py --gds $(CHECKS_DIR)/antenna_cases/bad.gds \
	  --top antenna_case --out $(CHECKS_DIR)/antenna_cases/bad --threads 1 --expect-fail

.PHONY: own-checks own-checks-bad flat-timing flat-timing-bad clock-tree clock-tree-bad
.PHONY: utilization utilization-bad grid-current grid-current-bad
own-checks: flat-timing clock-tree utilization grid-current
own-checks-bad: flat-timing-bad clock-tree-bad utilization-bad grid-current-bad antenna-strict-bad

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
	$(PYTHON_EXE) scripts/chip_utilization.py --odb $(TOP_FINAL)/6_final.odb \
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

# POWER TABLE
# Sign-off's per-instance power of both levels by kind, hierarchy and register group. The rows
# must add up to each level's power_mw. The bad case pairs the chip with another partition run.
POWER_CHIP_RUN ?= $(TOP_SIGNOFF)
POWER_PARTITION_RUN ?= $(CHANNEL_SIGNOFF)
.PHONY: power-table power-table-bad
power-table:
	$(PYTHON_EXE) scripts/power_table.py --chip-run $(POWER_CHIP_RUN) --partition-run $(POWER_PARTITION_RUN) \
	  --out $(CHECKS_DIR)/power_table.rst

power-table-bad:
	$(PYTHON_EXE) scripts/power_table.py --chip-run tests/cases/power_table/chip \
	  --partition-run tests/cases/power_table/channel > /dev/null
	$(PYTHON_EXE) scripts/power_table.py --chip-run tests/cases/power_table/chip \
	  --partition-run tests/cases/power_table/channel_other --expect-fail total

# NETLIST SIMULATIONS
# Scan shift through every chain, scan capture, memory BIST and the four-state reset check, on
# the partition's routed database and the chip's. SIM_TOP may name an earlier stage, such as
# 3_place.odb, while the chip is not routed yet. Each has a bad case with a planted fault that must
# be caught.
SIM_CHANNEL ?= $(CHANNEL_RESULTS)/6_final.odb
SIM_CHANNEL_SYNTH ?= $(CHANNEL_RESULTS)/1_2_yosys.v
SIM_TOP ?= $(TOP_FINAL)/6_final.odb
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

# BIST bench on the RTL: a fault planted in each of the ten macros in turn must show its own bit of
# BIST_FLAGS, and bit 5 of one spectra macro stuck at 1 must end in a failure. The sign-off bench
# cannot plant these faults, since gatesim reuses it on netlists, where the macro models' registers
# have other names.
.PHONY: sim-bist-rtl
sim-bist-rtl:
	$(netlist_sim) bist --rtl --name bist_rtl
	$(netlist_sim) --expect-fail bist --rtl --stuck --name bist_rtl

# CLOCK GATE DUTY
# The chip bench's workload run with a counter bound into every clock_gate, which lists the share of
# core clock cycles in which each gate is open. Yosys lists the gates of the RTL, and a gate without
# a line, or a failing run, is a miss. The bad cases are a run whose stimulus does not exist and the
# workload's log with its first gate line taken out.
GATE_DUTY_DIR ?= build/gate_duty
gate_duty = $(PYTHON_EXE) tests/power/gate_duty.py --work $(GATE_DUTY_DIR)

.PHONY: gate-duty gate-duty-bad
gate-duty:
	$(gate_duty)

gate-duty-bad: gate-duty
	$(gate_duty) --test no_such_case --expect-fail
	sed '0,/^GATE /{/^GATE /d}' $(GATE_DUTY_DIR)/workload.log > $(GATE_DUTY_DIR)/missing_line.log
	$(gate_duty) --log $(GATE_DUTY_DIR)/missing_line.log --expect-fail

# COMMAND AND TAP LATENCY
# The RTL's latencies behind the interface's execution figures and the plan's tap 3 figure,
# over 50 phases of cmd_clk and of the ADC clock. The bad case expects a wrong tap 3 figure.
.PHONY: latency latency-bad
latency:
	$(PYTHON_EXE) tests/chip/latency.py --work build/latency

latency-bad:
	$(PYTHON_EXE) tests/chip/latency.py --work build/latency --expect "tap 3 after the FIFO write=14" --expect-fail

# PIN LIST
# doc/pin_list.rst is written from the chip database and the interface document. The check fails
# when the database disagrees with the interface's pin table or the plan's pad order, or when the
# committed list is out of date.
PIN_LIST_ODB ?= $(TOP_FINAL)/6_final.odb
pin_list = $(PYTHON_EXE) scripts/pin_list.py --odb $(PIN_LIST_ODB)

.PHONY: pin-list pin-list-check pin-list-check-bad
pin-list:
	$(pin_list) --write doc/pin_list.rst

pin-list-check:
	$(pin_list) --check doc/pin_list.rst

# adc_a_clk and adc_b_clk on each other's side, bist_pass an input, out_ready left out, a pin with
# no pad, the 16 mA output cell, and out_clk and out_valid swapped in the pad order; the file is
# also no pin list of this database
pin_list_bad := tests/cases/pin_list_bad.rst
pin-list-check-bad:
	$(pin_list) --interface $(pin_list_bad) --plan $(pin_list_bad) --check $(pin_list_bad) \
	  --expect-fail missing,side,order,direction,pad_cell,pin_list

# HAND-OFF VIEWS
# Both levels' views are written from their signed-off databases into build/views/LEVEL: GDS,
# LEF, Liberty at three corners, netlists with and without supply pins, SPEF at the sign-off
# corners, the SDC of each mode and the scan chain order. Each OpenROAD session does one thing and
# reads the netlist session's copy of the database, so every view names objects alike. The chip's
# views need the partition's, and run after make top-gds. views-check reads them back.
VIEWS_DIR := build/views
VIEWS_WORK := build/views_work
VIEWS_THREADS := 2
VIEWS_CHANNEL_ODB ?= $(CHANNEL_RESULTS)/6_final.odb
VIEWS_CHANNEL_GDS ?= $(CHANNEL_RESULTS)/6_final.gds
VIEWS_TOP_ODB ?= $(TOP_FINAL)/6_final.odb
VIEWS_TOP_GDS ?= $(TOP_GDS)
# Sign-off's extraction rules; the platform's IHP_rcx_patterns.rules is the same file.
VIEWS_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Corners by their Liberty suffix, with the sign-off name and the kit's pad and SRAM corners.
# The kit's fast SRAM model is characterized at -55 C, the cells and pads at -40 C.
VIEW_CORNERS := slow typ fast
view_corner_slow := slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
view_corner_typ := typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
view_corner_fast := fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C

VIEW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
VIEW_SRAMS := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
view_stdcell_lib = $(FLOW_HOME)/platforms/$(ORFS_PLATFORM)/lib/sg13g2_stdcell_$(word 1,$(view_corner_$(1))).lib

# One session: $(1) level, $(2) script under flow/lib, $(3) log name, $(4) further settings
view_session = LEVEL_NAME=$(1) LEVEL_VIEWS=$(VIEWS_DIR)/$(1) LEVEL_WORK=$(VIEWS_WORK)/$(1) \
	LEVEL_DATABASE=$(VIEWS_WORK)/$(1)/$(1).odb PLATFORM_DIR=$(FLOW_HOME)/platforms/$(ORFS_PLATFORM) $(4) \
	openroad -no_init -threads $(VIEWS_THREADS) -exit flow/lib/$(2).tcl > $(VIEWS_WORK)/$(1)/$(3).log 2>&1

view_liberty = $(call view_session,$(1),abstract,liberty_$(2),$(view_timing_$(1)) VIEW_CORNER=$(2) \
	LEVEL_SPEF=$(VIEWS_DIR)/$(1)/$(1)_$(word 1,$(view_corner_$(2))).spef LEVEL_LIBS='$(call view_macros_$(1),$(2))')

view_sdc = SIGNOFF_MODE=$(2) $(call view_session,$(1),view_sdc,sdc_$(2),LEVEL_SDC=$(call view_sdc_$(1),$(2)) \
	LEVEL_SPEF=$(VIEWS_DIR)/$(1)/$(1)_slow_1p08V_125C.spef \
	LEVEL_LIBS='$(call view_stdcell_lib,slow) $(call view_macros_$(1),slow)')

define level_views
rm -rf $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
mkdir -p $(VIEWS_DIR)/$(1) $(VIEWS_WORK)/$(1)
$(call view_session,$(1),view_netlist,netlist,LEVEL_SOURCE_DATABASE=$(view_database_$(1)))
$(call view_session,$(1),view_extract,extract,VIEW_RCX_RULES=$(VIEWS_RCX_RULES))
$(foreach corner,$(VIEW_CORNERS),$(call view_liberty,$(1),$(corner))
)
$(foreach mode,$(view_modes_$(1)),$(call view_sdc,$(1),$(mode))
)
$(PYTHON_EXE) scripts/netlist/scan_chains.py $(VIEWS_DIR)/$(1)/$(1).v $(view_scan_$(1)) --order $(VIEWS_DIR)/$(1)/$(1)_scan_chains.txt
cp $(view_gds_$(1)) $(VIEWS_DIR)/$(1)/$(1).gds
endef

# The partition's timing views, like channel-abstract's, leave the clock port without a driving
# cell and the test pins free, so that the top sees the scan arcs too.
view_database_dpp_channel = $(VIEWS_CHANNEL_ODB)
view_gds_dpp_channel = $(VIEWS_CHANNEL_GDS)
view_modes_dpp_channel := func shift
view_sdc_dpp_channel = flow/dpp_channel/dpp_channel.sdc
view_timing_dpp_channel := LEVEL_SDC=flow/dpp_channel/dpp_channel.sdc ABSTRACT_VIEW=1
view_macros_dpp_channel :=
view_scan_dpp_channel :=

# The chip's timing views are of the functional mode. Its abstract covers every metal and via
# layer, leaving only the pins.
VIEW_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
view_database_cortez_dpp = $(VIEWS_TOP_ODB)
view_gds_cortez_dpp = $(VIEWS_TOP_GDS)
view_modes_cortez_dpp := func shift capture bist
view_sdc_cortez_dpp = flow/cortez_dpp/$(1).sdc
view_timing_cortez_dpp := LEVEL_SDC=flow/cortez_dpp/func.sdc SIGNOFF_MODE=func LEVEL_COVERED_LAYERS='$(VIEW_LAYERS)'
view_macros_cortez_dpp = $(VIEW_KIT)/sg13g2_io/lib/sg13g2_io_$(word 2,$(view_corner_$(1))).lib \
	$(foreach sram,$(VIEW_SRAMS),$(VIEW_KIT)/sg13g2_sram/lib/$(sram)_$(word 3,$(view_corner_$(1))).lib) \
	$(VIEWS_DIR)/dpp_channel/dpp_channel_$(1).lib
view_scan_cortez_dpp := --partition $(VIEWS_DIR)/dpp_channel/dpp_channel.v

.PHONY: views views-channel views-top
views: views-channel views-top

views-channel:
	$(call level_views,dpp_channel)

# The chip's sessions read the partition's views, so those are written first.
views-top: views-channel
	$(call level_views,cortez_dpp)

# READ-BACK
# Each level and corner in a fresh OpenROAD session: the cells' LEF and Liberty, the netlist linked
# against them, the SPEF and its annotation, the level's own LEF and Liberty against the netlist's
# ports, then each mode's SDC on the linked netlist.
views_check = $(PYTHON_EXE) scripts/views_check.py --views $(VIEWS_DIR)

.PHONY: views-check views-check-channel views-check-top views-check-bad
views-check: views-check-channel views-check-top

views-check-channel:
	$(views_check) --level dpp_channel --modes func,shift --out $(VIEWS_WORK)/check/dpp_channel

views-check-top:
	$(views_check) --level cortez_dpp --below dpp_channel --pads-and-srams --chains 4 \
	  --modes func,shift,capture,bist --out $(VIEWS_WORK)/check/cortez_dpp

# A netlist with a cell that the kit does not have, and a SPEF cut off in its second net
views-check-bad:
	$(PYTHON_EXE) scripts/views_check.py --views tests/cases/views_bad --level bad_cell --corners typ_1p20V_25C \
	  --parts link --out $(VIEWS_WORK)/check/bad_cell --expect-fail link
	$(PYTHON_EXE) scripts/views_check.py --views tests/cases/views_bad --level bad_spef --corners typ_1p20V_25C \
	  --parts link,spef --out $(VIEWS_WORK)/check/bad_spef --expect-fail spef

# WHOLE SIGN-OFF
# Both levels from the sources to GDS, every check of the sign-off command at both levels, then
# the project's own checks, the netlist simulations, the hand-off views and the pin list, which
# read those runs. Both sign-off runs record their figures in runs/signoff.csv, and the
# partition's runs beside the chip's flow. Every step runs even after a failure, and the target
# fails if any did. Each step's start is logged for the run record.
.PHONY: signoff
# The chip's steps from its sign-off on, shared by signoff and signoff-eco.
signoff_chip = \
	stamp antenna-strict; mkdir -p $(CHECKS_DIR); ( $(MAKE) antenna-strict > $(CHECKS_DIR)/antenna_strict.log 2>&1 ) & antenna=$$!; \
	stamp top-signoff; signoff run signoff/cortez_dpp.toml -j $(TOP_NUM_CORES) --record --out $(TOP_SIGNOFF) || status=1; \
	stamp own-checks; $(MAKE) own-checks || status=1; \
	stamp netlist-sims; $(MAKE) netlist-sims || status=1; \
	stamp views; $(MAKE) views views-check || status=1; \
	stamp pin-list; $(MAKE) pin-list-check || status=1; \
	wait $$antenna || status=1; stamp antenna-strict-ended; cat $(CHECKS_DIR)/antenna_strict.log;

signoff:
	@status=0; stamp() { echo "=== $$1 $$(date -u +%H:%M:%S)"; }; mkdir -p build/signoff; \
	stamp channel-abstract; $(MAKE) channel-abstract || status=1; \
	stamp channel-signoff; \
	( signoff run signoff/dpp_channel.toml -j $(NUM_CORES) --record --out $(CHANNEL_SIGNOFF) \
	    > build/signoff/dpp_channel.log 2>&1 ) & channel=$$!; \
	stamp top-gds; $(MAKE) top-gds || status=1; \
	wait $$channel || status=1; stamp channel-signoff-ended; cat build/signoff/dpp_channel.log; \
	$(signoff_chip) \
	stamp end; exit $$status

# After a change to the ECO alone: the three ECO passes again from the chip's routed base, and
# every later step of signoff. The partition, its sign-off run and the chip's
# base stay as built.
.PHONY: signoff-eco
signoff-eco:
	@status=0; stamp() { echo "=== $$1 $$(date -u +%H:%M:%S)"; }; \
	for variant in eco_1 eco_2 eco; do \
	  rm -rf $(ECO_WORK_HOME)/results/$(ORFS_PLATFORM)/cortez_dpp/$$variant \
	    $(ECO_WORK_HOME)/logs/$(ORFS_PLATFORM)/cortez_dpp/$$variant \
	    $(ECO_WORK_HOME)/reports/$(ORFS_PLATFORM)/cortez_dpp/$$variant \
	    $(ECO_WORK_HOME)/objects/$(ORFS_PLATFORM)/cortez_dpp/$$variant; \
	done; \
	stamp top-eco; $(MAKE) top-eco || status=1; \
	stamp top-gds; $(MAKE) top-gds || status=1; \
	$(signoff_chip) \
	stamp end; exit $$status
