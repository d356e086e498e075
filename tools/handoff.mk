# Hand-off views of both levels, included by the Makefile

# Folder and sessions
# The sessions take HANDOFF_THREADS, not THREADS: THREADS is part of the synthesis stamps, so a
# make call with another THREADS would synthesize and lay out both levels again.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_LEVELS := irc_slice irc_top
SLICE_STAGE := $(basename $(notdir $(SLICE_FINAL)))
TOP_STAGE := $(RELEASED_TOP_STAGE)

# Files of one level
handoff_constraints_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(mode)_$(corner).sdc))
handoff_files = $(HANDOFF_DIR)/$(1).gds $(HANDOFF_DIR)/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).lib) \
  $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)_$(corner).spef) \
  $(call handoff_constraints_files,$(1)) $(HANDOFF_DIR)/$(1).odb $(HANDOFF_DIR)/$(1)_spares.csv
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.tsv

# $(call handoff_record,FILE,TARGET,SCRIPT,SOURCE,NOTE): write the line that the manifest gives a file
# The line ends with the commit that the file was written from, marked dirty where the work tree
# held changes then.
handoff_tree = $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain --untracked-files=all)" || echo ' dirty')
handoff_record = printf '%s\t%s\t%s\t%s\t%s\n' '$(2)' '$(3)' '$(4)' '$(subst ','\'',$(5))' "$(handoff_tree)" > $(HANDOFF_WORK)/$(notdir $(1)).source;

# $(call handoff_copy,SOURCE,TARGET,SCRIPT,NOTE): copy a result of the layout rules
define handoff_copy
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(notdir $@) from $(1)"
	@cp $(1) $@.part && mv $@.part $@
	@$(call handoff_record,$@,$(2),$(3),$(1),$(4))
endef

# $(call handoff_router,LOG,SCRIPT,HOOK,ENVIRONMENT): run one router session with its run record
handoff_router = env $(4) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  STAGE_CHECKS=$(3) $(ROUTER_RUN) $(HANDOFF_WORK)/$(1).run.json -exit $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 \
  || { tail -30 $(HANDOFF_WORK)/$(1).log; exit 1; }

# Notes of the manifest
HANDOFF_NOTE_GDS = layout with the cells merged in. The memories are empty cells, since the kit has no layout of them
HANDOFF_NOTE_TOP_GDS = layout with the cells and the slices merged in. The memories are empty cells, since the kit has no layout of them
HANDOFF_NOTE_DATABASE = routed database in the router's own format
HANDOFF_NOTE_SPEF = extraction of the routed layout by the kit's one set of rules, the same file at every corner
HANDOFF_NOTE_TOP_SPEF = $(HANDOFF_NOTE_SPEF), with the top's nets only, as the slices are timed by their views
HANDOFF_NOTE_LIBERTY = timing model written alone in its session from the constraints without set_driving_cell
HANDOFF_NOTE_LEF = abstract with every layer in use blocked over the outline, but for the pins
HANDOFF_NOTE_SDC = committed constraints written out as read on the routed layout with its extraction at this corner, with the port budgets against the register nearest the mean clock arrival there
HANDOFF_NOTE_NETLIST = netlist without fill, decap, tap and end cap cells and without supply connections
HANDOFF_NOTE_PHYSICAL = netlist with every cell and the supply connections
HANDOFF_NOTE_SPARES = spare cells, each with its kind, master, threshold, place, region, for a flop its clock net and scan chain position, and its use, free or the function that the spare mapping of an ECO gives it, from the spare check of the routed layout

# Layouts and routed databases
$(HANDOFF_DIR)/irc_slice.gds: $(SLICE_GDS)
	$(call handoff_copy,$<,layout-slice,flow/common/merge_gds.py,$(HANDOFF_NOTE_GDS))
$(HANDOFF_DIR)/irc_top.gds: $(RELEASED_TOP_GDS)
	$(call handoff_copy,$<,layout-top,flow/common/merge_gds.py,$(HANDOFF_NOTE_TOP_GDS))
$(HANDOFF_DIR)/irc_slice.odb: $(SLICE_FINAL)
	$(call handoff_copy,$(<:.def=.odb),layout-slice,flow/slice/eco.tcl,$(HANDOFF_NOTE_DATABASE))
$(HANDOFF_DIR)/irc_top.odb: $(RELEASED_TOP_FINAL)
	$(call handoff_copy,$(<:.def=.odb),layout-top,flow/top/eco.tcl,$(HANDOFF_NOTE_DATABASE))

