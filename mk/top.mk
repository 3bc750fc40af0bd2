# Top-level flow

TOP_BUILD ?= build/ramie_xsw
TOP_TOP = ramie_xsw
TOP_CPUS ?= 3-6
TOP_THREADS ?= 4
TOP_RTL ?= rtl/ramie_pkg.sv $(filter-out rtl/ramie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/ramie_xsw.func.sdc
TOP_SHIFT_SDC ?= constraints/ramie_xsw.shift.sdc
TOP_PIN = taskset -c $(TOP_CPUS)
TOP_KIT = $(FLOW_HOME)/platforms/asap7
TOP_SETTINGS = flow/top/settings.tcl flow/top/floorplan.toml flow/common/corners.tcl
TOP_VIEWS = $(TOP_BUILD)/views
TOP_CELL_LEFS = $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_BANK_LEF = $(TOP_KIT)/lef/fakeram_256x128.lef
TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_SDC=$(TOP_SDC) TOP_VIEWS=$(TOP_VIEWS) \
  TOP_HOOKS=$(TOP_HOOKS)
TOP_ROUTE_ENV = $(TOP_ENV) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC)
TOP_ROUTE_SETTINGS = $(TOP_SETTINGS) flow/top/route_settings.tcl flow/top/shift_mode.tcl flow/top/partition_clock.tcl \
  flow/top/hold_margins.tcl

LEVEL_RESULTS += top-place top-picture

.PHONY: top top-synth top-views top-floorplan top-global top-place top-picture top-clean
.PHONY: top-cts top-groute top-route top-final top-gds top-route-picture top-merged-picture
top: top-place top-picture
top-synth: $(TOP_BUILD)/synth.v
top-views: $(TOP_VIEWS)/port_pair.lef
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-global: $(TOP_BUILD)/global.odb
top-place: $(TOP_BUILD)/place.odb
top-picture: $(TOP_BUILD)/place.png
top-cts: $(TOP_BUILD)/cts.odb
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/route.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds
top-route-picture: $(TOP_BUILD)/route.png

# Commit the floorplan's bump points as sign-off's supply sources
.PHONY: top-power-sources
top-power-sources: $(TOP_BUILD)/floorplan.odb
	cp $(TOP_BUILD)/power_sources.toml signoff/ramie_xsw.sources.toml
top-merged-picture: $(TOP_BUILD)/merged.png

# Partition views
# Copies of the routed partition's abstract and timing views, which make brings up to date first.
$(TOP_VIEWS)/views.sum: $(PAIR_VIEWS) FORCE
	@$(STAMP) $@ $(PAIR_VIEWS)

$(TOP_VIEWS)/port_pair.lef: $(TOP_VIEWS)/views.sum
	cp $(PAIR_VIEWS) $(TOP_VIEWS)/
	touch $@

# Synthesis with the partition as a black box
$(TOP_BUILD)/synth.sum: $(TOP_VIEWS)/port_pair.lef FORCE
	@$(STAMP) $@ $(TOP_SYNTH_SCRIPTS) $(TOP_RTL) $(TOP_SDC) $(wildcard $(TOP_VIEWS)/port_pair_slow.lib) flow/common/cell_counts.py --text "$(TOP_TOP)"

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum $(TOP_VIEWS)/port_pair.lef
	mkdir -p $(TOP_BUILD)/synth
	TOP_SYNTH_DIR=$(TOP_BUILD)/synth TOP_RTL="$(TOP_RTL)" TOP_SDC=$(TOP_SDC) TOP_THREADS=$(TOP_THREADS) \
	  TOP_PARTITION_LIB=$(TOP_VIEWS)/port_pair_slow.lib TOP_NETLIST_OUT=$@.new \
	  $(TOP_PIN) $(TOP_SYNTH) 2>&1 | tee $(TOP_BUILD)/synth.log
	python3 flow/common/cell_counts.py --netlist $@.new --top $(TOP_TOP) \
	  $(addprefix --lef ,$(TOP_CELL_LEFS)) --macro-lef $(TOP_BANK_LEF) --macro-lef $(TOP_VIEWS)/port_pair.lef \
	  --json $(TOP_BUILD)/synth_counts.json
	mv $@.new $@

