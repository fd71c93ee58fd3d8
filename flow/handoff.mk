# Bewick-CRE hand-off to chip integration

.PHONY: handoff handoff-liberty handoff-check handoff-check-fault

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_OUT := $(abspath $(HANDOFF_DIR))

# Gather the views of the final database and write the manifest
# The folder is emptied and gathered again on every call, so the manifest names the checkout
# as it is now.
HANDOFF_SOURCES := $(FLOW_OUT)/$(VIEW_STAGE).gds $(VIEW_MODELS) $(VIEW_SHIFT_MODELS) $(VIEW_SHIFT_SDC)

handoff: $(HANDOFF_SOURCES)
	@echo "handoff: $(VIEW_STAGE) views -> $(HANDOFF_OUT)"
	@$(FLOW_PIN) python3 $(FLOW_ROOT)/scripts/handoff_manifest.py --flow $(FLOW_OUT) --stage $(VIEW_STAGE) \
	  --root $(FLOW_ROOT) --out $(HANDOFF_OUT)

# Read the views as a top level does
# One session for each mode and corner, with the layout and the port budgets checked at SS.
# Two more sessions time the netlist under each mode's constraints.
HANDOFF_CHECK_OUT = $(abspath $(CHECK_OUT))/handoff
HANDOFF_BUDGETS = $(HANDOFF_CHECK_OUT)/budgets.tcl
HANDOFF_LIBERTY = $(HANDOFF_CHECK_OUT)/liberty
HANDOFF_CHECK = HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_PINS=$(FLOW_ROOT)/doc/integration.rst \
                HANDOFF_DEF=$(FLOW_OUT)/$(VIEW_STAGE).def HANDOFF_BUDGETS=$(HANDOFF_BUDGETS) \
                HANDOFF_WORK=$(HANDOFF_CHECK_OUT) FLOW_HOME=$(FLOW_HOME) \
                $(CHECK_PIN) timeout 900 openroad -no_init -no_splash -exit -threads 1 \
                $(FLOW_ROOT)/scripts/handoff_check.tcl
HANDOFF_SDC_CHECK = HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) FLOW_HOME=$(FLOW_HOME) \
                    $(CHECK_PIN) timeout 900 openroad -no_init -no_splash -exit -threads 1 \
                    $(FLOW_ROOT)/scripts/handoff_sdc.tcl

$(HANDOFF_BUDGETS): $(FLOW_ROOT)/signoff/bewick_cre.toml $(FLOW_ROOT)/signoff/bewick_cre.limits.toml \
                    $(FLOW_ROOT)/scripts/handoff_limits.py
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@cd $(FLOW_ROOT) && python3 scripts/handoff_limits.py signoff/bewick_cre.toml $@

# Derive the clock gates for shift timing from the kit, as a top level does
HANDOFF_KIT_SEQ = $(foreach vt,LVT SLVT,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_2*.lib*))

handoff-liberty:
	@mkdir -p $(HANDOFF_LIBERTY)
	@test -n "$(HANDOFF_KIT_SEQ)" || { echo "handoff: no SEQ Liberty at SS in $(ASAP7_DIR)/lib/NLDM"; exit 1; }
	@for lib in $(HANDOFF_KIT_SEQ); do \
	  name=$$(basename $$lib); \
	  python3 $(FLOW_ROOT)/scripts/clock_gate_liberty.py $$lib $(HANDOFF_LIBERTY)/$${name%.gz} || exit 1; \
	done

handoff-check: handoff handoff-liberty $(HANDOFF_BUDGETS) $(FLOW_OUT)/$(VIEW_STAGE).def
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@failed=""; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    echo "handoff: check the $$mode views at $$corner"; \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(HANDOFF_CHECK) > $(HANDOFF_CHECK_OUT)/views_$${mode}_$$corner.txt 2>&1; \
	    status=$$?; \
	    grep -v '^\[INFO' $(HANDOFF_CHECK_OUT)/views_$${mode}_$$corner.txt; \
	    if [ $$status -ne 0 ]; then failed="$$failed $$mode-$$corner-views"; fi; \
	  done; \
	done; \
	for mode in func shift; do \
	  echo "handoff: check the $$mode constraints on the netlist"; \
	  HANDOFF_MODE=$$mode $(HANDOFF_SDC_CHECK) > $(HANDOFF_CHECK_OUT)/constraints_$$mode.txt 2>&1; \
	  status=$$?; \
	  grep -v '^\[INFO\|^\[WARNING ORD-2011' $(HANDOFF_CHECK_OUT)/constraints_$$mode.txt; \
	  if [ $$status -ne 0 ]; then failed="$$failed $$mode-constraints"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL in$$failed"; exit 1; fi; \
	echo "handoff-check: pass in all six sessions"

