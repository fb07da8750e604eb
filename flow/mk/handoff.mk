# views for chip integration, from the routed levels and their sign-off run
HANDOFF ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
FLAT_TIMING_DIR ?= $(BUILD)/verify_routed/flat_timing
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_TAGS := SS FF TT
HANDOFF_TAG_slow := SS
HANDOFF_TAG_fast := FF
HANDOFF_TAG_typical := TT

# The sources are named in the checksums and never as prerequisites, so that the handoff
# does not pull in the flow's stage chain: each stage checks the content of its own
# inputs, and a changed SDC would rebuild the top from placement. inputs_sum.sh stops on
# a missing source.
HANDOFF_SOURCES = $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/scan_chains.txt \
  $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(tag).spef) \
  $(wildcard $(SDC_DIR)/$(1).*.sdc) flow/handoff/$(1).README
HANDOFF_BANK_VIEWS = $(BUILD)/dde_bank/views/dde_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/dde_bank/views/dde_bank_$(corner).lib)
HANDOFF_TOP_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dde_top/dde_top_$(corner).lib)
# the bank's views as handed off, read by the top's timing models
HANDOFF_BANK_OWN_VIEWS = $(HANDOFF)/dde_bank/dde_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dde_bank/dde_bank_$(corner).lib)

# step name, then the commands; prints the step's time
define handoff_step
@mkdir -p $(HANDOFF)/logs; start=$$(date +%s); echo "== handoff $(1)"; \
set -e; $(2); \
echo "handoff $(1): $$(( $$(date +%s) - start )) s"
endef

# openroad log name,environment,script
define handoff_openroad
env OUT_DIR=$(HANDOFF)/dde_top/work BANK_VIEWS=$(BUILD)/dde_bank/views TOP_DB=$(BUILD)/dde_top/6_final.odb \
  THREADS=$(HANDOFF_THREADS) $(2) timeout $(STAGE_TIMEOUT) $(OPENROAD) -threads $(HANDOFF_THREADS) -no_init -exit $(3) \
  > $(HANDOFF)/logs/$(1).log 2>&1 \
  || { tail -n 20 $(HANDOFF)/logs/$(1).log; echo "$(1) failed, log in $(HANDOFF)/logs/$(1).log"; exit 1; }
endef

# copies level, then the copies' own names
define handoff_copy
out=$(HANDOFF)/$(1); mkdir -p $$out/sdc; \
test -f $(SDC_DIR)/$(1).func.sdc -a -f $(SDC_DIR)/$(1).shift.sdc -a -f $(SDC_DIR)/$(1).common.sdc \
  || { echo "missing constraints of $(1) in $(SDC_DIR)"; exit 1; }; \
