# commands the flow needs on the machine
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy

# synthesis
SYNTH_VERSION = gatesyn --version
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_SUMMARY = grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# place and route, OpenROAD's command line and Tcl
PNR_VERSION = laypnr --version
PNR_RUN = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)

# simulator
SIM_VERSION = poppy --version
SIM_RUN = poppy sim
# gate-level run that writes the SAIF activity of one scope
SIM_ACTIVITY = tools/activity.sh

# equivalence check of the placed netlist against the RTL
EQUIV_VERSION = eqcheck --version; gatesyn --version; laypnr --version
EQUIV_RUN = tools/equiv.sh
EQUIV_FILES = tools/equiv.sh tools/equiv.yaml tools/placed_netlist.tcl tools/prepare_netlist.py
