# Bewick-CRE hand-off views

.PHONY: views

# VIEW_STAGE names the database, the repaired one unless given
VIEW_STAGE ?= 6_eco
VIEW_DIR := $(FLOW_OUT)/views
VIEW_CORNERS := SS FF
view_files = $(VIEW_DIR)/bewick_cre_$(1).lib $(VIEW_DIR)/bewick_cre_$(1).spef

# The SS sessions also write the views that have no corner
VIEW_SHARED := $(addprefix $(VIEW_DIR)/bewick_cre.,lef v sdc)
VIEW_SHIFT_SDC := $(VIEW_DIR)/bewick_cre_shift.sdc
view_session = $(call view_files,$(1)) $(if $(filter SS,$(1)),$(VIEW_SHARED))
shift_session = $(VIEW_DIR)/bewick_cre_shift_$(1).lib $(if $(filter SS,$(1)),$(VIEW_SHIFT_SDC))

VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/bewick_cre_$(corner).lib)
VIEW_SHIFT_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/bewick_cre_shift_$(corner).lib)

views: $(foreach corner,$(VIEW_CORNERS),$(call view_files,$(corner))) $(VIEW_SHARED) \
       $(VIEW_SHIFT_MODELS) $(VIEW_SHIFT_SDC)

# Sources of the shift views
# They also take the copy of the kit's clock gates that scripts/clock_gate_liberty.py writes.
$(FLOW_STAMPS)/views_shift.md5: $(FLOW_ROOT)/flow/views.tcl $(FLOW_COMMON) \
                                $(FLOW_ROOT)/constraints/bewick_cre_shift.sdc /opt/signoff/sdc.tcl \
                                $(FLOW_ROOT)/scripts/clock_gate_liberty.py

# Write each corner and mode in a session of its own
$(VIEW_MODELS): $(VIEW_DIR)/bewick_cre_%.lib: $(FLOW_OUT)/$(VIEW_STAGE).odb $(FLOW_STAMPS)/views.md5
	@mkdir -p $(FLOW_LOGS)
	@rm -f $(call view_session,$*)
	@echo "flow: views at $* -> $@"
	@VIEW_CORNER=$* VIEW_STAGE=$(VIEW_STAGE) $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/views_$*.log; exit 1; }
	$(call flow_files_written,$(call view_session,$*))

$(VIEW_SHIFT_MODELS): $(VIEW_DIR)/bewick_cre_shift_%.lib: $(FLOW_OUT)/$(VIEW_STAGE).odb $(FLOW_STAMPS)/views_shift.md5
	@mkdir -p $(FLOW_LOGS)
	@rm -f $(call shift_session,$*)
	@echo "flow: shift views at $* -> $@"
	@VIEW_MODE=shift VIEW_CORNER=$* VIEW_STAGE=$(VIEW_STAGE) $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/views.tcl \
	  > $(FLOW_LOGS)/views_shift_$*.log 2>&1 || { tail -30 $(FLOW_LOGS)/views_shift_$*.log; exit 1; }
	$(call flow_files_written,$(call shift_session,$*))

$(VIEW_DIR)/bewick_cre_%.spef: $(VIEW_DIR)/bewick_cre_%.lib
	$(flow_side_check)

$(VIEW_SHARED): $(VIEW_DIR)/bewick_cre_SS.lib
	$(flow_side_check)

$(VIEW_SHIFT_SDC): $(VIEW_DIR)/bewick_cre_shift_SS.lib
	$(flow_side_check)
