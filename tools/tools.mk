# ----------------------------------------------------------------------------
# tools.mk
# Commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

SYNTH         = gatesyn tools/synth.tcl
PNR           = laypnr -exit -no_splash -threads $(THREADS)
SIM           = poppy sim
SIM_POPPY     = $(SIM)
EQUIV         = sh tools/equiv.sh
TOOL_VERSIONS = gatesyn --version && laypnr --version && poppy --version && eqcheck --version
