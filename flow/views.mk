# Bewick-CRE hand-off views

.PHONY: views

# VIEW_STAGE names the database, the repaired one unless given
VIEW_STAGE ?= 6_eco

views: $(FLOW_OUT)/views/bewick_cre_SS.lib $(FLOW_OUT)/views/bewick_cre_FF.lib

# Write each corner in a session of its own
$(FLOW_OUT)/views/bewick_cre_%.lib: $(FLOW_OUT)/$(VIEW_STAGE).odb $(FLOW_ROOT)/flow/views.tcl \
                                    $(FLOW_ROOT)/constraints/bewick_cre_func.sdc
	@mkdir -p $(FLOW_LOGS)
	@echo "flow: views at $* -> $@"
	@VIEW_CORNER=$* VIEW_STAGE=$(VIEW_STAGE) $(FLOW_OPENROAD) $(FLOW_ROOT)/flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 \
	  || { tail -30 $(FLOW_LOGS)/views_$*.log; exit 1; }
