# Report over both levels

LEVELS_BUILD ?= $(CHECKS_BUILD)/levels
LEVELS_CPUS ?= 10-11
LEVELS_TIMEOUT ?= 3600
LEVELS_SESSIONS = func-slow func-fast shift-slow shift-fast
LEVELS_KIT = $(FLOW_HOME)/platforms/asap7
LEVELS_LEFS = $(foreach flavour,L R SL,$(LEVELS_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(LEVELS_KIT)/lef/fakeram_256x128.lef $(LEVELS_KIT)/lef/fakeram7_64x28.lef $(PAIR_BUILD)/port_pair.lef
LEVELS_SLVT_LIMIT ?= 25
LEVELS_INPUTS = $(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST) $(CHECKS_TOP_SPEF) $(CHECKS_PAIR_SPEF) \
  $(TOP_BUILD)/final.def $(PAIR_BUILD)/final.def

.PHONY: level-report $(LEVELS_SESSIONS:%=level-clocks-%)

# Clock figures of one mode and corner on the flat design, one session each
define levels_session
level-clocks-$(1): $(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST)
	@mkdir -p $(LEVELS_BUILD)
	@echo "levels: $(1) on ramie_xsw with $$(CHECKS_INSTANCES)"
	LEVELS_TOP=ramie_xsw LEVELS_MODE=$(word 1,$(subst -, ,$(1))) LEVELS_CORNER=$(word 2,$(subst -, ,$(1))) \
	  LEVELS_SDC=constraints/ramie_xsw.$(word 1,$(subst -, ,$(1))).sdc \
	  LEVELS_NETLISTS="$(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST)" LEVELS_SPEF=$$(CHECKS_TOP_SPEF) \
	  LEVELS_INSTANCES="$$(CHECKS_INSTANCES)" LEVELS_INSTANCE_SPEF=$$(CHECKS_PAIR_SPEF) LEVELS_REPORTS=$$(LEVELS_BUILD) \
	  timeout $$(LEVELS_TIMEOUT) taskset -c $$(LEVELS_CPUS) sta -no_init -no_splash -threads 1 -exit scripts/level_clocks.tcl \
	  2>&1 | grep --line-buffered -v '^Warning 1212' > $$(LEVELS_BUILD)/clocks_$(1).log
endef
$(foreach session,$(LEVELS_SESSIONS),$(eval $(call levels_session,$(session))))

# Utilization, SLVT share and clock figures of both levels
# Two sessions run at once. The summary judges whatever logs they left, so a session that failed or never ran
# shows as a FAIL line there. The inputs' dates are noted first, since a layout that is written again during
# the run would leave figures of two layouts in one report.
level-report: $(CHECKS_TOP_NETLIST) $(CHECKS_PAIR_NETLIST)
	@mkdir -p $(LEVELS_BUILD)
	@rm -f $(LEVELS_SESSIONS:%=$(LEVELS_BUILD)/clocks_%.log)
	@stat -c '%.9Y %n' $(LEVELS_INPUTS) > $(LEVELS_BUILD)/inputs.txt 2>/dev/null || true
	-@$(MAKE) --no-print-directory -j 2 $(LEVELS_SESSIONS:%=level-clocks-%)
	@python3 scripts/level_report.py --pair-def $(PAIR_BUILD)/final.def --top-def $(TOP_BUILD)/final.def \
	  --geometry $(TOP_BUILD)/geometry.json $(addprefix --lef ,$(LEVELS_LEFS)) --instances "$(CHECKS_INSTANCES)" \
	  $(foreach session,$(LEVELS_SESSIONS),--session $(session)=$(LEVELS_BUILD)/clocks_$(session).log) \
	  --slvt-limit $(LEVELS_SLVT_LIMIT) --inputs $(LEVELS_BUILD)/inputs.txt --report $(LEVELS_BUILD)/levels.rpt