# Parasitics
# The kit has one set of extraction rules, so each corner's file is a copy of the routed layout's
# one extraction, which the layout and the timing views read at every corner.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/irc_slice_$(corner).spef): $(SLICE_FINAL)
	$(call handoff_copy,$(<:.def=.spef),layout-slice,flow/slice/eco.tcl,$(HANDOFF_NOTE_SPEF))
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/irc_top_$(corner).spef): $(RELEASED_TOP_FINAL)
	$(call handoff_copy,$(<:.def=.spef),layout-top,flow/top/eco.tcl,$(HANDOFF_NOTE_TOP_SPEF))

# Slice views, as the slice layout wrote them for the top
$(HANDOFF_DIR)/irc_slice.lef: $(SLICE_VIEWS)
	$(call handoff_copy,build/irc_slice/irc_slice.lef,views-slice,flow/slice/views.tcl,$(HANDOFF_NOTE_LEF))
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/irc_slice_$(corner).lib): $(HANDOFF_DIR)/irc_slice_%.lib: $(SLICE_VIEWS)
	$(call handoff_copy,build/irc_slice/irc_slice_$*.lib,views-slice,flow/slice/views.tcl,$(HANDOFF_NOTE_LIBERTY))

# Top views, one session a corner as for the slice, with the slices' views of the same corner
TOP_HANDOFF_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/irc_top_$(corner).lib) $(HANDOFF_DIR)/irc_top.lef
HANDOFF_TOP_ENV = RESULTS_DIR=$(RELEASED_TOP_DIR) SYNTH_NETLIST_FILES=build/irc_top/synth.v SDC_FILE=$(TOP_SDC) \
  VIEWS_SOURCE=$(TOP_STAGE)

$(TOP_HANDOFF_VIEWS) &: $(RELEASED_TOP_FINAL) $(SLICE_VIEWS) $(TOP_SDC) flow/handoff/top_views.tcl flow/common/views.tcl tools/hooks/handoff/top_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: irc_top views at $$corner"; \
	  $(call handoff_router,irc_top_views_$$corner,flow/handoff/top_views.tcl,tools/hooks/handoff/top_views.tcl,$(HANDOFF_TOP_ENV) CORNER=$$corner); \
	done
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_record,$(HANDOFF_DIR)/irc_top_$(corner).lib,handoff,flow/handoff/top_views.tcl,$(RELEASED_TOP_DIR)/$(TOP_STAGE).odb,$(HANDOFF_NOTE_LIBERTY)))
	@$(call handoff_record,$(HANDOFF_DIR)/irc_top.lef,handoff,flow/handoff/top_views.tcl,$(RELEASED_TOP_DIR)/$(TOP_STAGE).odb,$(HANDOFF_NOTE_LEF))

# Constraints of each mode, as read on the routed layout at each corner
# The committed files source the sign-off command's helper and count the port budgets from the
# mean clock arrival, which resolves to a reference register at the corner read. The copies hold
# the resolved constraints, which need neither the helper nor a layout to be read.
# $(call handoff_constraints,LEVEL,STAGE,ENVIRONMENT)
define handoff_constraints
	@mkdir -p $(HANDOFF_WORK)
	@for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: $(1) $$mode constraints at $$corner"; \
	    $(call handoff_router,$(1)_$${mode}_$${corner},flow/handoff/constraints.tcl,tools/hooks/handoff/constraints.tcl,$(3) \
	      HANDOFF_DESIGN=$(1) HANDOFF_MODE=$$mode SDC_FILE=constraints/$(1)_$$mode.sdc CORNER=$$corner); \
	  done; \
	done
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_record,$(HANDOFF_DIR)/$(1)_$(mode)_$(corner).sdc,handoff,flow/handoff/constraints.tcl,constraints/$(1)_$(mode).sdc,$(HANDOFF_NOTE_SDC))))
endef

$(call handoff_constraints_files,irc_slice) &: $(SLICE_FINAL) $(SLICE_SDC_FILES) flow/handoff/constraints.tcl tools/hooks/handoff/constraints.tcl
	$(call handoff_constraints,irc_slice,$(SLICE_STAGE),RESULTS_DIR=build/irc_slice VIEWS_SOURCE=$(SLICE_STAGE))

$(call handoff_constraints_files,irc_top) &: $(RELEASED_TOP_FINAL) $(SLICE_VIEWS) $(TOP_SDC_FILES) flow/handoff/constraints.tcl tools/hooks/handoff/constraints.tcl
	$(call handoff_constraints,irc_top,$(TOP_STAGE),RESULTS_DIR=$(RELEASED_TOP_DIR) VIEWS_SOURCE=$(TOP_STAGE) HANDOFF_BLOCKS=build/irc_slice/irc_slice)

