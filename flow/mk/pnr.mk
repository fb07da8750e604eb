OPENROAD ?= openroad
KLAYOUT ?= klayout
STAGE_TIMEOUT ?= 4h
SDC_DIR ?= constraints
# the stage of the bank that the top's abstract is written from
BANK_ABSTRACT_STAGE ?= 4_place

.PHONY: floorplan pdn place abstract check-floorplan
floorplan: $(BUILD)/dde_bank/2_floorplan.odb $(BUILD)/dde_top/2_floorplan.odb
pdn: $(BUILD)/dde_bank/3_pdn.odb $(BUILD)/dde_top/3_pdn.odb
place: $(BUILD)/dde_bank/4_place.odb $(BUILD)/dde_top/4_place.odb
abstract: $(BUILD)/dde_bank/abstract/dde_bank.lef

LEVELS := dde_bank dde_top
$(foreach level,$(LEVELS),$(eval .PHONY: floorplan-$(level) pdn-$(level) place-$(level)))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval pdn-$(level): $(BUILD)/$(level)/3_pdn.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/4_place.odb))

# openroad level,script,log name
define openroad
mkdir -p $(BUILD)/$(1)/logs
LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1) BANK_DIR=$(BUILD)/dde_bank SDC=$(SDC_DIR)/$(1).func.sdc \
THREADS=$(THREADS) KLAYOUT=$(KLAYOUT) STAGE_START=$$(date +%s) $(2) \
timeout $(STAGE_TIMEOUT) $(OPENROAD) -threads $(THREADS) -no_init -exit $(3) \
  > $(BUILD)/$(1)/logs/$(4).log 2>&1 \
  || { tail -n 20 $(BUILD)/$(1)/logs/$(4).log; echo "$(4) of $(1) failed, log in $(BUILD)/$(1)/logs/$(4).log"; exit 1; }
endef

# A stage reruns when the checksum of its inputs changes, not their dates.
# stage level,stage,script,other inputs
define stage
$(BUILD)/$(1)/$(2).inputs: $(3) $(4) FORCE
	@sh flow/util/inputs_sum.sh $$@ $(3) $(4)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).inputs | $(call BANK_ROUTED_LINK,$(1))
	$$(call openroad,$(1),$(call BANK_ROUTED_ENV,$(1)),$(3),$(2))
endef

BANK_ABSTRACT := $(BUILD)/dde_bank/abstract/dde_bank.lef
BANK_VIEWS := $(BANK_ABSTRACT) $(BUILD)/dde_bank/abstract/dde_bank_slow.lib $(BUILD)/dde_bank/abstract/dde_bank_fast.lib

# The top reads the routed bank's views at every stage: the placed bank's abstract has
# no clock tree behind its clock pin (276 fF on clk) and no insertion delay. The shared
# setup reads $(BANK_DIR)/abstract, which for the top links to the routed views.
BANK_ROUTED_VIEWS := $(addprefix $(BUILD)/dde_bank/views/,dde_bank.lef dde_bank_slow.lib dde_bank_fast.lib dde_bank_typical.lib)
BANK_ROUTED_DIR := $(BUILD)/dde_bank/routed
BANK_ROUTED_ENV = $(if $(filter dde_top,$(1)),BANK_DIR=$(BANK_ROUTED_DIR))
BANK_ROUTED_LINK = $(if $(filter dde_top,$(1)),$(BANK_ROUTED_DIR)/abstract)

$(eval $(call stage,dde_bank,2_floorplan,flow/floorplan_bank.tcl,\
  $(BUILD)/dde_bank/1_synth.v flow/common.tcl flow/scan.tcl))
$(eval $(call stage,dde_bank,3_pdn,flow/pdn_bank.tcl,\
  $(BUILD)/dde_bank/2_floorplan.odb flow/common.tcl))
$(eval $(call stage,dde_top,2_floorplan,flow/floorplan_top.tcl,\
  $(BUILD)/dde_top/1_synth.v $(BANK_ROUTED_VIEWS) flow/common.tcl flow/scan.tcl))
$(eval $(call stage,dde_top,3_pdn,flow/pdn_top.tcl,\
  $(BUILD)/dde_top/2_floorplan.odb $(BANK_ROUTED_VIEWS) flow/common.tcl))

# placement, with the scan chains, reports and a layout picture
PLACE_INPUTS = $(BUILD)/$(1)/3_pdn.odb $(SDC_DIR)/$(1).func.sdc $(SDC_DIR)/$(1).common.sdc $(SDC_DIR)/$(1).ports.sdc \
  flow/common.tcl flow/scan.tcl flow/util/layout_image.py
$(eval $(call stage,dde_bank,4_place,flow/place.tcl,$(call PLACE_INPUTS,dde_bank)))
$(eval $(call stage,dde_top,4_place,flow/place.tcl,$(call PLACE_INPUTS,dde_top) $(BANK_ROUTED_VIEWS)))

# bank abstract and timing views of the placed bank, one corner a session, for trials of
# the top ahead of the bank's routing (make abstract)
$(BUILD)/dde_bank/abstract.inputs: $(BUILD)/dde_bank/$(BANK_ABSTRACT_STAGE).odb flow/abstract.tcl flow/early_outputs.tcl \
    flow/common.tcl $(SDC_DIR)/dde_bank.func.sdc $(SDC_DIR)/dde_bank.common.sdc $(SDC_DIR)/dde_bank.ports.sdc FORCE
	@sh flow/util/inputs_sum.sh $@ $(filter-out FORCE,$^)
$(BANK_VIEWS) &: $(BUILD)/dde_bank/abstract.inputs
	$(call openroad,dde_bank,CORNERS=slow SOURCE_STAGE=$(BANK_ABSTRACT_STAGE),flow/abstract.tcl,abstract_slow)
	$(call openroad,dde_bank,CORNERS=fast SOURCE_STAGE=$(BANK_ABSTRACT_STAGE),flow/abstract.tcl,abstract_fast)

check-floorplan: $(BUILD)/dde_bank/4_place.odb $(BUILD)/dde_top/4_place.odb
	status=0; \
	for level in $(LEVELS); do \
	  timeout 1800 $(OPENROAD) -python -exit scripts/check_floorplan.py --level $$level --build $(BUILD) || status=1; \
	done; \
	exit $$status
