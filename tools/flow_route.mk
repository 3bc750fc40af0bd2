# Partition tools after placement

# Router options that the stage scripts take from a hook
PAIR_HOOKS = tools/pair_hooks.tcl

# GDS merge by the router, with the kit's layer table and cell layouts
PAIR_GDS = $(PAIR_PNR) tools/pair_gds.tcl
PAIR_GDS_TECH = $(PAIR_KIT)/KLayout/asap7.lyt
PAIR_GDS_CELLS = $(PAIR_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(PAIR_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
