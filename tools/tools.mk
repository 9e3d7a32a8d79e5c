# Tool commands

# Synthesis
# Arguments: TOP FILE_LIST SDC OUT_DIR THREADS LIBERTY...
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Equivalence checking
# Arguments as tools/eqcheck_job.py --help lists them.
PROVE_SCRIPT = tools/eqcheck_job.py
PROVE = python3 $(PROVE_SCRIPT)
PROVE_VERSION := $(shell eqcheck --version 2>/dev/null)

# Place and route
# The OpenROAD flow runs on this executable.
OPENROAD_EXE := $(shell command -v laypnr)
PLACE_ROUTE_VERSION := $(shell laypnr --version 2>/dev/null)

# Simulation
# Arguments: -f FILE_LIST --top TOP --seed N
# Both thread counts are pinned, because the elaboration otherwise starts a
# thread for every core of the machine.
SIMULATE = poppy sim --threads 4 --build-threads 4
SIM_VERSION := $(shell poppy --version 2>/dev/null)

# Gate-level simulation from X, with the cells' specify blocks off
# Arguments as SIMULATE.
SIMULATE_GATES = poppy sim -nospecify --threads 4 --build-threads 4

TOOL_VERSIONS = $(SYNTH_VERSION); $(PROVE_VERSION); $(PLACE_ROUTE_VERSION); $(SIM_VERSION)

# Synthesis for the lane boundary check, with modules kept as black boxes
# Arguments: TOP FILE_LIST OUT_DIR THREADS PARAMETERS BOXES LIBERTY...
SYNTHESIZE_BOXED = gatesyn tools/boundary_synth.tcl
