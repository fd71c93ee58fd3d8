# Bewick-CRE back end

.PHONY: scan cts global-route route final gds eco

scan: $(FLOW_OUT)/5_1_scan.odb
cts: $(FLOW_OUT)/5_2_cts.odb
global-route: $(FLOW_OUT)/5_3_grt.odb
route: $(FLOW_OUT)/5_4_route.odb
final: $(FLOW_OUT)/6_final.odb
gds: $(FLOW_OUT)/6_final.gds
eco: $(FLOW_OUT)/6_eco.odb $(FLOW_OUT)/6_eco.spef $(FLOW_OUT)/6_eco.gds

# Scan chains, clock tree and timing repair
$(FLOW_OUT)/5_1_scan.odb: $(FLOW_OUT)/4_place.odb $(FLOW_STAMPS)/scan_stitch.md5
	$(call flow_stage,scan_stitch,$@)

$(FLOW_OUT)/5_2_cts.odb: $(FLOW_OUT)/5_1_scan.odb $(FLOW_STAMPS)/clock_tree.md5
	$(call flow_stage,clock_tree,$@)

# Routing
# The detailed router always gets 12 threads on cores of its own, whatever the other stages use.
# Its first pass took about 40 minutes on eight threads, so ROUTE_ITERATIONS can cut a run short.
# The router counts passes from 0, so a value of 1 runs two.
ROUTE_THREADS ?= 12
ROUTE_CPUS ?= 0-11
ROUTE_ITERATIONS ?= 20
ROUTE_OPENROAD := $(subst FLOW_THREADS=$(FLOW_THREADS),FLOW_THREADS=$(ROUTE_THREADS),$(FLOW_ENV)) \
                  ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) \
                  taskset -c $(ROUTE_CPUS) $(FLOW_TIME) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

$(FLOW_OUT)/5_3_grt.odb: $(FLOW_OUT)/5_2_cts.odb $(FLOW_STAMPS)/global_route.md5
	$(call flow_stage,global_route,$@)

$(FLOW_OUT)/5_4_route.odb: private FLOW_OPENROAD = $(ROUTE_OPENROAD)
$(FLOW_OUT)/5_4_route.odb: $(FLOW_OUT)/5_3_grt.odb $(FLOW_STAMPS)/detail_route.md5
	$(call flow_stage,detail_route,$@)

# Fill and final database
FINAL_FILES := $(addprefix $(FLOW_OUT)/6_final.,odb def spef)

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
	@rm -f $(ECO_FILES)
	$(call flow_stage,eco,$@)
	$(call flow_files_written,$(ECO_FILES))

$(FLOW_OUT)/6_eco.def $(FLOW_OUT)/6_eco.spef: $(FLOW_OUT)/6_eco.odb
	$(flow_side_check)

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
