# Synthesis of both levels with gatesyn; the top takes the partition as a box,
# timed by its slow-corner model once the partition has been placed
SYNTH_TOOL := gatesyn
SYNTH_SOURCES := $(wildcard rtl/*.sv)
PARTITION_SLOW_LIB := $(BUILD)/lra_channel/views/lra_channel_ss.lib

.PHONY: synth synth-lra_channel synth-coronado_lra
synth: synth-lra_channel synth-coronado_lra
synth-lra_channel: $(BUILD)/lra_channel/synth/synth.v
synth-coronado_lra: $(BUILD)/coronado_lra/synth/synth.v

$(BUILD)/lra_channel/synth/synth.v: tools/synth.tcl constraints/lra_channel.func.sdc $(SYNTH_SOURCES)
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl lra_channel $(@D) > $(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth.rpt

# The partition's model is taken where it stands, so that synthesis never
# starts the partition's layout.
$(BUILD)/coronado_lra/synth/synth.v: tools/synth.tcl constraints/coronado_lra.func.sdc $(SYNTH_SOURCES)
	@mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl coronado_lra $(@D) $(wildcard $(PARTITION_SLOW_LIB)) > $(@D)/synth.log 2>&1 \
	  || { tail -n 30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth.rpt
