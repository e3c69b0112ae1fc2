# Project checks, included by the Makefile

CHECKS_DIR := build/checks
CHECKS_TOP := golconda_abd
CHECKS_RTL := $(RTL_FILES)
CHECKS_CONFIG := signoff/golconda_abd.toml
CHECKS_THREADS := 4
PLACED_DB := build/flow/3_place.odb
PLACED_DEF := build/flow/3_place.def
# Feed points of the drop analysis, one file for each outline
FEED_POINTS := signoff/golconda_abd.feed_points.toml
CHAIN_RECORD = $(dir $(PLACED_DEF))scan_chains.csv
OPENROAD_RUN := openroad -exit -no_splash -threads $(CHECKS_THREADS)

.PHONY: ci check-bench check-early check-floorplan check-risk check-drop check-tests equiv

# Everything that CI runs, in order, with a count at the end
CI_STEPS := check-bench check-units check-mbist-bench check-mbist-rtl-faults check-window check-current-tests place equiv check-early check-floorplan check-tests
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED"; \
	    if [ $$step = place ]; then echo "ci: later steps need the placed layout, so they are not run"; break; fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# Lock, design, testbench, coverage and mutants
check-bench:
	@echo "checks: sign-off lock, design, bench, coverage and mutants"
	signoff run $(CHECKS_CONFIG) --only lock,design,bench,coverage,mutants --out $(CHECKS_DIR)/signoff_bench

# Unit tests, each against the bit-exact model; a unit passes on exit 0 with its PASS line last
UNIT_TESTS ?= backend bank control decoder peak_picker
UNITS_LOG_DIR := build/units
.PHONY: check-units
check-units:
	@mkdir -p $(UNITS_LOG_DIR); status=0; \
	for unit in $(UNIT_TESTS); do \
	  log=$(UNITS_LOG_DIR)/$$unit.log; \
	  if bash tests/units/$$unit/run.sh > $$log 2>&1 && tail -1 $$log | grep -q "^PASS"; then \
	    echo "units: $$unit: $$(tail -1 $$log)"; \
	  else \
	    status=1; echo "units: $$unit FAILED"; tail -25 $$log; \
	  fi; \
	done; exit $$status

# Worst-case window at the channelizer's pacing, at 7.69 and 8.51 ns
.PHONY: check-window
check-window:
	bash tests/window/run.sh

# Constraints on the placed layout
check-early: $(PLACED_DB)
	@echo "checks: early sign-off on $(PLACED_DEF)"
	signoff run $(CHECKS_CONFIG) --early $(PLACED_DEF)

# Floorplan and scan targets
check-floorplan: $(PLACED_DB)
	python3 scripts/check_floorplan.py $(PLACED_DEF) --settings flow/settings.tcl \
	  --pin-order flow/pin_order.txt --chains $(CHAIN_RECORD)
	python3 scripts/feed_points.py $(PLACED_DEF) --config $(FEED_POINTS)

# The sign-off run whose reports the own checks read
SIGNOFF_NAME ?= $(CHECKS_TOP)

# ACS and forwarding paths, on the routed layout and its extracted parasitics where there are some,
# else on the placed one
RISK_LAYOUT ?= $(firstword $(wildcard build/flow/final.def) $(PLACED_DEF))
RISK_PARASITICS := build/signoff/$(SIGNOFF_NAME)/parasitics
check-risk:
	@mkdir -p $(CHECKS_DIR)
	RISK_DEF=$(RISK_LAYOUT) RISK_REPORT=$(CHECKS_DIR)/risk_paths.rpt \
	  $(if $(filter-out $(PLACED_DEF),$(RISK_LAYOUT)),RISK_SPEF_SLOW=$(wildcard $(RISK_PARASITICS)/slow_1p08V_125C.spef) RISK_SPEF_FAST=$(wildcard $(RISK_PARASITICS)/fast_1p32V_m40C.spef)) \
	  $(OPENROAD_RUN) scripts/report_risk_paths.tcl > $(CHECKS_DIR)/risk_paths.log 2>&1; status=$$?; \
	  grep "^risk_paths:" $(CHECKS_DIR)/risk_paths.log || tail -20 $(CHECKS_DIR)/risk_paths.log; exit $$status

