# Reliability of a shipped level, included by the Makefile

# Each level's power and static drop at the slow and fast corners and in scan
# shift, its supply and signal current density against the kit's DC average
# limits, and its delivered parasitics against sign-off's extraction. Run it
# after the level's sign-off (make signoff, signoff-130, signoff-compact or
# signoff-mbist), whose typical-corner run it reads. The extra sign-off runs
# are --only power,ir runs of configurations that include the level's locked
# limits, each into a folder of its own under build/reliability/LEVEL.
.PHONY: reliability reliability-130 reliability-compact reliability-mbist reliability-level reliability-runs

REL_DIR = build/reliability/$(SIGNOFF_NAME)
REL_CORES ?= 3
REL_JOBS ?= 4
REL_RUNS = fast slow shift shift_fast $(REL_EXTRA_RUNS)
REL_SIGNOFF = build/signoff/$(SIGNOFF_NAME)
REL_VIEWS = $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef

reliability: views
	@$(MAKE) --no-print-directory reliability-level

reliability-130:
	@$(G130_MAKE) views
	@$(G130_MAKE) reliability-level

reliability-compact:
	@$(COMPACT_MAKE) views
	@$(COMPACT_MAKE) reliability-level

reliability-mbist: $(MBIST_RTL_DIR)/patched.stamp
	@$(MBIST_MAKE) views
	@$(MBIST_MAKE) reliability-level REL_EXTRA_RUNS="selftest selftest_fast"

# Configuration of each extra run
rel_config = signoff/$(SIGNOFF_NAME)_$(1).toml

