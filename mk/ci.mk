# Continuous integration

CI_LOGS = build/ci
CI_KIT = $(FLOW_HOME)/platforms/asap7
CI_LEFS = $(CI_KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(CI_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(CI_KIT)/lef/fakeram_256x128.lef $(CI_KIT)/lef/fakeram7_64x28.lef

.PHONY: ci ci-bench ci-xcheck ci-pair-place ci-pair-constraints ci-pair-floorplan ci-pair-equivalence ci-pair-early \
  ci-top-synth ci-top-early ci-top-floorplan

# Run every step, independent ones side by side, and fail at the end if any failed
# Each step's whole log stays in build/ci, and a failed step's log is printed whole.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@run() { \
	  start=$$(date +%s); \
	  echo "ci: $$1 starts"; \
	  if $(MAKE) --no-print-directory $$1 > $(CI_LOGS)/$$1.log 2>&1; then result=passed; else result=FAILED; fi; \
	  echo $$result > $(CI_LOGS)/$$1.result; \
	  echo "ci: $$1 $$result in $$(( $$(date +%s) - start )) s"; \
	}; \
	run ci-bench & \
	run ci-xcheck & \
	run ci-pair-place; \
	run ci-pair-constraints & \
	run ci-pair-floorplan & \
	run ci-pair-equivalence & \
	run ci-pair-early & \
	run ci-top-synth; \
	run ci-top-early & \
	run ci-top-floorplan; \
	wait; \
	failed=""; \
	for step in ci-bench ci-xcheck ci-pair-place ci-pair-constraints ci-pair-floorplan ci-pair-equivalence ci-pair-early \
	  ci-top-synth ci-top-early ci-top-floorplan; do \
	  if [ "$$(cat $(CI_LOGS)/$$step.result 2>/dev/null)" = passed ]; then \
	    echo "ci: ==== end of the log of $$step"; \
	    tail -n 20 $(CI_LOGS)/$$step.log; \
	  else \
	    echo "ci: ==== log of $$step"; \
	    cat $(CI_LOGS)/$$step.log; \
	    failed="$$failed $$step"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi; \
	echo "ci: PASS"

# Check the design description, run the bench on the RTL and judge it by its coverage and mutants
ci-bench:
	signoff run signoff/ramie_xsw.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_LOGS)/signoff

# Run the four-state reset check
ci-xcheck:
	$(MAKE) --no-print-directory xcheck

# Place the partition
ci-pair-place:
	$(MAKE) --no-print-directory pair-place

# Hold the placed partition to its constraints, macros and supply
ci-pair-constraints:
	CHECK_DEF=$(PAIR_BUILD)/place.def CHECK_SDC=constraints/port_pair.func.sdc \
	  openroad -no_init -no_splash -exit scripts/check_placed.tcl

# Hold the placed partition to the floorplan and scan targets
ci-pair-floorplan:
	openroad -python -exit scripts/check_floorplan.py --level port_pair --def $(PAIR_BUILD)/place.def \
	  $(addprefix --lef ,$(CI_LEFS)) --settings flow/pair/settings.tcl --counts $(PAIR_BUILD)/synth_counts.json

# Prove the placed partition equal to its RTL
ci-pair-equivalence:
	$(MAKE) --no-print-directory pair-equivalence

# Judge each level's constraints before routing
ci-pair-early:
	signoff run signoff/port_pair.toml --early $(PAIR_BUILD)/place.def

ci-top-synth:
	$(MAKE) --no-print-directory top-synth

ci-top-early:
	signoff run signoff/ramie_xsw.toml --early $(TOP_BUILD)/synth.v

# Place the top and hold it to the outline, floorplan and scan targets
ci-top-floorplan:
	$(MAKE) --no-print-directory top-place
	openroad -python -exit scripts/check_floorplan.py --level ramie_xsw --def $(TOP_BUILD)/place.def \
	  --floorplan-def $(TOP_BUILD)/floorplan.def $(addprefix --lef ,$(CI_LEFS) $(TOP_VIEWS)/port_pair.lef) \
	  --settings flow/top/settings.tcl --counts $(TOP_BUILD)/synth_counts.json
