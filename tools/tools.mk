# Tool commands

# Every run is pinned to this many threads.
THREADS ?= 8

# synthesis, by the script in this folder
SYNTHESIS = gatesyn tools/synth.tcl

# layout, by Tcl scripts of OpenROAD commands
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# equivalence of a stage's netlist with the RTL
EQUIVALENCE = bash tools/eqcheck.sh

# pictures and DEF reading by the open tools
PICTURE = QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -gui -threads $(THREADS)


# simulation of the project's own check benches, four-state
SIMULATOR = poppy sim --threads $(THREADS)
