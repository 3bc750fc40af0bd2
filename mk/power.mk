# Testbench runs and power on the routed netlists

POWER_BUILD ?= $(CHECKS_BUILD)/power
POWER_CPUS ?= 4-9
POWER_THREADS ?= 6
POWER_TIMEOUT ?= 5400
POWER_OPT ?= -O1
POWER_BENCH = tb/ramie_tb_pkg.sv tb/ramie_tb.sv sim/activity_dump.sv
POWER_NETLIST_BENCH = $(POWER_BUILD)/netlist/Vnetlist_bench
POWER_RTL_BENCH = $(POWER_BUILD)/rtl/Vrtl_bench
POWER_SIMULATOR ?= verilator
POWER_OPTIONS = --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j $(POWER_THREADS) \
  --build-jobs $(POWER_THREADS)
POWER_NETLIST_BUILD = taskset -c $(POWER_CPUS) timeout $(POWER_TIMEOUT) $(POWER_SIMULATOR) $(POWER_OPTIONS)
POWER_RTL_BUILD = taskset -c $(POWER_CPUS) timeout $(POWER_TIMEOUT) verilator $(POWER_OPTIONS)

.PHONY: idle-power netlist-figures ir-drop

# Note the simulator, so that changing it builds the gate-level bench again
$(POWER_BUILD)/netlist_simulator.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(POWER_SIMULATOR)' > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Gate-level bench with every net and cell pin traced
$(POWER_NETLIST_BENCH): $(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST) $(CHECKS_MODELS) rtl/ramie_pkg.sv $(POWER_BENCH) \
  sim/netlist_bench.vlt $(POWER_BUILD)/netlist_simulator.txt
	@mkdir -p $(@D)
	@echo "power: building the gate-level bench in $(@D) with $(POWER_SIMULATOR)"
	@start=$$(date +%s); \
	$(POWER_NETLIST_BUILD) --trace-saif --trace-underscore --x-initial unique --x-assign unique --prefix $(@F) -Mdir $(@D) \
	  -MAKEFLAGS "OPT_FAST=$(POWER_OPT) OPT_SLOW=-O0 OPT_GLOBAL=-O0" sim/netlist_bench.vlt rtl/ramie_pkg.sv \
	  $(CHECKS_MODELS) $(CHECKS_PAIR_NETLIST) $(CHECKS_TOP_NETLIST) $(POWER_BENCH) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; echo "power: FAIL: gate-level bench did not build"; exit 1; }; \
	echo "power: gate-level bench built in $$(( $$(date +%s) - start )) s"

# The same bench on the RTL, in Verilator as sign-off builds it
$(POWER_RTL_BENCH): $(TB_RTL) $(TB_MODELS) $(POWER_BENCH)
	@mkdir -p $(@D)
	@echo "power: building the RTL bench in $(@D)"
	@start=$$(date +%s); \
	$(POWER_RTL_BUILD) --prefix $(@F) -Mdir $(@D) $(TB_RTL) $(TB_MODELS) $(POWER_BENCH) > $(@D)/verilator.log 2>&1 \
	  || { tail -30 $(@D)/verilator.log; echo "power: FAIL: RTL bench did not build"; exit 1; }; \
	echo "power: RTL bench built in $$(( $$(date +%s) - start )) s"

# Idle power ratio
# Standard-cell power of the idle run against the workload run, each from the activity of its own window, at the
# typical corner with the routed parasitics of both levels.
POWER_LIMIT ?= 0.15
POWER_PERIOD = $(patsubst +period_ns=%,%,$(TB_PERIOD))
# RUN=FILE takes that run's window activity from FILE instead of recording it
POWER_ACTIVITY ?=

idle-power: $(POWER_NETLIST_BENCH) $(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST)
	@$(CHECKS_REQUIRE); require $(CHECKS_TOP_SPEF) $(CHECKS_PAIR_SPEF)
	@mkdir -p $(POWER_BUILD)
	taskset -c $(POWER_CPUS) python3 scripts/idle_power.py --bench $(POWER_NETLIST_BENCH) --top ramie_xsw \
	  --netlist $(CHECKS_TOP_NETLIST) --netlist $(CHECKS_PAIR_NETLIST) --spef $(CHECKS_TOP_SPEF) \
	  $(addprefix --instance ,$(CHECKS_INSTANCES)) --instance-spef $(CHECKS_PAIR_SPEF) \
	  --sdc constraints/ramie_xsw.func.sdc --build $(POWER_BUILD)/idle --period $(POWER_PERIOD) \
	  --limit $(POWER_LIMIT) --threads $(POWER_THREADS) --timeout $(POWER_TIMEOUT) \
	  $(addprefix --activity ,$(POWER_ACTIVITY)) 2>&1 | tee $(POWER_BUILD)/idle_power.log

