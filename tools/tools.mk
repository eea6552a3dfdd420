# Tool command lines

# Synthesis: the script reads DESIGN_TOP, SYNTH_DIR, SYNTH_THREADS, SYNTH_FILE_LIST and SYNTH_SDC
SYNTH_TOOL = gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION = $(SYNTH_TOOL) --version

# Place and route: each flow stage is a script of OpenROAD commands
PNR_TOOL = laypnr
PNR = $(PNR_TOOL) -exit
PNR_VERSION = $(PNR_TOOL) -version
