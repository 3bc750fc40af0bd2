# Testbench runs in Verilator and Poppy

TB_DIR = build/tb
TB_RTL = rtl/ramie_pkg.sv $(filter-out rtl/ramie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_MODELS = sim/fakeram_256x128.sv sim/fakeram7_64x28.sv sim/asap7_icg.sv
TB_FILES = tb/ramie_tb_pkg.sv tb/ramie_tb.sv
TB_TESTS = workload latency idle resets bank_phase framing short_streams one_credit ring_burst path_moves random every_slot \
  ring_resets table_race credit_resync full_memory table_spacing
TB_PERIOD = +period_ns=1.176
TB_SEED ?= 1
TB_THREADS = 4
TB_RANDOM_START_TEST ?= idle

VERILATOR_TB = $(TB_DIR)/verilator/Vramie_tb

.PHONY: tb-build tb-runs tb-poppy xcheck tb-random-start tb-cover FORCE
FORCE:

# List the sources in compile order
$(TB_DIR)/ramie_tb.f: FORCE
	@mkdir -p $(TB_DIR)
	@printf '%s\n' $(TB_RTL) $(TB_MODELS) $(TB_FILES) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(TB_DIR)/xcheck.f: FORCE
	@mkdir -p $(TB_DIR)
	@printf '%s\n' $(TB_RTL) $(TB_MODELS) tb/xcheck_tb.sv > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# Build the bench as sign-off does
$(VERILATOR_TB): $(TB_DIR)/ramie_tb.f $(TB_RTL) $(TB_MODELS) $(TB_FILES)
	@echo "verilator: building the testbench"
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(TB_THREADS) \
	  --build-jobs $(TB_THREADS) --top-module ramie_tb -Mdir $(TB_DIR)/verilator -f $< > $(TB_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(TB_DIR)/verilator.log; exit 1; }

tb-build: $(VERILATOR_TB)

# Judge a run as sign-off does: exit status 0, BENCH PASS as the bench's last line before Verilator's
# closing lines (those that start with "- "), and no BENCH FAIL, %Error or failed assertion anywhere
TB_VERDICT = tb_verdict() { \
  [ "$$2" -eq 0 ] || return 1; \
  [ "$$(awk '{ line[NR] = $$0 } END { n = NR; while (n > 0 && line[n] ~ /^- /) n--; print line[n] }' $$1)" = "BENCH PASS" ] \
    || return 1; \
  ! grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed|ProcAssertFail' $$1; \
}

# Run every test from the project root
tb-runs: $(VERILATOR_TB)
	@mkdir -p $(TB_DIR)/runs
	@$(TB_VERDICT); failed=0; total_start=$$(date +%s.%N); \
	for test in $(TB_TESTS); do \
	  start=$$(date +%s.%N); \
	  timeout 120 $(VERILATOR_TB) +test=$$test $(TB_PERIOD) > $(TB_DIR)/runs/$$test.log 2>&1; status=$$?; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	  if tb_verdict $(TB_DIR)/runs/$$test.log $$status; then \
	    printf 'verilator: %-14s pass  %6.2f s\n' $$test $$seconds; \
	  else \
	    printf 'verilator: %-14s FAIL  %6.2f s  (%s, exit %d)\n' $$test $$seconds $(TB_DIR)/runs/$$test.log $$status; \
	    failed=1; \
	  fi; \
	done; \
	printf 'verilator: all runs %.2f s\n' $$(awk -v a=$$total_start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	exit $$failed

# Run every test in Poppy, four-state
tb-poppy: $(TB_DIR)/ramie_tb.f
	@mkdir -p $(TB_DIR)/poppy
	@$(TB_VERDICT); failed=0; \
	for test in $(TB_TESTS); do \
	  poppy sim -f $(TB_DIR)/ramie_tb.f --top ramie_tb --seed $(TB_SEED) --threads $(TB_THREADS) \
	    +test=$$test $(TB_PERIOD) > $(TB_DIR)/poppy/$$test.log 2>&1; status=$$?; \
	  if tb_verdict $(TB_DIR)/poppy/$$test.log $$status; then \
	    echo "poppy: $$test pass"; \
	  else \
	    echo "poppy: $$test FAIL ($(TB_DIR)/poppy/$$test.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Four-state start: no control output may be unknown once reset has acted
# A hung simulator fails the check at the time-out, because sign-off and CI wait for it.
XCHECK_TIMEOUT ?= 300

xcheck: $(TB_DIR)/xcheck.f
	@echo "poppy: four-state reset check"
	@timeout $(XCHECK_TIMEOUT) poppy sim -f $(TB_DIR)/xcheck.f --top xcheck_tb --seed $(TB_SEED) --threads $(TB_THREADS) \
	  > $(TB_DIR)/xcheck.log 2>&1 && grep -qx "XCHECK PASS" $(TB_DIR)/xcheck.log \
	  || { tail -20 $(TB_DIR)/xcheck.log; echo "poppy: xcheck FAIL"; exit 1; }
	@echo "poppy: xcheck pass"

# Random start state of the design, then the bench's own reset and checks
tb-random-start: $(TB_DIR)/ramie_tb.f
	@echo "poppy: $(TB_RANDOM_START_TEST) from a random start, seed $(TB_SEED)"
	@poppy sim -f $(TB_DIR)/ramie_tb.f --top ramie_tb --seed $(TB_SEED) --threads $(TB_THREADS) \
	  --two-state=random:$(TB_SEED) --two-state-module ramie_xsw +test=$(TB_RANDOM_START_TEST) $(TB_PERIOD) \
	  > $(TB_DIR)/random_start.log 2>&1 && grep -qx "BENCH PASS" $(TB_DIR)/random_start.log \
	  || { tail -20 $(TB_DIR)/random_start.log; echo "poppy: random start FAIL"; exit 1; }
	@echo "poppy: random start pass"

# Gate-level checks
# Poppy's Verilator interface builds the benches of the routed netlists for the scan shift, the bench figures and
# the idle power activity. Setting either variable to verilator on the command line goes back to the open tool.
SCAN_SHIFT_SIMULATOR = poppy verilate
POWER_SIMULATOR = poppy verilate

# Wake FIFO and parked-grant cover: the bench with sim/wake_cover.sv, which reaches inside the design
COVER_TB = $(TB_DIR)/cover/Vramie_tb

$(COVER_TB): $(TB_DIR)/ramie_tb.f sim/wake_cover.sv $(TB_RTL) $(TB_MODELS) $(TB_FILES)
	@echo "verilator: building the cover bench"
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j $(TB_THREADS) \
	  --build-jobs $(TB_THREADS) --prefix Vramie_tb -Mdir $(TB_DIR)/cover -f $< sim/wake_cover.sv \
	  > $(TB_DIR)/cover.log 2>&1 || { tail -30 $(TB_DIR)/cover.log; exit 1; }

tb-cover: $(COVER_TB)
	@mkdir -p $(TB_DIR)/cover_runs
	@$(TB_VERDICT); failed=0; \
	for test in $(TB_TESTS); do \
	  timeout 300 $(COVER_TB) +test=$$test $(TB_PERIOD) > $(TB_DIR)/cover_runs/$$test.log 2>&1; status=$$?; \
	  if tb_verdict $(TB_DIR)/cover_runs/$$test.log $$status; then result=pass; else result=FAIL; failed=1; fi; \
	  printf 'verilator: %-14s %s  %s\n' $$test $$result "$$(grep -o 'wake FIFO cycles with entries:.*' $(TB_DIR)/cover_runs/$$test.log)"; \
	done; \
	exit $$failed