# Drop against the 2% design target, from the last full sign-off run
check-drop:
	python3 scripts/check_drop.py build/signoff/$(SIGNOFF_NAME)/report.json

# Each check fails on its bad input
CHECK_TESTS ?= drop floorplan feed risk classes gds fill
check-tests:
	PLACED_DEF=$(PLACED_DEF) CHAIN_RECORD=$(CHAIN_RECORD) FEED_POINTS=$(FEED_POINTS) bash tests/checks/run.sh $(CHECK_TESTS)

# Equivalence of the placed netlist against the RTL, without the scan outputs
EQUIV_DIR := $(CHECKS_DIR)/equiv
EQUIV_NETLIST := $(EQUIV_DIR)/placed.v
EQUIV_TOP := $(CHECKS_TOP)
EQUIV_RTL := $(CHECKS_RTL)

$(EQUIV_NETLIST): $(PLACED_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$(PLACED_DEF) NETLIST_OUT=$@ \
	  $(OPENROAD_RUN) scripts/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)

$(EQUIV_DIR)/in/net.v: $(EQUIV_NETLIST) scripts/strip_ports.py
	@mkdir -p $(@D)
	python3 scripts/strip_ports.py $< $@ --top $(EQUIV_TOP) --port scan_out

include tools/equiv.mk

equiv: $(EQUIV_DIR)/equiv.ok

# Scan shift through every chain of the newest netlist, then through broken copies
include tools/sim.mk
.PHONY: scan-sim xcheck
SCAN_DIR := build/dft/scan
SCAN_NETLIST ?= $(firstword $(shell ls -t build/flow/final.v build/flow/3_place.v 2>/dev/null))

scan-sim:
	@test -n "$(SCAN_NETLIST)" || (echo "scan: FAIL, no netlist in build/flow (run make place)"; exit 1)
	SCAN_SIM='$(SCAN_SIM_RUN)' python3 scripts/scan_shift.py $(SCAN_NETLIST) --chains $(CHAIN_RECORD) --dir $(SCAN_DIR)/clean
	SCAN_SIM='$(SCAN_SIM_RUN)' SCAN_NETLIST=$(SCAN_NETLIST) CHAIN_RECORD=$(CHAIN_RECORD) \
	  SCAN_TEST_DIR=$(SCAN_DIR)/tests bash tests/scan/run.sh

# The top-level bench on a level's final netlist, then its bad inputs
.PHONY: bench-netlist
BENCH_NETLIST ?= build/flow/final.v
BENCH_NETLIST_DESIGN ?= design.json
BENCH_NETLIST_JOBS ?= 2
BENCH_NETLIST_DIR ?= build/dft/bench_netlist

bench-netlist:
	BENCH_SIM='$(BENCH_SIM_RUN)' python3 scripts/bench_netlist.py $(BENCH_NETLIST) --design $(BENCH_NETLIST_DESIGN) \
	  --dir $(BENCH_NETLIST_DIR)/clean --jobs $(BENCH_NETLIST_JOBS)
	BENCH_SIM='$(BENCH_SIM_RUN)' BENCH_NETLIST=$(BENCH_NETLIST) BENCH_NETLIST_DESIGN=$(BENCH_NETLIST_DESIGN) \
	  BENCH_NETLIST_TEST_DIR=$(BENCH_NETLIST_DIR)/tests bash tests/bench_netlist/run.sh

# No unknown control output of the RTL after reset, then RTL with a reset missing
XCHECK_DIR := build/dft/xcheck
XCHECK_SEED ?= 1
XCHECK_DESIGN ?= design.json

xcheck:
	XCHECK_SIM='$(XCHECK_SIM_RUN)' python3 scripts/xcheck.py --design $(XCHECK_DESIGN) --dir $(XCHECK_DIR)/clean --seed $(XCHECK_SEED)
	XCHECK_SIM='$(XCHECK_SIM_RUN)' XCHECK_TEST_DIR=$(XCHECK_DIR)/tests bash tests/xcheck/run.sh
