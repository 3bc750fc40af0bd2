# Top-level tools

# Synthesis
TOP_SYNTH = gatesyn tools/synth_top.tcl
TOP_SYNTH_SCRIPTS = tools/synth_top.tcl

# Place and route
# The router reads its own database only, so stages hand over through .odb and the picture through DEF.
TOP_PNR = laypnr -no_init -no_splash -exit -threads $(TOP_THREADS)

# After placement
# The clock tree takes the partition's skew bound from the same hook.
TOP_HOOKS = tools/pair_hooks.tcl
TOP_GDS = $(TOP_PNR) tools/top_gds.tcl
TOP_GDS_TECH = $(TOP_KIT)/KLayout/asap7.lyt
TOP_GDS_CELLS = $(TOP_CELL_GDS) $(TOP_PARTITION_GDS)
