# Project checks beyond sign-off

OWN = build/own
OWN_ODB ?= build/pde/3_place.odb
OWN_GDS ?= build/pde/6_final.gds
OWN_SPEF ?=
# Builds and results of each database apart, so none is taken for another's
OWN_RUN = $(OWN)/$(subst /,_,$(basename $(OWN_ODB)))
OWN_NETLIST = $(OWN_RUN)/netlist.v
XCHECK_NETLIST ?= $(OWN_NETLIST)
GATING_DESIGN ?= $(OWN_ODB)

OWN_THREADS = 3
OWN_OPENROAD = openroad -no_splash -exit -threads $(OWN_THREADS)
OWN_PYTHON = $(or $(PYTHON_EXE),python3)

# Targets of the specification
UTILIZATION_TOLERANCE = 1
GATED_FLOPS_PCT = 90
IDLE_POWER_PCT = 15
QUARTER_POWER_PCT = 40

# Simulation models
KIT_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
LIBERTY_MODELS = $(OWN)/liberty_cells.v tb/clock_gate_cell.v
VERILATOR_FLAGS = --binary --timing -j $(OWN_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

OWN_CHECKS = own-xcheck-rtl own-xcheck-netlist own-utilization own-gating own-layers own-scan own-clock-stop-rtl \
    own-clock-stop-netlist own-power

.PHONY: own-checks $(OWN_CHECKS)

# Run every check, even after one fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    start=$$(date +%s); \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	    echo "$$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS"

# Netlist and cell models
$(OWN_NETLIST): $(OWN_ODB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	OWN_ODB=$(OWN_ODB) OWN_NETLIST=$@ $(OWN_OPENROAD) scripts/write_netlist.tcl

# The integrated clock gates have no function in Liberty, so they are left out here.
$(OWN)/liberty_cells.v: $(firstword $(TYP_LIB_FILES))
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $<; write_verilog -noattr $@"

# Four-state reset check
$(OWN)/xcheck_rtl.vvp: tb/xcheck_tb.sv $(VERILOG_FILES)
	@mkdir -p $(OWN)/logs
	@echo "Compiling the RTL for the four-state check, log in $(OWN)/logs/xcheck_rtl_build.log"
	@iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $@ $^ $(SRAM_MODELS) $(KIT_CELL_MODELS) \
	    > $(OWN)/logs/xcheck_rtl_build.log 2>&1 || { tail -20 $(OWN)/logs/xcheck_rtl_build.log; exit 1; }

$(OWN_RUN)/xcheck_netlist.vvp: tb/xcheck_tb.sv $(XCHECK_NETLIST)
	@mkdir -p $(OWN)/logs $(@D)
	@echo "Compiling $(XCHECK_NETLIST) for the four-state check, log in $(OWN)/logs/xcheck_netlist_build.log"
	@iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o $@ $^ $(SRAM_MODELS) $(KIT_CELL_MODELS) \
	    > $(OWN)/logs/xcheck_netlist_build.log 2>&1 || { tail -20 $(OWN)/logs/xcheck_netlist_build.log; exit 1; }

own-xcheck-rtl: $(OWN)/xcheck_rtl.vvp
own-xcheck-netlist: $(OWN_RUN)/xcheck_netlist.vvp
own-xcheck-rtl own-xcheck-netlist: own-xcheck-%:
	vvp -n $< | tee $(OWN)/logs/xcheck_$*.log
	@grep -q "^XCHECK PASS" $(OWN)/logs/xcheck_$*.log

# Utilization and outline
own-utilization:
	OWN_ODB=$(OWN_ODB) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) $(OWN_OPENROAD) scripts/check_utilization.tcl

# Flops behind clock gates
own-gating:
	OWN_DESIGN=$(GATING_DESIGN) GATED_FLOPS_PCT=$(GATED_FLOPS_PCT) $(OWN_OPENROAD) scripts/check_gating.tcl

# Routing layers in the database and chip layers in the GDS
own-layers:
	@status=0; \
	OWN_ODB=$(OWN_ODB) $(OWN_OPENROAD) scripts/check_layers.tcl || status=1; \
	$(OWN_PYTHON) scripts/check_gds_layers.py $(OWN_GDS) $(PLATFORM_DIR)/sg13g2.map || status=1; \
	exit $$status

# Scan shift through every chain
$(OWN_RUN)/scan_chains.args: $(OWN_NETLIST) scripts/trace_scan.tcl scripts/read_design.tcl
	OWN_DESIGN=$(OWN_NETLIST) SCAN_ARGS=$@ $(OWN_OPENROAD) scripts/trace_scan.tcl

$(OWN_RUN)/scan/Vscan_tb: tb/scan_tb.sv $(OWN_NETLIST) $(LIBERTY_MODELS)
	@mkdir -p $(OWN)/logs
	@echo "Building the scan testbench, log in $(OWN)/logs/scan_build.log"
	@verilator $(VERILATOR_FLAGS) --top-module scan_tb --Mdir $(@D) $^ $(SRAM_MODELS) \
	    > $(OWN)/logs/scan_build.log 2>&1 || { tail -20 $(OWN)/logs/scan_build.log; exit 1; }

own-scan: $(OWN_RUN)/scan/Vscan_tb $(OWN_RUN)/scan_chains.args
	$(OWN_RUN)/scan/Vscan_tb $$(cat $(OWN_RUN)/scan_chains.args) | tee $(OWN)/logs/scan.log
	@grep -q "^SCAN PASS" $(OWN)/logs/scan.log

# Core clock stop after a frame
# The idle run's edges of clk_core after the first trailer, and the share of
# them that pass the core clock stop.
CLOCK_STOP_PCT = 2

$(OWN)/clock_stop_rtl/Vclock_stop_tb: tb/pde_tb.sv tb/clock_stop_tb.sv $(VERILOG_FILES) tb/clock_gate_cell.v
	@mkdir -p $(OWN)/logs
	@echo "Building the clock stop testbench on the RTL, log in $(OWN)/logs/clock_stop_rtl_build.log"
	@verilator $(VERILATOR_FLAGS) --top-module clock_stop_tb --Mdir $(@D) $^ $(SRAM_MODELS) \
	    > $(OWN)/logs/clock_stop_rtl_build.log 2>&1 || { tail -20 $(OWN)/logs/clock_stop_rtl_build.log; exit 1; }

$(OWN_RUN)/clock_stop/Vclock_stop_tb: tb/pde_tb.sv tb/clock_stop_tb.sv $(OWN_NETLIST) $(LIBERTY_MODELS)
	@mkdir -p $(OWN)/logs
	@echo "Building the clock stop testbench on $(OWN_NETLIST), log in $(OWN)/logs/clock_stop_netlist_build.log"
	@verilator $(VERILATOR_FLAGS) -DNETLIST --top-module clock_stop_tb --Mdir $(@D) $^ $(SRAM_MODELS) \
	    > $(OWN)/logs/clock_stop_netlist_build.log 2>&1 || { tail -20 $(OWN)/logs/clock_stop_netlist_build.log; exit 1; }

own-clock-stop-rtl: $(OWN)/clock_stop_rtl/Vclock_stop_tb
own-clock-stop-netlist: $(OWN_RUN)/clock_stop/Vclock_stop_tb
own-clock-stop-rtl own-clock-stop-netlist: own-clock-stop-%:
	$< +case=idle +limit_pct=$(CLOCK_STOP_PCT) | tee $(OWN)/logs/clock_stop_$*.log
	@grep -q "^BENCH PASS" $(OWN)/logs/clock_stop_$*.log || { echo "the idle run failed"; exit 1; }
	@grep -q "^CLOCK STOP PASS" $(OWN)/logs/clock_stop_$*.log

# Power at idle and quarter rate against full load
# Each run opens its activity window at the first frame, or for idle at
# the first trailer, and keeps it open to the end of the run.
POWER_WINDOW_workload = frame
POWER_WINDOW_quarter = frame
POWER_WINDOW_idle = trailer

# Trace names that begin with an underscore too, since most nets of the netlist do.
$(OWN_RUN)/power/Vpower_tb: tb/pde_tb.sv tb/power_tb.sv $(OWN_NETLIST) $(LIBERTY_MODELS)
	@mkdir -p $(OWN)/logs
	@echo "Building the gate-level testbench, log in $(OWN)/logs/power_build.log"
	@verilator $(VERILATOR_FLAGS) --trace-saif --trace-underscore --top-module power_tb --Mdir $(@D) $^ $(SRAM_MODELS) \
	    > $(OWN)/logs/power_build.log 2>&1 || { tail -20 $(OWN)/logs/power_build.log; exit 1; }

$(OWN_RUN)/power/%.saif: $(OWN_RUN)/power/Vpower_tb tests/cases/%.stim.hex tests/cases/%.exp.hex
	@rm -f $@ $@.start
	$< +case=$* +from=$(POWER_WINDOW_$*) +activity=$@ | tee $(OWN)/logs/power_$*.log
	@grep -q "^BENCH PASS" $(OWN)/logs/power_$*.log || { rm -f $@; echo "the $* run failed"; exit 1; }

own-power: $(OWN_RUN)/power/workload.saif $(OWN_RUN)/power/quarter.saif $(OWN_RUN)/power/idle.saif
	OWN_ODB=$(OWN_ODB) OWN_SPEF=$(OWN_SPEF) POWER_DIR=$(OWN_RUN)/power IDLE_POWER_PCT=$(IDLE_POWER_PCT) \
	    QUARTER_POWER_PCT=$(QUARTER_POWER_PCT) $(OWN_OPENROAD) scripts/check_power.tcl 2>&1 \
	    | tee $(OWN)/logs/power_check.log
