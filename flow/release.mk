# Bewick-CRE earlier releases

# Each earlier release is built from its own commit, in a folder of its own, with the thread
# counts of its sign-off run, and its repaired DEF must match that run's.
RELEASE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Release 1.0, signed off in run 16
RELEASE_COMMIT := d966e8a6092264f65252b283deae7767f4ce4668
RELEASE_DEF_SHA256 := bebcab0f4498c593aaf8076173ca1beecb4ec11b385058dd71e8ce932fff8704
RELEASE_BUILD := $(abspath $(BUILD))/release_1.0
RELEASE_SRC := $(RELEASE_BUILD)/src
RELEASE_FLOW := $(RELEASE_BUILD)/flow
RELEASE_SETTINGS := FLOW_THREADS=4 FLOW_CPUS=0-3 ROUTE_THREADS=12 ROUTE_CPUS=0-11 ROUTE_ITERATIONS=20

# Release 1.1, release 1.0's repaired layout with the ID register added by functional ECO
# Run 19 recorded the first and last eight digits of its repaired DEF's sha256, and runs 20 to
# 25 matched them.
RELEASE_1_1_COMMIT := 4d78ad7
RELEASE_1_1_DEF_SHA256_HEAD := 964a3007
RELEASE_1_1_DEF_SHA256_TAIL := a122e668
RELEASE_1_1_BUILD := $(abspath $(BUILD))/release_1.1
RELEASE_1_1_SRC := $(RELEASE_1_1_BUILD)/src

# Release 2.0, the memory clock gates, signed off in runs 26 and 27
# Both runs gave a repaired DEF with this sha256, as did a later make signoff of the same
# commit in a fresh clone.
RELEASE_2_0_COMMIT := 3833db12cbd05402170d9e018d2af363ffc93da0
RELEASE_2_0_DEF_SHA256 := 5585f6f130719dfc8914221fa2acc2616e7db97a70454d6cdada07dd468cedda
RELEASE_2_0_BUILD := $(abspath $(BUILD))/release_2.0
RELEASE_2_0_SRC := $(RELEASE_2_0_BUILD)/src

# Release 3.0, the 1.2 GHz grade, signed off in run 31
# Run 32's make signoff of the same commit in a fresh clone gave a repaired DEF with this sha256.
RELEASE_3_0_COMMIT := 673108ccabbab896722f1b9ccdfa5964768dc988
RELEASE_3_0_DEF_SHA256 := 78d1bdacda7b49d00467023c4a5f8a35b73a6700b5a2589b8a9631b33ed11e0b
RELEASE_3_0_BUILD := $(abspath $(BUILD))/release_3.0
RELEASE_3_0_SRC := $(RELEASE_3_0_BUILD)/src

# Release 3.1, the ECO-ready base, signed off in run 34
# Run 34's make signoff of this commit in a fresh clone gave a repaired DEF with this sha256.
RELEASE_3_1_COMMIT := 8312f50140d9821e27d20088b597301ef9a01ba1
RELEASE_3_1_DEF_SHA256 := 9561a93ccfa9ca5ed3e695d5b4b295cd5045786ad2b1b3d441e64c9f8cc868f2
RELEASE_3_1_BUILD := $(abspath $(BUILD))/release_3.1
RELEASE_3_1_SRC := $(RELEASE_3_1_BUILD)/src

.PHONY: release-1.0 release-1.0-floorplan release-1.1 release-2.0 release-3.0 release-3.1 release-1.0-src release-1.1-src \
        release-2.0-src release-3.0-src release-3.1-src

# Unpack a commit into a folder
define release_unpack
	@git -C $(RELEASE_ROOT) cat-file -e $(1)^{commit} \
	  || { echo "release: commit $(1) is not in this clone"; exit 1; }
	@mkdir -p $(2)
	@git -C $(RELEASE_ROOT) archive $(1) | tar -x -C $(2)
endef

release-1.0-src:
	$(call release_unpack,$(RELEASE_COMMIT),$(RELEASE_SRC))

release-1.1-src:
	$(call release_unpack,$(RELEASE_1_1_COMMIT),$(RELEASE_1_1_SRC))

release-2.0-src:
	$(call release_unpack,$(RELEASE_2_0_COMMIT),$(RELEASE_2_0_SRC))

release-3.0-src:
	$(call release_unpack,$(RELEASE_3_0_COMMIT),$(RELEASE_3_0_SRC))

release-3.1-src:
	$(call release_unpack,$(RELEASE_3_1_COMMIT),$(RELEASE_3_1_SRC))

# Run release 1.0's flow to the repaired database
# Command-line settings of this make are kept from the release's make, so that it runs as it
# did at release. Its stages go by the content of their sources, so nothing reruns once built.
release-1.0: release-1.0-src
	@echo "release: release 1.0 from $(RELEASE_COMMIT) in $(RELEASE_BUILD)"
	@env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(RELEASE_SRC) eco FLOW_BUILD=$(RELEASE_FLOW) \
	  $(RELEASE_SETTINGS)
	@cd $(RELEASE_FLOW) && sha256sum 6_eco.def | tee $(RELEASE_BUILD)/6_eco.def.sha256
	@echo "$(RELEASE_DEF_SHA256)  6_eco.def" | (cd $(RELEASE_FLOW) && sha256sum --check --quiet) \
	  || { echo "release: 6_eco.def differs from release 1.0's ($(RELEASE_DEF_SHA256))"; exit 1; }
	@echo "release: 6_eco.def matches release 1.0's"

