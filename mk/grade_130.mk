# 130 MHz grade, included by the Makefile

# The grade is built by the same stages as release 1.2, from the same RTL,
# with constraints/func_130.sdc and flow/grade_130.tcl, into build/g130. Each g130-TARGET
# runs TARGET of the Makefile there, for example g130-place or g130-views.
G130_DIR := build/g130
G130_SDC := constraints/func_130.sdc
G130_VARS = \
  SYNTH_DIR=$(G130_DIR)/synth SYNTH_RTL_FILES="$(RTL_FILES)" FUNC_SDC=$(G130_SDC) \
  FLOW_DIR=$(G130_DIR)/flow FLOW_GRADE_SETTINGS=flow/grade_130.tcl \
  VIEWS_DIR=$(G130_DIR)/views VIEWS_DB=$(G130_DIR)/flow/6_final.odb VIEWS_DEF=$(G130_DIR)/flow/final.def \
  VIEWS_GDS=$(G130_DIR)/flow/final.gds VIEWS_NETLIST=$(G130_DIR)/flow/final.v \
  PICTURE=$(G130_DIR)/flow/final.png \
  CHECKS_DIR=$(G130_DIR)/checks CHECKS_CONFIG=signoff/golconda_abd_130.toml SIGNOFF_NAME=golconda_abd_130 \
  PLACED_DB=$(G130_DIR)/flow/3_place.odb PLACED_DEF=$(G130_DIR)/flow/3_place.def \
  RISK_LAYOUT=$(G130_DIR)/flow/final.def RISK_SDC=$(G130_SDC) \
  SCAN_NETLIST=$(G130_DIR)/flow/final.v SCAN_DIR=$(G130_DIR)/dft/scan XCHECK_DIR=$(G130_DIR)/dft/xcheck \
  BENCH_NETLIST=$(G130_DIR)/flow/final.v BENCH_NETLIST_DESIGN=design_130.json BENCH_NETLIST_DIR=$(G130_DIR)/dft/bench_netlist
G130_MAKE = $(MAKE) --no-print-directory $(G130_VARS)

.PHONY: signoff-130

g130-%:
	@$(G130_MAKE) $*

# The grade's build, its sign-off and the project's own checks on it. The
# frozen check compares its ports, pins and outline with release 1.2's layout,
# so that is built first.
G130_SIGNOFF_CHECKS := check-floorplan check-drop check-risk scan-sim xcheck bench-netlist check-views check-views-tests

signoff-130: finish
	@$(G130_MAKE) finish views picture
	@status=0; \
	signoff run signoff/golconda_abd_130.toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(G130_SIGNOFF_CHECKS); do \
	  echo "signoff-130: $$check"; \
	  $(G130_MAKE) $$check || { echo "signoff-130: $$check FAILED"; status=1; }; \
	done; \
	exit $$status