# Check a bad input, which must fail for the stated reason
define handoff_fault
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@echo "handoff: $(1) on a bad input must fail"
	@$(2) > $(HANDOFF_CHECK_OUT)/$(1)_fault.txt 2>&1; status=$$?; grep -v '^\[INFO' $(HANDOFF_CHECK_OUT)/$(1)_fault.txt; \
	  if [ $$status -eq 0 ]; then echo "handoff: FAIL: $(1) passed a bad input"; exit 1; fi; \
	  if ! grep -q '$(3)' $(HANDOFF_CHECK_OUT)/$(1)_fault.txt; then echo "handoff: FAIL: $(1) failed for another reason"; exit 1; fi; \
	  echo "handoff: $(1) failed as expected ($(3))" | tee -a $(HANDOFF_CHECK_OUT)/$(1)_fault.txt
endef

# Move rate_valid 1 um in from the east edge in a copy of the LEF, name a register that the
# netlist lacks in a copy of the functional constraints, shorten the clock tree paths by 30% in
# a copy of the SS model, take the arc of apb_pslverr out of a copy of the SS shift model, and
# time shift mode with the kit's clock gates unchanged
HANDOFF_FAULT_DIR = $(HANDOFF_CHECK_OUT)/fault
HANDOFF_MODEL_FAULT_DIR = $(HANDOFF_CHECK_OUT)/fault_model
HANDOFF_SHIFT_FAULT_DIR = $(HANDOFF_CHECK_OUT)/fault_shift_model
HANDOFF_GATE_FAULT_DIR = $(HANDOFF_CHECK_OUT)/fault_clock_gates
HANDOFF_FAULT_LEF = $(HANDOFF_FAULT_DIR)/bewick_cre.lef

