# Tool commands

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Placement and routing
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)

# Hold repair in the ECO pads only the ends that miss the margin
PNR_ECO_HOLD_ARGS := -hold_missed_only

# Simulation
SIM := poppy

# Layout pictures and the GDS, by the open tools
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
GDS_RUN = klayout -zz -r

# The SPEF views, by the open extractor, since the layout tool's extraction
# holds a tenth of the kit's cut resistance (README.rst)
VIEWS_SPEF_RUN = openroad -exit -no_splash -threads $(THREADS)
