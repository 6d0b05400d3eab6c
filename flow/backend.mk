# Clock tree, routing, final views and GDS, run after flow/Makefile's placement

ROUTE_THREADS ?= 10
BACKEND := $(FLOW)/corners.tcl $(COMMON)
MODE_REPORT := $(FLOW)/report_mode.tcl constraints/func.sdc constraints/shift.sdc
HANDOFF := $(BUILD)/handoff
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: cts global_route route eco final gds handoff backend

cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_2_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
handoff: $(HANDOFF)/.written handoff-power
backend: gds handoff

# Time a stage in each sign-off mode, each from its own constraints in a session of its own
define report_modes
	@for mode in func shift; do \
	    REPORT_STAGE=$(1) REPORT_MODE=$$mode $(OPENROAD) $(FLOW)/report_mode.tcl > $(LOGS)/$(1)_$$mode.log 2>&1 \
	        || { tail -20 $(LOGS)/$(1)_$$mode.log; exit 1; }; \
	    cat $(BUILD)/reports/$(1)_$${mode}_summary.txt; \
	done
endef

# Clock tree and post-tree repair
$(STAMPS)/cts.hash: $(BUILD)/3_place.odb $(SDC_INPUTS) $(FLOW)/cts.tcl $(FLOW)/clock_report.tcl $(MODE_REPORT) $(BACKEND) FORCE
	$(hash_inputs)

$(BUILD)/4_cts.odb: $(STAMPS)/cts.hash
	$(call run_stage,cts,4_cts)
	$(call report_modes,4_cts)

# Global routing and repair on the global routes
$(STAMPS)/global_route.hash: $(BUILD)/4_cts.odb $(SDC_INPUTS) $(FLOW)/global_route.tcl $(MODE_REPORT) $(BACKEND) FORCE
	$(hash_inputs)

$(BUILD)/5_1_global_route.odb: $(STAMPS)/global_route.hash
	$(call run_stage,global_route,5_1_global_route)
	$(call report_modes,5_1_global_route)

# Fill, then detailed routing
$(STAMPS)/route.hash: $(BUILD)/5_1_global_route.odb $(SDC_INPUTS) $(FLOW)/detail_route.tcl $(BACKEND) FORCE
	$(hash_inputs)

$(BUILD)/5_route.odb: $(STAMPS)/route.hash
	@echo "detail_route: $(LOGS)/5_route.log"
	@start=$$(date +%s); \
	NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) $(FLOW)/detail_route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -30 $(LOGS)/5_route.log; exit 1; }; \
	echo "detail_route took $$(( $$(date +%s) - start )) s"
	@test -f $@ && touch $@

# Timing ECO on the routed database: extract in one session, then repair and route the touched nets in another
$(STAMPS)/eco.hash: $(BUILD)/5_route.odb $(SDC_INPUTS) $(FLOW)/eco.tcl $(BACKEND) FORCE
	$(hash_inputs)

$(BUILD)/5_2_eco.odb: $(STAMPS)/eco.hash
	@echo "eco: $(LOGS)/5_2_eco_extract.log $(LOGS)/5_2_eco.log"
	@start=$$(date +%s); \
	ECO_STEP=extract $(OPENROAD) $(FLOW)/eco.tcl > $(LOGS)/5_2_eco_extract.log 2>&1 || { tail -30 $(LOGS)/5_2_eco_extract.log; exit 1; }; \
	ECO_STEP=repair NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD) $(FLOW)/eco.tcl > $(LOGS)/5_2_eco.log 2>&1 || { tail -30 $(LOGS)/5_2_eco.log; exit 1; }; \
	echo "eco took $$(( $$(date +%s) - start )) s"
	@test -f $@ && touch $@

# Final database, DEF, netlist, parasitics and timing, from the detailed route. The timing ECO reroutes the whole
# block and read 22 ps worse at SS than the route that it started from (run E5), so it is taken only on request
# (FINAL_SOURCE=5_2_eco)
FINAL_SOURCE ?= 5_route
export FINAL_SOURCE
$(STAMPS)/final.hash: $(BUILD)/$(FINAL_SOURCE).odb $(SDC_INPUTS) $(FLOW)/final.tcl $(FLOW)/clock_report.tcl $(BACKEND) FORCE
	$(hash_inputs)

$(BUILD)/6_final.odb: $(STAMPS)/final.hash
	$(call run_stage,final,6_final)
	$(call report_modes,6_final)

# Stream the GDS with the kit's layer map, cells kept as instances of the kit's own GDS
$(BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt | $(BUILD)/.exists
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	    --reference-dir $(BUILD) --map-files

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/klayout.lyt
	@echo "gds: $(LOGS)/6_gds.log"
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd seal_file="" -rd out_file=$(BUILD)/6_final.part.gds -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	@mv $(BUILD)/6_final.part.gds $@
	@grep -E "ERROR|All LEF cells|orphan" $(LOGS)/6_gds.log

include $(FLOW)/handoff_views.mk
