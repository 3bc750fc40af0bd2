# Top-level flow

TOP_BUILD ?= build/ramie_xsw
TOP_TOP = ramie_xsw
TOP_CPUS ?= 3-6
TOP_THREADS ?= 4
TOP_RTL ?= rtl/ramie_pkg.sv $(filter-out rtl/ramie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC ?= constraints/ramie_xsw.func.sdc
TOP_PIN = taskset -c $(TOP_CPUS)
TOP_KIT = $(FLOW_HOME)/platforms/asap7
TOP_SETTINGS = flow/top/settings.tcl flow/top/floorplan.toml flow/common/corners.tcl
TOP_VIEWS = $(TOP_BUILD)/views
TOP_CELL_LEFS = $(TOP_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_BANK_LEF = $(TOP_KIT)/lef/fakeram_256x128.lef
TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_SDC=$(TOP_SDC) TOP_VIEWS=$(TOP_VIEWS)

LEVEL_RESULTS += top-place top-picture

.PHONY: top top-synth top-views top-floorplan top-global top-place top-picture top-clean
top: top-place top-picture
top-synth: $(TOP_BUILD)/synth.v
top-views: $(TOP_VIEWS)/port_pair.lef
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-global: $(TOP_BUILD)/global.odb
top-place: $(TOP_BUILD)/place.odb
top-picture: $(TOP_BUILD)/place.png

# Partition views
# Copies of the routed partition's abstract and timing views, which make brings up to date first.
$(TOP_VIEWS)/views.sum: $(PAIR_VIEWS) FORCE
	@$(STAMP) $@ $(PAIR_VIEWS)

$(TOP_VIEWS)/port_pair.lef: $(TOP_VIEWS)/views.sum
	cp $(PAIR_VIEWS) $(TOP_VIEWS)/
	touch $@

# Synthesis with the partition as a black box
$(TOP_BUILD)/synth.sum: $(TOP_VIEWS)/port_pair.lef FORCE
	@$(STAMP) $@ $(TOP_SYNTH_SCRIPTS) $(TOP_RTL) $(TOP_SDC) $(wildcard $(TOP_VIEWS)/port_pair_slow.lib) --text "$(TOP_TOP)"

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.sum $(TOP_VIEWS)/port_pair.lef flow/common/cell_counts.py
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
	@$(STAMP) $@ $(TOP_BUILD)/synth.v $(TOP_VIEWS)/port_pair.lef $(TOP_SDC) $(TOP_SETTINGS) \
	  flow/top/floorplan.py flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/bumps.tcl \
	  flow/common/short_row_taps.tcl flow/common/scan_swap.tcl tools/flow_top.mk

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.sum
	python3 flow/top/floorplan.py --settings flow/top/floorplan.toml --netlist $(TOP_BUILD)/synth.v \
	  --partition-lef $(TOP_VIEWS)/port_pair.lef --bank-lef $(TOP_BANK_LEF) \
	  --tcl $(TOP_BUILD)/geometry.tcl --json $(TOP_BUILD)/geometry.json
	$(TOP_ENV) $(TOP_PIN) $(TOP_PNR) flow/top/floorplan.tcl 2>&1 | tee $(TOP_BUILD)/floorplan.log
	test -f $@

# Global placement, scan chains and repair
$(TOP_BUILD)/global.sum: $(TOP_BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_BUILD)/floorplan.odb $(TOP_SDC) $(TOP_SETTINGS) flow/top/global.tcl \
	  flow/common/scan_stitch.tcl tools/flow_top.mk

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

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/views $(TOP_BUILD)/reports $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def \
	  $(TOP_BUILD)/*.sum
