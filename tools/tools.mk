# Tool rules, included by the Makefile

SYNTH := gatesyn
ROUTER := laypnr
EQUIV := eqcheck

# Tool versions, part of every stage's input hash
TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(ROUTER) $(EQUIV); do $$tool --version 2>/dev/null | head -1; done | tr '\n' ' ')

# Synthesis
# Each level is built alone; the top keeps the slices as instances of the hardened block and
# times them by the slice's slow view, so the slice is laid out first.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SLICE_VIEW_SS ?= build/irc_slice/irc_slice_SS.lib

define synthesize
	@mkdir -p $(dir $(2))
	@printf '%s\n' $(3) > $(dir $(2))rtl.f
	@echo "synthesis: $(1) from $(words $(3)) sources"
	@$(SYNTH_RUN) -top $(1) -files $(dir $(2))rtl.f -sdc $(4) -out $(dir $(2)) -threads $(THREADS) $(5) \
	  > $(dir $(2))synth.log 2>&1 || { tail -30 $(dir $(2))synth.log; exit 1; }
	@grep -E '^(Note: \[FLOW-040\]|Warning|ERROR)' $(dir $(2))synth.log | head -20 || true
	@if grep -qE '_ASAP7_75t_(SL|SRAM)\b' $(2); then echo "synthesis: $(2) holds SLVT or SRAM-threshold cells"; exit 1; fi
	@if grep -qE '\b(DFFHQx4|DFFLQx4|DFFASRHQNx1)_ASAP7' $(2); then echo "synthesis: $(2) holds a flop without a scan twin"; exit 1; fi
	@sed -n 's/^cells /synthesis: $(1) cells /p; s/^registers /synthesis: $(1) registers /p' $(dir $(2))synth_results.txt
endef

build/irc_slice/synth.v: $(STAMPS)/synth-slice.sum
	$(call synthesize,irc_slice,$@,$(SLICE_RTL),$(SLICE_SDC),$(addprefix -include ,$(SLICE_INC)))

build/irc_top/synth.v: $(STAMPS)/synth-top.sum
	$(call synthesize,irc_top,$@,$(TOP_RTL),$(TOP_SDC),-blackbox irc_slice $(addprefix -keep ,$(TOP_KEEP)) \
	  $(addprefix -include ,$(TOP_INC)) -lib $(SLICE_VIEW_SS))

# Layout
# The router runs the layout scripts from the project root; they read the netlist, the
# constraints and the result folder from these variables. The run record makes the router's
# exit code follow the checks that each script names (unconstrained endpoints, unmatched
# constraints, illegal macros, unconnected supplies).
ROUTER_RUN = $(ROUTER) --no-guess --run-record
SLICE_LAYOUT_ENV = RESULTS_DIR=build/irc_slice SYNTH_NETLIST_FILES=build/irc_slice/synth.v \
  SDC_FILE=$(SLICE_SDC) NUM_CORES=$(THREADS)
TOP_LAYOUT_ENV = RESULTS_DIR=build/irc_top SYNTH_NETLIST_FILES=build/irc_top/synth.v \
  SDC_FILE=$(TOP_SDC) NUM_CORES=$(THREADS)

# $(call layout_stages,LEVEL,FOLDER,STAGES,ENVIRONMENT): run the stages in order, each with its log
# A stage takes the level's own hook from tools/hooks/FOLDER where there is one.
define layout_stages
	@mkdir -p build/$(1)
	@for stage in $(3); do \
	  echo "layout: $(1) $$stage"; \
	  hook=tools/hooks/$(2)/$$stage.tcl; [ -f $$hook ] || hook=tools/hooks/$$stage.tcl; [ -f $$hook ] || hook=; \
	  env $(4) STAGE_CHECKS=$$hook $(ROUTER_RUN) build/$(1)/$$stage.run.json -exit flow/$(2)/$$stage.tcl \
	    > build/$(1)/$$stage.log 2>&1 || { tail -30 build/$(1)/$$stage.log; exit 1; }; \
	done
endef

$(SLICE_PLACED) $(SLICE_PLACED_NETLIST) &: $(STAMPS)/place-slice.sum
	$(call layout_stages,irc_slice,slice,$(LAYOUT_PLACE_STAGES),$(SLICE_LAYOUT_ENV))

