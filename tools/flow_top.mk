# Top-level tools

# Synthesis
TOP_SYNTH = gatesyn tools/synth_top.tcl
TOP_SYNTH_SCRIPTS = tools/synth_top.tcl

# Place and route
# The router reads its own database only, so stages hand over through .odb and the picture through DEF.
TOP_PNR = laypnr -no_init -no_splash -exit -threads $(TOP_THREADS)
