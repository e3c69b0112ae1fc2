# Memory self-test level, included by the Makefile

# golconda_abd_mbist is release 1.2's design with the memory self-test. Its RTL
# is a copy of the RTL with eco/mbist_rtl.diff applied, in build/mbist/rtl,
# which design_mbist.json lists. It is synthesized and laid out in
# release 1.2's outline by the same stages, with flow/mbist.tcl, into
# build/mbist. Each mbist-TARGET runs TARGET of the Makefile there, for example
# mbist-place or mbist-views.
MBIST_DIR := build/mbist
MBIST_RTL_DIR := $(MBIST_DIR)/rtl
MBIST_RTL_DIFF := eco/mbist_rtl.diff
MBIST_RTL_FILES := $(call design_files,design_mbist.json)

.PHONY: mbist-rtl
mbist-rtl: $(MBIST_RTL_DIR)/patched.stamp

# Copy the RTL and apply the self-test
$(MBIST_RTL_DIR)/patched.stamp: $(RTL_FILES) $(MBIST_RTL_DIFF)
	@rm -rf $(MBIST_RTL_DIR)
	@mkdir -p $(MBIST_RTL_DIR)
	cp $(RTL_FILES) $(MBIST_RTL_DIR)/
	patch --quiet --batch --reject-file=- --no-backup-if-mismatch -p1 -d $(MBIST_RTL_DIR) < $(MBIST_RTL_DIFF)
	@touch $@

$(filter-out $(RTL_FILES),$(MBIST_RTL_FILES)): $(MBIST_RTL_DIR)/patched.stamp

MBIST_VARS = \
  SYNTH_DIR=$(MBIST_DIR)/synth SYNTH_RTL_FILES="$(MBIST_RTL_FILES)" \
  FLOW_DIR=$(MBIST_DIR)/flow FLOW_GRADE_SETTINGS=flow/mbist.tcl \
  VIEWS_DIR=$(MBIST_DIR)/views VIEWS_DB=$(MBIST_DIR)/flow/6_final.odb VIEWS_DEF=$(MBIST_DIR)/flow/final.def \
  VIEWS_GDS=$(MBIST_DIR)/flow/final.gds VIEWS_NETLIST=$(MBIST_DIR)/flow/final.v \
  PICTURE=$(MBIST_DIR)/flow/final.png \
  CHECKS_DIR=$(MBIST_DIR)/checks CHECKS_CONFIG=signoff/golconda_abd_mbist.toml \
  CHECKS_RTL="$(MBIST_RTL_FILES)" SIGNOFF_NAME=golconda_abd_mbist \
  PLACED_DB=$(MBIST_DIR)/flow/3_place.odb PLACED_DEF=$(MBIST_DIR)/flow/3_place.def \
  RISK_LAYOUT=$(MBIST_DIR)/flow/final.def \
  SCAN_NETLIST=$(MBIST_DIR)/flow/final.v SCAN_DIR=$(MBIST_DIR)/dft/scan \
  XCHECK_DIR=$(MBIST_DIR)/dft/xcheck XCHECK_DESIGN=design_mbist.json \
  BENCH_NETLIST=$(MBIST_DIR)/flow/final.v BENCH_NETLIST_DESIGN=design_mbist.json BENCH_NETLIST_DIR=$(MBIST_DIR)/dft/bench_netlist
MBIST_MAKE = $(MAKE) --no-print-directory $(MBIST_VARS)

.PHONY: signoff-mbist

mbist-%: $(MBIST_RTL_DIR)/patched.stamp
	@$(MBIST_MAKE) $*

# The level's build, its sign-off with the release bars and the project's own
# checks on it. The frozen check compares its ports, pin order and outline with
# release 1.2's layout, so that is built first.
MBIST_SIGNOFF_CHECKS := check-floorplan check-drop check-risk scan-sim xcheck bench-netlist check-mbist-faults check-mbist-faults-tests \
  check-views check-views-tests

signoff-mbist: finish $(MBIST_RTL_DIR)/patched.stamp
	@$(MBIST_MAKE) finish views picture
	@status=0; \
	signoff run signoff/golconda_abd_mbist.toml --release $(SIGNOFF_ARGS) || status=1; \
	for check in $(MBIST_SIGNOFF_CHECKS); do \
	  echo "signoff-mbist: $$check"; \
	  $(MBIST_MAKE) $$check || { echo "signoff-mbist: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# CI's checks of the level's RTL: the sign-off lock, design and bench with the
# self-test run, and the fault check on the RTL with its bad input
.PHONY: check-mbist-bench check-mbist-rtl-faults
check-mbist-bench: $(MBIST_RTL_DIR)/patched.stamp
	@echo "checks: sign-off lock, design and bench of golconda_abd_mbist"
	signoff run signoff/golconda_abd_mbist.toml --only lock,design,bench --out $(MBIST_DIR)/checks/signoff_bench

check-mbist-rtl-faults:
	@$(MAKE) --no-print-directory check-mbist-faults MBIST_FAULT_LEVELS=rtl
	@$(MAKE) --no-print-directory check-mbist-faults-tests
