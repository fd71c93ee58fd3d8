# Bewick-CRE project checks

CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Inputs
CHECK_FLOW ?= build/flow
CHECK_OUT ?= build/checks
CHECK_NETLIST ?= $(CHECK_FLOW)/1_synth.v
CHECK_SCAN_DB ?= $(firstword $(wildcard $(CHECK_FLOW)/6_eco.odb) $(CHECK_FLOW)/5_1_scan.odb)
CHECK_SCAN_CHAINS ?= $(CHECK_FLOW)/scan_chains.txt
CHECK_CTS_DB ?= $(firstword $(wildcard $(CHECK_FLOW)/6_eco.odb) $(CHECK_FLOW)/5_2_cts.odb)
CHECK_SPEF ?= $(wildcard $(CHECK_FLOW)/6_eco.spef)
CHECK_SLVT_DB ?= $(firstword $(wildcard $(addprefix $(CHECK_FLOW)/,6_eco.odb 5_2_cts.odb 5_1_scan.odb)) \
                   $(CHECK_FLOW)/4_place.odb)
CHECK_PLACED_DB ?= $(CHECK_FLOW)/4_place.odb

# Run settings
# Each check runs one thread on cores 12 to 14, clear of the flow (0 to 3) and the router (4 to 11).
CHECK_CPUS ?= 12-14
CHECK_PIN := taskset -c $(CHECK_CPUS)
FLOW_HOME ?= /opt/orfs/flow
CHECK_OPENROAD := FLOW_OUT=$(abspath $(CHECK_OUT)) FLOW_HOME=$(FLOW_HOME) FLOW_ROOT=$(CHECK_ROOT) FLOW_THREADS=1 \
                  FLOW_SDC=$(CHECK_ROOT)/constraints/bewick_cre_func.sdc FLOW_LIBS='$(FLOW_LIBS)' \
                  $(CHECK_PIN) timeout 1800 openroad -no_init -no_splash -exit -threads 1

# Run a check, keeping its output
define check_run
	@mkdir -p $(CHECK_OUT)
	@set -o pipefail; $(2) 2>&1 | tee $(CHECK_OUT)/$(1).txt
endef

# Run a check on a bad input, which must fail for the stated reason
define check_fault
	@mkdir -p $(CHECK_OUT)
	@echo "checks: $(1) on a bad input must fail"
	@$(2) > $(CHECK_OUT)/$(1)_fault.txt 2>&1; status=$$?; cat $(CHECK_OUT)/$(1)_fault.txt; \
	  if [ $$status -eq 0 ]; then echo "checks: FAIL: $(1) passed a bad input"; exit 1; fi; \
	  if ! grep -q '$(3)' $(CHECK_OUT)/$(1)_fault.txt; then echo "checks: FAIL: $(1) failed for another reason"; exit 1; fi; \
	  echo "checks: $(1) failed as expected ($(3))" | tee -a $(CHECK_OUT)/$(1)_fault.txt
endef

.PHONY: checks checks-fault check-equiv-release check-equiv-release-fault check-reset-x check-reset-x-fault check-reset-x-scan check-reset-x-rtl check-scan check-scan-fault \
        check-scan-small check-scan-small-fault check-clock check-clock-fault check-clock-small check-clock-slew \
        check-clock-slew-fault check-clock-ndr check-clock-ndr-fault check-slvt check-slvt-fault check-master-rows check-master-rows-fault \
        check-reset-sweep check-reset-sweep-fault check-snapshot-burst check-snapshot-burst-fault check-powerup-mark \
        check-powerup-mark-fault check-spares check-spares-fault check-id check-id-fault corner-check-test

checks: check-equiv-release check-reset-x check-reset-x-scan check-scan check-clock check-clock-slew check-clock-ndr check-slvt check-master-rows check-reset-sweep \
        check-snapshot-burst check-powerup-mark check-spares check-id

checks-fault: check-equiv-release-fault check-reset-x-fault check-scan-fault check-clock-fault check-clock-slew-fault check-clock-ndr-fault check-slvt-fault \
              check-master-rows-fault check-reset-sweep-fault check-snapshot-burst-fault check-powerup-mark-fault check-spares-fault check-id-fault

# Modules changed since release 3.1, each proven equivalent to that release's module
# The fault run proves cre_builder alone with its opening term kept, which must fail.
CHECK_EQUIV_RELEASE ?= 8312f50140d9821e27d20088b597301ef9a01ba1

