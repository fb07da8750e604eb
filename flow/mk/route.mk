.PHONY: cts route final gds views
cts: $(BUILD)/dde_bank/5_cts.odb $(BUILD)/dde_top/5_cts.odb
route: $(BUILD)/dde_bank/5_2_route.odb $(BUILD)/dde_top/5_2_route.odb
final: $(BUILD)/dde_bank/6_final.odb $(BUILD)/dde_top/6_final.odb
gds: $(BUILD)/dde_bank/6_final.gds $(BUILD)/dde_top/6_final.gds

$(foreach level,$(LEVELS),$(eval .PHONY: cts-$(level) route-$(level) final-$(level) gds-$(level)))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/5_cts.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/5_2_route.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/6_final.odb))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/6_final.gds))

# the bank's views for the top, written from the routed bank
views: $(BANK_ROUTED_VIEWS)

ROUTE_INPUTS = $(SDC_DIR)/$(1).func.sdc $(SDC_DIR)/$(1).common.sdc $(SDC_DIR)/$(1).ports.sdc flow/common.tcl
TOP_BANK_INPUTS = $(if $(filter dde_top,$(1)),$(BANK_ROUTED_VIEWS))

$(BANK_ROUTED_DIR)/abstract:
	mkdir -p $(BANK_ROUTED_DIR) && ln -sfn ../views $@

# route_stage level,stage,script,other inputs
define route_stage
$(BUILD)/$(1)/$(2).inputs: $(3) $(4) FORCE
	@sh flow/util/inputs_sum.sh $$@ $(3) $(4)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs | $(call BANK_ROUTED_LINK,$(1))
	$$(call openroad,$(1),$(call BANK_ROUTED_ENV,$(1)),$(3),$(2))
endef

# The clock tree stage runs in three sessions: the tree, the macros' branches and the
# top's delays on it, then timing repair.
# cts_stage level,other inputs
define cts_stage
$(BUILD)/$(1)/5_cts.inputs: flow/cts.tcl flow/cts_repair.tcl $(2) FORCE
	@sh flow/util/inputs_sum.sh $$@ flow/cts.tcl flow/cts_repair.tcl $(2)
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.inputs | $(call BANK_ROUTED_LINK,$(1))
	$$(call openroad,$(1),CTS_STEP=tree $(call BANK_ROUTED_ENV,$(1)),flow/cts.tcl,5_cts_tree)
	$$(call openroad,$(1),CTS_STEP=clock $(call BANK_ROUTED_ENV,$(1)),flow/cts.tcl,5_cts_clock)
	$$(call openroad,$(1),$(call BANK_ROUTED_ENV,$(1)),flow/cts_repair.tcl,5_cts)
endef

# Global and detailed route run in a session each, with a script each, so that a
# stopped detailed route restarts from the global-route database.
# grt_stage level,other inputs
define grt_stage
$(BUILD)/$(1)/5_1_grt.inputs: flow/route.tcl $(2) FORCE
	@sh flow/util/inputs_sum.sh $$@ flow/route.tcl $(2)
$(BUILD)/$(1)/5_1_grt.odb: $(BUILD)/$(1)/5_1_grt.inputs | $(call BANK_ROUTED_LINK,$(1))
	$$(call openroad,$(1),$(call BANK_ROUTED_ENV,$(1)),flow/route.tcl,5_1_grt)
$(BUILD)/$(1)/5_2_route.inputs: flow/detail_route.tcl $(BUILD)/$(1)/5_1_grt.odb FORCE
	@sh flow/util/inputs_sum.sh $$@ flow/detail_route.tcl $(BUILD)/$(1)/5_1_grt.odb
$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/5_2_route.inputs | $(call BANK_ROUTED_LINK,$(1))
	$$(call openroad,$(1),$(call BANK_ROUTED_ENV,$(1)),flow/detail_route.tcl,5_2_route)
endef

# The top's detailed route is the longest stage: four hours at 8 threads in run T2, whose
# first four passes kept 7.2 of the 8 threads busy. It runs at 14 threads (12 up to run
# T5), pinned here so that its result repeats, and leaves one core to other work. Its 15
# passes may outlast the four hours that a stage is otherwise allowed.
TOP_ROUTE_THREADS ?= 14
$(BUILD)/dde_top/5_2_route.odb: THREADS = $(TOP_ROUTE_THREADS)
$(BUILD)/dde_top/5_2_route.odb: STAGE_TIMEOUT = 6h

