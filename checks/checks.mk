# Project checks

CHECKS_DIR := checks
CHECKS_OUT := build/checks
CHECKS_DESIGN := build/yardang_lsc
CHECKS_THREADS ?= 4
CHECKS_OPENROAD := openroad -no_init -exit -threads $(CHECKS_THREADS)
FLOW_HOME ?= /opt/orfs/flow

# Take the furthest stage of the flow that has a database
CHECKS_STAGES := 6_final 5_3_vt 5_route 4_cts 3_place 3_2_scan_stitch
CHECKS_DB ?= $(firstword $(wildcard $(CHECKS_STAGES:%=$(CHECKS_DESIGN)/%.odb)) $(CHECKS_DESIGN)/3_place.odb)

.PHONY: checks xcheck scan-check vt-check util-check chain-check clock-check power-ratio gate-check estimate-check bench-runs \
    checks-force

checks: xcheck scan-check vt-check util-check chain-check clock-check power-ratio gate-check estimate-check bench-runs

$(CHECKS_OUT)/.exists:
	@if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi
	@mkdir -p $(CHECKS_OUT)
	@touch $@

# Stop early on a missing input, since a check that can't run fails
define checks_need
	@for file in $(1); do \
	    if [ ! -f "$$file" ]; then echo "FAIL $@: $$file is missing; build it with the flow first"; exit 1; fi; \
	done
endef

# Vt mix of a database or netlist
VT_INPUT ?= $(CHECKS_DB)

vt-check: | $(CHECKS_OUT)/.exists
	$(call checks_need,$(VT_INPUT))
	$(CHECKS_OPENROAD) -python $(CHECKS_DIR)/vt_check.py $(VT_INPUT)

# Utilization and outline of the placed design against the floorplan
UTIL_FLOORPLAN ?= $(CHECKS_DESIGN)/2_3_power.odb

util-check: | $(CHECKS_OUT)/.exists
	$(call checks_need,$(CHECKS_DB) $(UTIL_FLOORPLAN))
	$(CHECKS_OPENROAD) -python $(CHECKS_DIR)/util_check.py $(CHECKS_DB) $(UTIL_FLOORPLAN) flow/settings.tcl

# Scan chains traced through the database
chain-check: | $(CHECKS_OUT)/.exists
	$(call checks_need,$(CHECKS_DB))
	$(CHECKS_OPENROAD) -python $(CHECKS_DIR)/chain_check.py $(CHECKS_DB)

# Cell models from the kit's typical Liberty; clock gates and the SRAM have models of their own
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7
CHECKS_CELLS := $(CHECKS_OUT)/models/cells.v