# Throughput and latency on the netlists, beside the same runs on the RTL
netlist-figures: $(POWER_NETLIST_BENCH) $(POWER_RTL_BENCH) $(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST)
	@mkdir -p $(POWER_BUILD)
	taskset -c $(POWER_CPUS) python3 scripts/netlist_figures.py --netlist-bench $(POWER_NETLIST_BENCH) \
	  --rtl-bench $(POWER_RTL_BENCH) --netlist $(CHECKS_TOP_NETLIST) --netlist $(CHECKS_PAIR_NETLIST) \
	  --build $(POWER_BUILD)/figures --period $(POWER_PERIOD) \
	  --threads $(POWER_THREADS) --timeout $(POWER_TIMEOUT) 2>&1 | tee $(POWER_BUILD)/netlist_figures.log

# Static IR drop at the workload's power
# Each cell draws its power over the workload window of idle-power, and each macro the specification's figure. The
# partitions are fed over their M6 pins and the top at the flow's bump points, at the typical corner's supply.
IR_BUILD ?= $(POWER_BUILD)/ir_drop
IR_INSTANCES ?= $(POWER_BUILD)/idle/reports/workload_instances.tsv
IR_VOLTAGE ?= 0.7
IR_JOBS ?= 4
IR_MACRO_MW ?= fakeram_256x128=3.0 fakeram7_64x28=0.6

ir-drop:
	@$(CHECKS_REQUIRE); require $(PAIR_BUILD)/final.def $(TOP_BUILD)/final.def $(CHECKS_PAIR_LEF)
	@mkdir -p $(IR_BUILD)
	taskset -c $(POWER_CPUS) python3 scripts/ir_drop.py --instances $(IR_INSTANCES) \
	  --pair-def $(PAIR_BUILD)/final.def --top-def $(TOP_BUILD)/final.def --pair-lef $(CHECKS_PAIR_LEF) \
	  --top-sources $(TOP_BUILD) $(addprefix --instance ,$(CHECKS_INSTANCES)) $(addprefix --macro-mw ,$(IR_MACRO_MW)) \
	  --voltage $(IR_VOLTAGE) --pair-limit 1.0 --top-limit 2.0 --build $(IR_BUILD) --jobs $(IR_JOBS) \
	  --timeout $(POWER_TIMEOUT) 2>&1 | tee $(IR_BUILD)/ir_drop.log

# Clock network power by level and by stage of the tree, from the workload window of idle-power
# Run make idle-power first: this reads its cell power table.
CLOCK_STAGES_BUILD ?= $(POWER_BUILD)/clock_stages
CLOCK_STAGES_INSTANCES ?= $(POWER_BUILD)/idle/reports/workload_instances.tsv
CLOCK_STAGES_LIBERTY = $(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz \
  $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib

.PHONY: clock-stages
clock-stages:
	@$(CHECKS_REQUIRE); require $(PAIR_BUILD)/final.odb $(TOP_BUILD)/final.odb $(CHECKS_PAIR_SPEF) $(CHECKS_TOP_SPEF) \
	  $(CLOCK_STAGES_INSTANCES)
	@mkdir -p $(CLOCK_STAGES_BUILD)
	CENSUS_DB=$(PAIR_BUILD)/final.odb CENSUS_OUT=$(CLOCK_STAGES_BUILD)/port_pair.tsv $(PAIR_PIN) $(PAIR_PNR) \
	  scripts/clock_census.tcl > $(CLOCK_STAGES_BUILD)/port_pair_census.log 2>&1 \
	  || { tail -5 $(CLOCK_STAGES_BUILD)/port_pair_census.log; exit 1; }
	CENSUS_DB=$(TOP_BUILD)/final.odb CENSUS_OUT=$(CLOCK_STAGES_BUILD)/ramie_xsw.tsv $(PAIR_PIN) $(PAIR_PNR) \
	  scripts/clock_census.tcl > $(CLOCK_STAGES_BUILD)/ramie_xsw_census.log 2>&1 \
	  || { tail -5 $(CLOCK_STAGES_BUILD)/ramie_xsw_census.log; exit 1; }
	python3 scripts/clock_stages.py --instances $(CLOCK_STAGES_INSTANCES) \
	  --level u_pair0 $(CLOCK_STAGES_BUILD)/port_pair.tsv $(CHECKS_PAIR_SPEF) u_pair0 \
	  --level ramie_xsw $(CLOCK_STAGES_BUILD)/ramie_xsw.tsv $(CHECKS_TOP_SPEF) - \
	  $(addprefix --liberty ,$(CLOCK_STAGES_LIBERTY)) --json $(CLOCK_STAGES_BUILD)/clock_stages.json \
	  | tee $(CLOCK_STAGES_BUILD)/clock_stages.log
