# Tool settings, included by the Makefile

THREADS ?= 8

# Synthesis
SYNTH_EXE := gatesyn
SYNTH_VERSION_CMD := $(SYNTH_EXE) --version
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = env EDA_NO_STAMP=1 $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Place and route under the ORFS make flow
PNR_EXE := /usr/local/bin/laypnr
PNR_VERSION_CMD := $(PNR_EXE) -version
PNR_RUN = $(PNR_EXE) -exit -no_init
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr

# Simulation
SIM_EXE := poppy
SIM_VERSION_CMD := $(SIM_EXE) --version

# Equivalence
EQUIV_EXE := eqcheck
EQUIV_VERSION_CMD := $(EQUIV_EXE) --version
CHECK_XPROP := tools/check_xprop.sh
CHECK_SCAN_SHIFT := tools/check_scan_shift.sh
CHECK_MBIST_GATE := tools/check_mbist_gate.sh
CHECK_FLAT_TIMING := tools/check_flat_timing.sh
