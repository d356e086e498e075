# Jizera-IRC build and checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

PYTHON ?= python3
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
STAMPS := build/stamps

# Designs and constraints of the two levels
design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)
SLICE_DESIGN := designs/irc_slice.json
TOP_DESIGN := design.json
SLICE_RTL := $(call design_field,$(SLICE_DESIGN),files)
SLICE_INC := $(call design_field,$(SLICE_DESIGN),inc)
TOP_RTL := $(call design_field,$(TOP_DESIGN),files)
TOP_INC := $(call design_field,$(TOP_DESIGN),inc)
SLICE_SDC := constraints/irc_slice_func.sdc
TOP_SDC := constraints/irc_top_func.sdc
SLICE_SDC_FILES := $(wildcard constraints/irc_slice_*.sdc)
TOP_SDC_FILES := $(wildcard constraints/irc_top_*.sdc)

# Layout stages and results
LAYOUT_PLACE_STAGES := floorplan scan place
SLICE_FINISH_STAGES := cts global_route route finish eco
TOP_FINISH_STAGES := cts global_route route finish eco
SLICE_PLACED := build/irc_slice/3_place.def
SLICE_PLACED_NETLIST := build/irc_slice/3_place.v
SLICE_FINAL := build/irc_slice/7_eco.def
SLICE_GDS := build/irc_slice/7_eco.gds
SLICE_VIEWS := $(foreach corner,SS TT FF,build/irc_slice/irc_slice_$(corner).lib) build/irc_slice/irc_slice.lef
TOP_PLACED := build/irc_top/3_place.def
TOP_FINAL := build/irc_top/7_eco.def
TOP_GDS := build/irc_top/7_eco.gds
FLOW_COMMON := $(wildcard flow/common/*.tcl tools/hooks/*.tcl)
SLICE_FLOW := $(FLOW_COMMON) $(wildcard flow/slice/*.tcl)
TOP_FLOW := $(FLOW_COMMON) $(filter-out flow/top/eco_spares% tools/hooks/top/eco_spares%,$(wildcard flow/top/*.tcl tools/hooks/top/*.tcl))

# Modules kept whole in the top's netlist, whose gates a region of the floorplan names
TOP_KEEP := irc_event_decode

# The released top, whose views the hand-off gives and the checks read
RELEASED_TOP_DIR := build/irc_top
RELEASED_TOP_FINAL := $(TOP_FINAL)
RELEASED_TOP_GDS := $(TOP_GDS)
RELEASED_TOP_STAGE := $(basename $(notdir $(TOP_FINAL)))

# Library set
-include build/kit/kit.mk
include tools/tools.mk
include tools/checks.mk
include tools/handoff.mk

.PHONY: all kit synth-slice synth-top place-slice place-top layout-slice views-slice layout-top power-sources equiv-slice \
        early early-slice early-top signoff-slice signoff-top signoff test clean FORCE spare-images spine-usage
.DEFAULT_GOAL := all
all: synth-slice synth-top

# Input hashes
# A stage reruns when the hash of its inputs changes, not their dates: each stamp is
# rewritten only when its contents differ.
define refresh_stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

KIT_SOURCES := $(shell $(PYTHON) scripts/kit_setup.py --sources 2>/dev/null)
$(STAMPS)/kit.sum: FORCE
	$(call refresh_stamp,scripts/kit_setup.py $(KIT_SOURCES),$(FLOW_HOME))
$(STAMPS)/synth-slice.sum: build/kit/kit.mk FORCE
	$(call refresh_stamp,$(SLICE_DESIGN) $(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) $(STAMPS)/kit.sum,$(TOOL_VERSIONS) $(THREADS))
$(STAMPS)/synth-top.sum: build/kit/kit.mk $(SLICE_VIEWS) FORCE
	$(call refresh_stamp,$(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(STAMPS)/kit.sum $(SLICE_VIEW_SS),$(TOOL_VERSIONS) $(THREADS) $(TOP_KEEP))
$(STAMPS)/place-slice.sum: build/irc_slice/synth.v FORCE
	$(call refresh_stamp,build/irc_slice/synth.v $(SLICE_SDC_FILES) $(SLICE_FLOW) $(STAMPS)/kit.sum,$(TOOL_VERSIONS))
$(STAMPS)/layout-slice.sum: $(SLICE_PLACED) FORCE
	$(call refresh_stamp,$(SLICE_PLACED) $(SLICE_SDC_FILES) $(SLICE_FLOW),$(TOOL_VERSIONS))
$(STAMPS)/views-slice.sum: $(SLICE_FINAL) FORCE
	$(call refresh_stamp,$(SLICE_FINAL) $(SLICE_SDC_FILES) $(SLICE_FLOW),$(TOOL_VERSIONS))
$(STAMPS)/place-top.sum: build/irc_top/synth.v $(SLICE_VIEWS) FORCE
	$(call refresh_stamp,build/irc_top/synth.v $(SLICE_VIEWS) $(TOP_SDC_FILES) $(TOP_FLOW) $(STAMPS)/kit.sum,$(TOOL_VERSIONS))
$(STAMPS)/layout-top.sum: $(TOP_PLACED) FORCE
	$(call refresh_stamp,$(TOP_PLACED) $(TOP_SDC_FILES) $(TOP_FLOW),$(TOOL_VERSIONS))
$(STAMPS)/equiv-slice.sum: $(EQUIV_SLICE_NETLIST) build/irc_slice/synth.v FORCE
	$(call refresh_stamp,$(EQUIV_SLICE_NETLIST) build/irc_slice/synth.v $(SLICE_DESIGN) $(SLICE_RTL) tools/drop_ports.py tools/equiv_job.py $(STAMPS)/kit.sum,$(TOOL_VERSIONS))

# Library set
build/kit/kit.mk: $(STAMPS)/kit.sum
	$(PYTHON) scripts/kit_setup.py
kit: build/kit/kit.mk

# Synthesis
synth-slice: build/irc_slice/synth.v
synth-top: build/irc_top/synth.v

# Layout
place-slice: $(SLICE_PLACED)
place-top: $(TOP_PLACED)
layout-slice: $(SLICE_FINAL) $(SLICE_GDS)
views-slice: $(SLICE_VIEWS)
layout-top: $(TOP_FINAL) $(TOP_GDS)

# Pictures of both routed levels with the spare clusters marked, for the release record
# The drawing needs the klayout module, which PYTHON_EXE points at where it is not in python3.
spare-images: $(CHECK_DIR)/spares/irc_slice_cells.txt $(CHECK_DIR)/spares/irc_top_cells.txt
	$${PYTHON_EXE:-$(PYTHON)} scripts/layout_image.py --def $(SLICE_FINAL) --added $(CHECK_DIR)/spares/irc_slice_cells.txt \
	  $(addprefix --lef ,$(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)) --out runs/img/spares-slice.png
	$${PYTHON_EXE:-$(PYTHON)} scripts/layout_image.py --def $(TOP_FINAL) --added $(CHECK_DIR)/spares/irc_top_cells.txt \
	  $(addprefix --lef ,$(KIT_CELL_LEFS) build/irc_slice/irc_slice.lef) --out runs/img/spares-top.png

# Routed track usage of the top's spine, layer by layer, for the release record
spine-usage: $(TOP_FINAL)
	@mkdir -p build/checks
	$(PYTHON) scripts/spine_usage.py --def $(TOP_FINAL) --tech $(KIT_TECH_LEF) --block-lef build/irc_slice/irc_slice.lef \
	  --name "routed top" | tee build/checks/spine_usage.txt

# Supply feed points of the top for the drop analysis, written into the sign-off configuration
power-sources: $(TOP_FINAL)
	$(PYTHON) scripts/power_sources.py --def $(TOP_FINAL) --out signoff/irc_top.power.toml

# Equivalence of the slice netlist with its RTL
equiv-slice: build/irc_slice/equiv/report.json

# Sign-off
# Every run has a folder of its own. The early runs take the placed slice and the
# synthesized top. SIGNOFF_FLAGS passes --record or --release to the runs of the routed
# levels, and SIGNOFF_THREADS sets their cores apart from the layout's, whose count is part of
# the stage hashes.
# make signoff builds every layout and timing view before the first run, since a run with
# --record rewrites the run table, and the views are then written from the commit alone.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= $(THREADS)
early: early-slice early-top
early-slice: $(SLICE_PLACED)
	signoff run signoff/irc_slice.toml -j $(THREADS) --early $(SLICE_PLACED) --out build/signoff/irc_slice.early
early-top: build/irc_top/synth.v
	signoff run signoff/irc_top.toml -j $(THREADS) --early build/irc_top/synth.v --out build/signoff/irc_top.early
signoff-slice: $(SLICE_FINAL) $(SLICE_GDS) $(SLICE_VIEWS)
	signoff run signoff/irc_slice.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/irc_slice
signoff-top: signoff-slice $(TOP_FINAL) $(TOP_GDS)
	signoff run signoff/irc_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/irc_top
signoff: $(SLICE_FINAL) $(SLICE_GDS) $(SLICE_VIEWS) $(TOP_FINAL) $(TOP_GDS) $(TOP_HANDOFF_VIEWS)
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory checks

# Tests run on every landing
# Each step runs even when an earlier one fails, but for the steps that need the placed slice,
# and the last line counts them; each step's time is printed after it. The bench's mutants,
# which take 10 minutes, run in the sign-off of make signoff and not here, so that the test
# stays well inside CI's 20 minutes.
TEST_STEPS := top-bench fabric-split counter-proof place-slice equiv-slice early-slice early-top floorplan-check
BENCH_CHECKS := lock,design,bench,coverage
test-top-bench:
	signoff run signoff/irc_top.toml -j $(THREADS) --only $(BENCH_CHECKS) --out build/signoff/irc_top.bench
test-fabric-split: check-fabric-split
test-counter-proof: check-counter
test-place-slice: place-slice
test-equiv-slice: equiv-slice
test-early-slice: early-slice
test-early-top: early-top
test-floorplan-check: $(SLICE_PLACED)
	$(PYTHON) scripts/check_floorplan.py $(SLICE_PLACED) --settings flow/slice/settings.tcl \
	  --limits signoff/irc_slice.limits.toml --lef build/kit/lef
PLACED_STEPS := equiv-slice early-slice floorplan-check
test:
	@passed=0; failed=0; placed=yes; \
	for step in $(TEST_STEPS); do \
	  echo "test: $$step"; started=$$SECONDS; \
	  if [ $$placed = no ] && [[ " $(PLACED_STEPS) " == *" $$step "* ]]; then \
	    failed=$$((failed + 1)); echo "test: $$step FAILED, as the slice was not placed"; continue; fi; \
	  if $(MAKE) --no-print-directory test-$$step; then passed=$$((passed + 1)); \
	    echo "test: $$step passed in $$((SECONDS - started)) s"; \
	  else failed=$$((failed + 1)); echo "test: $$step FAILED in $$((SECONDS - started)) s"; \
	    [ $$step != place-slice ] || placed=no; fi; \
	done; \
	echo "test: all steps in $$SECONDS s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/irc_slice build/irc_top build/signoff $(STAMPS)

FORCE:
