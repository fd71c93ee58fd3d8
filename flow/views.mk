# Bewick-CRE hand-off views

.PHONY: views

# VIEW_STAGE names the database, the repaired one unless given
VIEW_STAGE ?= 6_eco
VIEW_DIR := $(FLOW_OUT)/views
view_files = $(VIEW_DIR)/bewick_cre_$(1).lib $(VIEW_DIR)/bewick_cre_$(1).spef

# The SS session also writes the views that have no corner
VIEW_SHARED := $(addprefix $(VIEW_DIR)/bewick_cre.,lef v sdc)
view_session = $(call view_files,$(1)) $(if $(filter SS,$(1)),$(VIEW_SHARED))

views: $(call view_files,SS) $(call view_files,FF) $(VIEW_SHARED)

# Write each corner in a session of its own
$(VIEW_DIR)/bewick_cre_%.lib: $(FLOW_OUT)/$(VIEW_STAGE).odb $(FLOW_STAMPS)/views.md5
	@mkdir -p $(FLOW_LOGS)
	@rm -f $(call view_session,$*)
	@echo "flow: views at $* -> $@"
	@VIEW_CORNER=$* VIEW_STAGE=$(VIEW_STAGE) $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/views_$*.log; exit 1; }
	$(call flow_files_written,$(call view_session,$*))

$(VIEW_DIR)/bewick_cre_%.spef: $(VIEW_DIR)/bewick_cre_%.lib
	$(flow_side_check)

$(VIEW_SHARED): $(VIEW_DIR)/bewick_cre_SS.lib
	$(flow_side_check)
