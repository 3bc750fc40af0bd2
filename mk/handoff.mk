# Hand-off views of both levels

HANDOFF ?= build/handoff
HANDOFF_VIEWS = $(HANDOFF)/views
HANDOFF_CPUS ?= 10-11
HANDOFF_CORNERS = slow typical fast
HANDOFF_TOP_VIEWS = $(HANDOFF_VIEWS)/ramie_xsw.lef $(HANDOFF_CORNERS:%=$(HANDOFF_VIEWS)/ramie_xsw_%.lib)
PIN_ORDER = doc/pin_order.rst

.PHONY: handoff handoff-views pin-order

# Pin order of the routed top
# Written again when the DEF, the script or the pin settings are newer than the document.
$(PIN_ORDER): scripts/pin_order.py flow/top/floorplan.toml FORCE
	@$(CHECKS_REQUIRE); require $(TOP_BUILD)/final.def
	@if [ ! -f $@ ] || [ $(TOP_BUILD)/final.def -nt $@ ] || [ scripts/pin_order.py -nt $@ ] \
	  || [ flow/top/floorplan.toml -nt $@ ]; then \
	  python3 scripts/pin_order.py --def $(TOP_BUILD)/final.def --settings flow/top/floorplan.toml --out $@; \
	else \
	  echo "pin-order: $@ is up to date with $(TOP_BUILD)/final.def"; \
	fi

pin-order: $(PIN_ORDER)

# Top views, each corner in a session of its own
# The view SDC drops set_driving_cell, which the timing model would count into every arc. Each view is written
# again when the routed top, its parasitics, the partition's view or the script is newer.
$(HANDOFF_VIEWS)/ramie_xsw_views.sdc: FORCE
	@mkdir -p $(HANDOFF_VIEWS)
	@if [ ! -f $@ ] || [ $(TOP_SDC) -nt $@ ]; then \
	  echo "handoff: view constraints from $(TOP_SDC) without set_driving_cell"; \
	  grep -v '^ *set_driving_cell' $(TOP_SDC) > $@.new && mv $@.new $@; \
	fi

$(HANDOFF_VIEWS)/ramie_xsw_%.lib: TOP_THREADS = 2
$(HANDOFF_VIEWS)/ramie_xsw_%.lib: $(HANDOFF_VIEWS)/ramie_xsw_views.sdc flow/top/views.tcl FORCE
	@$(CHECKS_REQUIRE); require $(TOP_BUILD)/final.odb $(TOP_BUILD)/route.spef $(TOP_VIEWS)/port_pair_$*.lib
	@if [ ! -f $@ ] || [ ! -f $(HANDOFF_VIEWS)/ramie_xsw.lef ]; then stale=1; else stale=0; \
	  for input in $(TOP_BUILD)/final.odb $(TOP_BUILD)/route.spef $(TOP_VIEWS)/port_pair_$*.lib $< flow/top/views.tcl; do \
	    [ $$input -nt $@ ] && stale=1; \
	  done; \
	fi; \
	if [ $$stale = 1 ]; then \
	  echo "handoff: writing the $* view of ramie_xsw"; \
	  $(TOP_ENV) TOP_VIEW_DIR=$(HANDOFF_VIEWS) TOP_VIEW_CORNER=$* TOP_VIEW_SDC=$< taskset -c $(HANDOFF_CPUS) \
	    $(TOP_PNR) flow/top/views.tcl > $(HANDOFF_VIEWS)/views_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_VIEWS)/views_$*.log; echo "handoff: FAIL: the $* view"; exit 1; }; \
	else \
	  echo "handoff: the $* view of ramie_xsw is up to date"; \
	fi
	@test -f $@

$(HANDOFF_VIEWS)/ramie_xsw.lef: $(HANDOFF_VIEWS)/ramie_xsw_typical.lib
	@test -f $@

handoff-views: $(HANDOFF_TOP_VIEWS)

