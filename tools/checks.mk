# Project checks, included by the Makefile

# Tools of the checks
# The scripts are tool-neutral: the simulator command comes as a template with {files} (a
# file list), {top} and {plusargs}, and the timing scripts run in the router's shell.
PYTHON ?= python3
CHECK_THREADS ?= 4
CHECK_SIMULATOR := poppy sim -nospecify --threads $(CHECK_THREADS) -f {files} --top {top} {plusargs}
CHECK_TIMER := laypnr -no_init -threads $(CHECK_THREADS) -exit
CHECK_DIR := build/checks

# Inputs
# The checks read what the layout has written and build nothing themselves. Each fails on a
# missing input. The defaults are the routed and ECO'd files of both levels, with the router's
# extraction, which serves every corner since the kit has one set of extraction rules; the
# utilization is that of the slice's global placement, against which its target is set.
CHECK_TOP_NETLIST ?= $(RELEASED_TOP_DIR)/$(RELEASED_TOP_STAGE).v
CHECK_SLICE_NETLIST ?= build/irc_slice/7_eco.v
CHECK_TOP_DEF ?= $(RELEASED_TOP_FINAL)
CHECK_SLICE_DEF ?= build/irc_slice/7_eco.def
CHECK_SLICE_PLACED_DEF ?= build/irc_slice/3_place.def
CHECK_TOP_SPEF ?= $(RELEASED_TOP_DIR)/$(RELEASED_TOP_STAGE).spef
CHECK_SLICE_SPEF ?= build/irc_slice/7_eco.spef
CHECK_CELL_LIBERTY = $(KIT_LIBS_TT)
CHECK_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/icg_cells.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v
CHECK_MODES := func shift
# The spare flops and release 1.5's top flops lengthen the top chains to 3,519 to 3,524 flops,
# each with 267 or 268 of the top's own.
CHECK_CHAIN_LIMIT := 3524
CHECK_CORNERS := SS FF

# Timing models against their layouts
# The slice's model is the one that its layout wrote for the top, the top's the hand-off's.
# {corner} in a path stands for SS or FF.
CHECK_SLICE_DB ?= build/irc_slice/7_eco.odb
CHECK_EVENT_SPEF ?= build/signoff/irc_top/parasitics/SS.spef
CHECK_TOP_DB ?= $(RELEASED_TOP_DIR)/$(RELEASED_TOP_STAGE).odb
CHECK_SLICE_MODEL ?= build/irc_slice/irc_slice_{corner}.lib
CHECK_TOP_MODEL ?= build/handoff/irc_top_{corner}.lib
CHECK_MODEL_SLEWS ?= 0 40 25/25 35/70 70/35 50/50 100/100

.PHONY: checks check-scan check-xcheck check-fabric-split check-flat-timing check-clocks check-vt check-utilization \
  check-faults check-models check-counter check-event-paths check-untouched check-spares level-paths

checks: check-scan check-xcheck check-fabric-split check-flat-timing check-clocks check-vt check-utilization \
  check-models check-counter check-event-paths check-spares

# Scan shift through every chain of the netlists
check-scan:
	$(PYTHON) scripts/scan_shift.py --top $(CHECK_TOP_NETLIST) --slice $(CHECK_SLICE_NETLIST) \
	  --liberty $(CHECK_CELL_LIBERTY) --models $(CHECK_MODELS) --work $(CHECK_DIR)/scan_shift \
	  --simulator '$(CHECK_SIMULATOR)' --max-length $(CHECK_CHAIN_LIMIT)

# Proof of the activity counters' next state, the wrap included
check-counter:
	$(PYTHON) scripts/counter_proof.py --rtl rtl/irc_event_counter.sv
	$(PYTHON) scripts/counter_proof.py --rtl rtl/irc_event_counter.sv --mutants --jobs 4

# Event paths of the activity counters after placement, after routing with the router's
# extraction, and on the sign-off's slow parasitics
EVENT_SESSIONS := placement:build/irc_top/3_place.odb:placement \
  routing:$(CHECK_TOP_DB):$(CHECK_TOP_SPEF) signoff:$(CHECK_TOP_DB):$(CHECK_EVENT_SPEF)