$(SLICE_FINAL): $(STAMPS)/layout-slice.sum
	$(call layout_stages,irc_slice,slice,$(SLICE_FINISH_STAGES),$(SLICE_LAYOUT_ENV))

# GDS of the slice from its routed DEF and the cells' layouts; the memories have none
$(SLICE_GDS): $(SLICE_FINAL) flow/common/merge_gds.py
	@echo "layout: irc_slice GDS"
	@$(PYTHON) flow/common/merge_gds.py --def $(SLICE_FINAL) --top irc_slice \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)) $(addprefix --gds ,$(KIT_CELL_GDS)) \
	  --allow-empty 'fakeram.*' --out $(@:.gds=.part.gds) > build/irc_slice/gds.log 2>&1 || { tail -20 build/irc_slice/gds.log; exit 1; }
	@mv $(@:.gds=.part.gds) $@

# Timing views of the slice, one session a corner, so that each corner's view has its own
# clock-to-output times
$(SLICE_VIEWS) &: $(STAMPS)/views-slice.sum
	@for corner in SS TT FF; do \
	  echo "layout: irc_slice views at $$corner"; \
	  env $(SLICE_LAYOUT_ENV) CORNER=$$corner VIEWS_SOURCE=$(basename $(notdir $(SLICE_FINAL))) \
	    STAGE_CHECKS=tools/hooks/views.tcl \
	    $(ROUTER_RUN) build/irc_slice/views_$$corner.run.json -exit flow/slice/views.tcl \
	    > build/irc_slice/views_$$corner.log 2>&1 || { tail -30 build/irc_slice/views_$$corner.log; exit 1; }; \
	done

$(TOP_PLACED): $(STAMPS)/place-top.sum
	$(call layout_stages,irc_top,top,$(LAYOUT_PLACE_STAGES),$(TOP_LAYOUT_ENV))

$(TOP_FINAL): $(STAMPS)/layout-top.sum
	$(call layout_stages,irc_top,top,$(TOP_FINISH_STAGES),$(TOP_LAYOUT_ENV))

# GDS of the top, with the slices' layout from their own GDS
$(TOP_GDS): $(TOP_FINAL) $(SLICE_GDS) flow/common/merge_gds.py
	@echo "layout: irc_top GDS"
	@$(PYTHON) flow/common/merge_gds.py --def $(TOP_FINAL) --top irc_top \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) build/irc_slice/irc_slice.lef) \
	  $(addprefix --gds ,$(KIT_CELL_GDS) $(SLICE_GDS)) \
	  --allow-empty 'fakeram.*' --out $(@:.gds=.part.gds) > build/irc_top/gds.log 2>&1 || { tail -20 build/irc_top/gds.log; exit 1; }
	@mv $(@:.gds=.part.gds) $@

# Equivalence of the slice
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# real folder with its inputs one level below. The scan outputs, which the RTL ties low, are
# taken off both sides, and the scan enable is held low.
EQUIV_SLICE_NETLIST ?= $(SLICE_PLACED_NETLIST)
EQUIV_DIR = $(abspath $(realpath build))/irc_slice/equiv
EQUIV_LIBS = $(foreach lib,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS),$(abspath $(realpath $(lib))))

build/irc_slice/equiv/report.json: $(STAMPS)/equiv-slice.sum
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: $(EQUIV_SLICE_NETLIST) against the RTL"
	@$(SYNTH) ref --top irc_slice $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -I ,$(SLICE_INC)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SLICE_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@$(PYTHON) tools/drop_ports.py $(EQUIV_SLICE_NETLIST) $(EQUIV_DIR)/in/net.v --top irc_slice --port scan_out
	@cp -r build/irc_slice/stages $(EQUIV_DIR)/in/stages
	@$(PYTHON) tools/equiv_job.py --top irc_slice --clock core_clk --hold scan_en=0 \
	  --findings $(EQUIV_DIR)/findings.txt --hints in/stages --wall 900 --threads $(THREADS) $(EQUIV_LIBS) > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 \
	  || { tail -20 eqcheck.out; exit 1; }
	@grep -h 'Verdict' $(EQUIV_DIR)/eqcheck.out | sed 's/^.*Verdict/equivalence: verdict/'
