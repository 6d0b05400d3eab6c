# Yardang-LSC flow, run from the repository's root

include flow/config.mk
export BUILD_DIR := $(BUILD)
export DESIGN_JSON SDC_FILE NUM_THREADS FLOW_HOME

FLOW := flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
COMMON := $(FLOW)/common.tcl $(FLOW)/settings.tcl $(FLOW)/config.mk
TOOLS := $(shell yosys -V; openroad -version 2>/dev/null | tail -1)

.PHONY: synth floorplan scan power global_place stitch place figure figure-final ci ci-checks \
    check-floorplan signoff-ci signoff-early clean-flow FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
scan: $(BUILD)/2_2_scan.odb
power: $(BUILD)/2_3_power.odb
global_place: $(BUILD)/3_1_global_place.odb
stitch: $(BUILD)/3_2_scan_stitch.odb
place: $(BUILD)/3_place.odb

# Make the build folder, following build/ when it is a link to a cache that is not there yet
$(BUILD)/.exists:
	@if [ -L build ] && [ ! -e build ]; then mkdir -p "$$(readlink build)"; fi
	@mkdir -p $(BUILD) $(STAMPS) $(LOGS) $(BUILD)/reports
	@touch $@

# Write the hash of a stage's inputs, touching the stamp only when the content changed
define hash_inputs
	@{ sha256sum $(filter-out FORCE $(BUILD)/.exists,$^); echo "$(TOOLS) $(NUM_THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Unpack the kit's Liberty
$(BUILD)/lib/.unpacked: | $(BUILD)/.exists
	@mkdir -p $(BUILD)/lib
	for file in $(PLATFORM_LIB)/asap7sc7p5t_*_LVT_*_nldm_2*.lib* $(PLATFORM_LIB)/asap7sc7p5t_*_SLVT_*_nldm_2*.lib*; do \
	    name=$$(basename $$file .gz); \
	    case $$file in *.gz) gzip -dc $$file > $(BUILD)/lib/$$name ;; *) cp $$file $(BUILD)/lib/$$name ;; esac; \
	done
	@touch $@

# Synthesis
$(STAMPS)/synth.hash: $(DESIGN_JSON) $(RTL_FILES) $(FLOW)/synth.tcl $(FLOW)/settings.tcl FORCE | $(BUILD)/.exists
	$(hash_inputs)

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash $(BUILD)/lib/.unpacked
	@echo "synthesis: $(LOGS)/1_synth.log"
	@start=$$(date +%s); \
	TMPDIR=/tmp yosys -c $(FLOW)/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }; \
	$(call record_time,1_synth,1)
	@cat $(BUILD)/reports/synth_stat.txt

# Floorplan: outline, macros, pins and channel blockages
$(STAMPS)/floorplan.hash: $(BUILD)/1_synth.v $(SDC_INPUTS) $(FLOW)/floorplan.tcl $(FLOW)/pins.tcl $(COMMON) FORCE
	$(hash_inputs)

$(BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run_stage,floorplan,2_1_floorplan)

# Scan flops
$(STAMPS)/scan.hash: $(BUILD)/2_1_floorplan.odb $(FLOW)/scan_swap.tcl $(COMMON) FORCE
	$(hash_inputs)

$(BUILD)/2_2_scan.odb: $(STAMPS)/scan.hash
	$(call run_stage,scan_swap,2_2_scan)

# Taps, power grid and the bump feed points
$(STAMPS)/power.hash: $(BUILD)/2_2_scan.odb $(FLOW)/power.tcl $(FLOW)/bumps.py $(COMMON) FORCE
	$(hash_inputs)

$(BUILD)/2_3_power.odb: $(STAMPS)/power.hash
	$(call run_stage,power,2_3_power)
	openroad -no_init -exit -python $(FLOW)/bumps.py $@ signoff/$(DESIGN).bumps.toml

# Global placement
$(STAMPS)/global_place.hash: $(BUILD)/2_3_power.odb $(SDC_INPUTS) $(FLOW)/global_place.tcl $(FLOW)/pins.tcl $(COMMON) FORCE
	$(hash_inputs)

