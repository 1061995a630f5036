# Hand-off of both levels to chip integration, from the finished layouts as
# they stand: make layout builds those, and nothing here rebuilds them.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_COMMIT = $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)

# The layout that a level's hand-off is made from. The top's includes the
# partition's views, which its timing reads.
HANDOFF_LAYOUT_lra_channel = $(BUILD)/lra_channel/final/final.odb $(BUILD)/lra_channel/final/final.gds
HANDOFF_LAYOUT_coronado_lra = $(BUILD)/coronado_lra/final/final.odb $(BUILD)/coronado_lra/final/final.gds \
  $(foreach view,.lef _ss.lib _tt.lib _ff.lib,$(BUILD)/lra_channel/views/lra_channel$(view))

# Runs flow/handoff.tcl for one part of a level's hand-off.
define run_handoff
	LEVEL=$(1) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_PART=$(2) COMMIT=$(HANDOFF_COMMIT) $(3) \
	  $(PNR_RUN) $(FLOW_DIR)/handoff.tcl > $(HANDOFF_DIR)/$(1)/work/$(4).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/$(1)/work/$(4).log; exit 1; }
endef

define handoff_rules
# The stamp changes only when the layout does, since make can't compare the
# layout's own times without offering to rebuild it.
$(HANDOFF_DIR)/$(1)/work/layout.txt: FORCE
	@mkdir -p $$(@D)
	@for file in $(HANDOFF_LAYOUT_$(1)); do \
	  test -f $$$$file || { echo "handoff: $$$$file is missing; make layout builds it"; exit 1; }; \
	done
	@ls -l --time-style=+%s $(HANDOFF_LAYOUT_$(1)) | awk '{print $$$$5, $$$$6, $$$$7}' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_physical.v \
    $(HANDOFF_DIR)/$(1)/$(1).spef &: $(HANDOFF_DIR)/$(1)/work/layout.txt flow/handoff.tcl
	$$(call run_handoff,$(1),views,,views)

$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DIR)/$(1)/work/layout.txt
	cp $(BUILD)/$(1)/final/final.gds $$@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc: $(HANDOFF_DIR)/$(1)/$(1).spef constraints/$(1).$(mode).sdc flow/handoff.tcl
	$$(call run_handoff,$(1),sdc,MODE=$(mode) VIEW_CORNER=$(corner) SDC=constraints/$(1).$(mode).sdc,sdc_$(mode)_$(corner))

$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).lib: $(HANDOFF_DIR)/$(1)/work/layout.txt constraints/$(1).$(mode).sdc flow/handoff.tcl
	$$(call run_handoff,$(1),model,MODE=$(mode) VIEW_CORNER=$(corner) SDC=constraints/$(1).$(mode).sdc,model_$(mode)_$(corner))
))

HANDOFF_FILES_$(1) := $(foreach file,.gds .lef .v _physical.v .spef \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc _$(mode)_$(corner).lib)),\
  $(HANDOFF_DIR)/$(1)/$(1)$(file))

.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_FILES_$(1)) $(HANDOFF_DIR)/$(1)/timing_check.txt
	@$(PYTHON) scripts/handoff_manifest.py --level $(1) --commit $(HANDOFF_COMMIT) --target "make handoff" \
	  --out $(HANDOFF_DIR)/$(1)/manifest.txt $$^
endef

$(foreach level,lra_channel coronado_lra,$(eval $(call handoff_rules,$(level))))

.PHONY: handoff FORCE
FORCE:
handoff: handoff-lra_channel handoff-coronado_lra
