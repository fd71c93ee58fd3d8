# Bewick-CRE metal-only rehearsal

.PHONY: rehearsal rehearsal-signoff rehearsal-splice net-changes-test

# Rehearsal settings
# REHEARSAL_FROM is the folder of release 3.1's routed database (6_eco.odb, .def and .spef),
# which make release-3.1 builds. The scripts move that release's minor number from 1 to 2 and
# do not fit a later layout. Every OpenROAD session, the router's included, gets
# REHEARSAL_THREADS threads on the cores of REHEARSAL_CPUS.
REHEARSAL_OUT ?= $(BUILD)/rehearsal
REHEARSAL_FROM ?= $(RELEASE_3_1_BUILD)/flow
REHEARSAL_THREADS ?= 4
REHEARSAL_CPUS ?= $(FLOW_CPUS)

REHEARSAL_DIR := $(abspath $(REHEARSAL_OUT))
REHEARSAL_SPLICE := $(REHEARSAL_DIR)/splice
REHEARSAL_START := $(addprefix $(abspath $(REHEARSAL_FROM))/6_eco.,odb def spef)
REHEARSAL_LEF := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
REHEARSAL_PIN := taskset -c $(REHEARSAL_CPUS)
NET_CHANGES := $(PYTHON) $(FLOW_ROOT)/scripts/net_changes.py

rehearsal_openroad = $(subst FLOW_OUT=$(FLOW_OUT),FLOW_OUT=$(1),$(subst FLOW_THREADS=$(FLOW_THREADS),FLOW_THREADS=$(REHEARSAL_THREADS),$(FLOW_ENV))) \
                     ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(REHEARSAL_PIN) $(FLOW_TIME) \
                     openroad -no_init -no_splash -exit -threads $(REHEARSAL_THREADS) $(FLOW_ROOT)/flow/rehearsal.tcl

# Copy the release's routed database into a folder's start/
define rehearsal_start
	@for file in $(REHEARSAL_START); do \
	  test -s $$file || { echo "rehearsal: $$file is missing, so build release 3.1 first (make release-3.1)"; exit 1; }; \
	done
	@mkdir -p $(1)/start $(1)/logs
	@cp $(REHEARSAL_START) $(1)/start/
	@cd $(1)/start && sha256sum 6_eco.odb 6_eco.def | sed 's/^/rehearsal: start /'
endef

# Run one session of flow/rehearsal.tcl
# Arguments: change, stage name, database without its extension, folder.
define rehearsal_session
	@REHEARSAL_CHANGE=$(1) REHEARSAL_NAME=$(2) REHEARSAL_DB=$(3) $(call rehearsal_openroad,$(4)) \
	  > $(4)/logs/$(2)_$(1).log 2>&1 || { tail -30 $(4)/logs/$(2)_$(1).log; exit 1; }
	@grep -E '^rehearsal:|^eco: |^corner check:|^worst slack|stage time' $(4)/logs/$(2)_$(1).log
endef

# Move the ID's minor number from 1 to 2 in a copy of the release
# The folder is emptied first, but for the splice's, so that nothing of an earlier rehearsal
# is left for the sign-off to read. The synthesized netlist is the release's, because the
# rehearsal changes no cell.
rehearsal:
	@mkdir -p $(REHEARSAL_DIR) && find $(REHEARSAL_DIR) -mindepth 1 -maxdepth 1 ! -name splice -exec rm -rf {} +
	$(call rehearsal_start,$(REHEARSAL_DIR))
	@cp $(abspath $(REHEARSAL_FROM))/1_synth.v $(REHEARSAL_DIR)/
	@echo "rehearsal: ID minor number 1 to 2 -> $(REHEARSAL_DIR)/7_rehearsal.odb"
	$(call rehearsal_session,id,7_rehearsal,$(REHEARSAL_DIR)/start/6_eco,$(REHEARSAL_DIR))
	@$(MAKE) --no-print-directory FLOW_BUILD=$(REHEARSAL_DIR) FLOW_CPUS=$(REHEARSAL_CPUS) $(REHEARSAL_DIR)/7_rehearsal.gds
	@echo "rehearsal: nets and cells changed since the release, by the geometry of the wires"
	@set -o pipefail; $(NET_CHANGES) --lef $(REHEARSAL_LEF) --list --check-held $(REHEARSAL_DIR)/start/6_eco.def \
	  $(REHEARSAL_DIR)/7_rehearsal.def | tee $(REHEARSAL_DIR)/7_rehearsal_changes.txt

# Judge the rehearsal in a sign-off folder of its own
# The locked goals need the figures of bench, placement and power, so those checks run too.
rehearsal-signoff:
	$(REHEARSAL_PIN) $(SIGNOFF) run signoff/bewick_cre_rehearsal.toml --only frozen,goals,routing,slack,drc,lvs,bench,placement,power \
	  --out $(BUILD)/signoff/rehearsal -D flow=$(REHEARSAL_OUT) -j $(REHEARSAL_THREADS)

# Splice two spare buffers into setup paths of another copy, and time them before and after
rehearsal-splice:
	@rm -rf $(REHEARSAL_SPLICE)
	$(call rehearsal_start,$(REHEARSAL_SPLICE))
	@echo "rehearsal: spare buffers spliced into a lane path and a control path -> $(REHEARSAL_SPLICE)/7_splice.odb"
	$(call rehearsal_session,splice,7_splice,$(REHEARSAL_SPLICE)/start/6_eco,$(REHEARSAL_SPLICE))
	$(call rehearsal_session,timing,7_splice,$(REHEARSAL_SPLICE)/7_splice,$(REHEARSAL_SPLICE))
	@set -o pipefail; $(NET_CHANGES) --lef $(REHEARSAL_LEF) --list --check-held $(REHEARSAL_SPLICE)/start/6_eco.def \
	  $(REHEARSAL_SPLICE)/7_splice.def | tee $(REHEARSAL_SPLICE)/7_splice_changes.txt
	@cat $(REHEARSAL_SPLICE)/7_splice.txt

# The net comparison on tiny DEFs of its own, one of them malformed
net-changes-test:
	$(NET_CHANGES) --self-test