cp $(BUILD)/$(1)/6_final.gds $$out/$(1).gds; \
cp $(BUILD)/$(1)/6_final.v $$out/$(1).v; \
for tag in $(HANDOFF_TAGS); do cp $(HANDOFF_SIGNOFF)/$(1)/parasitics/$$tag.spef $$out/$(1)_$$tag.spef; done; \
rm -f $$out/sdc/*.sdc; cp $(wildcard $(SDC_DIR)/$(1).*.sdc) $$out/sdc/; \
cp flow/handoff/$(1).README $$out/README
endef

.PHONY: handoff handoff-dde_bank handoff-dde_top handoff-flat-timing
handoff: handoff-dde_bank handoff-dde_top handoff-flat-timing
handoff-dde_bank: $(HANDOFF)/dde_bank/copies.stamp $(HANDOFF)/dde_bank/dde_bank_fast.lib $(HANDOFF)/dde_bank/scan_chains.txt
handoff-dde_top: $(HANDOFF)/dde_top/copies.stamp $(HANDOFF)/dde_top/scan_chains.txt $(HANDOFF)/dde_top/dde_top.lef \
  $(HANDOFF_TOP_LIBS) $(HANDOFF)/dde_top/liberty_vs_flat.txt

# layout, netlist, parasitics and constraints, with the bank's own views
$(HANDOFF)/dde_bank/copies.inputs: FORCE
	@sh flow/util/inputs_sum.sh $@ $(call HANDOFF_SOURCES,dde_bank) $(HANDOFF_BANK_VIEWS)
$(HANDOFF)/dde_bank/copies.stamp: $(HANDOFF)/dde_bank/copies.inputs
	$(call handoff_step,copies of dde_bank,$(call handoff_copy,dde_bank); \
	  cp $(filter-out %_fast.lib,$(HANDOFF_BANK_VIEWS)) $(HANDOFF)/dde_bank/; \
	  GDS=$(HANDOFF)/dde_bank/dde_bank.gds TOP_CELL=dde_bank $(KLAYOUT) -b -r flow/handoff/gds_check.py; \
	  touch $@)

# The flow's fast view gives each output its late arrival at FF, so a hold analysis at the
# top would see the bank's outputs change too late. The handed-off view gives the early one.
$(HANDOFF)/dde_bank/fast_view.inputs: FORCE
	@sh flow/util/inputs_sum.sh $@ $(BUILD)/dde_bank/6_final.odb $(BUILD)/dde_bank/views/dde_bank_fast.lib \
	  $(HANDOFF_SIGNOFF)/dde_bank/parasitics/FF.spef $(wildcard $(SDC_DIR)/dde_bank.*.sdc) \
	  flow/handoff/bank_fast_view.tcl flow/early_outputs.tcl
$(HANDOFF)/dde_bank/dde_bank_fast.lib: $(HANDOFF)/dde_bank/fast_view.inputs
	$(call handoff_step,fast view of dde_bank,mkdir -p $(HANDOFF)/dde_bank; rm -f $@; \
	  $(call handoff_openroad,bank_fast_view,BANK_DB=$(BUILD)/dde_bank/6_final.odb \
	    BANK_SPEF=$(HANDOFF_SIGNOFF)/dde_bank/parasitics/FF.spef SDC=$(SDC_DIR)/dde_bank.func.sdc \
	    MODEL_IN=$(BUILD)/dde_bank/views/dde_bank_fast.lib MODEL_OUT=$@,flow/handoff/bank_fast_view.tcl))

# the top's GDS holds the banks' layout
$(HANDOFF)/dde_top/copies.inputs: FORCE
	@sh flow/util/inputs_sum.sh $@ $(call HANDOFF_SOURCES,dde_top) flow/handoff/gds_check.py
$(HANDOFF)/dde_top/copies.stamp: $(HANDOFF)/dde_top/copies.inputs
	$(call handoff_step,copies of dde_top,$(call handoff_copy,dde_top); \
	  GDS=$(HANDOFF)/dde_top/dde_top.gds TOP_CELL=dde_top $(KLAYOUT) -b -r flow/handoff/gds_check.py; \
	  touch $@)

# scan chain tables of both levels
$(HANDOFF)/scan.inputs: FORCE
	@sh flow/util/inputs_sum.sh $@ $(BUILD)/dde_bank/scan_chains.txt $(BUILD)/dde_top/scan_chains.txt \
	  $(wildcard $(SDC_DIR)/dde_top.*.sdc) flow/handoff/scan_table.py
$(HANDOFF)/dde_bank/scan_chains.txt $(HANDOFF)/dde_top/scan_chains.txt &: $(HANDOFF)/scan.inputs
	$(call handoff_step,scan chain tables,mkdir -p $(HANDOFF)/dde_bank $(HANDOFF)/dde_top; \
	  python3 flow/handoff/scan_table.py --bank-chains $(BUILD)/dde_bank/scan_chains.txt \
	    --top-chains $(BUILD)/dde_top/scan_chains.txt --sdc-dir $(SDC_DIR) \
	    --bank-out $(HANDOFF)/dde_bank/scan_chains.txt --top-out $(HANDOFF)/dde_top/scan_chains.txt)

# the top's abstract, with supply pins on its M8 and M9 straps
$(HANDOFF)/dde_top/abstract.inputs: FORCE
	@sh flow/util/inputs_sum.sh $@ $(BUILD)/dde_top/6_final.odb $(BUILD)/dde_top/6_final.v \
	  $(BUILD)/dde_top/6_final.def $(BUILD)/dde_bank/views/dde_bank.lef flow/handoff/abstract.tcl \
	  flow/handoff/top_abstract.py
$(HANDOFF)/dde_top/dde_top.lef: $(HANDOFF)/dde_top/abstract.inputs
	$(call handoff_step,abstract of dde_top,mkdir -p $(HANDOFF)/dde_top/work; rm -f $@; \
	  $(call handoff_openroad,abstract,,flow/handoff/abstract.tcl); \
	  python3 flow/handoff/top_abstract.py --raw $(HANDOFF)/dde_top/work/dde_top.lef \
	    --straps $(HANDOFF)/dde_top/work/dde_top.straps --netlist $(BUILD)/dde_top/6_final.v \
	    --def $(BUILD)/dde_top/6_final.def --out $@)

# one corner a session, since with several loaded the fast view gets the slow delays
$(HANDOFF)/dde_top/timing_model.inputs: FORCE | $(HANDOFF)/dde_bank/copies.stamp $(HANDOFF)/dde_bank/dde_bank_fast.lib
	@sh flow/util/inputs_sum.sh $@ $(BUILD)/dde_top/6_final.odb $(BUILD)/dde_top/6_final.v $(HANDOFF_BANK_OWN_VIEWS) \
	  $(foreach tag,$(HANDOFF_TAGS),$(HANDOFF_SIGNOFF)/dde_top/parasitics/$(tag).spef) \
	  $(wildcard $(SDC_DIR)/dde_top.*.sdc) flow/handoff/timing_model.tcl flow/handoff/model_check.py \
	  flow/early_outputs.tcl flow/handoff/fast_outputs.tcl \
	  $(foreach level,dde_top dde_bank,$(HANDOFF_SIGNOFF)/$(level)/layout/final.v $(HANDOFF_SIGNOFF)/$(level)/parasitics/FF.spef)
$(HANDOFF_TOP_LIBS) &: $(HANDOFF)/dde_top/timing_model.inputs
	$(call handoff_step,timing models of dde_top,mkdir -p $(HANDOFF)/dde_top/work; rm -f $(HANDOFF_TOP_LIBS); \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_openroad,timing_model_$(corner),CORNER=$(corner) \
	    BANK_VIEWS=$(HANDOFF)/dde_bank \
	    TOP_SPEF=$(HANDOFF_SIGNOFF)/dde_top/parasitics/$(HANDOFF_TAG_$(corner)).spef \
	    SDC=$(SDC_DIR)/dde_top.func.sdc,flow/handoff/timing_model.tcl);) \
	  env MODEL_IN=$(HANDOFF)/dde_top/work/dde_top_fast.late MODEL_OUT=$(HANDOFF)/dde_top/work/dde_top_fast.lib \
	    FLAT_TOP_NETLIST=$(HANDOFF_SIGNOFF)/dde_top/layout/final.v FLAT_BANK_NETLIST=$(HANDOFF_SIGNOFF)/dde_bank/layout/final.v \
	    FLAT_TOP_SPEF=$(HANDOFF_SIGNOFF)/dde_top/parasitics/FF.spef FLAT_BANK_SPEF=$(HANDOFF_SIGNOFF)/dde_bank/parasitics/FF.spef \
	    SDC=$(SDC_DIR)/dde_top.func.sdc timeout 1800 sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	    flow/handoff/fast_outputs.tcl > $(HANDOFF)/logs/fast_outputs.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/logs/fast_outputs.log; echo "fast_outputs failed: log in $(HANDOFF)/logs/fast_outputs.log"; exit 1; }; \
	  grep -h "^early outputs" $(HANDOFF)/logs/fast_outputs.log; \
	  python3 flow/handoff/model_check.py --netlist $(BUILD)/dde_top/6_final.v \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dde_top/work/dde_top_$(corner).lib); \
	  cp $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/dde_top/work/dde_top_$(corner).lib) $(HANDOFF)/dde_top/)

# the top's model against flat timing of both levels, on sampled port arcs
$(HANDOFF)/dde_top/liberty_vs_flat.inputs: FORCE
	@sh flow/util/inputs_sum.sh $@ $(HANDOFF_SIGNOFF)/dde_top/layout/final.v $(HANDOFF_SIGNOFF)/dde_bank/layout/final.v \
	  $(foreach level,dde_top dde_bank,$(foreach tag,SS FF,$(HANDOFF_SIGNOFF)/$(level)/parasitics/$(tag).spef)) \
	  $(wildcard $(SDC_DIR)/dde_top.*.sdc) flow/handoff/liberty_vs_flat.py flow/handoff/liberty_vs_flat.tcl \
	  flow/handoff/port_arcs.tcl
$(HANDOFF)/dde_top/liberty_vs_flat.txt: $(HANDOFF)/dde_top/liberty_vs_flat.inputs $(HANDOFF_TOP_LIBS)
	$(call handoff_step,liberty against flat timing,rm -f $@; \
	  python3 flow/handoff/liberty_vs_flat.py --model-dir $(HANDOFF)/dde_top \
	    --top-netlist $(HANDOFF_SIGNOFF)/dde_top/layout/final.v --bank-netlist $(HANDOFF_SIGNOFF)/dde_bank/layout/final.v \
	    --top-parasitics $(HANDOFF_SIGNOFF)/dde_top/parasitics --bank-parasitics $(HANDOFF_SIGNOFF)/dde_bank/parasitics \
	    --sdc-dir $(SDC_DIR) --work $(HANDOFF)/dde_top/work/liberty_vs_flat --sessions $(HANDOFF_THREADS) --out $@)

# the worst endpoint of each context in an existing flat timing run
handoff-flat-timing:
	$(call handoff_step,flat timing summary,mkdir -p $(HANDOFF); \
	  python3 flow/handoff/flat_summary.py --dir $(FLAT_TIMING_DIR) --out $(HANDOFF)/flat_timing.txt)