# Abstracts against their layouts
# Sign-off's lef check serves only the kinds cells and analog on sky130 and IHP, not a block on ASAP7, so this
# check stands in for it on both abstracts (signoff/pending, lef_abstracts). --selftest also breaks copies of each
# abstract in memory and fails unless every broken copy fails.
.PHONY: lef-check
lef-check: $(HANDOFF_VIEWS)/ramie_xsw.lef
	@$(CHECKS_REQUIRE); require $(PAIR_BUILD)/port_pair.lef $(PAIR_BUILD)/final.def $(PAIR_BUILD)/final.gds \
	  $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds
	python3 scripts/lef_check.py --selftest --lef $(PAIR_BUILD)/port_pair.lef --def $(PAIR_BUILD)/final.def \
	  --gds $(PAIR_BUILD)/final.gds
	python3 scripts/lef_check.py --selftest --lef $(HANDOFF_VIEWS)/ramie_xsw.lef --def $(TOP_BUILD)/final.def \
	  --gds $(TOP_BUILD)/final.gds

# Copy each level's views with a manifest
# Every view must be at least as new as the layout that it was written from.
HANDOFF_COPY = copy() { \
  level=$$1; shift; \
  rm -rf $(HANDOFF)/$$level.new; mkdir -p $(HANDOFF)/$$level.new; \
  while [ $$\# -gt 0 ]; do \
    [ -f "$$1" ] || { echo "handoff: FAIL: missing $$1"; exit 1; }; \
    cp "$$1" $(HANDOFF)/$$level.new/$$2; shift 2; \
  done; \
  ( cd $(HANDOFF)/$$level.new && { \
    echo "\# $$level hand-off: size in bytes, sha256, file"; \
    for file in $$(ls | grep -vx MANIFEST | sort); do \
      printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file; \
    done; } > MANIFEST ); \
  rm -rf $(HANDOFF)/$$level; mv $(HANDOFF)/$$level.new $(HANDOFF)/$$level; \
  echo "handoff: $(HANDOFF)/$$level holds $$(( $$(wc -l < $(HANDOFF)/$$level/MANIFEST) - 1 )) files"; \
}
HANDOFF_NEWER = newer() { \
  layout=$$1; shift; \
  for view in "$$@"; do \
    [ -f "$$view" ] || { echo "handoff: FAIL: missing $$view"; exit 1; }; \
    [ "$$layout" -nt "$$view" ] && { echo "handoff: FAIL: $$view is older than $$layout"; exit 1; }; \
  done; true; \
}

handoff: $(PIN_ORDER) $(HANDOFF_TOP_VIEWS) $(CHECKS_PAIR_NETLIST) $(CHECKS_TOP_NETLIST) lef-check
	@$(CHECKS_REQUIRE); require $(PAIR_BUILD)/route.odb $(PAIR_BUILD)/final.odb $(TOP_BUILD)/route.odb $(TOP_BUILD)/final.odb
	@$(HANDOFF_NEWER); \
	newer $(PAIR_BUILD)/route.odb $(CHECKS_PAIR_SPEF) && newer $(PAIR_BUILD)/final.odb $(PAIR_BUILD)/final.gds $(PAIR_VIEWS) && \
	newer $(TOP_BUILD)/route.odb $(CHECKS_TOP_SPEF) && newer $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(HANDOFF_TOP_VIEWS)
	@$(HANDOFF_COPY); \
	copy port_pair $(PAIR_BUILD)/final.gds final.gds $(PAIR_BUILD)/port_pair.lef port_pair.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(PAIR_BUILD)/port_pair_$(corner).lib port_pair_$(corner).lib) \
	  $(CHECKS_PAIR_NETLIST) port_pair.v $(CHECKS_PAIR_SPEF) route.spef \
	  $(PAIR_SDC) port_pair.func.sdc $(PAIR_SHIFT_SDC) port_pair.shift.sdc && \
	copy ramie_xsw $(TOP_BUILD)/final.gds final.gds $(HANDOFF_VIEWS)/ramie_xsw.lef ramie_xsw.lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/ramie_xsw_$(corner).lib ramie_xsw_$(corner).lib) \
	  $(CHECKS_TOP_NETLIST) ramie_xsw.v $(CHECKS_TOP_SPEF) route.spef \
	  $(TOP_SDC) ramie_xsw.func.sdc $(TOP_SHIFT_SDC) ramie_xsw.shift.sdc $(PIN_ORDER) pin_order.rst
