# ----------------------------------------------------------------------------
# tools.mk
# Commands of the synthesis, layout and equivalence tools
# ----------------------------------------------------------------------------

SYNTH         = gatesyn tools/synth.tcl
PNR           = laypnr -exit -no_splash -threads $(THREADS)
SIM           = poppy sim
SIM_FOUR_STATE = $(SIM)
# Lines that the simulator prints of its own, which no verdict reads
SIM_OWN_LINES = ^poppy: 
EQUIV         = sh tools/equiv.sh
TOOL_VERSIONS = gatesyn --version && laypnr --version && poppy --version && eqcheck --version
# Comment line that the layout tool puts first in every LEF, Liberty and SDC
# file it writes
PNR_STAMP_LINE = generated-by: laypnr
ECO_POINTS    = sh tools/eco_points.sh
ECO_POINTS_INPUTS = tools/eco_points.sh tools/eqcheck_points.yaml
