# Bewick-CRE back end

.PHONY: scan cts global-route route final gds eco eco-cost

scan: $(FLOW_OUT)/5_1_scan.odb
cts: $(FLOW_OUT)/5_2_cts.odb
global-route: $(FLOW_OUT)/5_3_grt.odb
route: $(FLOW_OUT)/5_4_route.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds
eco: $(FLOW_OUT)/6_eco.odb $(FLOW_OUT)/6_eco.spef $(FLOW_OUT)/6_eco.gds

# Router settings
# The detailed router always gets 12 threads on cores of its own, whatever the other stages use.
# Its first pass took about 40 minutes on eight threads, so ROUTE_ITERATIONS can cut a run short.
# The router counts passes from 0, so a value of 1 runs two.
ROUTE_THREADS ?= 12
ROUTE_CPUS ?= 0-11
ROUTE_ITERATIONS ?= 20
ROUTE_OPENROAD := $(subst FLOW_THREADS=$(FLOW_THREADS),FLOW_THREADS=$(ROUTE_THREADS),$(FLOW_ENV)) \
                  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
                  taskset -c $(ROUTE_CPUS) $(FLOW_TIME) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
FINAL_FILES := $(addprefix $(FLOW_OUT)/6_final.,odb def spef)

# Scan chains and clock tree
$(FLOW_OUT)/5_1_scan.odb: $(FLOW_OUT)/4_place.odb $(FLOW_STAMPS)/scan_stitch.md5
	$(call flow_stage,scan_stitch,$@)

$(FLOW_OUT)/5_2_cts.odb: $(FLOW_OUT)/5_1_scan.odb $(FLOW_STAMPS)/clock_tree.md5
	$(call flow_stage,clock_tree,$@)

# Routing
$(FLOW_OUT)/5_3_grt.odb: $(FLOW_OUT)/5_2_cts.odb $(FLOW_STAMPS)/global_route.md5
	$(call flow_stage,global_route,$@)

$(FLOW_OUT)/5_4_route.odb: private FLOW_OPENROAD = $(ROUTE_OPENROAD)
$(FLOW_OUT)/5_4_route.odb: $(FLOW_OUT)/5_3_grt.odb $(FLOW_STAMPS)/detail_route.md5
	$(call flow_stage,detail_route,$@)

# Fill and final database
$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/5_4_route.odb $(FLOW_STAMPS)/finish.md5
	@rm -f $(FINAL_FILES)
	$(call flow_stage,finish,$@)
	$(call flow_files_written,$(FINAL_FILES))


$(FLOW_OUT)/6_final.def $(FLOW_OUT)/6_final.spef: $(FLOW_OUT)/6_final.odb
	$(flow_side_check)

# Repair what routing left
ECO_FILES := $(addprefix $(FLOW_OUT)/6_eco.,odb def spef)

$(FLOW_OUT)/6_eco.odb: private FLOW_OPENROAD = $(ROUTE_OPENROAD)
$(FLOW_OUT)/6_eco.odb: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.spef $(FLOW_STAMPS)/eco.md5
	@rm -f $(ECO_FILES) $(FLOW_OUT)/6_eco_ndr_routed.txt
	$(call flow_stage,eco,$@)
	$(call flow_files_written,$(ECO_FILES))
	@test -e $(FLOW_OUT)/6_eco_ndr_routed.txt || { echo "flow: the repair stage wrote no list of nets routed with their rule"; exit 1; }

$(FLOW_OUT)/6_eco.def $(FLOW_OUT)/6_eco.spef: $(FLOW_OUT)/6_eco.odb
	$(flow_side_check)

# Cost of a routed repair
# The stage above repairs with buffers only where hold or setup is missed. On a copy of its
# start, a hold margin of ECO_COST_MARGIN ps makes it insert hold buffers and route them, so
# the buffers spread over the die as a late hold miss would. The wires of every net are then
# compared with the start's, and a net routed again that the repair did not list fails it.
ECO_COST_MARGIN ?= 10
ECO_COST_OUT := $(FLOW_OUT)/eco_cost

eco-cost: $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.spef $(FLOW_STAMPS)/eco.md5
	@rm -rf $(ECO_COST_OUT) && mkdir -p $(ECO_COST_OUT)/logs
	@cp $(FLOW_OUT)/6_final.odb $(FLOW_OUT)/6_final.spef $(ECO_COST_OUT)/
	@echo "flow: eco with a hold margin of $(ECO_COST_MARGIN) ps -> $(ECO_COST_OUT)/6_eco.odb"
	@ECO_HOLD_MARGIN=$(ECO_COST_MARGIN) $(subst FLOW_OUT=$(FLOW_OUT),FLOW_OUT=$(ECO_COST_OUT),$(ROUTE_OPENROAD)) \
	  $(FLOW_ROOT)/flow/eco.tcl > $(ECO_COST_OUT)/logs/6_eco.log 2>&1 || { tail -30 $(ECO_COST_OUT)/logs/6_eco.log; exit 1; }
	@grep -E '^eco: |stage time' $(ECO_COST_OUT)/logs/6_eco.log
	@echo "flow: nets routed again by the repair, by the geometry of their wires"
	@set -o pipefail; python3 $(FLOW_ROOT)/scripts/net_changes.py --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	  --expected $(ECO_COST_OUT)/6_eco_routed.txt --check-held $(FLOW_OUT)/6_final.def $(ECO_COST_OUT)/6_eco.def \
	  | tee $(ECO_COST_OUT)/6_eco_changes.txt

# Stream out
# The .lyt names its LEFs relative to the DEF's folder, so it is written beside the DEF.
# The memories ship no layout and stay empty cells, as the GDS of a black box.
STREAM_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach name,fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(ASAP7_DIR)/lef/$(name).lef)
STREAM_GDS := $(foreach vt,L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_OUT)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	@mkdir -p $(FLOW_OUT)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(STREAM_LEFS) --reference-dir $(FLOW_OUT)

$(FLOW_OUT)/%.gds: $(FLOW_OUT)/%.def $(FLOW_OUT)/klayout.lyt
	@echo "flow: stream -> $@"
	@GDS_ALLOW_EMPTY='fake(ram|regfile)_.*' $(FLOW_PIN) $(FLOW_TIME) klayout -zz \
	  -rd design_name=bewick_cre -rd in_def=$< -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_OUT)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_LOGS)/$(basename $(notdir $@))_gds.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/$(basename $(notdir $@))_gds.log; rm -f $@; exit 1; }
	@grep 'stage time' $(FLOW_LOGS)/$(basename $(notdir $@))_gds.log
