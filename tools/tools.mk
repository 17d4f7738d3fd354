# Tools and their options

# Synthesis
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_THREADS = 4

# Synthesize one level: $(call synthesize,TOP,FOLDER,WORDS,SOURCES)
# WORDS are NAME=VALUE parameters of the top, blackbox=MODULE and lib=LIBERTY for macros.
synthesize = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) threads=$(SYNTH_THREADS) $(3) -- $(4)

# Placement and routing, simulation, equivalence
PNR = laypnr -no_init -threads 4 -exit
PNR_OPTIONS = tools/pnr_options.tcl
SIM = poppy
EQUIV = eqcheck

# Prove a netlist equal to the RTL: $(call check_equivalence,TOP,NETLIST,FOLDER,WORDS,SOURCES)
# WORDS are clock=PORT, reset=PORT=LEVEL, constant=PORT=VALUE, remove=PORT and lib=LIBERTY.
EQUIV_SCRIPT = tools/equiv.sh
EQUIV_THREADS = 4
EQUIV_BUDGET_S = 900
check_equivalence = $(EQUIV_SCRIPT) $(1) $(2) $(3) threads=$(EQUIV_THREADS) budget=$(EQUIV_BUDGET_S) $(4) -- $(5)

# Commands that a build needs on the machine
TOOL_COMMANDS = $(SYNTH) $(firstword $(PNR)) $(SIM) $(EQUIV)