# Netlists with and without the physical-only cells
# $(call handoff_netlists,LEVEL,STAGE,ENVIRONMENT)
define handoff_netlists
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(1) netlists"
	@$(call handoff_router,$(1)_netlists,flow/handoff/netlists.tcl,tools/hooks/handoff/netlists.tcl,$(3) HANDOFF_DESIGN=$(1))
	@$(call handoff_record,$(HANDOFF_DIR)/$(1).v,handoff,flow/handoff/netlists.tcl,build/$(1)/$(2).odb,$(HANDOFF_NOTE_NETLIST))
	@$(call handoff_record,$(HANDOFF_DIR)/$(1)_physical.v,handoff,flow/handoff/netlists.tcl,build/$(1)/$(2).odb,$(HANDOFF_NOTE_PHYSICAL))
endef

$(HANDOFF_DIR)/irc_slice.v $(HANDOFF_DIR)/irc_slice_physical.v &: $(SLICE_FINAL) flow/handoff/netlists.tcl tools/hooks/handoff/netlists.tcl
	$(call handoff_netlists,irc_slice,$(SLICE_STAGE),RESULTS_DIR=build/irc_slice VIEWS_SOURCE=$(SLICE_STAGE))

$(HANDOFF_DIR)/irc_top.v $(HANDOFF_DIR)/irc_top_physical.v &: $(RELEASED_TOP_FINAL) $(SLICE_VIEWS) flow/handoff/netlists.tcl tools/hooks/handoff/netlists.tcl
	$(call handoff_netlists,irc_top,$(TOP_STAGE),RESULTS_DIR=$(RELEASED_TOP_DIR) VIEWS_SOURCE=$(TOP_STAGE) HANDOFF_BLOCKS=build/irc_slice/irc_slice)

# Spare maps, written by the spare check of each routed level
$(HANDOFF_DIR)/irc_slice_spares.csv: $(SLICE_FINAL) scripts/spare_check.py flow/common/spare_plan.txt
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: irc_slice spare map"
	@$(PYTHON) scripts/spare_check.py --level slice --def $(SLICE_FINAL) --lef $(CHECK_SPARE_LEF) \
	  --results build/irc_slice --map $@.part --report $(HANDOFF_WORK)/irc_slice_spares.txt \
	  > $(HANDOFF_WORK)/irc_slice_spares.log 2>&1 || { tail -20 $(HANDOFF_WORK)/irc_slice_spares.log; exit 1; }
	@mv $@.part $@
	@$(call handoff_record,$@,handoff,scripts/spare_check.py,$(SLICE_FINAL),$(HANDOFF_NOTE_SPARES))
$(HANDOFF_DIR)/irc_top_spares.csv: $(RELEASED_TOP_FINAL) $(SLICE_FINAL) scripts/spare_check.py flow/common/spare_plan.txt \
  $(CHECK_SPARE_MAPPING)
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: irc_top spare map"
	@$(PYTHON) scripts/spare_check.py --level top --def $(RELEASED_TOP_FINAL) --lef $(CHECK_SPARE_LEF) \
	  --results $(CHECK_TOP_RESULTS) --slice-def $(SLICE_FINAL) --map $@.part --report $(HANDOFF_WORK)/irc_top_spares.txt \
	  $(CHECK_SPARE_MAPPING_OPTION) \
	  > $(HANDOFF_WORK)/irc_top_spares.log 2>&1 || { tail -20 $(HANDOFF_WORK)/irc_top_spares.log; exit 1; }
	@mv $@.part $@
	@$(call handoff_record,$@,handoff,scripts/spare_check.py,$(RELEASED_TOP_FINAL),$(HANDOFF_NOTE_SPARES))

# Manifest
# It is written again on every call, since the commit and the state of the tree may change while
# the files stay. It fails where a view was written from a work tree with changes, so that a
# release's views come from a commit; HANDOFF_DIRTY=allow lets a trial through, marked dirty.
$(HANDOFF_DIR)/manifest.tsv: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --records $(HANDOFF_WORK) \
	  --files $(notdir $(HANDOFF_FILES)) --sources $(SLICE_SDC_FILES) $(TOP_SDC_FILES) scripts/kit_setup.py \
	  $(if $(filter allow,$(HANDOFF_DIRTY)),--allow-dirty) --out $@