# Inputs of every extra run: the configurations, design files, benches and
# the level's layout and netlist
REL_RUN_INPUTS = $(sort $(wildcard signoff/*.toml design*.json tb/*.sv)) $(RISK_LAYOUT) $(SCAN_NETLIST)

# Keep the stamps, which make would delete as intermediate files
.PRECIOUS: $(REL_DIR)/%.hash

$(REL_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(REL_RUN_INPUTS) -- '$(call rel_config,$*)' '$(REL_CORES)'

$(REL_DIR)/%/report.json: $(REL_DIR)/%.hash
	@echo "reliability: $(SIGNOFF_NAME) $* (--only power,ir)"
	@signoff run $(call rel_config,$*) --only power,ir -j $(REL_CORES) --out $(REL_DIR)/$* > $(REL_DIR)/$*.log 2>&1; \
	  status=$$?; tail -1 $(REL_DIR)/$*.log; \
	  if [ $$status -ne 0 ]; then grep -E "FAIL|ERROR" $(REL_DIR)/$*.log | head -20; exit 1; fi

reliability-runs: $(foreach run,$(REL_RUNS),$(REL_DIR)/$(run)/report.json)

reliability-level:
	@if [ ! -f $(REL_SIGNOFF)/report.json ]; then \
	  echo "reliability: $(REL_SIGNOFF)/report.json is missing, so run the level's sign-off first"; exit 1; fi
	@$(MAKE) --no-print-directory -j $(REL_JOBS) reliability-runs
	@status=0; \
	for check in rel-power rel-supply rel-supply-raised rel-signal rel-parasitics; do \
	  echo "reliability: $(SIGNOFF_NAME) $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "reliability: $(SIGNOFF_NAME) $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# Power and drop by corner and mode. The typical workload run is the level's
# sign-off, whose power must be the recorded release figure.
REL_POWER_RUNS = --run typ $(REL_SIGNOFF) --run slow $(REL_DIR)/slow --run fast $(REL_DIR)/fast \
  --run shift $(REL_DIR)/shift --run shift_fast $(REL_DIR)/shift_fast \
  $(if $(filter selftest,$(REL_EXTRA_RUNS)),--run selftest $(REL_DIR)/selftest --run selftest_fast $(REL_DIR)/selftest_fast)

.PHONY: rel-power rel-supply rel-supply-raised rel-signal rel-parasitics
rel-power:
	python3 scripts/power_table.py --level $(SIGNOFF_NAME) $(REL_POWER_RUNS) --release typ --csv $(REL_DIR)/power.csv

# The reliability checks on their small bad inputs, which need no layout
.PHONY: check-current-tests
CURRENT_TESTS ?= power supply signal parasitics
check-current-tests:
	@status=0; \
	for test in $(CURRENT_TESTS); do bash tests/current/$$test/run.sh || status=1; done; \
	exit $$status

# Supply current density at the fast corner, on the workload, in scan shift
# and, where the level has it, during the self-test
REL_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PLATFORM)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
REL_SUPPLY_SOURCES = $(foreach net,VDD VSS,workload=$(REL_DIR)/fast/ir/$(net).current.csv shift=$(REL_DIR)/shift_fast/ir/$(net).current.csv \
  $(if $(filter selftest_fast,$(REL_EXTRA_RUNS)),selftest=$(REL_DIR)/selftest_fast/ir/$(net).current.csv))

$(REL_DIR)/supply/dump.hash: FORCE
	@$(HASH) $@ $(RISK_LAYOUT) scripts/dump_supply_wires.tcl -- '$(REL_LEFS)' '$(PNR_RUN)'

$(REL_DIR)/supply/dump.tsv: $(REL_DIR)/supply/dump.hash
	SUPPLY_DEF=$(RISK_LAYOUT) SUPPLY_LEFS="$(REL_LEFS)" SUPPLY_DUMP=$@ \
	  $(PNR_RUN) -log $(REL_DIR)/supply/dump.log scripts/dump_supply_wires.tcl > /dev/null

rel-supply: $(REL_DIR)/supply/dump.tsv
	python3 scripts/supply_current.py --dump $< --out $(REL_DIR)/supply $(REL_SUPPLY_SOURCES)
	python3 scripts/current_map.py --dump $< --png $(REL_DIR)/supply/current_map.png $(REL_SUPPLY_SOURCES)

# A copy of the workload's VDD current file with one TopMetal1 strap raised
# over its limit must fail the check at that strap
rel-supply-raised: $(REL_DIR)/supply/dump.tsv
	@mkdir -p $(REL_DIR)/supply_raised
	python3 tests/current/supply/raise_strap.py $(REL_DIR)/fast/ir/VDD.current.csv $(REL_DIR)/supply_raised/VDD.current.csv
	@if python3 scripts/supply_current.py --dump $< --out $(REL_DIR)/supply_raised raised=$(REL_DIR)/supply_raised/VDD.current.csv \
	    > $(REL_DIR)/supply_raised/check.log 2>&1; then \
	  echo "reliability: the supply check passed a raised strap"; exit 1; fi
	@grep -m1 "over limit: raised VDD TopMetal1 segment" $(REL_DIR)/supply_raised/check.log \
	  || { echo "reliability: the supply check failed the raised copy for another reason"; tail -5 $(REL_DIR)/supply_raised/check.log; exit 1; }

# Signal current density at the fast corner on the workload. The first pass
# bounds each net by its narrowest wire and fewest cuts, and lists the nets
# over that bound, whose shapes the second dump writes in full for the
# segment-by-segment judgement. The twenty worst nets and both clock roots
# are listed too, so that the tree is built on real shapes in every run.
SRAM_FAST_LIBS = $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
REL_SIGNAL_ARGS = --spef $(REL_DIR)/fast/parasitics/fast_1p32V_m40C.spef --activity $(REL_DIR)/fast/activity/activity.tcl \
  --liberty $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(addprefix --liberty ,$(SRAM_FAST_LIBS))
REL_WIRES = WIRES_LEFS="$(REL_LEFS)" WIRES_DESIGN=$(RISK_LAYOUT)

rel-signal:
	@mkdir -p $(REL_DIR)/signal
	@: > $(REL_DIR)/signal/list.txt
	$(REL_WIRES) WIRES_OUT=$(REL_DIR)/signal/wires.dump WIRES_LIST=$(REL_DIR)/signal/list.txt \
	  $(PNR_RUN) -log $(REL_DIR)/signal/dump_bound.log scripts/dump_signal_wires.tcl > /dev/null
	python3 scripts/signal_current.py $(REL_SIGNAL_ARGS) --dump $(REL_DIR)/signal/wires.dump \
	  --report $(REL_DIR)/signal/bound.rpt --csv $(REL_DIR)/signal/bound.csv --list-out $(REL_DIR)/signal/over.txt \
	  --title "$(SIGNOFF_NAME) bound" > $(REL_DIR)/signal/bound.log 2>&1; tail -1 $(REL_DIR)/signal/bound.log
	(cat $(REL_DIR)/signal/over.txt; sed -n '2,21p' $(REL_DIR)/signal/bound.csv | cut -d, -f1; echo clk; echo axil_clk) \
	  | sort -u > $(REL_DIR)/signal/list.txt
	$(REL_WIRES) WIRES_OUT=$(REL_DIR)/signal/wires.dump WIRES_LIST=$(REL_DIR)/signal/list.txt \
	  $(PNR_RUN) -log $(REL_DIR)/signal/dump.log scripts/dump_signal_wires.tcl > /dev/null
	python3 scripts/signal_current.py $(REL_SIGNAL_ARGS) --dump $(REL_DIR)/signal/wires.dump \
	  --report $(REL_DIR)/signal/signal_current.rpt --csv $(REL_DIR)/signal/signal_current.csv \
	  --list-out $(REL_DIR)/signal/over_after.txt --title "$(SIGNOFF_NAME) fast_1p32V_m40C" --verbose

# Delivered parasitics against sign-off's extraction of the same layout. At
# each corner the two SPEFs are compared net by net, and sign-off's layout is
# timed in each mode twice with the same script: once with sign-off's SPEF,
# which must give sign-off's own table to within a picosecond (the control),
# and once with the delivered SPEF, which may be at most 20 ps more
# optimistic than sign-off at any endpoint within 0.5 ns of the worst slack.
REL_PAR = $(REL_DIR)/parasitics
REL_CORNER_slow = slow_1p08V_125C
REL_CORNER_fast = fast_1p32V_m40C
REL_LIBS_slow = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
REL_LIBS_fast = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
REL_SDC_func = $(FUNC_SDC)
REL_SDC_shift = constraints/shift.sdc
REL_SPEF_signoff = $(REL_SIGNOFF)/parasitics/$(REL_CORNER_$(1)).spef
REL_SPEF_views = $(VIEWS_DIR)/$(TOP)_$(1).spef
REL_TIME_THREADS ?= 2

# One timing run, named MODE_CORNER_SOURCE. It always runs, in under a
# minute, so that a changed SPEF or layout is never judged on an old table.
rel_word = $(word $(1),$(subst _, ,$*))
$(REL_PAR)/%.tsv: FORCE
	@mkdir -p $(@D)
	TIME_ODB=$(REL_SIGNOFF)/layout/final.odb TIME_SPEF=$(call REL_SPEF_$(call rel_word,3),$(call rel_word,2)) \
	  TIME_LIBS="$(REL_LIBS_$(call rel_word,2))" TIME_SDC="$(REL_SDC_$(call rel_word,1))" \
	  TIME_CORNER=$(REL_CORNER_$(call rel_word,2)) TIME_ROLE=$(call rel_word,2) TIME_MODE=$(call rel_word,1) \
	  TIME_SIDES="max min" TIME_TABLE=$@ openroad -exit -no_splash -threads $(REL_TIME_THREADS) scripts/time_with_spef.tcl \
	  > $(REL_PAR)/$*.log 2>&1 || { grep "FAIL" $(REL_PAR)/$*.log; exit 1; }
	@grep "^time_with_spef: \(max\|min\)" $(REL_PAR)/$*.log | sed "s/^/$*: /"

REL_TIMED = $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach source,signoff views,$(REL_PAR)/$(mode)_$(corner)_$(source).tsv)))
COMPARE = python3 scripts/compare_parasitics.py

rel-parasitics: views
	@mkdir -p $(REL_PAR)
	@$(MAKE) --no-print-directory -j $(REL_JOBS) $(REL_TIMED)
	@status=0; \
	for corner in slow fast; do \
	  case $$corner in slow) name=$(REL_CORNER_slow) ;; fast) name=$(REL_CORNER_fast) ;; esac; \
	  $(COMPARE) nets $(REL_SIGNOFF)/parasitics/$$name.spef $(VIEWS_DIR)/$(TOP)_$$corner.spef --allow-unloaded-ports \
	    --table $(REL_PAR)/nets_$$corner.tsv > $(REL_PAR)/nets_$$corner.log 2>&1 || status=1; \
	  grep -E "^(capacitance|resistance): (total|ratio)|PASS|FAIL" $(REL_PAR)/nets_$$corner.log | sed "s/^/$$corner /"; \
	  for mode in func shift; do \
	    table=$(REL_SIGNOFF)/timing/$$mode/$$name/sta.tsv; \
	    for side in max min; do \
	      $(COMPARE) slacks $$table $(REL_PAR)/$${mode}_$${corner}_signoff.tsv --side $$side --either-way 0.001 \
	        > $(REL_PAR)/control_$${mode}_$${corner}_$$side.log 2>&1 || status=1; \
	      $(COMPARE) slacks $$table $(REL_PAR)/$${mode}_$${corner}_views.tsv --side $$side \
	        --table $(REL_PAR)/slacks_$${mode}_$${corner}_$$side.tsv > $(REL_PAR)/slacks_$${mode}_$${corner}_$$side.log 2>&1 || status=1; \
	      for log in control slacks; do \
	        grep -E "PASS|FAIL|most optimistic|largest" $(REL_PAR)/$${log}_$${mode}_$${corner}_$$side.log \
	          | sed "s/^/$$log $$mode $$corner $$side: /"; \
	      done; \
	    done; \
	  done; \
	done; \
	exit $$status