check-event-paths:
	@mkdir -p $(CHECK_DIR)/event_paths
	@for session in $(EVENT_SESSIONS); do \
	  IFS=: read stage db parasitics <<< "$$session"; \
	  env EVENT_STAGE=$$stage EVENT_DB=$$db EVENT_PARASITICS=$$parasitics \
	    EVENT_REPORT=$(CHECK_DIR)/event_paths/$$stage.rpt RESULTS_DIR=$(RELEASED_TOP_DIR) SDC_FILE=$(TOP_SDC) \
	    $(CHECK_TIMER) scripts/event_paths.tcl > $(CHECK_DIR)/event_paths/$$stage.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/event_paths/$$stage.log; exit 1; }; \
	  grep '^event_paths:' $(CHECK_DIR)/event_paths/$$stage.log; \
	done

# Endpoint slack of the paths that a functional ECO does not touch, against the layout it
# started from
# It runs for an ECO on the routed top, whose layout, database and sign-off parasitics the
# CHECK_ECO_* variables name, and is not one of the release checks. Each layout is timed on
# its own sign-off's parasitics, one session a corner. {corner} in a path stands for SS or FF.
CHECK_START_DEF ?= $(TOP_FINAL)
CHECK_START_DB ?= $(TOP_FINAL:.def=.odb)
CHECK_START_SPEF ?= build/signoff/irc_top/parasitics/{corner}.spef
CHECK_ECO_DIR ?=
CHECK_ECO_DEF ?=
CHECK_ECO_DB ?=
CHECK_ECO_SPEF ?=
UNTOUCHED_DIR := $(CHECK_DIR)/untouched
check-untouched:
	@test -n "$(CHECK_ECO_DEF)" -a -n "$(CHECK_ECO_DB)" -a -n "$(CHECK_ECO_SPEF)" -a -n "$(CHECK_ECO_DIR)" \
	  || { echo "untouched paths: CHECK_ECO_DIR, CHECK_ECO_DEF, CHECK_ECO_DB and CHECK_ECO_SPEF name no ECO layout"; exit 1; }
	@rm -rf $(UNTOUCHED_DIR) && mkdir -p $(UNTOUCHED_DIR)
	$(PYTHON) scripts/untouched_paths.py changed --start $(CHECK_START_DEF) --final $(CHECK_ECO_DEF) \
	  --out $(UNTOUCHED_DIR)/changed.txt
	@for corner in $(CHECK_CORNERS); do \
	  echo "untouched paths: endpoints of the start and the ECO at $$corner"; \
	  env RESULTS_DIR=build/irc_top SDC_FILE=$(TOP_SDC) NUM_CORES=$(CHECK_THREADS) CORNERS=$$corner \
	    ENDPOINT_DB=$(CHECK_START_DB) ENDPOINT_SPEF=$(subst {corner},$$corner,$(CHECK_START_SPEF)) \
	    ENDPOINT_OUT=$(UNTOUCHED_DIR)/start $(CHECK_TIMER) scripts/endpoint_slack.tcl \
	    > $(UNTOUCHED_DIR)/start_$$corner.log 2>&1 || { tail -20 $(UNTOUCHED_DIR)/start_$$corner.log; exit 1; }; \
	  env RESULTS_DIR=$(CHECK_ECO_DIR) SDC_FILE=$(TOP_SDC) NUM_CORES=$(CHECK_THREADS) CORNERS=$$corner \
	    ENDPOINT_DB=$(CHECK_ECO_DB) ENDPOINT_SPEF=$(subst {corner},$$corner,$(CHECK_ECO_SPEF)) \
	    ENDPOINT_CHANGED=$(UNTOUCHED_DIR)/changed.txt ENDPOINT_OUT=$(UNTOUCHED_DIR)/eco $(CHECK_TIMER) \
	    scripts/endpoint_slack.tcl > $(UNTOUCHED_DIR)/eco_$$corner.log 2>&1 \
	    || { tail -20 $(UNTOUCHED_DIR)/eco_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/untouched_paths.py compare --release $(UNTOUCHED_DIR)/start --eco $(UNTOUCHED_DIR)/eco \
	  --touched $(UNTOUCHED_DIR)/eco/touched.txt --out $(UNTOUCHED_DIR)/summary.txt

# Four-state simulation of the RTL through both resets
check-xcheck:
	$(PYTHON) scripts/xcheck.py --design $(TOP_DESIGN) --models $(CHECK_MODELS) --work $(CHECK_DIR)/xcheck --simulator '$(CHECK_SIMULATOR)'

# A configuration write cut by a one-edge fabric reset that the synchronizer, the pin's flops or both take
check-fabric-split:
	$(PYTHON) scripts/fabric_split.py --design $(TOP_DESIGN) --models $(CHECK_MODELS) --work $(CHECK_DIR)/fabric_split \
	  --simulator '$(CHECK_SIMULATOR)'

# Flat timing of the top with its slices, one session for each mode and corner
# Every session runs even when an earlier one misses, and the summary lists them all.
FLAT_ENV = FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_SLICE_SPEF=$(CHECK_SLICE_SPEF)
check-flat-timing:
	@mkdir -p $(CHECK_DIR)/flat_timing
	@rm -f $(CHECK_DIR)/flat_timing/summary.txt
	@failed=0; sessions=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    sessions=$$((sessions + 1)); \
	    log=$(CHECK_DIR)/flat_timing/$${mode}_$${corner}.log; \
	    echo "flat_timing: $$mode at $$corner"; \
	    env $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_REPORT=$(CHECK_DIR)/flat_timing/$${mode}_$${corner}.rpt \
	      $(CHECK_TIMER) scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep -E '^flat_timing: (ESTIMATE|FAIL)' $$log || true; \
	    grep -E '^flat_timing: (func|shift) (SS|FF) ' $$log >> $(CHECK_DIR)/flat_timing/summary.txt || true; \
	  done; \
	done; \
	cat $(CHECK_DIR)/flat_timing/summary.txt; \
	echo "flat_timing: $$failed of $$sessions sessions failed"; \
	test $$failed -eq 0

# Clock figures of both levels at SS and FF, and the outline of the top
# The spare flops are given apart at each level.
check-clocks: $(CHECK_DIR)/spares/irc_slice_cells.txt $(CHECK_DIR)/spares/irc_top_cells.txt
	@mkdir -p $(CHECK_DIR)/clocks
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  for level in irc_slice irc_top; do \
	    if [ $$level = irc_top ]; then def=$(CHECK_TOP_DEF); spef=$(CHECK_TOP_SPEF); \
	    else def=$(CHECK_SLICE_DEF); spef=$(CHECK_SLICE_SPEF); fi; \
	    group=$(CHECK_DIR)/spares/$${level}_cells.txt; \
	    log=$(CHECK_DIR)/clocks/$${level}_$$corner.log; \
	    CLOCK_LEVEL=$$level CLOCK_CORNER=$$corner CLOCK_DEF=$$def CLOCK_SPEF=$$spef CLOCK_GROUP=$$group \
	      $(CHECK_TIMER) scripts/clock_report.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep '^clock_report:' $$log || { echo "clock_report: $$level at $$corner printed no figures"; failed=$$((failed + 1)); }; \
	  done; \
	done; \
	test $$failed -eq 0

# Timing models of both levels against their routed layouts, port by port, at SS and FF
# $(call model_timing,ROLE,LEVEL,CORNER,OUT,ENVIRONMENT): time one level's ports in one session
model_timing = env MODEL_ROLE=$(1) MODEL_LEVEL=$(2) MODEL_CORNER=$(3) MODEL_OUT=$(4) \
  MODEL_SDC=constraints/$(2)_func.sdc MODEL_SLEWS='$(CHECK_MODEL_SLEWS)' $(5) \
  $(CHECK_TIMER) scripts/model_check.tcl > $(basename $(4)).log 2>&1 \
  || { grep '^model_check:' $(basename $(4)).log || tail -5 $(basename $(4)).log; false; }
check-models:
	@mkdir -p $(CHECK_DIR)/models
	@rm -f $(CHECK_DIR)/models/summary.txt
	@failed=0; \
	for corner in SS FF; do \
	  slice_model=$$(echo '$(CHECK_SLICE_MODEL)' | sed "s/{corner}/$$corner/g"); \
	  top_model=$$(echo '$(CHECK_TOP_MODEL)' | sed "s/{corner}/$$corner/g"); \
	  for level in irc_slice irc_top; do \
	    work=$(CHECK_DIR)/models/$${level}_$$corner; \
	    echo "model_check: $$level at $$corner"; \
	    if [ $$level = irc_top ]; then \
	      layout="MODEL_DB=$(CHECK_TOP_DB) MODEL_SPEF=$(CHECK_TOP_SPEF) MODEL_BLOCK_LIBS=$$slice_model"; model=$$top_model; \
	    else \
	      layout="MODEL_DB=$(CHECK_SLICE_DB) MODEL_SPEF=$(CHECK_SLICE_SPEF)"; model=$$slice_model; \
	    fi; \
	    { $(call model_timing,layout,$${level},$$corner,$$work.layout.tsv,$$layout) && \
	      $(call model_timing,model,$${level},$$corner,$$work.model.tsv,MODEL_LIB=$$model MODEL_PORTS=$$work.layout.ports) && \
	      $(PYTHON) scripts/model_check.py --layout $$work.layout.tsv --model $$work.model.tsv \
	        --name "$$level $$corner" --summary $(CHECK_DIR)/models/summary.txt > $$work.txt; } \
	      || { failed=$$((failed + 1)); echo "model_check: $$level $$corner FAIL" >> $(CHECK_DIR)/models/summary.txt; }; \
	    test -f $$work.txt && sed -n '2,8p' $$work.txt; \
	  done; \
	done; \
	cat $(CHECK_DIR)/models/summary.txt; \
	echo "model_check: $$failed of 4 comparisons failed"; \
	test $$failed -eq 0

# Worst flat paths against each level's own timing, for the run records
# It is no check: it lists the 20 worst setup paths at SS and hold paths at FF of the flat
# timing with the slack that the slice or the top alone gives each.
level-paths:
	@mkdir -p $(CHECK_DIR)/level_paths
	LEVEL_TOP_NETLIST=$(CHECK_TOP_NETLIST) LEVEL_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	  LEVEL_TOP_SPEF=$(CHECK_TOP_SPEF) LEVEL_SLICE_SPEF=$(CHECK_SLICE_SPEF) \
	  LEVEL_SLICE_LIB=$(CHECK_SLICE_MODEL) $(PYTHON) scripts/level_paths.py --timer '$(CHECK_TIMER)' \
	  --work $(CHECK_DIR)/level_paths --out $(CHECK_DIR)/level_paths/level_paths.tsv \
	  --source "the routed layouts at commit $$(git rev-parse --short=12 HEAD)"

# Spare cells of both routed levels, against the plan and the lists of every stage
# Both levels run even when the slice fails. The maps go with the hand-off, and the cell lists
# give the spare flops apart in the clock report.
CHECK_SLICE_RESULTS ?= build/irc_slice
CHECK_TOP_RESULTS ?= $(RELEASED_TOP_DIR)
CHECK_SPARE_LEF := build/kit/lef build/irc_slice/irc_slice.lef
# An ECO on spares names its spare mapping here: the top is then checked with its used spares,
# and every other spare must still be free.
CHECK_SPARE_MAPPING ?=
CHECK_SPARE_MAPPING_OPTION = $(if $(CHECK_SPARE_MAPPING),--mapping $(CHECK_SPARE_MAPPING))
check-spares:
	@mkdir -p $(CHECK_DIR)/spares
	@failed=0; \
	$(PYTHON) scripts/spare_check.py --level slice --def $(CHECK_SLICE_DEF) --lef $(CHECK_SPARE_LEF) \
	  --results $(CHECK_SLICE_RESULTS) --map $(CHECK_DIR)/spares/irc_slice.csv \
	  --report $(CHECK_DIR)/spares/irc_slice.txt || failed=$$((failed + 1)); \
	$(PYTHON) scripts/spare_check.py --level top --def $(CHECK_TOP_DEF) --lef $(CHECK_SPARE_LEF) \
	  --results $(CHECK_TOP_RESULTS) --slice-def $(CHECK_SLICE_DEF) --map $(CHECK_DIR)/spares/irc_top.csv \
	  $(CHECK_SPARE_MAPPING_OPTION) --report $(CHECK_DIR)/spares/irc_top.txt || failed=$$((failed + 1)); \
	echo "spare_check: $$failed of 2 levels failed"; \
	test $$failed -eq 0

$(CHECK_DIR)/spares/%_cells.txt: build/%/7_eco.def
	@mkdir -p $(dir $@)
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && $$1 == "-" && $$2 ~ /^spare_c[0-9]+_/ {print "cell", $$2}' $< > $@.part && mv $@.part $@

# Threshold-voltage mix of both levels: no SLVT cell, and RVT at least 30% of the placed cells
check-vt:
	$(PYTHON) scripts/vt_mix.py --min-rvt 30 $(CHECK_SLICE_DEF) $(CHECK_TOP_DEF)

# Utilization of the slice partition against its 54% target, with room for the repairs
check-utilization:
	$(PYTHON) scripts/utilization.py --lef build/kit/lef --min 50 --max 60 $(CHECK_SLICE_PLACED_DEF)

# Bad inputs, each of which must fail its check with the message named
# $(call expect_failure,NAME,MESSAGE,COMMAND)
FAULT_DIR := $(CHECK_DIR)/faults
define expect_failure
	@echo "faults: $(1)"
	@if $(3) > $(FAULT_DIR)/$(1).log 2>&1; then \
	  echo "faults: $(1) passed its check, which must fail it"; exit 1; \
	elif ! grep -q '$(2)' $(FAULT_DIR)/$(1).log; then \
	  tail -5 $(FAULT_DIR)/$(1).log; echo "faults: $(1) failed without '$(2)'"; exit 1; \
	else \
	  echo "faults: $(1) failed as it must: $$(grep -m1 '$(2)' $(FAULT_DIR)/$(1).log)"; \
	fi
endef

FAULT_MODEL := $(FAULT_DIR)/models/irc_slice_SS_shortened.lib
FAULT_MODEL_LAYOUT = MODEL_DB=$(CHECK_SLICE_DB) MODEL_SPEF=$(CHECK_SLICE_SPEF)
FAULT_MODEL_CHECK = $(call model_timing,layout,irc_slice,SS,$(FAULT_DIR)/models/layout.tsv,$(FAULT_MODEL_LAYOUT)) \
  && $(call model_timing,model,irc_slice,SS,$(FAULT_DIR)/models/model.tsv,MODEL_LIB=$(FAULT_MODEL) MODEL_PORTS=$(FAULT_DIR)/models/layout.ports) \
  && $(PYTHON) scripts/model_check.py --layout $(FAULT_DIR)/models/layout.tsv --model $(FAULT_DIR)/models/model.tsv --name irc_slice_SS

check-faults:
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/rtl_copy $(FAULT_DIR)/split_copy
	awk -f tests/faults/scan_chain_cut.awk $(CHECK_TOP_NETLIST) > $(FAULT_DIR)/top_chain_cut.v
	$(call expect_failure,scan_chain_cut,feeds nothing,$(PYTHON) scripts/scan_shift.py \
	  --top $(FAULT_DIR)/top_chain_cut.v --slice $(CHECK_SLICE_NETLIST) --liberty $(CHECK_CELL_LIBERTY) \
	  --models $(CHECK_MODELS) --work $(FAULT_DIR)/scan_chain_cut --simulator '$(CHECK_SIMULATOR)')
	awk -f tests/faults/scan_enable_tied.awk $(CHECK_SLICE_NETLIST) > $(FAULT_DIR)/slice_enable_tied.v
	$(call expect_failure,scan_enable_tied,chains failed,$(PYTHON) scripts/scan_shift.py \
	  --top $(CHECK_TOP_NETLIST) --slice $(FAULT_DIR)/slice_enable_tied.v --liberty $(CHECK_CELL_LIBERTY) \
	  --models $(CHECK_MODELS) --work $(FAULT_DIR)/scan_enable_tied --simulator '$(CHECK_SIMULATOR)')
	$(call expect_failure,chain_over_bound,over the bound,$(PYTHON) scripts/scan_shift.py \
	  --top $(CHECK_TOP_NETLIST) --slice $(CHECK_SLICE_NETLIST) --liberty $(CHECK_CELL_LIBERTY) \
	  --models $(CHECK_MODELS) --work $(FAULT_DIR)/chain_over_bound --simulator '$(CHECK_SIMULATOR)' \
	  --max-length $$(($(CHECK_CHAIN_LIMIT) - 1)))
	$(call expect_failure,counter_saturating,FAIL,$(PYTHON) scripts/counter_proof.py \
	  --rtl tests/faults/event_counter_saturating.sv)
	$(call expect_failure,counter_mutants_output_proof,mutants not caught,$(PYTHON) scripts/counter_proof.py \
	  --rtl rtl/irc_event_counter.sv --mutants --jobs 4 --proofs output)
	cp -r rtl $(FAULT_DIR)/rtl_copy/
	patch -s -p1 -d $(FAULT_DIR)/rtl_copy < tests/faults/xcheck_slave_reset.patch
	$(call expect_failure,xcheck_slave_reset,unknown control outputs,$(PYTHON) scripts/xcheck.py \
	  --root $(FAULT_DIR)/rtl_copy --models $(CHECK_MODELS) --work $(FAULT_DIR)/xcheck_slave_reset \
	  --simulator '$(CHECK_SIMULATOR)')
	cp -r rtl $(FAULT_DIR)/split_copy/
	patch -s -p1 -d $(FAULT_DIR)/split_copy < tests/faults/fabric_split_kept.patch
	$(call expect_failure,fabric_split_kept,FAIL,$(PYTHON) scripts/fabric_split.py \
	  --root $(FAULT_DIR)/split_copy --models $(CHECK_MODELS) --work $(FAULT_DIR)/fabric_split_kept \
	  --simulator '$(CHECK_SIMULATOR)')
	$(call expect_failure,flat_timing_missing_spef,is missing,env $(FLAT_ENV) \
	  FLAT_TOP_SPEF=$(FAULT_DIR)/irc_top.spef FLAT_SLICE_SPEF=$(FAULT_DIR)/irc_slice.spef \
	  $(CHECK_TIMER) scripts/flat_timing.tcl)
	awk -f tests/faults/slice_moved.awk $(CHECK_TOP_DEF) > $(FAULT_DIR)/top_slice_moved.def
	$(call expect_failure,slice_moved,plain channel between,env CLOCK_LEVEL=irc_top \
	  CLOCK_DEF=$(FAULT_DIR)/top_slice_moved.def $(CHECK_TIMER) scripts/clock_report.tcl)
	$(call expect_failure,clock_over_bound,over the bound,env CLOCK_LEVEL=irc_top CLOCK_CORNER=SS \
	  CLOCK_DEF=$(CHECK_TOP_DEF) CLOCK_SPEF=$(CHECK_TOP_SPEF) CLOCK_BOUNDS='skew 1.0 mean 1.0' \
	  $(CHECK_TIMER) scripts/clock_report.tcl)
	awk -f tests/faults/slvt_cell.awk $(CHECK_SLICE_DEF) > $(FAULT_DIR)/slice_slvt.def
	$(call expect_failure,slvt_cell,SLVT,$(PYTHON) scripts/vt_mix.py --min-rvt 30 $(FAULT_DIR)/slice_slvt.def)
	awk -f tests/faults/rows_cut.awk $(CHECK_SLICE_PLACED_DEF) > $(FAULT_DIR)/slice_rows_cut.def
	$(call expect_failure,rows_cut,utilization: FAIL,$(PYTHON) scripts/utilization.py --lef build/kit/lef \
	  --min 50 --max 60 $(FAULT_DIR)/slice_rows_cut.def)
	awk -f tests/faults/feed_strap_moved.awk $(CHECK_TOP_DEF) > $(FAULT_DIR)/top_strap_moved.def
	$(call expect_failure,feed_strap_moved,not 40.0 um,$(PYTHON) scripts/power_sources.py \
	  --def $(FAULT_DIR)/top_strap_moved.def --out $(FAULT_DIR)/top_strap_moved.toml)
	@mkdir -p $(FAULT_DIR)/models
	awk -f tests/faults/model_arc_shortened.awk $(subst {corner},SS,$(CHECK_SLICE_MODEL)) > $(FAULT_MODEL)
	$(call expect_failure,model_arc_shortened,ps optimistic,$(FAULT_MODEL_CHECK))
	awk -f tests/faults/spare_removed.awk $(CHECK_SLICE_DEF) > $(FAULT_DIR)/slice_spare_removed.def
	$(call expect_failure,spare_removed,is missing from the DEF,$(PYTHON) scripts/spare_check.py --level slice \
	  --def $(FAULT_DIR)/slice_spare_removed.def --lef $(CHECK_SPARE_LEF) --results $(CHECK_SLICE_RESULTS))
	awk -f tests/faults/region_without_spares.awk $(CHECK_TOP_DEF) > $(FAULT_DIR)/top_region_without_spares.def
	$(call expect_failure,region_without_spares,holds no spare cluster,$(PYTHON) scripts/spare_check.py --level top \
	  --def $(FAULT_DIR)/top_region_without_spares.def --lef $(CHECK_SPARE_LEF) --results $(CHECK_TOP_RESULTS))
	@echo "faults: every bad input failed its check"
