# Pedestrian detection engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include flow/own_checks.mk

BUILD = build/pde
ORFS_WORK = build/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NAME)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/$(PLATFORM)/$(DESIGN_NAME)/base
export STAGE_DIR = $(abspath $(BUILD))
export QT_QPA_PLATFORM = offscreen

OPENROAD = openroad -no_splash -exit -threads $(NUM_CORES)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS_WORK))

.PHONY: synth floorplan scan pdn place check-floorplan ci FORCE

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_1_floorplan.odb
scan: $(BUILD)/2_2_scan.odb
pdn: $(BUILD)/2_3_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_4_eco3.odb
slew: $(BUILD)/5_5_slew.odb
mend: $(BUILD)/5_6_mend.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Stage inputs
# A stage reruns when the content of its files or the values of its
# settings change. Each hash file is rewritten only then, so make compares
# dates of hashes rather than of sources.
synth_files = $(VERILOG_FILES) $(SDC_FILE) flow/synth.tcl flow/report_synth.tcl
synth_settings = DESIGN_NAME LIB_FILES ADDITIONAL_LEFS SYNTH_HDL_FRONTEND ABC_AREA CLOCK_GATE_CELL CLOCK_GATE_MIN_FLOPS \
    REMOVE_ABC_BUFFERS

floorplan_files = $(BUILD)/1_synth.odb flow/common.tcl flow/floorplan.tcl
floorplan_settings = CORNERS SLOW_LIB_FILES FAST_LIB_FILES PLACE_SITE REMOVE_ABC_BUFFERS TARGET_UTILIZATION CELL_GROWTH \
    CORE_WIDTH ASPECT_RATIO DIE_MARGIN CHANNEL_WIDTH EAST_CHANNEL_WIDTH MACRO_HALO CHANNEL_DENSITY PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL TIE_FANOUT

scan_files = $(BUILD)/2_1_floorplan.odb flow/common.tcl flow/scan.tcl
scan_settings = SCAN_CHAINS CLOCK_GATE_CELL

pdn_files = $(BUILD)/2_2_scan.odb flow/common.tcl flow/pdn.tcl
pdn_settings = RAIL_WIDTH METAL5_STRAP_WIDTH METAL5_STRAP_PITCH TOP_STRAP_WIDTH TOP_STRAP_PITCH

place_files = $(BUILD)/2_3_pdn.odb $(SDC_FILE) flow/common.tcl flow/place.tcl flow/stitch.tcl flow/spares.tcl
place_settings = DONT_USE_CELLS SCAN_CHAINS PLACE_DENSITY GPL_TIMING_DRIVEN BUFFER_GAIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    SPARE_CELLS SPARE_BAND_COLUMNS SPARE_BAND_ROWS SPARE_CHANNELS SPARE_CHANNEL_ROWS TIE_FANOUT MACRO_HALO

cts_files = $(BUILD)/3_place.odb $(SDC_FILE) flow/common.tcl flow/cts.tcl
cts_settings = CLOCK_WIRE_RC CLOCK_GATE_CELL MACRO_HALO CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_ROOT_BUFFER CTS_BUFFERS \
    TRUNK_BUFFER CLOCK_PAD_BUFFER CLOCK_DELAY_CELLS CLOCK_BALANCE_TOLERANCE SRAM_CLOCK_LEAD SRAM_BRANCH_BUFFER \
    SRAM_BRANCH_SPACING SETUP_MARGIN HOLD_MARGIN CLOCK_SLEW_LIMIT CLOCK_MAX_FANOUT CLOCK_SPLIT_BUFFER CLOCK_GROUP_SIZE \
    CLOCK_GROUP_SPAN CLOCK_LEAF_SPAN CLOCK_CLONE_SPAN CLOCK_ENABLE_BUFFER CTS_TREE_BUFFER CLOCK_LEAF_BUFFERS CLOCK_REGISTER_SPAN

grt_files = $(BUILD)/4_cts.odb $(SDC_FILE) flow/common.tcl flow/grt.tcl
grt_settings = CLOCK_WIRE_RC MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_LAYER_ADJUSTMENTS GRT_CONGESTION_ITERATIONS SETUP_MARGIN HOLD_MARGIN \
    ANTENNA_CELL ANTENNA_MARGIN GRT_ANTENNA_ITERATIONS

