# Equivalence check of the placed partition

PAIR_EQUIV = $(PAIR_BUILD)/equivalence
PAIR_EQUIV_CPUS ?= 0-3
PAIR_EQUIV_WALL ?= 900
PAIR_EQUIV_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,AO_$(flavour)_SS_nldm_211120.lib.gz \
  INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  SEQ_$(flavour)_SS_nldm_220123.lib,$(PAIR_KIT)/lib/NLDM/asap7sc7p5t_$(group)))
PAIR_EQUIV_MACROS = fakeram_256x128 fakeram7_64x28
PAIR_EQUIV_LIBERTY = $(PAIR_EQUIV_LIBS) $(addprefix $(PAIR_KIT)/lib/NLDM/,$(addsuffix .lib,$(PAIR_EQUIV_MACROS)))
EQUIV_EMPTY :=
EQUIV_SPACE := $(EQUIV_EMPTY) $(EQUIV_EMPTY)
EQUIV_COMMA := ,

.PHONY: pair-equivalence
pair-equivalence: pair-place
	rm -rf $(PAIR_EQUIV)
	mkdir -p $(PAIR_EQUIV)/in
	@echo "pair-equivalence: reference from the RTL"
	gatesyn ref --top $(PAIR_TOP) $(addprefix --lib ,$(PAIR_EQUIV_LIBS)) $(addprefix --blackbox ,$(PAIR_EQUIV_MACROS)) \
	  --remove-port scan_out --findings $(PAIR_EQUIV)/in/findings.txt -o $(PAIR_EQUIV)/in/ref.v \
	  $(PAIR_RTL) $(addprefix sim/,$(addsuffix .sv,$(PAIR_EQUIV_MACROS)))
	@echo "pair-equivalence: netlist of the placed partition without its scan outputs"
	NETLIST_DEF=$(PAIR_BUILD)/place.def NETLIST_OUT=$(PAIR_EQUIV)/in/place.v \
	  openroad -no_init -no_splash -exit scripts/write_netlist.tcl
	python3 scripts/drop_output.py --port scan_out $(PAIR_EQUIV)/in/place.v $(PAIR_EQUIV)/in/net.v
	cp -r $(PAIR_BUILD)/synth/stages $(PAIR_EQUIV)/in/stages
	@echo "pair-equivalence: job"
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v']"; \
	  echo "  - ['in/net.v']"; \
	  echo "verilog_design1_top: '$(PAIR_TOP)'"; \
	  echo "verilog_design2_top: '$(PAIR_TOP)'"; \
	  echo "liberty_files: [$(subst $(EQUIV_SPACE),$(EQUIV_COMMA)$(EQUIV_SPACE),$(foreach lib,$(PAIR_EQUIV_LIBERTY),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: $(PAIR_EQUIV_WALL)"; \
	} > $(PAIR_EQUIV)/job.yaml
	@echo "pair-equivalence: proving"
	cd $$(realpath $(PAIR_EQUIV)) && taskset -c $(PAIR_EQUIV_CPUS) eqcheck --config job.yaml
