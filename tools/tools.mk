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
SIM = poppy
EQUIV = eqcheck
