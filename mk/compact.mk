# Compact derivative, included by the Makefile

# The derivative is release 1.2's design, the same RTL synthesized against
# constraints/func.sdc, laid out in a smaller outline by the same stages, with
# flow/compact.tcl, into build/compact. Each compact-TARGET runs TARGET of the
# Makefile there, for example compact-place or compact-views.
COMPACT_DIR := build/compact
COMPACT_VARS = \
  SYNTH_DIR=$(COMPACT_DIR)/synth SYNTH_RTL_FILES="$(RTL_FILES)" \
  FLOW_DIR=$(COMPACT_DIR)/flow FLOW_GRADE_SETTINGS=flow/compact.tcl \
  VIEWS_DIR=$(COMPACT_DIR)/views VIEWS_DB=$(COMPACT_DIR)/flow/6_final.odb VIEWS_DEF=$(COMPACT_DIR)/flow/final.def \
  VIEWS_GDS=$(COMPACT_DIR)/flow/final.gds VIEWS_NETLIST=$(COMPACT_DIR)/flow/final.v \
  PICTURE=$(COMPACT_DIR)/flow/final.png \
  CHECKS_DIR=$(COMPACT_DIR)/checks CHECKS_CONFIG=signoff/golconda_abd_compact.toml \
  SIGNOFF_NAME=golconda_abd_compact FEED_POINTS=signoff/golconda_abd_compact.feed_points.toml \
  PLACED_DB=$(COMPACT_DIR)/flow/3_place.odb PLACED_DEF=$(COMPACT_DIR)/flow/3_place.def \
  RISK_LAYOUT=$(COMPACT_DIR)/flow/final.def \
  SCAN_NETLIST=$(COMPACT_DIR)/flow/final.v SCAN_DIR=$(COMPACT_DIR)/dft/scan XCHECK_DIR=$(COMPACT_DIR)/dft/xcheck \
  BENCH_NETLIST=$(COMPACT_DIR)/flow/final.v BENCH_NETLIST_DIR=$(COMPACT_DIR)/dft/bench_netlist
COMPACT_MAKE = $(MAKE) --no-print-directory $(COMPACT_VARS)

.PHONY: signoff-compact

compact-%:
	@$(COMPACT_MAKE) $*

# The derivative's build, its sign-off with the release bars and the project's
# own checks on it. The frozen check compares its ports and pin order with
# release 1.2's layout, so that is built first.
COMPACT_SIGNOFF_CHECKS := check-floorplan check-drop check-risk scan-sim xcheck bench-netlist check-views check-views-tests

signoff-compact: finish
	@$(COMPACT_MAKE) finish views picture
	@status=0; \
	signoff run signoff/golconda_abd_compact.toml --release $(SIGNOFF_ARGS) || status=1; \
	for check in $(COMPACT_SIGNOFF_CHECKS); do \
	  echo "signoff-compact: $$check"; \
	  $(COMPACT_MAKE) $$check || { echo "signoff-compact: $$check FAILED"; status=1; }; \
	done; \
	exit $$status
