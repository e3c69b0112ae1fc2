# Golconda-ABD build

# Every level is synthesized from the RTL of design.json, or from a patched
# copy of it, and laid out by the stages below. RTL_FILES is that RTL.
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')
RTL_FILES := $(call design_files,design.json)

# The RTL that synthesis reads, which a level's variables replace
SYNTH_RTL_FILES = $(RTL_FILES)

include tools/tools.mk
-include mk/checks.mk
-include mk/views.mk
-include mk/grade_130.mk
-include mk/compact.mk
-include mk/mbist.mk
-include mk/mbist_faults.mk
-include mk/reliability.mk

TOP := golconda_abd
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
HASH := scripts/hash_inputs.sh

FUNC_SDC := constraints/func.sdc
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SIGNOFF_HOME := $(realpath $(dir $(realpath $(shell command -v signoff)))/..)

.PHONY: all synth floorplan place cts grt route eco finish fill views signoff counts clean FORCE
.DELETE_ON_ERROR:

all: place

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

SYNTH_SETTINGS = \
  SYNTH_TOP=$(TOP) \
  SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib" \
  SYNTH_LEFS="$(PLATFORM)/lef/sg13g2_tech.lef" \
  SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*" \
  SYNTH_CLOCK_GATE=sg13g2_slgcp_1 \
  SYNTH_KEEP_MODULES=golconda_viterbi \
  SYNTH_SDC="$(FUNC_SDC)" \
  SYNTH_SDC_DIR=$(SIGNOFF_HOME)

