# Tool commands

THREADS ?= 4

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_PROGRESS := awk '/^(Error|Warning|Note: \[(FLOW-04[0-2]|SEQ-011|PROOF-001))/ { print; fflush() }'
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
# Scan twins come in after the floorplan, DFFHQx4 has none, and clock gates
# other than the one named are kept out so that inference picks it.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL

# Place and route, with the router's own commands behind hooks
PNR := laypnr -threads $(THREADS) -exit
PNR_HOOKS := tools/pnr_hooks.tcl

# Simulation, and netlist runs with a file list, top, threads and plusargs
SIM := poppy sim
SIM_NETLIST := tools/sim_netlist.sh

# Equivalence
EQUIV := eqcheck
EQUIV_RUN := $(EQUIV) --config job.yaml
EQUIV_PREPARE := tools/equiv_prepare.sh

# Versions, part of every stage's stamp
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)

export SYNTH_DONT_USE SYNTH_CLOCK_GATE THREADS PNR_HOOKS
