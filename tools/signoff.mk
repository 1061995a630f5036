# Early sign-off of both levels: constraints, exceptions and taps before
# routing. The partition is judged on its latest placed layout, the top on
# its synthesized netlist.
SIGNOFF_TOOL := signoff
EARLY_DIR := $(BUILD)/signoff_early
EARLY_LAYOUT_lra_channel = $(firstword $(shell ls -t $(BUILD)/lra_channel/place/place.def \
  $(BUILD)/lra_channel/global_place/global_place.def 2>/dev/null))
EARLY_LAYOUT_coronado_lra = $(BUILD)/coronado_lra/synth/synth.v

# The best verdict of an early run is PARTIAL; anything else fails the target.
define early_signoff
	@test -f "$(EARLY_LAYOUT_$(1))" || { echo "signoff-early-$(1): no layout of $(1) to judge"; exit 1; }
	@mkdir -p $(EARLY_DIR)
	$(SIGNOFF_TOOL) run signoff/$(1).toml --early $(EARLY_LAYOUT_$(1)) --out $(EARLY_DIR)/$(1) \
	  2>&1 | tee $(EARLY_DIR)/$(1).log; test $${PIPESTATUS[0]} -eq 0
	@tail -n 1 $(EARLY_DIR)/$(1).log | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
endef

.PHONY: signoff-early signoff-early-lra_channel signoff-early-coronado_lra
signoff-early: signoff-early-lra_channel signoff-early-coronado_lra

signoff-early-lra_channel: $(BUILD)/lra_channel/global_place/global_place.odb
	$(call early_signoff,lra_channel)

signoff-early-coronado_lra: $(BUILD)/coronado_lra/synth/synth.v
	$(call early_signoff,coronado_lra)