drt_files = $(BUILD)/5_1_grt.odb $(SDC_FILE) flow/common.tcl flow/drt.tcl
drt_settings = MIN_ROUTING_LAYER MAX_ROUTING_LAYER DRT_END_ITERATION DRT_ANTENNA_ITERATIONS ANTENNA_CELL ANTENNA_MARGIN

eco_files = $(BUILD)/5_2_route.odb $(SDC_FILE) flow/common.tcl flow/eco.tcl flow/extract.tcl
eco_settings = CLOCK_WIRE_RC RCX_RULES RCX_CAPACITANCE_SCALE MIN_ROUTING_LAYER MAX_ROUTING_LAYER ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_BUFFER ECO_MACRO_SLEW ECO_CROSSING DRT_END_ITERATION DRT_ANTENNA_ITERATIONS \
    ANTENNA_CELL ANTENNA_MARGIN CLOCK_GATE_CELL CLOCK_DELAY_CELLS ECO_SKEW_TARGET ECO_SKEW_CEILING

# A second round mends what the first round's rerouting moved
eco2_files = $(BUILD)/5_3_eco.odb $(SDC_FILE) flow/common.tcl flow/eco.tcl flow/extract.tcl
eco2_settings = $(eco_settings)

# A third round mends the paths that the second round's rerouting slowed
eco3_files = $(BUILD)/5_4_eco.odb $(SDC_FILE) flow/common.tcl flow/eco.tcl flow/extract.tcl
eco3_settings = $(eco_settings)

slew_files = $(BUILD)/5_4_eco3.odb $(SDC_FILE) flow/common.tcl flow/slew.tcl flow/extract.tcl
slew_settings = CLOCK_WIRE_RC RCX_RULES RCX_CAPACITANCE_SCALE MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS ECO_SLEW_BUFFER DRT_END_ITERATION DRT_ANTENNA_ITERATIONS \
    ANTENNA_CELL ANTENNA_MARGIN SLEW_ECO_LIMIT

# Nets that the extraction finds split are routed again
mend_files = $(BUILD)/5_5_slew.odb $(BUILD)/5_5_slew_open_nets.txt flow/reroute_nets.txt flow/common.tcl flow/mend.tcl
mend_settings = MIN_ROUTING_LAYER MAX_ROUTING_LAYER DRT_END_ITERATION DRT_ANTENNA_ITERATIONS ANTENNA_CELL ANTENNA_MARGIN

finish_files = $(BUILD)/5_6_mend.odb flow/common.tcl flow/finish.tcl
finish_settings = FILL_CELLS GDS_FILES GDS_EMPTY_CELLS