$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place.hash
	$(call run_stage,global_place,3_1_global_place)

# Scan chains
$(STAMPS)/stitch.hash: $(BUILD)/3_1_global_place.odb $(SDC_INPUTS) $(FLOW)/scan_stitch.tcl $(COMMON) FORCE
	$(hash_inputs)

$(BUILD)/3_2_scan_stitch.odb: $(STAMPS)/stitch.hash
	$(call run_stage,scan_stitch,3_2_scan_stitch)

# Repair, detailed placement and timing reports
$(STAMPS)/place.hash: $(BUILD)/3_2_scan_stitch.odb $(SDC_INPUTS) $(FLOW)/place.tcl $(FLOW)/report_timing.tcl $(COMMON) FORCE
	$(hash_inputs)

$(BUILD)/3_place.odb: $(STAMPS)/place.hash
	$(call run_stage,place,3_place)

# Append the wall time since the recipe set start to the build's record of stage times
STAGE_TIMES := $(BUILD)/reports/stage_times.txt
define record_time
echo "$$(date -u +%Y-%m-%dT%H:%M:%SZ) $$(uname -n) $(1) $$(( $$(date +%s) - start )) s threads=$(2)" >> $(STAGE_TIMES)
endef

# Run one OpenROAD stage with its log
define run_stage
	@echo "$(1): $(LOGS)/$(2).log"
	@start=$$(date +%s); \
	$(OPENROAD) $(FLOW)/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s"; \
	$(call record_time,$(2),$(NUM_THREADS))
	@test -f $@ && touch $@
endef

# Picture of the placed block
figure: doc/figures/placed.png

# Picture of the final block, fill left out
figure-final: doc/figures/final.png

doc/figures/final.png: $(BUILD)/6_final.def $(FLOW)/figure.py
	@mkdir -p doc/figures
	$(PYTHON_EXE) $(FLOW)/figure.py $(BUILD)/6_final.def $@ $(FLOW_HOME)

doc/figures/placed.png: $(BUILD)/3_place.odb $(FLOW)/figure.py
	@mkdir -p doc/figures
	$(PYTHON_EXE) $(FLOW)/figure.py $(BUILD)/3_place.def $@ $(FLOW_HOME)

# Checks of the placed design that CI runs
ci-checks: $(BUILD)/3_2_scan_stitch.odb
	CHECK_STAGE=3_2_scan_stitch CHECK_READ_ONLY=1 SDC_FILE=constraints/shift.sdc $(OPENROAD) $(FLOW)/ci_checks.tcl \
	    > $(LOGS)/ci_checks_shift.log 2>&1 || { tail -20 $(LOGS)/ci_checks_shift.log; exit 1; }
	@grep -E "^constraints" $(LOGS)/ci_checks_shift.log
	CHECK_STAGE=3_2_scan_stitch SDC_FILE=constraints/func.sdc $(OPENROAD) $(FLOW)/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1 || { grep -v "PSM-0039" $(LOGS)/ci_checks.log | tail -40; exit 1; }
	@grep -E "^(constraints|macros|supplies|FAIL|CI checks)" $(LOGS)/ci_checks.log

check-floorplan: $(BUILD)/3_2_scan_stitch.odb
	$(OPENROAD) -python $(FLOW)/check_floorplan.py $< > $(LOGS)/check_floorplan.log 2>&1 || { grep -E "^(FAIL|Trace|  File|[A-Za-z]*Error)" $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E "^(pass|FAIL|     |[0-9]+ failed)" $(LOGS)/check_floorplan.log | grep -v "^pass chain"

signoff-ci: | $(BUILD)/.exists
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff_ci

signoff-early: $(BUILD)/3_2_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) --early $(BUILD)/3_2_scan_stitch.odb --out build/signoff_early

# Run every CI step, even after a failure, and count them
CI_STEPS := model-test signoff-ci bench-runs stitch ci-checks signoff-early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	    else failed=$$((failed + 1)); result=FAILED; fi; \
	    echo "== $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(BUILD)
