BUILD ?= build
SYNTH_CLOCK_PS ?= 941

synth_design = $(if $(filter dde_top,$(1)),design.json,designs/$(1).json)
synth_blackboxes = $(if $(filter dde_top,$(1)),dde_bank)

.PHONY: synth-dde_bank synth-dde_top FORCE
.PRECIOUS: $(BUILD)/%/1_synth.sum
synth-dde_bank: $(BUILD)/dde_bank/1_synth.v
synth-dde_top: $(BUILD)/dde_top/1_synth.v

# The stamp is rewritten only when an input's content changes.
$(BUILD)/%/1_synth.sum: FORCE
	@sh flow/util/inputs_sum.sh $@ flow/synth/synth.tcl $(call synth_design,$*) \
	  $(shell tclsh flow/synth/design_files.tcl $(call synth_design,$*))

# Yosys's abc hangs where TERM is unset or TMPDIR is long.
$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.sum
	TMPDIR=/tmp TERM=dumb \
	SYNTH_DESIGN=$(call synth_design,$*) \
	SYNTH_OUT=$(BUILD)/$* \
	SYNTH_BLACKBOXES="$(call synth_blackboxes,$*)" \
	SYNTH_CLOCK_PS=$(SYNTH_CLOCK_PS) \
	yosys -q -l $(BUILD)/$*/1_synth.log -c flow/synth/synth.tcl
