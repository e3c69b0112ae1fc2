# Hand-off view checks, included by the Makefile

.PHONY: check-views check-views-tests

VIEWS_CHECK_DIR = $(VIEWS_DIR)_check
VIEWS_SUFFIXES := .gds .lef .v .pins _func.sdc _shift.sdc _slow.lib _fast.lib _slow.spef _fast.spef

# The load check reads only the views, never the layout, so it does not
# depend on the view targets and cannot start a flow run. It is light enough
# for four threads.
check-views check-views-tests: THREADS = 4

LOAD_VIEWS = LOAD_TOP=$(TOP) LOAD_PIN_ORDER=flow/pin_order.txt $(PNR_RUN)

# Load the abstract and both timing models into a chip wrapper
check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "views: loading $(VIEWS_DIR) into a wrapper of $(TOP)"
	@LOAD_VIEWS_DIR=$(VIEWS_DIR) LOAD_REPORTS=$(VIEWS_CHECK_DIR) \
	  $(LOAD_VIEWS) -log $(VIEWS_CHECK_DIR)/load.log scripts/load_views.tcl > /dev/null; status=$$?; \
	  grep "^load_views:" $(VIEWS_CHECK_DIR)/load.log; \
	  if [ $$status -ne 0 ]; then grep "^Error:" $(VIEWS_CHECK_DIR)/load.log; echo "views: check FAILED"; fi; \
	  exit $$status

# The load check on damaged copies of the views: a view missing, a pin
# renamed in the slow model, an abstract cut short, a netlist with one
# cell renamed, as a netlist from another layout would be, and constraints
# without the clk clock. Each must fail.
check-views-tests:
	@status=0; \
	for test in missing pin truncated stale clock; do \
	  dir=$(VIEWS_CHECK_DIR)/tests/$$test; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  for suffix in $(VIEWS_SUFFIXES); do ln -s $(abspath $(VIEWS_DIR))/$(TOP)$$suffix $$dir/; done; \
	  ln -s $(abspath $(VIEWS_DIR))/views_func.log $(abspath $(VIEWS_DIR))/views_shift.log $$dir/; \
	  case $$test in \
	    missing) rm $$dir/$(TOP)_fast.lib ;; \
	    pin) rm $$dir/$(TOP)_slow.lib; sed 's/pin("smp_valid")/pin("smp_ready")/' $(VIEWS_DIR)/$(TOP)_slow.lib > $$dir/$(TOP)_slow.lib ;; \
	    truncated) rm $$dir/$(TOP).lef; sed '/^  OBS/,$$d' $(VIEWS_DIR)/$(TOP).lef > $$dir/$(TOP).lef ;; \
	    stale) rm $$dir/$(TOP).v; cell=$$(sed -n 's/^ sg13g2_[a-z0-9_]* \(_[0-9]*_\) .*/\1/p' $(VIEWS_DIR)/$(TOP).v | sed -n 100p); \
	      sed "s/\b$$cell\b/$${cell}stale_/g" $(VIEWS_DIR)/$(TOP).v > $$dir/$(TOP).v ;; \
	    clock) rm $$dir/$(TOP)_func.sdc; sed '/create_clock -name clk /d' $(VIEWS_DIR)/$(TOP)_func.sdc > $$dir/$(TOP)_func.sdc ;; \
	  esac; \
	  if LOAD_VIEWS_DIR=$$dir LOAD_REPORTS=$$dir/reports \
	    $(LOAD_VIEWS) -log $$dir/load.log scripts/load_views.tcl > /dev/null; then \
	    echo "views: $$test FAILED, the check passed a bad input"; status=1; \
	  else \
	    reason=$$(grep -m1 "FAIL " $$dir/load.log || echo "the router stopped with an error"); \
	    echo "views: $$test caught, $$reason"; \
	  fi; \
	done; \
	exit $$status
