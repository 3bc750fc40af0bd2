# Project checks on the routed layouts

CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 3
CHECKS_TIMEOUT ?= 3600
# Set to 1 for the slack through every boundary pin, which the rebudget reads
FLAT_PIN_SLACKS ?= 0
SCAN_SHIFT_SIMULATOR ?= verilator
CHECKS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECKS_TYPICAL_LIBS = $(foreach threshold,LVT SLVT,$(foreach group,AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz \
  OA_@_nldm_211120.lib.gz SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib,\
  $(CHECKS_LIB_DIR)/asap7sc7p5t_$(subst @,$(threshold)_TT,$(group))))
CHECKS_MODELS = $(CHECKS_BUILD)/cells.v sim/fakeram_256x128.sv sim/fakeram7_64x28.sv
CHECKS_PAIR_NETLIST = $(CHECKS_BUILD)/port_pair.v
CHECKS_TOP_NETLIST = $(CHECKS_BUILD)/ramie_xsw.v
CHECKS_INSTANCES = u_pair0 u_pair1 u_pair2 u_pair3
CHECKS_PAIR_LEF = $(PAIR_BUILD)/port_pair.lef
CHECKS_PAIR_SPEF = $(PAIR_BUILD)/route.spef
CHECKS_TOP_SPEF = $(TOP_BUILD)/route.spef

.PHONY: scan-shift scan-shift-pair scan-shift-top flat-timing flat-timing-pair

# Require a file of a stage that these checks only read
# The checks never run the stages: a missing layout fails here.
CHECKS_REQUIRE = require() { for file in "$$@"; do \
  [ -f "$$file" ] || { echo "checks: FAIL: missing $$file"; exit 1; }; done; }

# Netlists of the routed layouts
# Each is written again when its DEF is newer.
$(CHECKS_PAIR_NETLIST): scripts/final_netlist.tcl FORCE
	@$(CHECKS_REQUIRE); require $(PAIR_BUILD)/final.def
	@mkdir -p $(CHECKS_BUILD)
	@if [ ! -f $@ ] || [ $(PAIR_BUILD)/final.def -nt $@ ] || [ scripts/final_netlist.tcl -nt $@ ]; then \
	  echo "checks: writing $@ from $(PAIR_BUILD)/final.def"; \
	  NETLIST_DEF=$(PAIR_BUILD)/final.def NETLIST_OUT=$@.new \
	    openroad -no_init -no_splash -exit scripts/final_netlist.tcl > $(CHECKS_BUILD)/port_pair_netlist.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/port_pair_netlist.log; exit 1; }; \
	  mv $@.new $@; \
	fi

$(CHECKS_TOP_NETLIST): scripts/final_netlist.tcl FORCE
	@$(CHECKS_REQUIRE); require $(TOP_BUILD)/final.def $(CHECKS_PAIR_LEF)
	@mkdir -p $(CHECKS_BUILD)
	@if [ ! -f $@ ] || [ $(TOP_BUILD)/final.def -nt $@ ] || [ scripts/final_netlist.tcl -nt $@ ]; then \
	  echo "checks: writing $@ from $(TOP_BUILD)/final.def"; \
	  NETLIST_DEF=$(TOP_BUILD)/final.def NETLIST_OUT=$@.new NETLIST_LEFS=$(CHECKS_PAIR_LEF) \
	    openroad -no_init -no_splash -exit scripts/final_netlist.tcl > $(CHECKS_BUILD)/ramie_xsw_netlist.log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/ramie_xsw_netlist.log; exit 1; }; \
	  mv $@.new $@; \
	fi

# Cell models from the kit's typical Liberty
$(CHECKS_BUILD)/cells.v: scripts/liberty_models.py
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/liberty_models.py $(addprefix --lib ,$(CHECKS_TYPICAL_LIBS)) --out $@.new
	mv $@.new $@

# Scan shift
# Each chain must flush a random pattern after its length, with the polarity its cells give.
scan-shift: scan-shift-pair scan-shift-top

scan-shift-pair: $(CHECKS_PAIR_NETLIST) $(CHECKS_BUILD)/cells.v
	@$(CHECKS_REQUIRE); require $(PAIR_BUILD)/scan_chains.json
	python3 scripts/scan_shift.py --top port_pair --netlist $(CHECKS_PAIR_NETLIST) $(addprefix --model ,$(CHECKS_MODELS)) \
	  --chains $(PAIR_BUILD)/scan_chains.json --build $(CHECKS_BUILD)/scan_shift_pair --threads $(CHECKS_THREADS) \
	  --timeout $(CHECKS_TIMEOUT) --simulator "$(SCAN_SHIFT_SIMULATOR)" 2>&1 | tee $(CHECKS_BUILD)/scan_shift_pair.log

# The top's own chains, and each partition's through the top's ports scan_in[8k+7:8k]
scan-shift-top: $(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST) $(CHECKS_BUILD)/cells.v
	@$(CHECKS_REQUIRE); require $(TOP_BUILD)/scan_chains.json $(PAIR_BUILD)/scan_chains.json
	python3 scripts/scan_shift.py --top ramie_xsw --netlist $(CHECKS_TOP_NETLIST) --netlist $(CHECKS_PAIR_NETLIST) \
	  $(addprefix --model ,$(CHECKS_MODELS)) --chains $(TOP_BUILD)/scan_chains.json \
	  $(foreach base,0 8 16 24,--chains $(PAIR_BUILD)/scan_chains.json:$(base)) \
	  --build $(CHECKS_BUILD)/scan_shift_top --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT) \
	  --simulator "$(SCAN_SHIFT_SIMULATOR)" 2>&1 | tee $(CHECKS_BUILD)/scan_shift_top.log