$(SYNTH_DIR)/synth.hash: $(filter build/%,$(SYNTH_RTL_FILES)) FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(SYNTH_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk -- '$(SYNTH_SETTINGS)' '$(SYNTH_RUN)'

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/synth.hash
	@echo "synth: $(TOP) into $(SYNTH_DIR)"
	$(SYNTH_SETTINGS) SYNTH_OUT=$(SYNTH_DIR) SYNTH_NETLIST=$@ SYNTH_RTL="$(SYNTH_RTL_FILES)" \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

# Cells per unit at two and four FFT branches, from a copy of the package
COUNT_DIR := build/counts

counts: $(COUNT_DIR)/branches_2/cells.rpt $(COUNT_DIR)/branches_4/cells.rpt

$(COUNT_DIR)/branches_%/cells.rpt: $(SYNTH_DIR)/synth.hash
	@mkdir -p $(@D)
	sed 's/FFT_BRANCHES = [0-9]*/FFT_BRANCHES = $*/' rtl/golconda_pkg.sv > $(@D)/golconda_pkg.sv
	$(SYNTH_SETTINGS) SYNTH_OUT=$(@D) SYNTH_NETLIST=$(@D)/$(TOP).v SYNTH_KEEP_UNITS=1 \
	  SYNTH_RTL="$(@D)/golconda_pkg.sv $(filter-out rtl/golconda_pkg.sv,$(RTL_FILES))" \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# Layout stages
export FLOW_BUILD := $(FLOW_DIR)
export FLOW_TOP := $(TOP)
export FLOW_NETLIST := $(SYNTH_DIR)/$(TOP).v
export FLOW_SDC := $(FUNC_SDC)
export FLOW_SHIFT_SDC := constraints/shift.sdc
export FLOW_GRADE_SETTINGS ?=
FLOW_COMMON := flow/settings.tcl flow/open.tcl $(FLOW_GRADE_SETTINGS) $(FUNC_SDC) constraints/shift.sdc tools/tools.mk

floorplan: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.png
cts: $(FLOW_DIR)/4_2_scan_hold.odb
grt: $(FLOW_DIR)/5_1_grt.odb
route: $(FLOW_DIR)/5_2_route.odb
eco: $(FLOW_DIR)/5_3_eco.odb
finish: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/2_1_floorplan.hash: $(SYNTH_DIR)/$(TOP).v FORCE
	@$(HASH) $@ $< $(FLOW_COMMON) flow/floorplan.tcl flow/pin_order.txt

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.hash
	@echo "floorplan: outline, macros and pins"
	$(PNR_RUN) -log $(FLOW_DIR)/2_1_floorplan.log flow/floorplan.tcl > /dev/null

$(FLOW_DIR)/2_2_scan.hash: $(FLOW_DIR)/2_1_floorplan.odb FORCE
	@$(HASH) $@ $< $(FLOW_COMMON) flow/scan.tcl

$(FLOW_DIR)/2_2_scan.odb: $(FLOW_DIR)/2_2_scan.hash
	@echo "scan: flop swap"
	$(PNR_RUN) -log $(FLOW_DIR)/2_2_scan.log flow/scan.tcl > /dev/null

$(FLOW_DIR)/2_3_pdn.hash: $(FLOW_DIR)/2_2_scan.odb FORCE
	@$(HASH) $@ $< $(FLOW_COMMON) flow/pdn.tcl

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_3_pdn.hash
	@echo "pdn: power grid"
	$(PNR_RUN) -log $(FLOW_DIR)/2_3_pdn.log flow/pdn.tcl > /dev/null

$(FLOW_DIR)/3_place.hash: $(FLOW_DIR)/2_3_pdn.odb FORCE
	@$(HASH) $@ $< $(FLOW_COMMON) flow/place.tcl flow/chains.tcl flow/spares.tcl

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.hash
	@echo "place: global placement, scan chains, repair and legalization"
	$(PNR_RUN) -log $(FLOW_DIR)/3_place.log flow/place.tcl > /dev/null
	@grep "^place:\|^chains:" $(FLOW_DIR)/3_place.log

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1200 \
	  $(PICTURE_RUN) flow/picture.tcl > $(FLOW_DIR)/3_place_picture.log 2>&1


$(FLOW_DIR)/4_cts.hash: $(FLOW_DIR)/3_place.odb FORCE
	@$(HASH) $@ $< $(FLOW_COMMON) flow/cts.tcl

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.hash
	@echo "cts: clock trees, SRAM clock taps, setup and hold repair"
	$(PNR_RUN) -log $(FLOW_DIR)/4_cts.log flow/cts.tcl > /dev/null
	@grep "^cts:" $(FLOW_DIR)/4_cts.log

$(FLOW_DIR)/4_2_scan_hold.hash: $(FLOW_DIR)/4_cts.odb FORCE
	@$(HASH) $@ $< $(FLOW_COMMON) flow/scan_hold.tcl

$(FLOW_DIR)/4_2_scan_hold.odb: $(FLOW_DIR)/4_2_scan_hold.hash
	@echo "scan_hold: hold repair in shift mode"
	$(PNR_RUN) -log $(FLOW_DIR)/4_2_scan_hold.log flow/scan_hold.tcl > /dev/null
	@grep "^scan_hold:" $(FLOW_DIR)/4_2_scan_hold.log

$(FLOW_DIR)/5_1_grt.hash: $(FLOW_DIR)/4_2_scan_hold.odb FORCE
	@$(HASH) $@ $< $(FLOW_COMMON) flow/grt.tcl

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.hash
	@echo "grt: global routing, repair and antennas"
	$(PNR_RUN) -log $(FLOW_DIR)/5_1_grt.log flow/grt.tcl > /dev/null
	@grep "^grt:" $(FLOW_DIR)/5_1_grt.log

$(FLOW_DIR)/5_2_route.hash: $(FLOW_DIR)/5_1_grt.odb FORCE
	@$(HASH) $@ $< $(FLOW_DIR)/5_1_grt.guide $(FLOW_COMMON) flow/route.tcl

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.hash
	@echo "route: detailed routing"
	$(PNR_RUN) -log $(FLOW_DIR)/5_2_route.log flow/route.tcl > /dev/null
	@grep "^route:" $(FLOW_DIR)/5_2_route.log

# Sign-off's parasitics of the routed layout can replace the flow's own in the
# ECO, for example ECO_PARASITICS=build/signoff/golconda_abd/parasitics
ECO_PARASITICS ?=
ECO_SPEFS = $(if $(ECO_PARASITICS),$(wildcard $(addprefix $(ECO_PARASITICS)/,slow_1p08V_125C.spef fast_1p32V_m40C.spef)))

$(FLOW_DIR)/5_3_eco.hash: $(FLOW_DIR)/5_2_route.odb FORCE
	@$(HASH) $@ $< $(FLOW_COMMON) flow/eco.tcl flow/extract.tcl $(ECO_SPEFS) -- '$(ECO_PARASITICS)'

$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_3_eco.hash
	@echo "eco: repair on the extracted routes"
	ECO_PARASITICS="$(ECO_PARASITICS)" ECO_HOLD_ARGS="$(PNR_ECO_HOLD_ARGS)" \
	  $(PNR_RUN) -log $(FLOW_DIR)/5_3_eco.log flow/eco.tcl > /dev/null
	@grep "^eco:" $(FLOW_DIR)/5_3_eco.log

# Shift-mode hold repair on the routed layout, where the finish starts
$(FLOW_DIR)/5_4_shift_eco.hash: $(FLOW_DIR)/5_3_eco.odb FORCE
	@$(HASH) $@ $< $(FLOW_COMMON) flow/shift_eco.tcl flow/extract.tcl

$(FLOW_DIR)/5_4_shift_eco.odb: $(FLOW_DIR)/5_4_shift_eco.hash
	@echo "shift_eco: shift-mode hold repair on the routed layout"
	ECO_HOLD_ARGS="$(PNR_ECO_HOLD_ARGS)" \
	  $(PNR_RUN) -log $(FLOW_DIR)/5_4_shift_eco.log flow/shift_eco.tcl > /dev/null
	@grep "^shift_eco:" $(FLOW_DIR)/5_4_shift_eco.log

FINISH_FROM ?= 5_4_shift_eco
$(FLOW_DIR)/6_final.hash: $(FLOW_DIR)/$(FINISH_FROM).odb FORCE
	@$(HASH) $@ $< $(FLOW_COMMON) flow/finish.tcl

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.hash
	@echo "finish: fill and final views"
	FLOW_FINISH_FROM=$(FINISH_FROM) $(PNR_RUN) -log $(FLOW_DIR)/6_final.log flow/finish.tcl > /dev/null

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/6_final.odb scripts/stream_gds.py
	@echo "finish: GDS"
	GDS_DEF=$(FLOW_DIR)/final.def GDS_OUT=$@ $(GDS_RUN) scripts/stream_gds.py > $(FLOW_DIR)/final_gds.log 2>&1

# Fill of the finished layout, not yet in the views: metal fill in the
# database, streamed with its FILLS to the filler datatype, then active fill
# on the GDS
fill: $(FLOW_DIR)/final_fill.gds

$(FLOW_DIR)/7_fill.hash: $(FLOW_DIR)/6_final.odb FORCE
	@$(HASH) $@ $< $(FLOW_COMMON) flow/fill.tcl flow/fill.json

$(FLOW_DIR)/7_fill.odb: $(FLOW_DIR)/7_fill.hash
	@echo "fill: metal fill"
	$(PNR_RUN) -log $(FLOW_DIR)/7_fill.log flow/fill.tcl > /dev/null

$(FLOW_DIR)/final_fill_metal.gds: $(FLOW_DIR)/7_fill.odb scripts/stream_gds.py
	@echo "fill: GDS"
	GDS_DEF=$(FLOW_DIR)/final_fill.def GDS_OUT=$@ $(GDS_RUN) scripts/stream_gds.py > $(FLOW_DIR)/final_fill_gds.log 2>&1

$(FLOW_DIR)/final_fill.gds: $(FLOW_DIR)/final_fill_metal.gds scripts/fill_activ.py
	@echo "fill: active fill"
	FILL_IN=$< FILL_OUT=$@ $(GDS_RUN) scripts/fill_activ.py > $(FLOW_DIR)/fill_activ.log 2>&1 || { cat $(FLOW_DIR)/fill_activ.log; exit 1; }
	@grep "^fill_activ:" $(FLOW_DIR)/fill_activ.log

# Hand-off views of the finished block
VIEWS_DIR := build/views
VIEWS := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .v .lef .pins _spares.csv _func.sdc _shift.sdc _slow.lib _fast.lib _slow.spef _fast.spef)
VIEWS_DB := $(FLOW_DIR)/6_final.odb
VIEWS_GDS := $(FLOW_DIR)/final.gds
VIEWS_NETLIST := $(FLOW_DIR)/final.v
VIEWS_DEF := $(FLOW_DIR)/final.def
VIEWS_SPEFS = $(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef
VIEWS_INPUTS = $(VIEWS_DB) flow/views.tcl $(FLOW_COMMON) $(VIEWS_SPEFS)
VIEWS_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) $(PNR_RUN)

