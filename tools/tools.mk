# Tool commands, included by the top-level Makefile

# Synthesis
SYNTH_CMD = gatesyn tools/synth.tcl

# Floorplan, placement and routing (OpenROAD command set)
PNR_CMD = laypnr -no_init -no_splash -exit -threads $(THREADS)
PNR_LOG = -log

# Pictures of a layout, from DEF (the PNR database does not open there)
VIEW_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)
VIEW_LOG = -log

# Static timer for the lane model, one corner per session
TIMER_CMD = openroad -no_init -no_splash -threads 1 -exit

# Folder of the sign-off SDC procedures that the constraints source
export SIGNOFF_SDC_DIR ?= /opt/signoff
