# Ramie-XSW build

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow

# Level for the short targets
LEVEL ?= port_pair
LEVEL_TAG_port_pair = pair
LEVEL_TAG_ramie_xsw = top
LEVEL_TAG = $(LEVEL_TAG_$(LEVEL))

# Content stamps
# A stage depends on the stamp of its inputs, which changes only when their content does.
STAMP = python3 flow/common/stamp.py
.PHONY: FORCE
FORCE:

# Results of every level, added by each level's rules
LEVEL_RESULTS =

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

.PHONY: all synth floorplan global place picture
all: $(LEVEL_RESULTS)

synth floorplan global place picture: %: $(LEVEL_TAG)-%
