# Bewick-CRE implementation flow

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Run settings
FLOW_BUILD ?= build/flow
FLOW_RTL_DIR ?= $(FLOW_ROOT)/rtl
FLOW_THREADS ?= 4
FLOW_CPUS ?= 0-3
FLOW_HOME ?= /opt/orfs/flow

FLOW_OUT := $(abspath $(FLOW_BUILD))
FLOW_LOGS := $(FLOW_OUT)/logs
FLOW_PIN := taskset -c $(FLOW_CPUS)
FLOW_TIME := env time -f 'stage time: %e s, peak memory: %M KB'

# Timing views at SS
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
FLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach group,$(FLOW_LIB_GROUPS),\
               $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
             $(foreach name,fakeregfile_64x64 fakeram_256x128 fakeram_256x64,$(ASAP7_DIR)/lib/NLDM/$(name).lib)

# Synthesis through ORFS
# DFFHQx4 has no scan twin, so it joins the platform's list here, where it can't be overwritten.
ORFS_WORK := $(FLOW_OUT)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/bewick_cre/base
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_MAKE := $(FLOW_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               FLOW_HOME=$(FLOW_HOME) \
               DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
               WORK_HOME=$(ORFS_WORK) \
               RTL_DIR=$(abspath $(FLOW_RTL_DIR)) \
               NUM_CORES=$(FLOW_THREADS) \
               DONT_USE_CELLS='$(ORFS_DONT_USE)'

# OpenROAD stages
FLOW_ENV := FLOW_OUT=$(FLOW_OUT) \
            FLOW_HOME=$(FLOW_HOME) \
            FLOW_ROOT=$(FLOW_ROOT) \
            FLOW_THREADS=$(FLOW_THREADS) \
            FLOW_SDC=$(FLOW_ROOT)/constraints/bewick_cre_func.sdc \
            FLOW_LIBS='$(FLOW_LIBS)'
FLOW_OPENROAD := $(FLOW_ENV) $(FLOW_PIN) $(FLOW_TIME) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Run one OpenROAD stage, keeping its log
define flow_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: $(1) -> $(2)"
	@$(FLOW_OPENROAD) $(FLOW_ROOT)/flow/$(1).tcl > $(FLOW_LOGS)/$(basename $(notdir $(2))).log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/$(basename $(notdir $(2))).log; exit 1; }
	@grep 'stage time' $(FLOW_LOGS)/$(basename $(notdir $(2))).log
endef

# Files that a stage writes beside its database
# Each gets a rule that only checks it, rather than a grouped target, because make -n drops
# the new date of grouped targets and would hide the GDS and picture made from them. They are
# dated together, because the repair stage copies the final SPEF with its old date.
define flow_files_written
	@for file in $(1); do test -s $$file || { echo "flow: $$file was not written"; exit 1; }; done
	@touch $(1)
endef
flow_side_check = @test -s $@ -a ! $@ -ot $< \
                    || { echo "flow: $@ is missing or older than $<, so remove $(notdir $<) to run its stage again"; exit 1; }

.PHONY: endpoint-classes setup-room synth floorplan pdn place flow-check flow-check-fault cts-gate-fault flow-image route-image route-markers route-reload feed-points flow-clean \
        flow-adopt FORCE

synth: $(FLOW_OUT)/1_synth.odb
floorplan: $(FLOW_OUT)/2_scan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
place: $(FLOW_OUT)/4_place.odb

# Stage sources by content
# Each stage depends on a stamp of its sources' checksums, which is rewritten only when they
# change, so a checkout with fresh dates reruns nothing. The stamp is written as make expands
# the recipe, and the + has make do that under -n and -q too and then read its date again.
FLOW_STAMPS := $(FLOW_OUT)/stamps
content_stamp = $(shell $(FLOW_ROOT)/scripts/content_stamp.sh $(STAMP_ADOPT) $@ $(FLOW_ROOT) \
                  $(abspath $(filter-out FORCE,$^)) >&2)$(if $(filter 0,$(.SHELLSTATUS)),,\
                  $(error stamp: the sources of $@ could not be checked))
