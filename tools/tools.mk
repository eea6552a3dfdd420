# Tool command lines

# Synthesis: the script reads DESIGN_TOP, SYNTH_DIR, SYNTH_THREADS, SYNTH_FILE_LIST and SYNTH_SDC
SYNTH = gatesyn tools/synth.tcl

# Place and route: each flow stage is a script of OpenROAD commands
PNR = laypnr -exit

# Router hook: the routing stages source it after detailed routing, when it is set
ROUTE_FINISH_HOOK = tools/route_finish.tcl