check-equiv-release:
	$(call check_run,equiv_release,$(CHECK_PIN) $(CHECK_ROOT)/scripts/equiv_release.sh --release $(CHECK_EQUIV_RELEASE) --work $(abspath $(CHECK_OUT))/equiv_release)

check-equiv-release-fault:
	$(call check_fault,equiv_release,$(CHECK_PIN) $(CHECK_ROOT)/scripts/equiv_release.sh --fault --release $(CHECK_EQUIV_RELEASE) --work $(abspath $(CHECK_OUT))/equiv_release_fault,cre_builder (rtl/cre_builder.sv) NOT proven equivalent)

# Four-state reset
check-reset-x:
	$(call check_run,reset_xcheck,$(CHECK_PIN) $(CHECK_ROOT)/scripts/reset_xcheck.sh --netlist $(CHECK_NETLIST) --work $(CHECK_OUT)/reset_xcheck)

check-reset-x-fault:
	$(call check_fault,reset_xcheck,$(CHECK_PIN) $(CHECK_ROOT)/scripts/reset_xcheck.sh --fault --netlist $(CHECK_NETLIST) --work $(CHECK_OUT)/reset_xcheck_fault,X or Z on a control output)

# Same check on the stitched netlist, where scan_out comes from the last flop of each chain
check-reset-x-scan:
	@mkdir -p $(CHECK_OUT)/reset_xcheck_scan
	@echo "checks: stitched netlist from $(CHECK_SCAN_DB)"
	@CHECK_DB=$(CHECK_SCAN_DB) CHECK_NETLIST=$(CHECK_OUT)/reset_xcheck_scan/scan_netlist.v $(CHECK_OPENROAD) \
	  $(CHECK_ROOT)/scripts/write_netlist.tcl
	$(call check_run,reset_xcheck_scan,$(CHECK_PIN) $(CHECK_ROOT)/scripts/reset_xcheck.sh --netlist $(CHECK_OUT)/reset_xcheck_scan/scan_netlist.v --work $(CHECK_OUT)/reset_xcheck_scan)

# Icarus Verilog rejects the RTL, so this target fails until it accepts it
check-reset-x-rtl:
	$(call check_run,reset_xcheck_rtl,$(CHECK_PIN) $(CHECK_ROOT)/scripts/reset_xcheck.sh --rtl --work $(CHECK_OUT)/reset_xcheck_rtl)

# Scan shift
check-scan:
	$(call check_run,scan_shift,$(CHECK_PIN) $(CHECK_ROOT)/scripts/scan_shift.sh --db $(CHECK_SCAN_DB) --chains $(CHECK_SCAN_CHAINS) --work $(CHECK_OUT)/scan_shift)

check-scan-fault:
	$(call check_fault,scan_shift,$(CHECK_PIN) $(CHECK_ROOT)/scripts/scan_shift.sh --fault --db $(CHECK_SCAN_DB) --chains $(CHECK_SCAN_CHAINS) --work $(CHECK_OUT)/scan_shift_fault,scan_out does not follow the chain list)

# Sources of the small databases, by content as for the flow's stages
CHECK_STAMPS := $(CHECK_OUT)/stamps

$(CHECK_STAMPS)/%.md5: FORCE
	+$(content_stamp)

$(CHECK_STAMPS)/scan_small.md5: $(CHECK_ROOT)/scripts/scan_small.py $(CHECK_ROOT)/scripts/small_db.tcl
$(CHECK_STAMPS)/clock_small.md5: $(CHECK_ROOT)/scripts/small_cts.tcl $(FLOW_COMMON) $(FLOW_SDC_FILES)

# Small stitched netlist of the same ports
SCAN_SMALL := $(CHECK_OUT)/scan_small

$(SCAN_SMALL)/5_1_scan.odb: $(CHECK_STAMPS)/scan_small.md5
	@python3 $(CHECK_ROOT)/scripts/scan_small.py $(SCAN_SMALL)
	@echo "checks: small scan database -> $@"
	@CHECK_NETLIST=$(SCAN_SMALL)/scan_small.v CHECK_DB=$@ $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/small_db.tcl \
	  > $(SCAN_SMALL)/small_db.log 2>&1 || { tail -20 $(SCAN_SMALL)/small_db.log; exit 1; }

check-scan-small: $(SCAN_SMALL)/5_1_scan.odb
	$(call check_run,scan_shift_small,$(CHECK_PIN) $(CHECK_ROOT)/scripts/scan_shift.sh --db $< --chains $(SCAN_SMALL)/scan_chains.txt --work $(SCAN_SMALL)/run)

