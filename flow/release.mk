# Bewick-CRE release 1.0 start

# Release 1.1 is release 1.0's routed database with the ID register added by functional ECO.
# Release 1.0 is built from its own commit, in a folder of its own, with the thread counts of
# its sign-off run, and its repaired DEF must match that run's.
RELEASE_COMMIT := d966e8a6092264f65252b283deae7767f4ce4668
RELEASE_DEF_SHA256 := bebcab0f4498c593aaf8076173ca1beecb4ec11b385058dd71e8ce932fff8704
RELEASE_BUILD := $(abspath $(BUILD))/release_1.0
RELEASE_SRC := $(RELEASE_BUILD)/src
RELEASE_FLOW := $(RELEASE_BUILD)/flow
RELEASE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The flow starts from release 1.0's layout unless FLOW_BASE is set empty.
FLOW_BASE ?=

.PHONY: release-1.0

# Unpack the release and run its flow to the repaired database
# Command-line settings of this make are kept from the release's make, so that it runs as it
# did at release. Its stages go by the content of their sources, so nothing reruns once built.
release-1.0:
	@git -C $(RELEASE_ROOT) cat-file -e $(RELEASE_COMMIT)^{commit} \
	  || { echo "release: commit $(RELEASE_COMMIT) is not in this clone"; exit 1; }
	@mkdir -p $(RELEASE_SRC)
	@git -C $(RELEASE_ROOT) archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SRC)
	@echo "release: release 1.0 from $(RELEASE_COMMIT) in $(RELEASE_BUILD)"
	@env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C $(RELEASE_SRC) eco FLOW_BUILD=$(RELEASE_FLOW) \
	  FLOW_THREADS=4 FLOW_CPUS=0-3 ROUTE_THREADS=12 ROUTE_CPUS=0-11 ROUTE_ITERATIONS=20
	@cd $(RELEASE_FLOW) && sha256sum 6_eco.def | tee $(RELEASE_BUILD)/6_eco.def.sha256
	@echo "$(RELEASE_DEF_SHA256)  6_eco.def" | (cd $(RELEASE_FLOW) && sha256sum --check --quiet) \
	  || { echo "release: 6_eco.def differs from release 1.0's ($(RELEASE_DEF_SHA256))"; exit 1; }
	@echo "release: 6_eco.def matches release 1.0's"

# Files of the release build are made by its own make
$(RELEASE_FLOW)/%: | release-1.0 ;