# Flat timing
# Setup at the slow corner and hold at both corners, in each mode, one session each. A run passes only on its own
# closing PASS line and with no parasitics line that the netlist does not match, so a crash or a time-out fails.
FLAT_RUNS = func-setup-slow func-hold-slow func-hold-fast shift-setup-slow shift-hold-slow shift-hold-fast
FLAT_JUDGE = ! grep -m 5 '^Warning [0-9]*: .*\.spef line' $(1) \
  || { echo "flat-timing: FAIL: parasitics that do not match the netlist ($(1))"; exit 1; }; \
  grep -q '^flat-timing: .* PASS, ' $(1) || { echo "flat-timing: FAIL: no PASS line in $(1)"; exit 1; }

define flat_run
flat-timing-$(1): $(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST)
	@echo "flat-timing: $(1) on ramie_xsw with $$(CHECKS_INSTANCES)"
	FLAT_TOP=ramie_xsw FLAT_MODE=$(word 1,$(subst -, ,$(1))) FLAT_CHECK=$(word 2,$(subst -, ,$(1))) \
	  FLAT_CORNER=$(word 3,$(subst -, ,$(1))) FLAT_SDC=constraints/ramie_xsw.$(word 1,$(subst -, ,$(1))).sdc \
	  FLAT_NETLISTS="$(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST)" FLAT_SPEF=$$(CHECKS_TOP_SPEF) \
	  FLAT_INSTANCES="$$(CHECKS_INSTANCES)" FLAT_INSTANCE_SPEF=$$(CHECKS_PAIR_SPEF) \
	  FLAT_REPORTS=$(CHECKS_BUILD)/flat_timing FLAT_PIN_SLACKS=$(FLAT_PIN_SLACKS) timeout $(CHECKS_TIMEOUT) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | grep --line-buffered -v '^Warning 1212' \
	  | tee $(CHECKS_BUILD)/flat_timing_$(1).log
	@$(call FLAT_JUDGE,$(CHECKS_BUILD)/flat_timing_$(1).log)

flat-timing-pair-$(1): $(CHECKS_PAIR_NETLIST)
	@echo "flat-timing: $(1) on port_pair alone"
	FLAT_TOP=port_pair FLAT_MODE=$(word 1,$(subst -, ,$(1))) FLAT_CHECK=$(word 2,$(subst -, ,$(1))) \
	  FLAT_CORNER=$(word 3,$(subst -, ,$(1))) FLAT_SDC=constraints/port_pair.$(word 1,$(subst -, ,$(1))).sdc \
	  FLAT_NETLISTS="$(CHECKS_PAIR_NETLIST)" FLAT_SPEF=$$(CHECKS_PAIR_SPEF) \
	  FLAT_REPORTS=$(CHECKS_BUILD)/flat_timing_pair FLAT_PIN_SLACKS=$(FLAT_PIN_SLACKS) timeout $(CHECKS_TIMEOUT) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | grep --line-buffered -v '^Warning 1212' \
	  | tee $(CHECKS_BUILD)/flat_timing_pair_$(1).log
	@$(call FLAT_JUDGE,$(CHECKS_BUILD)/flat_timing_pair_$(1).log)

.PHONY: flat-timing-$(1) flat-timing-pair-$(1)
endef
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_run,$(run))))

flat-timing: $(FLAT_RUNS:%=flat-timing-%)

# The same script on the partition alone, with its own constraints
flat-timing-pair: $(FLAT_RUNS:%=flat-timing-pair-%)

# Partition budgets from flat timing
REBUDGET_SETUP_MARGIN ?= 20
REBUDGET_HOLD_MARGIN ?= 5
# The slack through every boundary pin, across both levels and in the partition alone, gives the top's share at each
# pin. Each run's table proposes a budget for each port of each delay line of the partition's SDC.
.PHONY: rebudget
rebudget:
	$(MAKE) --no-print-directory -k flat-timing flat-timing-pair FLAT_PIN_SLACKS=1 \
	  || echo "rebudget: a flat timing session failed; the pin slacks that it wrote still count"
	for run in $(FLAT_RUNS); do \
	  set -- $$(echo $$run | tr - ' '); \
	  margin=$$([ $$2 = hold ] && echo $(REBUDGET_HOLD_MARGIN) || echo $(REBUDGET_SETUP_MARGIN)); \
	  python3 scripts/rebudget.py --sdc constraints/port_pair.$$1.sdc --check $$2 --margin $$margin \
	    --alone $(CHECKS_BUILD)/flat_timing_pair/$$1_$$3_$$2_pins.csv --flat $(CHECKS_BUILD)/flat_timing/$$1_$$3_$$2_pins.csv \
	    --csv $(CHECKS_BUILD)/rebudget_$$run.csv || exit 1; \
	done