# The router's markers are repaired in a stage of their own, on the routed database.
$(foreach level,$(LEVELS),$(eval $(call route_stage,$(level),5_2_fix,flow/route_fix.tcl,\
  $(BUILD)/$(level)/5_2_route.odb flow/common.tcl)))
$(BUILD)/dde_top/5_2_fix.odb: THREADS = $(TOP_ROUTE_THREADS)

# The ECO extracts in one session and repairs in a second.
# eco_stage level,other inputs
define eco_stage
$(BUILD)/$(1)/5_3_eco.inputs: flow/eco.tcl $(2) FORCE
	@sh flow/util/inputs_sum.sh $$@ flow/eco.tcl $(2)
$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/5_3_eco.inputs | $(call BANK_ROUTED_LINK,$(1))
	$$(call openroad,$(1),ECO_STEP=extract $(call BANK_ROUTED_ENV,$(1)),flow/eco.tcl,5_3_eco_extract)
	$$(call openroad,$(1),ECO_STEP=repair $(call BANK_ROUTED_ENV,$(1)),flow/eco.tcl,5_3_eco)
endef

# clock tree, global and detailed route, the ECO on the extracted wires, fill and the final
# database with its netlist, DEF and SPEF
$(foreach level,$(LEVELS),$(eval $(call cts_stage,$(level),\
  $(BUILD)/$(level)/4_place.odb $(call ROUTE_INPUTS,$(level)) $(call TOP_BANK_INPUTS,$(level)) \
  $(if $(filter dde_top,$(level)),flow/clock_leaves.tcl))))
$(foreach level,$(LEVELS),$(eval $(call grt_stage,$(level),\
  $(BUILD)/$(level)/5_cts.odb $(call ROUTE_INPUTS,$(level)) $(call TOP_BANK_INPUTS,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call eco_stage,$(level),\
  $(BUILD)/$(level)/5_2_fix.odb $(call ROUTE_INPUTS,$(level)) $(call TOP_BANK_INPUTS,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call route_stage,$(level),6_final,flow/finish.tcl,\
  $(BUILD)/$(level)/5_3_eco.odb $(call ROUTE_INPUTS,$(level)) $(call TOP_BANK_INPUTS,$(level)))))

# one session a corner
$(BUILD)/dde_bank/views.inputs: $(BUILD)/dde_bank/6_final.odb flow/views.tcl $(call ROUTE_INPUTS,dde_bank) FORCE
	@sh flow/util/inputs_sum.sh $@ $(filter-out FORCE,$^)
$(BANK_ROUTED_VIEWS) &: $(BUILD)/dde_bank/views.inputs
	$(call openroad,dde_bank,CORNER=slow,flow/views.tcl,views_slow)
	$(call openroad,dde_bank,CORNER=fast,flow/views.tcl,views_fast)
	$(call openroad,dde_bank,CORNER=typical,flow/views.tcl,views_typical)

# GDS, with the cells kept as instances
GDS_INPUTS = $(BUILD)/$(1)/6_final.odb flow/gds.py \
  $(if $(filter dde_top,$(1)),$(BUILD)/dde_bank/6_final.gds $(BUILD)/dde_bank/views/dde_bank.lef)
define gds_stage
$(BUILD)/$(1)/gds.inputs: $(call GDS_INPUTS,$(1)) FORCE
	@sh flow/util/inputs_sum.sh $$@ $(call GDS_INPUTS,$(1))
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/gds.inputs
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) BANK_DIR=$(BUILD)/dde_bank \
	timeout $(STAGE_TIMEOUT) $(KLAYOUT) -zz -r flow/gds.py > $(BUILD)/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/logs/6_gds.log; echo "gds of $(1) failed"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call gds_stage,$(level))))

# the layout pictures under runs/img, from each level's GDS
.PHONY: pictures
pictures: $(BUILD)/dde_bank/6_final.gds $(BUILD)/dde_top/6_final.gds
	GDS=$(BUILD)/dde_bank/6_final.gds OUT=runs/img/dde_bank_routed.png $(KLAYOUT) -zz -r flow/util/gds_image.py
	GDS=$(BUILD)/dde_top/6_final.gds OUT=runs/img/dde_top_routed.png $(KLAYOUT) -zz -r flow/util/gds_image.py
