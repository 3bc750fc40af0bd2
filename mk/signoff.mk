# Whole sign-off of both levels

SIGNOFF_OUT ?= build/signoff
SIGNOFF_LOGS ?= build/signoff_logs
SIGNOFF_JOBS ?= 8
SIGNOFF_BUILD_STEPS = signoff-pair-layout signoff-top-layout
SIGNOFF_RUN_STEPS = signoff-run-port-pair signoff-run-ramie-xsw
SIGNOFF_CHECK_STEPS = xcheck flat-timing-pair scan-shift-pair flat-timing scan-shift-top idle-power netlist-figures \
  level-report
SIGNOFF_STEPS = $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_RUN_STEPS) $(SIGNOFF_CHECK_STEPS)

.PHONY: signoff signoff-pair-layout signoff-top-layout signoff-run-port-pair signoff-run-ramie-xsw

# Every level to GDS, with its views and pictures
signoff-pair-layout:
	$(MAKE) --no-print-directory pair-gds pair-views pair-picture pair-groute-picture pair-route-picture

signoff-top-layout:
	$(MAKE) --no-print-directory top-gds top-route-picture

# Sign-off runs
# The top's run reads the partition's own run from its folder, so the partition goes first. Each run records its
# figures in runs/signoff.csv, which is committed from the release run.
SIGNOFF_RECORD ?= --record

signoff-run-port-pair:
	signoff run signoff/port_pair.toml --out $(SIGNOFF_OUT)/port_pair -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-run-ramie-xsw:
	signoff run signoff/ramie_xsw.toml --out $(SIGNOFF_OUT)/ramie_xsw -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) \
	  -D pair_report=$(SIGNOFF_OUT)/port_pair/report.json

# Build the layouts, then run sign-off beside the project's checks, and fail at the end if any step failed
# The partition's layout comes first, with the four-state reset check beside it, which needs no layout. Then the
# top's layout, the partition's sign-off run and the partition's own checks run side by side, and then the top's
# sign-off run beside the checks across both levels, one after another.
# The top's run needs about 15 GB: once it was stopped by the kernel for want of memory beside four flat timing
# sessions and a gate-level bench build, so flat timing runs two sessions at a time. Once a layout fails to build,
# every later step is marked failed unrun.
SIGNOFF_FLAT_JOBS ?= 2

signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	run() { \
	  step=$$1; shift; \
	  start=$$(date +%s); \
	  if [ -f $(SIGNOFF_LOGS)/stopped ]; then \
	    echo "not run: a layout failed to build" > $(SIGNOFF_LOGS)/$$step.log; \
	    echo FAILED > $(SIGNOFF_LOGS)/$$step.result; \
	    echo "signoff: $$step not run"; \
	    return; \
	  fi; \
	  echo "signoff: $$step starts"; \
	  if $(MAKE) --no-print-directory "$$@" $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	  echo $$result > $(SIGNOFF_LOGS)/$$step.result; \
	  echo "signoff: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	}; \
	built() { [ "$$(cat $(SIGNOFF_LOGS)/$$1.result)" = passed ] || touch $(SIGNOFF_LOGS)/stopped; }; \
	run xcheck & \
	run signoff-pair-layout; built signoff-pair-layout; \
	{ run signoff-top-layout; built signoff-top-layout; } & \
	run signoff-run-port-pair & \
	{ run flat-timing-pair -j $(SIGNOFF_FLAT_JOBS); run scan-shift-pair; } & \
	wait; \
	run signoff-run-ramie-xsw & \
	{ run flat-timing -j $(SIGNOFF_FLAT_JOBS); run scan-shift-top; run idle-power; run netlist-figures; run level-report; } & \
	wait; \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$step.result 2>/dev/null)" = passed ]; then \
	    echo "signoff: ==== end of the log of $$step"; \
	    tail -n 20 $(SIGNOFF_LOGS)/$$step.log; \
	  else \
	    echo "signoff: ==== end of the log of $$step (failed)"; \
	    tail -n 60 $(SIGNOFF_LOGS)/$$step.log; \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"