$(CHECKS_CELLS): | $(CHECKS_OUT)/.exists
	@echo "models: writing standard-cell models from the kit's Liberty"
	@mkdir -p $(CHECKS_OUT)/models/lib
	@for file in $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*; do \
	    gzip -dcf $$file > $(CHECKS_OUT)/models/lib/$$(basename $$file .gz); \
	done
	yosys -q -p "$(foreach lib,$(wildcard $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib* $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*),read_liberty -ignore_miss_func $(CHECKS_OUT)/models/lib/$(notdir $(lib:.gz=));) write_verilog -noattr $@.new"
	@# Add empty taps, fill and decap, and every clock gate on the model of the smallest
	@grep -hoE "^MACRO (TAPCELL|FILLER|DECAP)\w+" $(CHECKS_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(CHECKS_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    | sed -E 's/^MACRO (\w+)/module \1;\nendmodule/' >> $@.new
	@grep -hoE "^MACRO ICG\w+" $(CHECKS_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(CHECKS_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    | grep -v "ICGx1_ASAP7_75t_L$$" \
	    | sed -E 's/^MACRO (\w+)/module \1 (input CLK, input ENA, input SE, output GCLK);\n  ICGx1_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule/' >> $@.new
	@mv $@.new $@
	@echo "models: $$(grep -c '^module' $@) cells in $@"

# Four-state reset check of the RTL, and of a netlist given as NETLIST=
NETLIST ?=

xcheck: $(if $(NETLIST),$(CHECKS_CELLS)) | $(CHECKS_OUT)/.exists
	$(CHECKS_DIR)/xcheck.sh rtl
	$(if $(NETLIST),$(CHECKS_DIR)/xcheck.sh netlist $(NETLIST))

# Scan shift through every chain, on a netlist written from the database or given as SCAN_NETLIST=
SCAN_DB ?= $(CHECKS_DB)
SCAN_CHAINS ?= $(CHECKS_DESIGN)/scan_chains.json
SCAN_NETLIST ?=

scan-check: $(CHECKS_CELLS) | $(CHECKS_OUT)/.exists
	$(CHECKS_DIR)/scan_check.sh $(SCAN_DB) $(SCAN_CHAINS) $(SCAN_NETLIST)

# Clock tree insertion, skew by group against its budget, and clock slew at each mode and corner, once a tree
# is built; the database's own SPEF is read where the flow wrote one, and CLOCK_SPEF= extracts the wires instead
CLOCK_DB ?= $(CHECKS_DB)
CLOCK_SDC_DIR ?= constraints
CLOCK_SPEF ?= $(wildcard $(CLOCK_DB:.odb=.spef))

clock-check: | $(CHECKS_OUT)/.exists
	$(call checks_need,$(CLOCK_DB))
	CHECKS_THREADS=$(CHECKS_THREADS) FLOW_HOME=$(FLOW_HOME) $(CHECKS_DIR)/clock_check.sh $(CLOCK_DB) $(CLOCK_SDC_DIR) $(CLOCK_SPEF)

# Power ratios from the bench's activity on a netlist of the database
POWER_DB ?= $(CHECKS_DB)
POWER_OUT ?= $(CHECKS_OUT)/power
POWER_NETLIST ?= $(POWER_OUT)/$(notdir $(POWER_DB:.odb=.v))
CHECKS_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CHECKS_BENCH = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
CHECKS_VERILATOR := verilator --binary --timing -j $(CHECKS_THREADS) -Wno-fatal -Wno-lint -Wno-style
CHECKS_SIM_MODELS := $(CHECKS_DIR)/models/fakeram_256x64.v $(CHECKS_DIR)/models/ICGx1_ASAP7_75t_L.v

$(POWER_OUT)/rtl_obj/rtl_sim: design.json $(CHECKS_RTL) $(CHECKS_BENCH) $(CHECKS_SIM_MODELS) | $(CHECKS_OUT)/.exists
	@echo "power-ratio: building the bench on the RTL"
	@mkdir -p $(POWER_OUT)
	$(CHECKS_VERILATOR) --top-module yardang_lsc_tb -Mdir $(POWER_OUT)/rtl_obj -o rtl_sim \
	    $(CHECKS_BENCH) $(CHECKS_RTL) $(CHECKS_SIM_MODELS) > $(POWER_OUT)/rtl_build.log 2>&1 \
	    || { tail -20 $(POWER_OUT)/rtl_build.log; exit 1; }

# Write the netlist again only when the database is newer; naming the database as a prerequisite would run the flow
$(POWER_NETLIST): checks-force | $(CHECKS_OUT)/.exists
	$(call checks_need,$(POWER_DB))
	@mkdir -p $(POWER_OUT)
	@if [ ! -f $@ ] || [ $(POWER_DB) -nt $@ ]; then \
	    echo "power-ratio: writing $@ from $(POWER_DB)"; \
	    printf 'read_db %s\nwrite_verilog %s\n' $(POWER_DB) $@ | openroad -no_init -exit > $(POWER_OUT)/write_verilog.log 2>&1 \
	        || { tail -5 $(POWER_OUT)/write_verilog.log; exit 1; }; \
	fi

# Trace the netlist's nets with SAIF, its own _N_ nets too; light optimization keeps the compile to minutes
$(POWER_OUT)/netlist_obj/power_sim: $(POWER_NETLIST) $(CHECKS_BENCH) $(CHECKS_DIR)/power_top.sv $(CHECKS_DIR)/power.vlt \
        $(CHECKS_CELLS) $(CHECKS_SIM_MODELS)
	@echo "power-ratio: building the bench on $(POWER_NETLIST), which takes several minutes"
	$(CHECKS_VERILATOR) --trace-saif --trace-underscore --MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module power_top \
	    -Mdir $(POWER_OUT)/netlist_obj -o power_sim $(CHECKS_DIR)/power.vlt $(CHECKS_BENCH) $(CHECKS_DIR)/power_top.sv \
	    $(POWER_NETLIST) $(CHECKS_CELLS) $(CHECKS_SIM_MODELS) > $(POWER_OUT)/netlist_build.log 2>&1 \
	    || { tail -20 $(POWER_OUT)/netlist_build.log; exit 1; }

power-ratio: $(POWER_OUT)/rtl_obj/rtl_sim $(POWER_OUT)/netlist_obj/power_sim
	POWER_OUT=$(POWER_OUT) FLOW_HOME=$(FLOW_HOME) $(CHECKS_DIR)/power_ratio.sh $(POWER_DB) $(POWER_NETLIST) $(POWER_OUT)/rtl_obj/rtl_sim \
	    $(POWER_OUT)/netlist_obj/power_sim

# Clock-gate and macro enables against port activity on the RTL and a netlist, and a planted BIST fault
GATE_NETLIST ?= $(CHECKS_DESIGN)/6_final.v

gate-check: $(CHECKS_CELLS) | $(CHECKS_OUT)/.exists
	$(call checks_need,$(GATE_NETLIST))
	$(CHECKS_DIR)/gate_check.sh gates rtl
	$(CHECKS_DIR)/gate_check.sh gates $(GATE_NETLIST)
	$(CHECKS_DIR)/gate_check.sh mbist-fault $(GATE_NETLIST) 5

# Global route's setup estimate at SS against the extracted route, on the route's 20 worst endpoints
ESTIMATE_GLOBAL ?= $(CHECKS_DESIGN)/5_1_global_route.odb
ESTIMATE_ROUTE ?= $(CHECKS_DESIGN)/5_route.odb
ESTIMATE_SPEF ?= $(CHECKS_DESIGN)/5_route.spef

estimate-check: | $(CHECKS_OUT)/.exists
	$(call checks_need,$(ESTIMATE_GLOBAL) $(ESTIMATE_ROUTE) $(ESTIMATE_SPEF))
	CHECKS_THREADS=$(CHECKS_THREADS) BUILD_DIR=$(CHECKS_DESIGN) $(CHECKS_DIR)/estimate_check.sh $(ESTIMATE_GLOBAL) \
	    $(ESTIMATE_ROUTE) $(ESTIMATE_SPEF)

# Bench runs outside the sign-off list, one after the other, on the RTL of design.json or on BENCH_RUNS_RTL=
BENCH_RUNS := short_lines tall_frame bist_refused
BENCH_RUNS_OUT ?= $(CHECKS_OUT)/bench_runs
BENCH_RUNS_RTL ?= $(CHECKS_RTL)

# Build again when the list of RTL files changes, not only when one of them is newer
$(BENCH_RUNS_OUT)/rtl_files: checks-force | $(CHECKS_OUT)/.exists
	@mkdir -p $(BENCH_RUNS_OUT)
	@echo "$(BENCH_RUNS_RTL)" | cmp -s - $@ || echo "$(BENCH_RUNS_RTL)" > $@

$(BENCH_RUNS_OUT)/obj/bench: $(BENCH_RUNS_OUT)/rtl_files design.json $(BENCH_RUNS_RTL) $(CHECKS_BENCH) $(CHECKS_SIM_MODELS)
	@echo "bench-runs: building the bench on $(words $(BENCH_RUNS_RTL)) RTL files, log $(BENCH_RUNS_OUT)/build.log"
	$(CHECKS_VERILATOR) --x-initial unique --x-assign unique --top-module yardang_lsc_tb -Mdir $(BENCH_RUNS_OUT)/obj -o bench \
	    $(CHECKS_BENCH) $(BENCH_RUNS_RTL) $(CHECKS_SIM_MODELS) > $(BENCH_RUNS_OUT)/build.log 2>&1 \
	    || { tail -20 $(BENCH_RUNS_OUT)/build.log; echo "FAIL bench-runs: the bench does not build"; exit 1; }

# A run passes only with a clean exit, BENCH PASS as the bench's last line, and no BENCH FAIL, error or failed assertion
bench-runs: $(BENCH_RUNS_OUT)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	    log=$(BENCH_RUNS_OUT)/$$run.log; \
	    rm -f $$log; \
	    echo "bench-runs: running $$run, log $$log"; \
	    start=$$(date +%s); \
	    $(BENCH_RUNS_OUT)/obj/bench +verilator+seed+1 +test=$$run +period_ns=0.943 > $$log 2>&1; \
	    status=$$?; \
	    if [ ! -s $$log ]; then echo "FAIL bench-runs: $$run wrote no log"; failed=$$((failed + 1)); continue; fi; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|^ERROR |%Error|Assertion failed' $$log; then \
	        echo "bench-runs: $$run BENCH PASS in $$(( $$(date +%s) - start )) s"; \
	    else \
	        grep -E '^ERROR |%Error|Assertion failed' $$log | head -5; \
	        echo "FAIL bench-runs: $$run (exit $$status, last line '$$last'), see $$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL bench-runs: $$failed of $(words $(BENCH_RUNS)) runs failed"; exit 1; fi; \
	echo "bench-runs: pass, $(BENCH_RUNS)"