check-scan-small-fault: $(SCAN_SMALL)/5_1_scan.odb
	$(call check_fault,scan_shift_small,$(CHECK_PIN) $(CHECK_ROOT)/scripts/scan_shift.sh --fault --db $< --chains $(SCAN_SMALL)/scan_chains.txt --work $(SCAN_SMALL)/fault,scan_out does not follow the chain list)

# Clock insertion and skew
# The fault run reads the placed database, which has no clock tree.
check-clock:
	$(call check_run,clock_report,CHECK_DB=$(CHECK_CTS_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_LATENCY_FILE=$(CHECK_OUT)/clock_latency.txt $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/clock_report.tcl)

# Same small netlist with a clock tree, where only flops are clocked
CLOCK_SMALL := $(CHECK_OUT)/clock_small

$(CLOCK_SMALL)/5_2_cts.odb: $(SCAN_SMALL)/5_1_scan.odb $(CHECK_STAMPS)/clock_small.md5
	@mkdir -p $(CLOCK_SMALL)
	@echo "checks: small clock tree database -> $@"
	@CHECK_SMALL_DB=$< CHECK_DB=$@ $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/small_cts.tcl \
	  > $(CLOCK_SMALL)/small_cts.log 2>&1 || { tail -20 $(CLOCK_SMALL)/small_cts.log; exit 1; }

check-clock-small: $(CLOCK_SMALL)/5_2_cts.odb
	$(call check_run,clock_report_small,CHECK_DB=$< CHECK_MACRO_CLOCK_PINS=0 CHECK_LATENCY_FILE=$(CLOCK_SMALL)/clock_latency.txt $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/clock_report.tcl)

check-clock-fault:
	$(call check_fault,clock_report,CHECK_DB=$(CHECK_PLACED_DB) CHECK_LATENCY_FILE=$(CHECK_OUT)/clock_latency_fault.txt $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/clock_report.tcl,no clock tree on clk)

# Clock-pin slew at TT, on the extracted SPEF once the repair stage has run
# The fault run hangs a far register on a trunk net of the same database.
check-clock-slew:
	$(call check_run,clock_slew,CHECK_DB=$(CHECK_CTS_DB) CHECK_SPEF=$(CHECK_SPEF) $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/clock_slew.tcl)

check-clock-slew-fault:
	$(call check_fault,clock_slew,CHECK_DB=$(CHECK_CTS_DB) CHECK_FAULT=1 $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/clock_slew.tcl,clock-pin slew over the limit at TT)

# Non-default rule of the clock nets after the repair stage
CHECK_ROUTED_DEF ?= $(CHECK_FLOW)/6_final.def
CHECK_REPAIRED_DEF ?= $(CHECK_FLOW)/6_eco.def
CHECK_NDR_LIST ?= $(CHECK_FLOW)/6_eco_ndr_routed.txt
CHECK_NDR := $(CHECK_PIN) python3 $(CHECK_ROOT)/scripts/clock_ndr.py $(CHECK_ROUTED_DEF) $(CHECK_REPAIRED_DEF) $(CHECK_NDR_LIST)

check-clock-ndr:
	$(call check_run,clock_ndr,$(CHECK_NDR))

check-clock-ndr-fault:
	$(call check_fault,clock_ndr,$(CHECK_NDR) --fault,has other wires and was not routed again)

# SLVT share
check-slvt:
	$(call check_run,slvt_share,CHECK_DB=$(CHECK_SLVT_DB) $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/slvt_share.tcl)

check-slvt-fault:
	$(call check_fault,slvt_share,CHECK_DB=$(CHECK_PLACED_DB) CHECK_SLVT_LIMIT=1 $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/slvt_share.tcl,SLVT share over the limit)

# Master rows against the model, on the bench with tb/master_rows.sv
# The fault run builds from a copy of rtl/ with the clock enable of slot 13 of the row packer inverted.
check-master-rows:
	$(call check_run,master_rows,$(CHECK_PIN) $(CHECK_ROOT)/scripts/master_rows.sh --work $(abspath $(CHECK_OUT))/master_rows)

check-master-rows-fault:
	$(call check_fault,master_rows,$(CHECK_PIN) $(CHECK_ROOT)/scripts/master_rows.sh --fault --work $(abspath $(CHECK_OUT))/master_rows_fault,slot 13 holds)

# Core reset over a range of core clock periods, on the bench's reset_core test
# The fault run builds from release 3.0's rtl/ and models/ and runs on its tests/cases. Its output
# queue clears rate_valid only at the fourth edge after rst_n falls, which the bench rejects at
# 0.700 ns.
CHECK_RESET_SWEEP_RELEASE ?= 673108ccabbab896722f1b9ccdfa5964768dc988
CHECK_RESET_SWEEP_FAULT := 0.700 ns: FAIL (rate tag

check-reset-sweep:
	$(call check_run,reset_sweep,$(CHECK_PIN) $(CHECK_ROOT)/scripts/reset_sweep.sh --work $(abspath $(CHECK_OUT))/reset_sweep)

check-reset-sweep-fault:
	$(call check_fault,reset_sweep,$(CHECK_PIN) $(CHECK_ROOT)/scripts/reset_sweep.sh --fault --release $(CHECK_RESET_SWEEP_RELEASE) --work $(abspath $(CHECK_OUT))/reset_sweep_fault,$(CHECK_RESET_SWEEP_FAULT))

# Snapshots back to back, on the bench's snapshot_burst and snapshot_full_burst tests at the
# design period
# The second case has full snapshots only, so the bench also requires ERROR 0 at its end. Each
# run also fails unless the first beats of the back-to-back snapshots meet the builder in
# FINISH. The fault run builds from release 3.1's rtl/ and models/ with that release's ID. Its
# builder counts beat_index on for a first beat taken in FINISH, so the fourth short snapshot
# reaches index 389 on its beat 23 and the bench sees its next beat a cycle later. The third full
# snapshot ends at its beat 121 and its later beats are taken every cycle.
CHECK_SNAPSHOT_BURST_RELEASE ?= 8312f50140d9821e27d20088b597301ef9a01ba1
CHECK_SNAPSHOT_BURST_FAULT := BENCH FAIL: snapshot 4: beats 24 and 25 accepted 1 cycles apart

CHECK_SNAPSHOT_FULL_BURST_FAULT := BENCH FAIL: snapshot 3: beats 122 and 123 accepted 1 cycles apart

check-snapshot-burst:
	$(call check_run,snapshot_burst,$(CHECK_PIN) $(CHECK_ROOT)/scripts/snapshot_burst.sh --work $(abspath $(CHECK_OUT))/snapshot_burst)
	$(call check_run,snapshot_full_burst,$(CHECK_PIN) $(CHECK_ROOT)/scripts/snapshot_burst.sh --case snapshot_full_burst --work $(abspath $(CHECK_OUT))/snapshot_full_burst)

check-snapshot-burst-fault:
	$(call check_fault,snapshot_burst,$(CHECK_PIN) $(CHECK_ROOT)/scripts/snapshot_burst.sh --release $(CHECK_SNAPSHOT_BURST_RELEASE) --work $(abspath $(CHECK_OUT))/snapshot_burst_fault,$(CHECK_SNAPSHOT_BURST_FAULT))
	$(call check_fault,snapshot_full_burst,$(CHECK_PIN) $(CHECK_ROOT)/scripts/snapshot_burst.sh --case snapshot_full_burst --release $(CHECK_SNAPSHOT_BURST_RELEASE) --work $(abspath $(CHECK_OUT))/snapshot_full_burst_fault,$(CHECK_SNAPSHOT_FULL_BURST_FAULT))

# State mark at power-up, on tests/powerup_tb.sv from random flops and memories and from a
# directed start in MARK_WRITE
# The fault run builds from release 3.1's rtl/ and models/, whose master write enable waits only
# for the early core reset, so the directed start writes the complete mark at the second edge.
CHECK_POWERUP_MARK_RELEASE ?= 8312f50140d9821e27d20088b597301ef9a01ba1
CHECK_POWERUP_MARK_FAULT := the directed start failed (hdr_ready high

check-powerup-mark:
	$(call check_run,powerup_mark,$(CHECK_PIN) $(CHECK_ROOT)/scripts/powerup_mark.sh --work $(abspath $(CHECK_OUT))/powerup_mark)

check-powerup-mark-fault:
	$(call check_fault,powerup_mark,$(CHECK_PIN) $(CHECK_ROOT)/scripts/powerup_mark.sh --release $(CHECK_POWERUP_MARK_RELEASE) --work $(abspath $(CHECK_OUT))/powerup_mark_fault,$(CHECK_POWERUP_MARK_FAULT))

# Spare islands and ID cells, once the clock tree has fixed the spare flops
# The fault run moves an input of one spare gate onto the tie net of the next island, in
# memory, so the database file is left as it was.
CHECK_SPARE_DB ?= $(firstword $(wildcard $(CHECK_FLOW)/6_eco.odb) $(CHECK_FLOW)/5_2_cts.odb)
CHECK_SPARES := CHECK_DB=$(CHECK_SPARE_DB) CHECK_SCAN_CHAINS=$(CHECK_SCAN_CHAINS)

check-spares:
	$(call check_run,spares,$(CHECK_SPARES) $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/check_spares.tcl)

check-spares-fault:
	$(call check_fault,spares,$(CHECK_SPARES) CHECK_FAULT=1 $(CHECK_OPENROAD) $(CHECK_ROOT)/scripts/check_spares.tcl,is not on the island tie net)

# Release number wired by the ID cells, against the model
# The hand-off netlist is read, or the repaired DEF if the views have not been written. The
# fault run reads a copy in which the load of bit 0 has moved to the other cell of its pair.
CHECK_ID_LAYOUT ?= $(firstword $(wildcard $(CHECK_FLOW)/views/bewick_cre.v) $(CHECK_FLOW)/6_eco.def)

check-id:
	$(call check_run,id_cells,$(CHECK_PIN) python3 $(CHECK_ROOT)/scripts/check_id.py $(CHECK_ID_LAYOUT))

check-id-fault:
	$(call check_fault,id_cells,$(CHECK_PIN) python3 $(CHECK_ROOT)/scripts/check_id.py $(CHECK_ID_LAYOUT) --fault $(CHECK_OUT)/id_cells_fault,does not match the model)

# The ECO route's corner check on two small DEFs of its own, in CI: one whose corners keep the
# rule, and one in which a held net's line end lies 4 nm above a routed net's via pad and 18 nm aside
CHECK_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

corner-check-test:
	$(call check_run,corner_check_test,python3 $(CHECK_ROOT)/flow/corner_check.py $(CHECK_ROOT)/tests/corner_check/clean.def $(CHECK_TECH_LEF) $(CHECK_ROOT)/tests/corner_check/nets.txt $(CHECK_OUT)/corner_check_test.txt)
	$(call check_fault,corner_check_test,python3 $(CHECK_ROOT)/flow/corner_check.py $(CHECK_ROOT)/tests/corner_check/bad.def $(CHECK_TECH_LEF) $(CHECK_ROOT)/tests/corner_check/nets.txt $(CHECK_OUT)/corner_check_test_fault.txt,routed_net and held_net)

# Expected ID of the testbench, from tests/cases/release.id
# The fault run builds the bench and runs the workload in a folder of its own, whose copy of
# tests/cases has every hex digit of the ID moved on by one, so the first read of ID must fail.
# The bench exits with 0 after a failure too, so a run passes only on its BENCH PASS line.
CHECK_BENCH_ID := $(abspath $(CHECK_OUT))/bench_id
CHECK_BENCH_SOURCES := $(addprefix $(CHECK_ROOT)/,$(MODELS) $(RTL) tb/bewick_cre_tb_pkg.sv tb/bewick_cre_tb.sv)

.PHONY: check-bench-id-fault
checks-fault: check-bench-id-fault

check-bench-id-fault:
	@rm -rf $(CHECK_BENCH_ID) && mkdir -p $(CHECK_BENCH_ID)/tests
	@cp -r $(CHECK_ROOT)/tests/cases $(CHECK_BENCH_ID)/tests/cases
	@sed -i '/^\/\//!y/0123456789abcdef/123456789abcdef0/' $(CHECK_BENCH_ID)/tests/cases/release.id
	@echo "checks: tests/cases copied to $(CHECK_BENCH_ID) with ID 0x$$(grep -v '^//' $(CHECK_BENCH_ID)/tests/cases/release.id)"
	@echo "checks: building the bench in $(CHECK_BENCH_ID)/obj with $$(verilator --version)"
	@$(CHECK_PIN) timeout 1800 verilator --binary -j 1 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module bewick_cre_tb \
	  --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=' \
	  -I$(CHECK_ROOT)/tb -I$(CHECK_ROOT)/rtl --Mdir $(CHECK_BENCH_ID)/obj -o bench $(CHECK_BENCH_SOURCES) \
	  > $(CHECK_BENCH_ID)/build.log 2>&1 || { tail -20 $(CHECK_BENCH_ID)/build.log; exit 1; }
	$(call check_fault,bench_id,$(CHECK_PIN) sh -c 'cd $(CHECK_BENCH_ID) && timeout 600 obj/bench +test=workload | tee run.log && grep -qx "BENCH PASS" run.log',BENCH FAIL: ID resets to)