views: $(VIEWS)

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(VIEWS_DB)
	@mkdir -p $(@D)
	cp $(VIEWS_NETLIST) $@

# Both SPEF views come from one extraction of the layout's DEF by the open
# extractor, as sign-off extracts it (see tools/README.rst)
$(VIEWS_SPEFS) &: $(VIEWS_DB) flow/views_spef.tcl flow/extract.tcl $(FLOW_COMMON)
	@mkdir -p $(@D)
	@echo "views: SPEF of both corners from $(VIEWS_DEF)"
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_DEF=$(VIEWS_DEF) $(VIEWS_SPEF_RUN) flow/views_spef.tcl > $(VIEWS_DIR)/views_spef.log 2>&1 \
	  || { grep "FAIL\|Error" $(VIEWS_DIR)/views_spef.log; exit 1; }
	@grep "^views_spef: wrote" $(VIEWS_DIR)/views_spef.log

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_INPUTS)
	@mkdir -p $(@D)
	@echo "views: $* corner"
	VIEWS_CORNER=$* VIEWS_MODE=func VIEWS_SDC="$(FUNC_SDC)" VIEWS_WRITE="lib" \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/views_$*.log flow/views.tcl > /dev/null
	@grep "^views:" $(VIEWS_DIR)/views_$*.log

