# Port pair partition flow

PAIR_BUILD ?= build/port_pair
PAIR_TOP = port_pair
PAIR_CPUS ?= 7-14
PAIR_THREADS ?= 8
PAIR_RTL ?= rtl/ramie_pkg.sv $(filter-out rtl/ramie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PAIR_SDC ?= constraints/port_pair.func.sdc
PAIR_SHIFT_SDC ?= constraints/port_pair.shift.sdc
PAIR_PIN = taskset -c $(PAIR_CPUS)
PAIR_KIT = $(FLOW_HOME)/platforms/asap7
PAIR_SETTINGS = flow/pair/settings.tcl flow/common/corners.tcl
PAIR_ENV = PAIR_BUILD=$(PAIR_BUILD) PAIR_NETLIST=$(PAIR_BUILD)/synth.v PAIR_SDC=$(PAIR_SDC) PAIR_HOOKS=$(PAIR_HOOKS)
PAIR_ROUTE_ENV = $(PAIR_ENV) PAIR_SHIFT_SDC=$(PAIR_SHIFT_SDC)
PAIR_CELL_LEFS = $(PAIR_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PAIR_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
PAIR_BANK_LEF = $(PAIR_KIT)/lef/fakeram_256x128.lef
PAIR_TABLE_LEF = $(PAIR_KIT)/lef/fakeram7_64x28.lef
PAIR_VIEWS = $(PAIR_BUILD)/port_pair.lef $(foreach corner,slow typical fast,$(PAIR_BUILD)/port_pair_$(corner).lib)

LEVEL_RESULTS += pair-place pair-picture

.PHONY: pair pair-synth pair-floorplan pair-global pair-place pair-picture pair-clean
.PHONY: pair-cts pair-groute pair-route pair-final pair-gds pair-groute-picture pair-route-picture pair-views
pair: pair-place pair-picture
pair-synth: $(PAIR_BUILD)/synth.v
pair-floorplan: $(PAIR_BUILD)/floorplan.odb
pair-global: $(PAIR_BUILD)/global.odb
pair-place: $(PAIR_BUILD)/place.odb
pair-picture: $(PAIR_BUILD)/place.png
pair-cts: $(PAIR_BUILD)/cts.odb
pair-groute: $(PAIR_BUILD)/groute.odb
pair-route: $(PAIR_BUILD)/route.odb
pair-final: $(PAIR_BUILD)/final.odb
pair-gds: $(PAIR_BUILD)/final.gds
pair-views: $(PAIR_VIEWS)
pair-groute-picture: $(PAIR_BUILD)/groute.png
pair-route-picture: $(PAIR_BUILD)/route.png

# Synthesis
$(PAIR_BUILD)/synth.sum: FORCE
	@$(STAMP) $@ $(PAIR_SYNTH_SCRIPTS) $(PAIR_RTL) $(PAIR_SDC) flow/common/cell_counts.py --text "$(PAIR_TOP)"

$(PAIR_BUILD)/synth.v: $(PAIR_BUILD)/synth.sum
	mkdir -p $(PAIR_BUILD)/synth
	SYNTH_DIR=$(PAIR_BUILD)/synth SYNTH_TOP=$(PAIR_TOP) SYNTH_RTL="$(PAIR_RTL)" SYNTH_SDC=$(PAIR_SDC) \
	  SYNTH_THREADS=$(PAIR_THREADS) SYNTH_NETLIST=$@.new $(PAIR_PIN) $(PAIR_SYNTH) 2>&1 | tee $(PAIR_BUILD)/synth.log
	python3 flow/common/cell_counts.py --netlist $@.new --top $(PAIR_TOP) \
	  $(addprefix --lef ,$(PAIR_CELL_LEFS)) --macro-lef $(PAIR_BANK_LEF) --macro-lef $(PAIR_TABLE_LEF) \
	  --json $(PAIR_BUILD)/synth_counts.json
	mv $@.new $@

# Floorplan, power grid, pins and scan flops
$(PAIR_BUILD)/floorplan.sum: $(PAIR_BUILD)/synth.v FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/synth.v $(PAIR_BUILD)/synth_counts.json $(PAIR_SDC) $(PAIR_SETTINGS) \
	  flow/pair/floorplan.py flow/pair/pins.py flow/pair/floorplan.toml flow/pair/floorplan.tcl \
	  flow/pair/pdn.tcl flow/common/short_row_taps.tcl flow/common/scan_swap.tcl $(PAIR_SYNTH_SCRIPTS) tools/flow.mk

$(PAIR_BUILD)/floorplan.odb: $(PAIR_BUILD)/floorplan.sum
	python3 flow/pair/floorplan.py --settings flow/pair/floorplan.toml --counts $(PAIR_BUILD)/synth_counts.json \
	  --netlist $(PAIR_BUILD)/synth.v --cell-lef $(firstword $(PAIR_CELL_LEFS)) \
	  --bank-lef $(PAIR_BANK_LEF) --table-lef $(PAIR_TABLE_LEF) \
	  --outline $(PAIR_BUILD)/outline.tcl --macros $(PAIR_BUILD)/macros.tcl --json $(PAIR_BUILD)/geometry.json
	python3 flow/pair/pins.py --settings flow/pair/floorplan.toml --geometry $(PAIR_BUILD)/geometry.json \
	  --netlist $(PAIR_BUILD)/synth.v --top $(PAIR_TOP) --tcl $(PAIR_BUILD)/pins.tcl
	$(PAIR_ENV) $(PAIR_PIN) $(PAIR_PNR) flow/pair/floorplan.tcl 2>&1 | tee $(PAIR_BUILD)/floorplan.log
	test -f $@

# Global placement, scan chains and repair
$(PAIR_BUILD)/global.sum: $(PAIR_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/floorplan.odb $(PAIR_SDC) $(PAIR_SETTINGS) flow/pair/global.tcl \
	  flow/common/scan_stitch.tcl $(PAIR_HOOKS) tools/flow.mk tools/flow_route.mk

$(PAIR_BUILD)/global.odb: $(PAIR_BUILD)/global.sum
	$(PAIR_ENV) $(PAIR_PIN) $(PAIR_PNR) flow/pair/global.tcl 2>&1 | tee $(PAIR_BUILD)/global.log
	test -f $@

# Detailed placement and reports
$(PAIR_BUILD)/place.sum: $(PAIR_BUILD)/global.odb FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/global.odb $(PAIR_SDC) $(PAIR_SETTINGS) flow/pair/place.tcl \
	  flow/common/timing_report.tcl tools/flow.mk

$(PAIR_BUILD)/place.odb: $(PAIR_BUILD)/place.sum
	$(PAIR_ENV) $(PAIR_PIN) $(PAIR_PNR) flow/pair/place.tcl 2>&1 | tee $(PAIR_BUILD)/place.log
	test -f $@

# Output buffers, clock tree, hold repair
$(PAIR_BUILD)/cts.sum: $(PAIR_BUILD)/place.odb FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/place.odb $(PAIR_SDC) $(PAIR_SHIFT_SDC) $(PAIR_SETTINGS) flow/pair/route_settings.tcl \
	  flow/pair/shift_mode.tcl flow/pair/cts.tcl flow/common/leaf_gates.tcl flow/common/memory_clock.tcl flow/common/scan_reorder.tcl flow/common/scan_stitch.tcl flow/common/ring_clock_delay.tcl \
	  flow/common/clock_report.tcl flow/common/timing_report.tcl $(PAIR_HOOKS) tools/flow.mk tools/flow_route.mk

$(PAIR_BUILD)/cts.odb: $(PAIR_BUILD)/cts.sum
	$(PAIR_ROUTE_ENV) $(PAIR_PIN) $(PAIR_PNR) flow/pair/cts.tcl 2>&1 | tee $(PAIR_BUILD)/cts.log
	test -f $@

# Global route
$(PAIR_BUILD)/groute.sum: $(PAIR_BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/cts.odb $(PAIR_SDC) $(PAIR_SHIFT_SDC) $(PAIR_SETTINGS) flow/pair/route_settings.tcl \
	  flow/pair/shift_mode.tcl flow/pair/groute.tcl \
	  flow/common/clock_report.tcl flow/common/timing_report.tcl tools/flow.mk

$(PAIR_BUILD)/groute.odb: $(PAIR_BUILD)/groute.sum
	$(PAIR_ROUTE_ENV) $(PAIR_PIN) $(PAIR_PNR) flow/pair/groute.tcl 2>&1 | tee $(PAIR_BUILD)/groute.log
	test -f $@

# Detailed route
$(PAIR_BUILD)/route.sum: $(PAIR_BUILD)/groute.odb FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/groute.odb $(PAIR_SDC) $(PAIR_SHIFT_SDC) $(PAIR_SETTINGS) flow/pair/route_settings.tcl \
	  flow/pair/shift_mode.tcl flow/pair/route.tcl \
	  flow/common/clock_report.tcl flow/common/timing_report.tcl tools/flow.mk

$(PAIR_BUILD)/route.odb: $(PAIR_BUILD)/route.sum
	$(PAIR_ROUTE_ENV) $(PAIR_PIN) $(PAIR_PNR) flow/pair/route.tcl 2>&1 | tee $(PAIR_BUILD)/route.log
	test -f $@

# Fill
$(PAIR_BUILD)/final.sum: $(PAIR_BUILD)/route.odb FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/route.odb $(PAIR_SETTINGS) flow/pair/route_settings.tcl flow/pair/final.tcl tools/flow.mk

$(PAIR_BUILD)/final.odb: $(PAIR_BUILD)/final.sum
	$(PAIR_ROUTE_ENV) $(PAIR_PIN) $(PAIR_PNR) flow/pair/final.tcl 2>&1 | tee $(PAIR_BUILD)/final.log
	test -f $@

# GDS
$(PAIR_BUILD)/gds.sum: $(PAIR_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/final.odb tools/pair_gds.tcl tools/flow.mk tools/flow_route.mk

$(PAIR_BUILD)/final.gds: $(PAIR_BUILD)/gds.sum
	PAIR_BUILD=$(PAIR_BUILD) PAIR_GDS_TECH=$(PAIR_GDS_TECH) PAIR_GDS_CELLS="$(PAIR_GDS_CELLS)" $(PAIR_PIN) $(PAIR_GDS) \
	  2>&1 | tee $(PAIR_BUILD)/gds.log
	test -f $@

# Views for the top
# Abstract and timing views of the routed partition, each corner's in a session of its own. The view SDC drops
# set_driving_cell, which the timing model would count into every arc.
$(PAIR_BUILD)/views.sum: $(PAIR_BUILD)/final.odb FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/final.odb $(PAIR_BUILD)/route.spef $(PAIR_SDC) $(PAIR_SETTINGS) flow/pair/views.tcl \
	  flow/common/clock_report.tcl tools/flow.mk

$(PAIR_BUILD)/port_pair_views.sdc: $(PAIR_BUILD)/views.sum
	grep -v '^ *set_driving_cell' $(PAIR_SDC) > $@

$(PAIR_BUILD)/port_pair_%.lib: $(PAIR_BUILD)/port_pair_views.sdc
	$(PAIR_ENV) PAIR_VIEW_CORNER=$* PAIR_VIEW_SDC=$< $(PAIR_PIN) $(PAIR_PNR) flow/pair/views.tcl 2>&1 \
	  | tee $(PAIR_BUILD)/views_$*.log
	test -f $@

$(PAIR_BUILD)/port_pair.lef: $(PAIR_BUILD)/port_pair_typical.lib
	test -f $@

# Picture of the placed partition
$(PAIR_BUILD)/picture.sum: $(PAIR_BUILD)/place.odb FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/place.def flow/common/picture.tcl

$(PAIR_BUILD)/place.png: $(PAIR_BUILD)/picture.sum
	PICTURE_DEF=$(PAIR_BUILD)/place.def PICTURE_PNG=$@ PICTURE_LEFS="$(PAIR_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(PAIR_CELL_LEFS) $(PAIR_BANK_LEF) $(PAIR_TABLE_LEF)" QT_QPA_PLATFORM=offscreen \
	  $(PAIR_PIN) openroad -no_splash -exit flow/common/picture.tcl 2>&1 | tee $(PAIR_BUILD)/picture.log
	test -f $@

# Picture of the globally routed partition
$(PAIR_BUILD)/groute_picture.sum: $(PAIR_BUILD)/groute.odb FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/groute.def flow/common/picture.tcl

$(PAIR_BUILD)/groute.png: $(PAIR_BUILD)/groute_picture.sum
	PICTURE_DEF=$(PAIR_BUILD)/groute.def PICTURE_PNG=$@ PICTURE_LEFS="$(PAIR_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(PAIR_CELL_LEFS) $(PAIR_BANK_LEF) $(PAIR_TABLE_LEF)" QT_QPA_PLATFORM=offscreen \
	  $(PAIR_PIN) openroad -no_splash -exit flow/common/picture.tcl 2>&1 | tee $(PAIR_BUILD)/groute_picture.log
	test -f $@

# Picture of the routed partition
$(PAIR_BUILD)/route_picture.sum: $(PAIR_BUILD)/route.odb FORCE
	@$(STAMP) $@ $(PAIR_BUILD)/route.def flow/common/picture.tcl

$(PAIR_BUILD)/route.png: $(PAIR_BUILD)/route_picture.sum
	PICTURE_DEF=$(PAIR_BUILD)/route.def PICTURE_PNG=$@ PICTURE_LEFS="$(PAIR_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(PAIR_CELL_LEFS) $(PAIR_BANK_LEF) $(PAIR_TABLE_LEF)" QT_QPA_PLATFORM=offscreen \
	  $(PAIR_PIN) openroad -no_splash -exit flow/common/picture.tcl 2>&1 | tee $(PAIR_BUILD)/route_picture.log
	test -f $@

pair-clean:
	rm -rf $(PAIR_BUILD)/synth $(PAIR_BUILD)/reports $(PAIR_BUILD)/*.odb $(PAIR_BUILD)/*.def $(PAIR_BUILD)/*.sum \
	  $(PAIR_BUILD)/*.spef $(PAIR_BUILD)/*.gds
