# Equivalence of the placed netlist against the RTL

EQUIV := eqcheck
EQUIV_REF := gatesyn ref
EQUIV_BUDGET_S ?= 1800
EQUIV_STDCELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
EQUIV_SRAM_LIBS := $(foreach macro,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist, \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQUIV_STDCELL_LIB) $(EQUIV_SRAM_LIBS))))

# The checker refuses paths through the build link and inputs beside its job, so it runs in the real
# folder with its inputs one level down.
EQUIV_REAL_DIR = $(realpath $(EQUIV_DIR))

# Write the reference without the scan outputs, which the RTL ties low
$(EQUIV_DIR)/in/ref.v: $(EQUIV_RTL) tools/equiv.mk
	@mkdir -p $(@D)
	@echo "equiv: reference from the RTL"
	$(EQUIV_REF) --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_STDCELL_LIB) $(EQUIV_SRAM_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $@ $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)

# The design's RTL guards the detector's held-result reads, so the
# reference has no x from an index past the 12 entries, and an x of the
# reference stays free: a proof must hold for every value it may take.
$(EQUIV_DIR)/job.yaml: tools/equiv.mk $(EQUIV_DIR)/in/hints
	@mkdir -p $(@D)
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(EQUIV_TOP)'" \
	  "verilog_design2_top: '$(EQUIV_TOP)'" \
	  "liberty_files: [$(EQUIV_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'axil_clk']" \
	  "control_rule: off" \
	  "clock_gates: as_enables" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_n: 0, axil_rst_n: 0}" \
	  "reset_cycles: 4" \
	  $(if $(wildcard $(EQUIV_HINTS)),"hints: ['in/hints']") \
	  "threads: 4" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" > $@

# Copy the synthesis stages, which guide the search, where synthesis wrote them
EQUIV_HINTS ?= build/synth/hints
$(EQUIV_DIR)/in/hints: $(wildcard $(EQUIV_HINTS))
	@rm -rf $@
	@if [ -d $(EQUIV_HINTS) ]; then cp -r $(EQUIV_HINTS) $@; else echo "equiv: no synthesis hints in $(EQUIV_HINTS)"; fi

# Prove; only exit 0 passes, and 2 (no answer) fails like a difference
$(EQUIV_DIR)/equiv.ok: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/hints
	@echo "equiv: proving $(EQUIV_NETLIST) against the RTL"
	@rm -f $@
	cd $(EQUIV_REAL_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  grep -h "Verdict:" equiv.log || tail -5 equiv.log; \
	  if [ $$status -ne 0 ]; then echo "equiv: FAIL (exit $$status)"; exit 1; fi
	@echo "equiv: PASS"
	@touch $@