$(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).pins $(VIEWS_DIR)/$(TOP)_spares.csv &: $(VIEWS_INPUTS)
	@mkdir -p $(@D)
	@echo "views: abstract, pins, spare list and func constraints"
	VIEWS_CORNER=slow VIEWS_MODE=func VIEWS_SDC="$(FUNC_SDC)" VIEWS_WRITE="sdc lef pins spares" \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/views_func.log flow/views.tcl > /dev/null
	@grep "^views:" $(VIEWS_DIR)/views_func.log

$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_INPUTS)
	@mkdir -p $(@D)
	@echo "views: shift constraints"
	VIEWS_CORNER=slow VIEWS_MODE=shift VIEWS_SDC="$(FLOW_SHIFT_SDC)" VIEWS_WRITE="sdc" \
	  $(VIEWS_RUN) -log $(VIEWS_DIR)/views_shift.log flow/views.tcl > /dev/null
	@grep "^views:" $(VIEWS_DIR)/views_shift.log

# Draw the routed layout from the GDS, since the DEF viewer shows no wires at this size
LAYOUT_PYTHON ?= $(PYTHON_EXE)
# The release's layout, with the spare groups marked from the spare list
PICTURE := $(FLOW_DIR)/final.png
$(PICTURE): $(VIEWS_GDS) $(VIEWS_DIR)/$(TOP)_spares.csv scripts/layout_picture.py
	$(LAYOUT_PYTHON) scripts/layout_picture.py $< $@ 800 $(VIEWS_DIR)/$(TOP)_spares.csv > $(basename $@)_picture.log 2>&1

picture: $(PICTURE)

# Everything from synthesis to the views, the whole sign-off run, then the
# project's own checks. Every check runs, and the target fails if any fails.
SIGNOFF_CHECKS := check-floorplan check-drop check-risk scan-sim xcheck bench-netlist check-views check-views-tests

signoff: views picture
	@status=0; \
	signoff run signoff/golconda_abd.toml $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "signoff: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(COUNT_DIR) $(VIEWS_DIR)

FORCE:
