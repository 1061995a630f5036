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

# Whole sign-off of each level on its routed layout; the partition runs
# first, since the top's levels check reads its report in build/signoff.
# SIGNOFF_ARGS passes options to each run: --release for the release bars
# (an open item then fails), --record to write the figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_DIR := $(BUILD)/signoff

define whole_signoff
	@mkdir -p $(SIGNOFF_DIR)
	$(SIGNOFF_TOOL) run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/$(1).toml 2>&1 | tee $(SIGNOFF_DIR)/$(1).log; \
	  test $${PIPESTATUS[0]} -eq 0
	@tail -n 1 $(SIGNOFF_DIR)/$(1).log | grep -q '^SIGNOFF PASS'
endef

.PHONY: signoff signoff-lra_channel signoff-coronado_lra
signoff-lra_channel:
	$(call whole_signoff,lra_channel)

signoff-coronado_lra:
	$(call whole_signoff,coronado_lra)

# Both levels rebuilt to GDS and views, their hand-off, sign-off of each,
# then the own checks. Every step runs to its end, and the steps that failed are listed.
signoff:
	@failed=; \
	for step in layout handoff signoff-lra_channel signoff-coronado_lra checks checks-targets; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "signoff: failed:$${failed:- none}"; \
	test -z "$$failed"