flow_stamps = $(patsubst %,$(FLOW_STAMPS)/%.md5,$(1))

FORCE:

$(FLOW_STAMPS)/%.md5: FORCE
	+$(content_stamp)

# Sources of each stage
# The functional constraints source the sign-off command's helper, which counts as one of them.
FLOW_COMMON := $(FLOW_ROOT)/flow/common.tcl
FLOW_SDC_FILES := $(FLOW_ROOT)/constraints/bewick_cre_func.sdc /opt/signoff/sdc.tcl
FLOW_TCL_STAGES := floorplan scan_replace tapcell pdn global_place repair_design detail_place \
                   scan_stitch clock_tree global_route detail_route finish eco views
FLOW_TIMED_STAGES := global_place repair_design detail_place scan_stitch clock_tree global_route \
                     finish eco views

$(FLOW_STAMPS)/synth.md5: $(sort $(wildcard $(FLOW_RTL_DIR)/*.sv)) $(FLOW_ROOT)/flow/config.mk $(FLOW_SDC_FILES)
$(call flow_stamps,$(FLOW_TCL_STAGES)): $(FLOW_STAMPS)/%.md5: $(FLOW_ROOT)/flow/%.tcl $(FLOW_COMMON)
$(call flow_stamps,$(FLOW_TIMED_STAGES)): $(FLOW_SDC_FILES)
$(call flow_stamps,eco): $(FLOW_ROOT)/flow/eco_common.tcl $(FLOW_ROOT)/flow/eco_route.py \
                                $(FLOW_ROOT)/flow/corner_check.py
$(call flow_stamps,repair_design): $(FLOW_ROOT)/flow/spares.tcl
$(FLOW_STAMPS)/write_def.md5: $(FLOW_ROOT)/scripts/write_def.tcl
$(FLOW_STAMPS)/layout_image.md5: $(FLOW_ROOT)/scripts/layout_image.py

# Take a build folder from before the stamps as made from the current sources
# Missing stamps are dated 1970, so nothing reruns. Use it once, on a folder known to match.
flow-adopt: STAMP_ADOPT := --adopt
flow-adopt: $(call flow_stamps,synth $(FLOW_TCL_STAGES) write_def layout_image)

# Synthesis
# ORFS's own results go first, because its make goes by dates and would keep them after a
# change to flow/config.mk alone.
$(FLOW_OUT)/1_synth.odb: $(FLOW_STAMPS)/synth.md5
	@mkdir -p $(FLOW_LOGS) $(ORFS_WORK)
	@echo "flow: ORFS synthesis -> $@"
	@cd $(FLOW_RTL_DIR) && md5sum *.sv > $(FLOW_OUT)/1_synth_rtl.md5
	@cd $(ORFS_WORK) && { $(ORFS_MAKE) clean_synth && $(FLOW_TIME) $(ORFS_MAKE) synth; } > $(FLOW_LOGS)/1_synth.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/1_synth.log; exit 1; }
	@grep 'stage time' $(FLOW_LOGS)/1_synth.log
	@cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_OUT)/1_synth.v
	@cp $(ORFS_WORK)/reports/asap7/bewick_cre/base/synth_stat.txt $(FLOW_OUT)/1_synth_stat.txt
	@cp $(ORFS_RESULTS)/1_synth.odb $@

# Each stage reads the database before it
$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/1_synth.odb $(FLOW_STAMPS)/floorplan.md5
	$(call flow_stage,floorplan,$@)

$(FLOW_OUT)/2_scan.odb: $(FLOW_OUT)/2_floorplan.odb $(FLOW_STAMPS)/scan_replace.md5
	$(call flow_stage,scan_replace,$@)

$(FLOW_OUT)/3_tap.odb: $(FLOW_OUT)/2_scan.odb $(FLOW_STAMPS)/tapcell.md5
	$(call flow_stage,tapcell,$@)

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/3_tap.odb $(FLOW_STAMPS)/pdn.md5
	$(call flow_stage,pdn,$@)

$(FLOW_OUT)/4_global.odb: $(FLOW_OUT)/3_pdn.odb $(FLOW_STAMPS)/global_place.md5
	$(call flow_stage,global_place,$@)

$(FLOW_OUT)/4_repair.odb: $(FLOW_OUT)/4_global.odb $(FLOW_STAMPS)/repair_design.md5
	$(call flow_stage,repair_design,$@)

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/4_repair.odb $(FLOW_STAMPS)/detail_place.md5
	$(call flow_stage,detail_place,$@)

# Floorplan and scan check
FLOW_CHECK := $(FLOW_ENV) $(FLOW_PIN) openroad -no_init -no_splash -exit -threads 1 $(FLOW_ROOT)/scripts/check_floorplan.tcl

# Check the stitched database once the flow stitches chains.
FLOW_CHECK_DB := $(if $(wildcard $(FLOW_ROOT)/flow/scan_stitch.tcl),$(FLOW_OUT)/5_1_scan.odb,$(FLOW_OUT)/4_place.odb)

flow-check: $(FLOW_CHECK_DB)
	@FLOW_START_DB=$(FLOW_OUT)/2_scan.odb FLOW_PLACED_DB=$(FLOW_CHECK_DB) $(FLOW_CHECK)

# Rotate one bank, and take the write guard's first stage off its scan multiplexer, each in a
# copy of the checked database, which the check must refuse
FLOW_CHECK_SCAN_SAYS := is a DFFASRHQNx1_ASAP7_75t_L, not a scan flop

flow-check-fault: $(FLOW_CHECK_DB)
	@FLOW_FAULT_FROM=$(FLOW_CHECK_DB) $(FLOW_ENV) $(FLOW_PIN) openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/rotate_macro.tcl
	@! FLOW_START_DB=$(FLOW_OUT)/2_scan.odb FLOW_PLACED_DB=$(FLOW_OUT)/check_fault.odb $(FLOW_CHECK)
	@FLOW_FAULT_FROM=$(FLOW_CHECK_DB) $(FLOW_ENV) $(FLOW_PIN) openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/bypass_scan_mux.tcl
	@if FLOW_START_DB=$(FLOW_OUT)/2_scan.odb FLOW_PLACED_DB=$(FLOW_OUT)/check_fault_scan.odb $(FLOW_CHECK) \
	    > $(FLOW_OUT)/check_fault_scan.log 2>&1; then \
	  cat $(FLOW_OUT)/check_fault_scan.log; echo "flow: FAIL: the check passed a guard flop without its scan multiplexer"; exit 1; fi
	@grep -q '$(FLOW_CHECK_SCAN_SAYS)' $(FLOW_OUT)/check_fault_scan.log \
	  || { cat $(FLOW_OUT)/check_fault_scan.log; echo "flow: FAIL: the check failed for another reason"; exit 1; }
	@grep 'FAIL' $(FLOW_OUT)/check_fault_scan.log
	@echo "flow: the check failed as expected ($(FLOW_CHECK_SCAN_SAYS))"

# Remove one memory clock gate in a copy of the placed database, which the clock tree stage
# must refuse before it builds anything
CTS_FAULT_OUT := $(FLOW_OUT)/cts_fault
CTS_FAULT_SAYS := 17 memory clock gates found, 18 expected

cts-gate-fault: $(FLOW_OUT)/4_place.odb
	@rm -rf $(CTS_FAULT_OUT) && mkdir -p $(CTS_FAULT_OUT)
	@echo "flow: clock tree stage on a database with one memory clock gate removed must fail"
	@FLOW_FAULT_FROM=$< $(subst FLOW_OUT=$(FLOW_OUT),FLOW_OUT=$(CTS_FAULT_OUT),$(FLOW_ENV)) $(FLOW_PIN) \
	  openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/drop_memory_gate.tcl > $(CTS_FAULT_OUT)/drop.log 2>&1 \
	  || { tail -20 $(CTS_FAULT_OUT)/drop.log; exit 1; }
	@grep '^fault:' $(CTS_FAULT_OUT)/drop.log
	@if $(subst FLOW_OUT=$(FLOW_OUT),FLOW_OUT=$(CTS_FAULT_OUT),$(FLOW_ENV)) $(FLOW_PIN) \
	    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_ROOT)/flow/clock_tree.tcl \
	    > $(CTS_FAULT_OUT)/clock_tree.log 2>&1; then \
	  echo "flow: FAIL: the clock tree stage ran on a database with a memory clock gate missing"; exit 1; fi
	@grep -q '$(CTS_FAULT_SAYS)' $(CTS_FAULT_OUT)/clock_tree.log \
	  || { tail -20 $(CTS_FAULT_OUT)/clock_tree.log; echo "flow: FAIL: the clock tree stage failed for another reason"; exit 1; }
	@grep '^cts:\|Error' $(CTS_FAULT_OUT)/clock_tree.log
	@echo "flow: the clock tree stage failed as expected ($(CTS_FAULT_SAYS))"

# Layout pictures
# The finish and repair stages write their own DEF.
$(FLOW_OUT)/4_place.def $(FLOW_OUT)/5_3_grt.def: $(FLOW_OUT)/%.def: $(FLOW_OUT)/%.odb $(FLOW_STAMPS)/write_def.md5
	DEF_STAGE=$* $(FLOW_ENV) $(FLOW_PIN) openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/write_def.tcl

# The 18 memory clock gates, the spare islands (by their tie cells) and the ID cells are ringed.
LAYOUT_MARK ?= u_(bank|master)\.u_[a-z]+_gate\.u_icg$$
LAYOUT_MARK_LABEL ?= memory clock gate
LAYOUT_MARK_2 ?= ^spare_[0-9]+_tie$$
LAYOUT_MARK_2_LABEL ?= spare island
LAYOUT_MARK_3 ?= ^u_apb\.gen_id
LAYOUT_MARK_3_LABEL ?= ID cell

$(FLOW_OUT)/%.png: $(FLOW_OUT)/%.def $(FLOW_STAMPS)/layout_image.md5
	LAYOUT_MARK='$(LAYOUT_MARK)' LAYOUT_MARK_LABEL='$(LAYOUT_MARK_LABEL)' LAYOUT_MARK_2='$(LAYOUT_MARK_2)' \
	  LAYOUT_MARK_2_LABEL='$(LAYOUT_MARK_2_LABEL)' LAYOUT_MARK_3='$(LAYOUT_MARK_3)' LAYOUT_MARK_3_LABEL='$(LAYOUT_MARK_3_LABEL)' $(FLOW_PIN) $(or $(PYTHON_EXE),python3) $(FLOW_ROOT)/scripts/layout_image.py $< $@

flow-image: $(FLOW_OUT)/4_place.png

# Feed points of the supply nets, for the [power] table of the sign-off configuration
feed-points: $(FLOW_OUT)/3_pdn.odb
	@FEED_DB=$< $(FLOW_PIN) openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/feed_points.tcl | grep '^sources'
route-image: $(FLOW_OUT)/6_eco.png

# Markers of the router's first pass by rule, layer and place
route-markers: $(FLOW_OUT)/6_final.def
	$(FLOW_PIN) $(or $(PYTHON_EXE),python3) $(FLOW_ROOT)/scripts/route_markers.py \
	  $(FLOW_OUT)/reports/5_4_route_drc.rpt-0.rpt $< $(FLOW_OUT)/5_4_route_pass0.png

flow-clean:
	rm -rf $(FLOW_OUT)

# The router's first pass on the repaired database, unchanged, and its markers by rule and by
# distance to the worker tiles' edges
RELOAD_OUT := $(FLOW_OUT)/route_reload
route-reload: $(FLOW_OUT)/6_eco.odb
	@mkdir -p $(RELOAD_OUT)
	@echo "flow: router pass on $< -> $(RELOAD_OUT)"
	@RELOAD_DB=$< RELOAD_REPORT=$(RELOAD_OUT)/markers.rpt $(ROUTE_OPENROAD) $(FLOW_ROOT)/scripts/route_reload.tcl \
	  > $(RELOAD_OUT)/route_reload.log 2>&1 || { tail -30 $(RELOAD_OUT)/route_reload.log; exit 1; }
	@grep -E '^reload:|Number of violations|stage time' $(RELOAD_OUT)/route_reload.log
	@python3 $(FLOW_ROOT)/scripts/marker_tiles.py $(RELOAD_OUT)/markers.rpt \
	  --gcell $$(sed -n 's/^reload: GCell pitch \([0-9.]*\) um/\1/p' $(RELOAD_OUT)/route_reload.log) \
	  | tee $(RELOAD_OUT)/markers_by_tile.txt

# Failing setup endpoints at SS by start unit, end unit and path class
# CLASS_STAGE names the database: 4_place and 5_2_cts are timed on placement wires, 5_3_grt on
# the global routes, and 6_eco and 6_final on their extracted SPEF. CLASS_BELOW is the slack
# threshold in ps.
CLASS_STAGE ?= 4_place
CLASS_BELOW ?= 0
class_parasitics = $(if $(filter 4_% 5_1_% 5_2_%,$(1)),placement,$(if $(filter 5_3_%,$(1)),global_routing,$(FLOW_OUT)/$(1).spef))

endpoint-classes: $(FLOW_OUT)/$(CLASS_STAGE).odb
	@CLASS_DB=$< CLASS_PARASITICS=$(call class_parasitics,$(CLASS_STAGE)) CLASS_BELOW=$(CLASS_BELOW) \
	  CLASS_OUT=$(FLOW_OUT)/reports/$(CLASS_STAGE)_classes.rpt $(FLOW_ENV) $(FLOW_PIN) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_ROOT)/scripts/endpoint_classes.tcl \
	  > $(FLOW_LOGS)/$(CLASS_STAGE)_classes.log 2>&1 || { tail -20 $(FLOW_LOGS)/$(CLASS_STAGE)_classes.log; exit 1; }
	@grep '^endpoint classes' $(FLOW_LOGS)/$(CLASS_STAGE)_classes.log
	@cat $(FLOW_OUT)/reports/$(CLASS_STAGE)_classes.rpt

# Endpoints with room for a spliced spare gate, by capturing unit
# Every setup endpoint at SS is listed, and those with at least 60 ps are counted.
ROOM_STAGE ?= 6_eco

setup-room: $(FLOW_OUT)/$(ROOM_STAGE).odb
	@CLASS_DB=$< CLASS_PARASITICS=$(call class_parasitics,$(ROOM_STAGE)) CLASS_BELOW=1e9 \
	  CLASS_OUT=$(FLOW_OUT)/reports/$(ROOM_STAGE)_room.rpt $(FLOW_ENV) $(FLOW_PIN) \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_ROOT)/scripts/endpoint_classes.tcl \
	  > $(FLOW_LOGS)/$(ROOM_STAGE)_room.log 2>&1 || { tail -20 $(FLOW_LOGS)/$(ROOM_STAGE)_room.log; exit 1; }
	@python3 $(FLOW_ROOT)/scripts/setup_room.py $(FLOW_OUT)/reports/$(ROOM_STAGE)_room.tsv \
	  | tee $(FLOW_OUT)/reports/$(ROOM_STAGE)_room.txt