# Run release 1.0's flow to its floorplan, the start of the frozen check
# Ports, pins and outline are made at floorplan, and no later stage of release 1.0 or of its
# ECO moved them (the frozen check of runs 16 to 25), so this database stands for both releases'
# abstract without their hour of routing.
release-1.0-floorplan: release-1.0-src
	@echo "release: release 1.0's floorplan from $(RELEASE_COMMIT) in $(RELEASE_BUILD)"
	@env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(RELEASE_SRC) floorplan FLOW_BUILD=$(RELEASE_FLOW) \
	  $(RELEASE_SETTINGS)

# Run release 1.1's flow, from release 1.0's build, to its repaired database
# Its make finds release 1.0 in this clone and builds it in the same folder as release-1.0.
release-1.1: release-1.1-src
	@echo "release: release 1.1 from $(RELEASE_1_1_COMMIT) in $(RELEASE_1_1_BUILD)"
	@env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(RELEASE_1_1_SRC) eco \
	  RELEASE_ROOT=$(RELEASE_ROOT) BUILD=$(abspath $(BUILD)) FLOW_BUILD=$(RELEASE_1_1_BUILD)/flow $(RELEASE_SETTINGS)
	@cd $(RELEASE_1_1_BUILD)/flow && sha256sum 6_eco.def | tee $(RELEASE_1_1_BUILD)/6_eco.def.sha256
	@sum=$$(cut -c1-64 $(RELEASE_1_1_BUILD)/6_eco.def.sha256); \
	  case $$sum in \
	    $(RELEASE_1_1_DEF_SHA256_HEAD)*$(RELEASE_1_1_DEF_SHA256_TAIL)) echo "release: 6_eco.def matches release 1.1's";; \
	    *) echo "release: 6_eco.def differs from release 1.1's ($(RELEASE_1_1_DEF_SHA256_HEAD)...$(RELEASE_1_1_DEF_SHA256_TAIL))"; exit 1;; \
	  esac

# Run release 2.0's flow, from synthesis, to its repaired database
release-2.0: release-2.0-src
	@echo "release: release 2.0 from $(RELEASE_2_0_COMMIT) in $(RELEASE_2_0_BUILD)"
	@env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(RELEASE_2_0_SRC) eco FLOW_BUILD=$(RELEASE_2_0_BUILD)/flow \
	  $(RELEASE_SETTINGS)
	@cd $(RELEASE_2_0_BUILD)/flow && sha256sum 6_eco.def | tee $(RELEASE_2_0_BUILD)/6_eco.def.sha256
	@echo "$(RELEASE_2_0_DEF_SHA256)  6_eco.def" | (cd $(RELEASE_2_0_BUILD)/flow && sha256sum --check --quiet) \
	  || { echo "release: 6_eco.def differs from release 2.0's ($(RELEASE_2_0_DEF_SHA256))"; exit 1; }
	@echo "release: 6_eco.def matches release 2.0's"

# Run release 3.0's flow, from synthesis, to its repaired database
release-3.0: release-3.0-src
	@echo "release: release 3.0 from $(RELEASE_3_0_COMMIT) in $(RELEASE_3_0_BUILD)"
	@env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(RELEASE_3_0_SRC) eco FLOW_BUILD=$(RELEASE_3_0_BUILD)/flow \
	  $(RELEASE_SETTINGS)
	@cd $(RELEASE_3_0_BUILD)/flow && sha256sum 6_eco.def | tee $(RELEASE_3_0_BUILD)/6_eco.def.sha256
	@echo "$(RELEASE_3_0_DEF_SHA256)  6_eco.def" | (cd $(RELEASE_3_0_BUILD)/flow && sha256sum --check --quiet) \
	  || { echo "release: 6_eco.def differs from release 3.0's ($(RELEASE_3_0_DEF_SHA256))"; exit 1; }
	@echo "release: 6_eco.def matches release 3.0's"

# Run release 3.1's flow, from synthesis, to its repaired database
# The metal-only rehearsal starts from this build.
release-3.1: release-3.1-src
	@echo "release: release 3.1 from $(RELEASE_3_1_COMMIT) in $(RELEASE_3_1_BUILD)"
	@env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(RELEASE_3_1_SRC) eco FLOW_BUILD=$(RELEASE_3_1_BUILD)/flow \
	  $(RELEASE_SETTINGS)
	@cd $(RELEASE_3_1_BUILD)/flow && sha256sum 6_eco.def | tee $(RELEASE_3_1_BUILD)/6_eco.def.sha256
	@echo "$(RELEASE_3_1_DEF_SHA256)  6_eco.def" | (cd $(RELEASE_3_1_BUILD)/flow && sha256sum --check --quiet) \
	  || { echo "release: 6_eco.def differs from release 3.1's ($(RELEASE_3_1_DEF_SHA256))"; exit 1; }
	@echo "release: 6_eco.def matches release 3.1's"
