# Partition tools

# Synthesis
PAIR_SYNTH = gatesyn tools/synth.tcl
PAIR_SYNTH_SCRIPTS = tools/synth.tcl

# Place and route
# The router reads its own database only, so stages hand over through .odb and the pictures through DEF.
PAIR_PNR = laypnr -no_init -no_splash -exit -threads $(PAIR_THREADS)