# Floorplan, power grid, feed points and scan flops
$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.v $(TOP_VIEWS)/port_pair.lef FORCE
	@$(STAMP) $@ $(TOP_BUILD)/synth.v $(TOP_BUILD)/synth_counts.json $(TOP_VIEWS)/port_pair.lef $(TOP_SDC) \
	  $(TOP_SETTINGS) flow/top/floorplan.toml flow/top/floorplan.py flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/bumps.tcl \
	  flow/common/short_row_taps.tcl flow/common/scan_swap.tcl tools/flow_top.mk

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum
	python3 flow/top/floorplan.py --settings flow/top/floorplan.toml --netlist $(TOP_BUILD)/synth.v \
	  --partition-lef $(TOP_VIEWS)/port_pair.lef --bank-lef $(TOP_BANK_LEF) \
	  --cell-lef $(firstword $(TOP_CELL_LEFS)) --counts $(TOP_BUILD)/synth_counts.json \
	  --tcl $(TOP_BUILD)/geometry.tcl --json $(TOP_BUILD)/geometry.json
	$(TOP_ENV) $(TOP_PIN) $(TOP_PNR) flow/top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/floorplan.log
	test -f $@

# Global placement, scan chains and repair
$(TOP_BUILD)/global.sum: $(TOP_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/global.tcl \
	  flow/common/scan_stitch.tcl $(TOP_HOOKS) tools/flow_top.mk

$(TOP_BUILD)/global.odb: $(TOP_BUILD)/global.sum
	$(TOP_ENV) $(TOP_PIN) $(TOP_PNR) flow/top/global.tcl 2>&1 | tee $(TOP_BUILD)/global.log
	test -f $@

# Detailed placement and reports
$(TOP_BUILD)/place.sum: $(TOP_BUILD)/global.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/global.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/place.tcl \
	  flow/common/timing_report.tcl tools/flow_top.mk

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.sum
	$(TOP_ENV) $(TOP_PIN) $(TOP_PNR) flow/top/place.tcl 2>&1 | tee $(TOP_BUILD)/place.log
	test -f $@

# Picture of the placed top
$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb flow/common/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/place.def PICTURE_PNG=$@ PICTURE_LEFS="$(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(TOP_CELL_LEFS) $(TOP_BANK_LEF) $(TOP_VIEWS)/port_pair.lef" QT_QPA_PLATFORM=offscreen \
	  $(TOP_PIN) openroad -no_splash -exit flow/common/picture.tcl 2>&1 | tee $(TOP_BUILD)/picture.log
	test -f $@

# Clock tree with the banks on the register tree, setup and hold repair
$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_ROUTE_SETTINGS) flow/top/cts.tcl flow/common/leaf_gates.tcl \
	  flow/common/memory_clock.tcl flow/common/scan_reorder.tcl flow/common/scan_stitch.tcl \
	  flow/common/clock_report.tcl flow/common/timing_report.tcl $(TOP_HOOKS) tools/flow_top.mk

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.sum
	$(TOP_ROUTE_ENV) $(TOP_PIN) $(TOP_PNR) flow/top/cts.tcl 2>&1 | tee $(TOP_BUILD)/cts.log
	test -f $@

# Global route
$(TOP_BUILD)/groute.sum: $(TOP_BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/cts.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_ROUTE_SETTINGS) flow/top/groute.tcl \
	  flow/common/clock_report.tcl flow/common/timing_report.tcl tools/flow_top.mk

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/groute.sum
	$(TOP_ROUTE_ENV) $(TOP_PIN) $(TOP_PNR) flow/top/groute.tcl 2>&1 | tee $(TOP_BUILD)/groute.log
	test -f $@