handoff-check-fault: handoff $(HANDOFF_BUDGETS) $(FLOW_OUT)/$(VIEW_STAGE).def
	@mkdir -p $(dir $(HANDOFF_FAULT_LEF))
	@awk '$$1 == "PIN" && $$2 == "rate_valid" { inside = 1 } \
	      inside && $$1 == "RECT" { $$2 -= 1; $$4 -= 1 } \
	      $$1 == "END" && $$2 == "rate_valid" { inside = 0 } { print }' \
	  $(HANDOFF_OUT)/bewick_cre.lef > $(HANDOFF_FAULT_LEF)
	@! cmp -s $(HANDOFF_OUT)/bewick_cre.lef $(HANDOFF_FAULT_LEF) || { echo "handoff: the fault left the LEF unchanged"; exit 1; }
	$(call handoff_fault,handoff_check,HANDOFF_CORNER=SS HANDOFF_LEF=$(HANDOFF_FAULT_LEF) $(HANDOFF_CHECK),rate_valid does not reach the east edge)
	@ln -sf $(HANDOFF_OUT)/bewick_cre.v $(HANDOFF_OUT)/bewick_cre.spef $(HANDOFF_OUT)/bewick_cre_SS.lib $(HANDOFF_FAULT_DIR)/
	@sed '0,/-reference_pin \[get_pins {/s//-reference_pin [get_pins {missing_register\//' \
	  $(HANDOFF_OUT)/bewick_cre_func.sdc > $(HANDOFF_FAULT_DIR)/bewick_cre_func.sdc
	@! cmp -s $(HANDOFF_OUT)/bewick_cre_func.sdc $(HANDOFF_FAULT_DIR)/bewick_cre_func.sdc \
	  || { echo "handoff: the fault left the constraints unchanged"; exit 1; }
	$(call handoff_fault,handoff_sdc,HANDOFF_MODE=func $(subst HANDOFF_DIR=$(HANDOFF_OUT),HANDOFF_DIR=$(HANDOFF_FAULT_DIR),$(HANDOFF_SDC_CHECK)),are not in the netlist)
	@mkdir -p $(HANDOFF_MODEL_FAULT_DIR)
	@ln -sf $(HANDOFF_OUT)/bewick_cre.v $(HANDOFF_OUT)/bewick_cre.spef $(HANDOFF_OUT)/bewick_cre_func.sdc $(HANDOFF_MODEL_FAULT_DIR)/
	@awk '/_clock_tree_path;/ { path = 1 } \
	      path && /values\("/ { split($$0, parts, "\""); sub(parts[2], sprintf("%.5f", parts[2] * 0.7)); path = 0 } { print }' \
	  $(HANDOFF_OUT)/bewick_cre_SS.lib > $(HANDOFF_MODEL_FAULT_DIR)/bewick_cre_SS.lib
	@! cmp -s $(HANDOFF_OUT)/bewick_cre_SS.lib $(HANDOFF_MODEL_FAULT_DIR)/bewick_cre_SS.lib \
	  || { echo "handoff: the fault left the model unchanged"; exit 1; }
	$(call handoff_fault,handoff_model,HANDOFF_MODE=func $(subst HANDOFF_DIR=$(HANDOFF_OUT),HANDOFF_DIR=$(HANDOFF_MODEL_FAULT_DIR),$(HANDOFF_SDC_CHECK)),model: clk clock tree path)
	@mkdir -p $(HANDOFF_SHIFT_FAULT_DIR)
	@ln -sf $(HANDOFF_OUT)/bewick_cre.v $(HANDOFF_OUT)/bewick_cre.lef $(HANDOFF_SHIFT_FAULT_DIR)/
	@awk '/^    pin\("apb_pslverr"\) \{/ { inside = 1 } \
	      inside && /^      timing\(\) \{/ { skip = 1 } \
	      skip { if (/^      \}/) skip = 0; next } \
	      inside && /^    \}/ { inside = 0 } { print }' \
	  $(HANDOFF_OUT)/bewick_cre_shift_SS.lib > $(HANDOFF_SHIFT_FAULT_DIR)/bewick_cre_shift_SS.lib
	@! cmp -s $(HANDOFF_OUT)/bewick_cre_shift_SS.lib $(HANDOFF_SHIFT_FAULT_DIR)/bewick_cre_shift_SS.lib \
	  || { echo "handoff: the fault left the shift model unchanged"; exit 1; }
	$(call handoff_fault,handoff_shift_model,HANDOFF_MODE=shift HANDOFF_CORNER=SS $(subst HANDOFF_DIR=$(HANDOFF_OUT),HANDOFF_DIR=$(HANDOFF_SHIFT_FAULT_DIR),$(HANDOFF_CHECK)),apb_pslverr has no timing arc)
	@mkdir -p $(HANDOFF_GATE_FAULT_DIR)/liberty
	@ln -sf $(HANDOFF_OUT)/bewick_cre.v $(HANDOFF_OUT)/bewick_cre.spef $(HANDOFF_OUT)/bewick_cre_shift.sdc \
	  $(HANDOFF_OUT)/bewick_cre_shift_SS.lib $(HANDOFF_GATE_FAULT_DIR)/
	@test -n "$(HANDOFF_KIT_SEQ)" || { echo "handoff: no SEQ Liberty at SS in $(ASAP7_DIR)/lib/NLDM"; exit 1; }
	@for lib in $(HANDOFF_KIT_SEQ); do name=$$(basename $$lib); zcat -f $$lib > $(HANDOFF_GATE_FAULT_DIR)/liberty/$${name%.gz}; done
	$(call handoff_fault,handoff_clock_gates,HANDOFF_MODE=shift $(subst HANDOFF_LIBERTY=$(HANDOFF_LIBERTY),HANDOFF_LIBERTY=$(HANDOFF_GATE_FAULT_DIR)/liberty,$(subst HANDOFF_DIR=$(HANDOFF_OUT),HANDOFF_DIR=$(HANDOFF_GATE_FAULT_DIR),$(HANDOFF_SDC_CHECK))),register clock pins get no rising clock edge)

# Traffic window of the workload run, and the power in it
# window-power runs the sign-off's power check with signoff/bewick_cre_window.toml, whose times
# come from traffic-window; the whole run's figure stays the signed-off one.
.PHONY: traffic-window window-power
traffic-window:
	scripts/traffic_window.sh --work $(abspath $(BUILD))/traffic_window

window-power:
	$(SIGNOFF) run signoff/bewick_cre_window.toml --only power --out $(BUILD)/signoff/window -j 8

# Peak power and IR drop on the dense case
# dense-window prints the steady window of the dense run for signoff/bewick_cre_dense.toml.
# Set DENSE_FLOW to read the layout of another build, such as a release's.
.PHONY: dense-window dense-power
DENSE_OUT ?= $(BUILD)/signoff/dense
DENSE_FLOW ?=

dense-window:
	$(PYTHON) model/gen_cases.py --out tests/cases dense
	scripts/traffic_window.sh --work $(abspath $(BUILD))/dense_window --test dense
	$(PYTHON) scripts/dense_window.py $(abspath $(BUILD))/dense_window/run.vcd

dense-power:
	$(PYTHON) model/gen_cases.py --out tests/cases dense
	$(SIGNOFF) run signoff/bewick_cre_dense.toml --only power,ir --out $(DENSE_OUT) -j 3 \
	  $(if $(DENSE_FLOW),-D flow=$(DENSE_FLOW))
