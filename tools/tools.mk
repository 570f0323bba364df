# Commands that the Makefile runs for each step. Only this folder names the tools.

# Synthesis: tools/synth.tcl reads its settings from the SYNTH_* variables of the environment.
SYNTH_TOOL := gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl

# Layout: each flow script runs in a session of its own and leaves its database.
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit

# Simulation and equivalence, for the test targets.
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# Pictures and the GDS merge come from the open tools.
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
GDS_RUN = klayout -zz