# Detailed route, extraction and hold repair
$(TOP_BUILD)/route.sum: $(TOP_BUILD)/groute.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/groute.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_ROUTE_SETTINGS) flow/top/route.tcl \
	  flow/common/clock_report.tcl flow/common/timing_report.tcl $(TOP_HOOKS) tools/flow_top.mk

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.sum
	$(TOP_ROUTE_ENV) $(TOP_PIN) $(TOP_PNR) flow/top/route.tcl 2>&1 | tee $(TOP_BUILD)/route.log
	test -f $@

# Fill and supply checks
$(TOP_BUILD)/final.sum: $(TOP_BUILD)/route.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/route.odb $(TOP_ROUTE_SETTINGS) flow/top/final.tcl tools/flow_top.mk

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.sum
	$(TOP_ROUTE_ENV) $(TOP_PIN) $(TOP_PNR) flow/top/final.tcl 2>&1 | tee $(TOP_BUILD)/final.log
	test -f $@

# Partition layout with its own via names
TOP_CELL_GDS = $(TOP_KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
TOP_PARTITION_GDS = $(TOP_BUILD)/port_pair_cells.gds

$(TOP_PARTITION_GDS): $(PAIR_BUILD)/final.gds flow/top/partition_cells.py
	python3 flow/top/partition_cells.py --gds $(PAIR_BUILD)/final.gds --top port_pair \
	  $(addprefix --library ,$(TOP_CELL_GDS)) --prefix port_pair_ --out $@.new
	mv $@.new $@

# GDS with the partitions' layout
$(TOP_BUILD)/gds.sum: $(TOP_BUILD)/final.odb $(TOP_PARTITION_GDS) FORCE
	@$(STAMP) $@ $(TOP_BUILD)/final.odb $(TOP_PARTITION_GDS) tools/top_gds.tcl tools/flow_top.mk

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.sum
	TOP_BUILD=$(TOP_BUILD) TOP_GDS_TECH=$(TOP_GDS_TECH) TOP_GDS_CELLS="$(TOP_GDS_CELLS)" $(TOP_PIN) $(TOP_GDS) \
	  2>&1 | tee $(TOP_BUILD)/gds.log
	test -f $@

# Picture of the routed top
$(TOP_BUILD)/route_picture.sum: $(TOP_BUILD)/route.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/route.def flow/common/picture.tcl

$(TOP_BUILD)/route.png: $(TOP_BUILD)/route_picture.sum
	PICTURE_DEF=$(TOP_BUILD)/route.def PICTURE_PNG=$@ PICTURE_LEFS="$(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(TOP_CELL_LEFS) $(TOP_BANK_LEF) $(TOP_VIEWS)/port_pair.lef" QT_QPA_PLATFORM=offscreen \
	  $(TOP_PIN) openroad -no_splash -exit flow/common/picture.tcl 2>&1 | tee $(TOP_BUILD)/route_picture.log
	test -f $@

# Picture of the merged layout
# The picture reads the merged GDS as it stands and does not rebuild it, so run make top-gds first. The fakeram
# macros have no layout, so their outlines come from the LEFs.
TOP_PICTURE_GDS ?= $(TOP_BUILD)/final.gds
TOP_PICTURE_LEFS ?= $(TOP_BANK_LEF) $(PAIR_TABLE_LEF)
TOP_PICTURE_GROUPS ?= u_allocator u_path_state

$(TOP_BUILD)/merged_picture.sum: FORCE
	@$(STAMP) $@ $(TOP_PICTURE_GDS) $(TOP_PICTURE_LEFS) flow/common/merged_picture.py --text "$(TOP_PICTURE_GROUPS)"

$(TOP_BUILD)/merged.png: $(TOP_BUILD)/merged_picture.sum
	$(TOP_PIN) python3 flow/common/merged_picture.py --gds $(TOP_PICTURE_GDS) $(addprefix --lef ,$(TOP_PICTURE_LEFS)) \
	  $(addprefix --group ,$(TOP_PICTURE_GROUPS)) --png $@ 2>&1 | tee $(TOP_BUILD)/merged_picture.log
	test -f $@

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/views $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def \
	  $(TOP_BUILD)/*.sum $(TOP_BUILD)/*.spef $(TOP_BUILD)/*.gds
