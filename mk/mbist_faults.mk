# Memory self-test against injected SRAM faults, included by the Makefile

# Each level runs every fault of tests/mbist_faults/run_faults.py on one
# compile: rtl is design_mbist.json's RTL, taken from MBIST_RTL_DIR, and synth
# and final are the level's netlists. A level whose netlist is missing fails.
MBIST_FAULT_DIR ?= $(MBIST_DIR)/faults
MBIST_FAULT_LEVELS ?= rtl synth final
MBIST_FAULT_SYNTH ?= $(MBIST_DIR)/synth/golconda_abd.v
MBIST_FAULT_FINAL ?= $(MBIST_DIR)/flow/final.v
MBIST_FAULT_TIMEOUT ?= 900
MBIST_FAULT_RUN = FAULT_SIM='$(FAULT_SIM_RUN)' python3 tests/mbist_faults/run_faults.py --timeout $(MBIST_FAULT_TIMEOUT)

.PHONY: check-mbist-faults check-mbist-faults-tests

check-mbist-faults: $(if $(filter rtl,$(MBIST_FAULT_LEVELS)),mbist-rtl)
	@failed=""; \
	for level in $(MBIST_FAULT_LEVELS); do \
	  case $$level in \
	    rtl) source="--design design_mbist.json --rtl-dir $(MBIST_RTL_DIR)" ;; \
	    synth) source="--netlist $(MBIST_FAULT_SYNTH)" ;; \
	    final) source="--netlist $(MBIST_FAULT_FINAL)" ;; \
	    *) echo "mbist-faults: FAIL, no level $$level (rtl, synth or final)"; failed="$$failed $$level"; continue ;; \
	  esac; \
	  $(MBIST_FAULT_RUN) --level $$level $$source --dir $(MBIST_FAULT_DIR)/$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "mbist-faults: FAIL at$$failed"; exit 1; fi; \
	echo "mbist-faults: PASS at $(MBIST_FAULT_LEVELS)"

# The RTL check on a copy whose candidate table compare ignores bit 40
check-mbist-faults-tests: mbist-rtl
	FAULT_SIM='$(FAULT_SIM_RUN)' MBIST_RTL_DIR=$(MBIST_RTL_DIR) MBIST_FAULT_TEST_DIR=$(MBIST_FAULT_DIR)/tests \
	  MBIST_FAULT_TIMEOUT=$(MBIST_FAULT_TIMEOUT) bash tests/mbist_faults/run_tests.sh