define refresh_hash
	@mkdir -p $(@D)
	@{ sha256sum $(patsubst $(CURDIR)/%,%,$(1)); $(foreach name,$(2),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define run_stage
	@mkdir -p $(BUILD)/logs
	@echo "Running $(1)"
	@start=$$(date +%s); \
	$(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(1).log && \
	echo "$(1) took $$(( $$(date +%s) - start )) s"
endef

define run_stage_logged
	mkdir -p $(BUILD)/logs; echo "Running $(2)"; start=$$(date +%s); \
	$(3) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(2).log && \
	echo "$(2) took $$(( $$(date +%s) - start )) s"
endef

$(BUILD)/%.hash: FORCE
	$(call refresh_hash,$($*_files),$($*_settings))

FORCE:

$(BUILD)/synth.hash: $(synth_files)
$(BUILD)/floorplan.hash: $(floorplan_files)
$(BUILD)/scan.hash: $(scan_files)
$(BUILD)/pdn.hash: $(pdn_files)
$(BUILD)/place.hash: $(place_files)
$(BUILD)/cts.hash: $(cts_files)
$(BUILD)/grt.hash: $(grt_files)
$(BUILD)/drt.hash: $(drt_files)
$(BUILD)/eco.hash: $(eco_files)
$(BUILD)/eco2.hash: $(eco2_files)
$(BUILD)/eco3.hash: $(eco3_files)
$(BUILD)/slew.hash: $(slew_files)
$(BUILD)/mend.hash: $(mend_files)
$(BUILD)/finish.hash: $(finish_files)

# Synthesis through ORFS
$(BUILD)/1_synth.odb: $(BUILD)/synth.hash
	@mkdir -p $(BUILD)/logs
	@echo "Running synth"
	@start=$$(date +%s); \
	{ $(ORFS) clean_synth && $(ORFS) synth; } > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }; \
	echo "synth took $$(( $$(date +%s) - start )) s, log in $(BUILD)/logs/synth.log"
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(ORFS_REPORTS)/synth_stat_unbuffered.txt $(BUILD)/logs/
	cp $(ORFS_RESULTS)/1_synth.odb $@
	$(OPENROAD) flow/report_synth.tcl 2>&1 | tee $(BUILD)/logs/report_synth.log

$(BUILD)/2_1_floorplan.odb: $(BUILD)/floorplan.hash
	$(call run_stage,floorplan)

$(BUILD)/2_2_scan.odb: $(BUILD)/scan.hash
	$(call run_stage,scan)

$(BUILD)/2_3_pdn.odb: $(BUILD)/pdn.hash
	$(call run_stage,pdn)

$(BUILD)/3_place.odb: $(BUILD)/place.hash
	$(call run_stage,place)

$(BUILD)/4_cts.odb: $(BUILD)/cts.hash
	$(call run_stage,cts)

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.hash
	$(call run_stage,grt)

$(BUILD)/5_2_route.odb: $(BUILD)/drt.hash
	$(call run_stage,drt)

$(BUILD)/5_3_eco.odb: $(BUILD)/eco.hash | $(foreach corner,$(CORNERS),$(BUILD)/5_2_route_$(corner).spef)
	@$(call run_stage_logged,eco,eco,ECO_FROM=5_2_route ECO_TO=5_3_eco)

$(BUILD)/5_4_eco.odb: $(BUILD)/eco2.hash | $(foreach corner,$(CORNERS),$(BUILD)/5_3_eco_$(corner).spef)
	@$(call run_stage_logged,eco,eco2,ECO_FROM=5_3_eco ECO_TO=5_4_eco)

$(BUILD)/5_4_eco3.odb: $(BUILD)/eco3.hash | $(foreach corner,$(CORNERS),$(BUILD)/5_4_eco_$(corner).spef)
	@$(call run_stage_logged,eco,eco3,ECO_FROM=5_4_eco ECO_TO=5_4_eco3)

$(BUILD)/5_5_slew.odb: $(BUILD)/slew.hash | $(foreach corner,$(CORNERS),$(BUILD)/5_4_eco3_$(corner).spef)
	$(call run_stage,slew)

$(BUILD)/5_5_slew_open_nets.txt: $(BUILD)/5_5_slew_slow.spef scripts/open_nets.py
	python3 scripts/open_nets.py $< $@

$(BUILD)/5_6_mend.odb: $(BUILD)/mend.hash
	@$(call run_stage_logged,mend,mend,OPEN_NETS=$(abspath $(BUILD))/5_5_slew_open_nets.txt REROUTE_NETS=$(abspath flow/reroute_nets.txt))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.gds &: $(BUILD)/finish.hash
	$(call run_stage,finish)

# Parasitics, one SPEF a corner
# The ECO stages take them order-only and hash the extraction script
# instead, since each SPEF carries the date of its writing.
$(BUILD)/%_slow.spef $(BUILD)/%_typ.spef $(BUILD)/%_fast.spef &: $(BUILD)/%.odb flow/extract.tcl
	@echo "Extracting $<"
	EXTRACT_ODB=$(abspath $<) EXTRACT_PREFIX=$(abspath $(BUILD))/$* $(OPENROAD) flow/extract.tcl 2>&1 \
	    | tee $(BUILD)/logs/extract_$*.log

# Timing of the final design in every mode at both corners
MODES = func shift
FINAL_SPEFS = $(foreach corner,$(CORNERS) typ,$(BUILD)/6_final_$(corner).spef)

.PHONY: timing clocks clock-power cell-counts views signoff

timing: $(BUILD)/6_final.odb $(FINAL_SPEFS) flow/timing_report.tcl
	@for mode in $(MODES); do for corner in $(CORNERS); do \
	    TIMING_ODB=$(abspath $(BUILD))/6_final.odb TIMING_SPEF=$(abspath $(BUILD))/6_final_CORNER.spef \
	    TIMING_MODE=$$mode TIMING_CORNER=$$corner $(OPENROAD) flow/timing_report.tcl 2>&1 \
	        | tee $(BUILD)/logs/timing_$${mode}_$$corner.log | grep -A1 "^Mode\|WNS" || exit 1; \
	done; done

# Clock skew and insertion delay at every corner
clocks: $(BUILD)/6_final.odb $(FINAL_SPEFS) flow/clock_report.tcl
	@for corner in $(CORNERS) typ; do \
	    CLOCK_ODB=$(abspath $(BUILD))/6_final.odb CLOCK_SPEF=$(abspath $(BUILD))/6_final_CORNER.spef \
	    CLOCK_CORNER=$$corner $(OPENROAD) flow/clock_report.tcl 2>&1 | grep -v "^\[" \
	        | tee $(BUILD)/reports/clocks_$$corner.rpt || exit 1; \
	done

# Clock network power by part, from the workload's activity
CLOCK_POWER_ODB ?= $(BUILD)/6_final.odb
CLOCK_POWER_SPEF ?= $(BUILD)/6_final_typ.spef
CLOCK_POWER_SAIF ?= $(OWN)/$(subst /,_,$(basename $(CLOCK_POWER_ODB)))/power/workload.window.saif
clock-power:
	@mkdir -p $(BUILD)/reports
	POWER_ODB=$(CLOCK_POWER_ODB) POWER_SPEF=$(CLOCK_POWER_SPEF) POWER_SAIF=$(CLOCK_POWER_SAIF) \
	    $(OPENROAD) scripts/clock_power.tcl 2>&1 | grep -v "^\\[" | tee $(BUILD)/reports/clock_power.rpt

# Clock cells above the clock gates, for each clock port
.PHONY: clock-above-gates
CLOCK_ABOVE_ODB ?= $(BUILD)/6_final.odb
clock-above-gates:
	@mkdir -p $(BUILD)/reports
	@for port in clk_core clk_pix; do \
	    CLOCK_ODB=$(CLOCK_ABOVE_ODB) CLOCK_PORT=$$port $(OPENROAD) scripts/clock_above_gates.tcl 2>&1 \
	        | grep -v "^\\[" | tee $(BUILD)/reports/clock_above_gates_$$port.rpt | grep "^KIND\|^TOTAL\|^FAIL"; \
	    grep -q "^TOTAL" $(BUILD)/reports/clock_above_gates_$$port.rpt || exit 1; \
	done

# Standard cells after each stage, by the step that added them
STAGE_DATABASES = 3_place 4_cts 5_1_grt 5_2_route 5_3_eco 5_4_eco 5_4_eco3 5_5_slew 5_6_mend 6_final

cell-counts: $(BUILD)/6_final.odb scripts/count_cells.tcl
	@mkdir -p $(BUILD)/reports
	@for stage in $(STAGE_DATABASES); do \
	    COUNT_ODB=$(BUILD)/$$stage.odb $(OPENROAD) scripts/count_cells.tcl 2>&1 | grep -v "^\[" || exit 1; \
	done | tee $(BUILD)/reports/cell_counts.rpt

# Hand-off views
# One session writes the GDS, LEF and netlist, one each mode's resolved SDC,
# and one each corner's Liberty and SPEF, with that corner alone loaded.
VIEWS = $(BUILD)/views
VIEW_LOGS = $(BUILD)/logs
views: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(FINAL_SPEFS) flow/views.tcl $(foreach mode,$(MODES),constraints/$(mode).sdc)
	@rm -f $(VIEWS)/$(DESIGN_NAME).* $(VIEWS)/$(DESIGN_NAME)_*
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	@for part in design $(MODES) $(CORNERS); do \
	    VIEW_PART=$$part VIEW_DIR=$(abspath $(VIEWS)) $(OPENROAD) flow/views.tcl 2>&1 \
	        | tee $(VIEW_LOGS)/views_$$part.log | grep "^Wrote\|^Copied\|^Derated\|rror" || exit 1; \
	done
	@ls -l $(VIEWS)

.PHONY: power-figures readback

# Power figures of the set, from the log of the own power check
POWER_LOG = $(OWN)/logs/power_check.log
POWER_BENCH_LOGS = $(OWN)/logs
power-figures:
	$(OWN_PYTHON) scripts/power_figures.py --check-log $(POWER_LOG) --bench-logs $(POWER_BENCH_LOGS) \
	    --odb $(BUILD)/6_final.odb --liberty $(firstword $(TYP_LIB_FILES)) --out $(VIEWS)/$(DESIGN_NAME)_power.txt

# Read-back of the set as the chip team will use it
READBACK_DIR = $(BUILD)/readback
readback:
	@mkdir -p $(READBACK_DIR)
	$(OWN_PYTHON) scripts/readback.py --stage $(BUILD) --views $(VIEWS) --work $(READBACK_DIR) \
	    --threads $(NUM_CORES) 2>&1 | tee $(READBACK_DIR)/readback.log

# Sign-off from a clean build
# Build everything first, then judge it and say where each result lies.
FINAL_CHECKS = OWN_ODB=$(BUILD)/6_final.odb OWN_SPEF=$(BUILD)/6_final_typ.spef

signoff: views timing clocks cell-counts data-slew
	@status=0; \
	$(MAKE) --no-print-directory own-checks $(FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory clock-power || status=1; \
	$(MAKE) --no-print-directory power-figures || status=1; \
	signoff run signoff/pde.toml -j $(NUM_CORES) --record || status=1; \
	echo "Sign-off report:      build/signoff/pde/report.json"; \
	echo "Sign-off record:      runs/signoff.csv"; \
	echo "Hand-off views:       $(VIEWS)"; \
	echo "Timing reports:       $(BUILD)/reports/timing_*.rpt"; \
	echo "Clock reports:        $(BUILD)/reports/clocks_*.rpt, $(BUILD)/reports/clock_power.rpt"; \
	echo "Layout picture:       $(BUILD)/reports/6_final.png"; \
	echo "Own checks:           build/own/logs"; \
	exit $$status

# Floorplan and scan targets on the placed design
CHECK_ODB = $(BUILD)/3_place.odb
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

# Continuous integration
# The bench, coverage and mutants on the RTL, the flow through placement, the
# early sign-off run on the placed database and the floorplan check.
SIGNOFF_CORES = 8

ci:
	signoff run signoff/pde.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_function
	$(MAKE) place
	signoff run signoff/pde.toml --early $(BUILD)/3_place.odb -j $(SIGNOFF_CORES)
	$(MAKE) check-floorplan

# Worst data transition at the slow corner on the final design
.PHONY: data-slew
SLEW_ODB ?= $(BUILD)/6_final.odb
SLEW_SPEF ?= $(BUILD)/6_final_slow.spef
data-slew:
	@mkdir -p $(BUILD)/reports
	SLEW_ODB=$(SLEW_ODB) SLEW_SPEF=$(SLEW_SPEF) SLEW_CORNER=slow SLEW_SDC=constraints/func.sdc SLEW_LIMIT=1.20 \
	    $(OPENROAD) scripts/data_slew.tcl 2>&1 | grep -v "^\[" | tee $(BUILD)/reports/data_slew.rpt

# Metal-only ECO (integration guide, Metal-only fixes)
# Applies METAL_ECO_CHANGE to a copy of METAL_ECO_BASE with the spare cells
# alone, in a build folder of its own, then extracts it, times both modes at
# both corners, reports the clocks and writes the hand-off views there.
METAL_ECO_BASE ?= $(BUILD)/6_final.odb
METAL_ECO_CHANGE ?=
METAL_ECO_BUILD ?= build/metal_eco
METAL_ECO_KEEP = -o $(METAL_ECO_BUILD)/6_final.odb -o $(METAL_ECO_BUILD)/6_final.def -o $(METAL_ECO_BUILD)/6_final.gds

.PHONY: metal-eco eco-trial
metal-eco:
	@test -n "$(METAL_ECO_CHANGE)" || { echo "FAIL metal-eco: no change file, set METAL_ECO_CHANGE"; exit 1; }
	@test -r "$(METAL_ECO_CHANGE)" || { echo "FAIL metal-eco: cannot read $(METAL_ECO_CHANGE)"; exit 1; }
	@test -r "$(METAL_ECO_BASE)" || { echo "FAIL metal-eco: cannot read $(METAL_ECO_BASE)"; exit 1; }
	@test "$(abspath $(METAL_ECO_BUILD))" != "$(abspath $(BUILD))" || { echo "FAIL metal-eco: give it a build folder of its own"; exit 1; }
	@mkdir -p $(METAL_ECO_BUILD)/logs $(METAL_ECO_BUILD)/reports
	@rm -f $(METAL_ECO_BUILD)/6_final*
	STAGE_DIR=$(abspath $(METAL_ECO_BUILD)) METAL_ECO_BASE=$(abspath $(METAL_ECO_BASE)) \
	    METAL_ECO_CHANGE=$(abspath $(METAL_ECO_CHANGE)) $(OPENROAD) flow/metal_eco.tcl 2>&1 \
	    | tee $(METAL_ECO_BUILD)/logs/metal_eco.log
	$(MAKE) --no-print-directory BUILD=$(METAL_ECO_BUILD) $(METAL_ECO_KEEP) timing clocks views

# The trial change, a test of the metal-only ECO stage that is not part of
# the release: in a scratch copy of this commit with the RTL patch applied,
# synthesize the changed RTL, run the stage on a copy of this build's final
# database, and judge it with signoff/metal_eco.toml. The final database is
# taken as it is and not rebuilt.
ECO_TRIAL = tests/cases/eco_trial
ECO_TRIAL_DIR ?= build/eco_trial
ECO_TRIAL_CHECKS = frozen,equiv,rtl,structure,layout,decks,timing
eco-trial:
	@test -r $(ECO_TRIAL).patch && test -r $(ECO_TRIAL).change || { echo "FAIL eco-trial: trial files missing"; exit 1; }
	@test -r $(BUILD)/6_final.odb || { echo "FAIL eco-trial: no final database $(BUILD)/6_final.odb, run make final first"; exit 1; }
	rm -rf $(ECO_TRIAL_DIR) && mkdir -p $(ECO_TRIAL_DIR)
	git archive HEAD | tar -x -C $(ECO_TRIAL_DIR)
	cd $(ECO_TRIAL_DIR) && git apply $(abspath $(ECO_TRIAL).patch)
	mkdir -p $(ECO_TRIAL_DIR)/build/pde $(ECO_TRIAL_DIR)/build/metal_eco
	cp $(BUILD)/6_final.odb $(ECO_TRIAL_DIR)/build/pde/6_final.odb
	$(MAKE) --no-print-directory -C $(ECO_TRIAL_DIR) synth
	cp $(ECO_TRIAL_DIR)/build/pde/1_synth.v $(ECO_TRIAL_DIR)/build/metal_eco/1_synth.v
	$(MAKE) --no-print-directory -C $(ECO_TRIAL_DIR) metal-eco METAL_ECO_BASE=build/pde/6_final.odb \
	    METAL_ECO_CHANGE=$(abspath $(ECO_TRIAL).change) METAL_ECO_BUILD=build/metal_eco
	cd $(ECO_TRIAL_DIR) && signoff run signoff/metal_eco.toml -D build=build/metal_eco -j $(NUM_CORES) \
	    --only $(ECO_TRIAL_CHECKS) --out build/signoff/metal_eco 2>&1 | tee build/metal_eco/logs/signoff.log

# Picture of the spare cells on the final database
.PHONY: spare-picture
SPARE_PICTURE_ODB ?= $(BUILD)/6_final.odb
spare-picture:
	@mkdir -p $(BUILD)/reports
	PICTURE_ODB=$(SPARE_PICTURE_ODB) PICTURE_DUMP=$(BUILD)/reports/spare_cells.txt $(OPENROAD) scripts/spare_picture.tcl
	python3 scripts/spare_picture.py $(BUILD)/reports/spare_cells.txt $(BUILD)/reports/spare_cells.png
