# Layout of both levels through detailed placement
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
STAGES := floorplan scan pdn global_place place

export PLATFORM_DIR THREADS BUILD
export FLOW_DIR := flow

netlist = $(or $(NETLIST_$(1)),$(BUILD)/$(1)/synth/synth.v)
constraints = $(or $(SDC_$(1)),constraints/$(1).func.sdc)

# Runs one stage of a level, with its log beside its database.
define run_stage
	@mkdir -p $(BUILD)/$(1)/$(2)
	LEVEL=$(1) THREADS=$(THREADS) NETLIST=$(call netlist,$(1)) SDC=$(call constraints,$(1)) \
	  $(PNR_RUN) $(FLOW_DIR)/$(3) 2>&1 | tee $(BUILD)/$(1)/$(2)/$(2).log; exit $${PIPESTATUS[0]}
endef

# Stage rules of one level. The partition's views come before the top's floorplan.
define level_rules
$(BUILD)/$(1)/floorplan/outline.tcl: $(call netlist,$(1)) flow/floorplan.py flow/settings/$(1).tcl $(2)
	@mkdir -p $(BUILD)/$(1)/floorplan
	LEVEL=$(1) $(PYTHON) flow/floorplan.py --settings flow/settings/$(1).tcl --netlist $(call netlist,$(1)) \
	  $(foreach lef,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(3),--lef $(lef)) \
	  --json $(BUILD)/$(1)/floorplan/plan.json --tcl $$@

$(BUILD)/$(1)/floorplan/pins.tcl: $(BUILD)/$(1)/floorplan/outline.tcl flow/pins.py $(4)
	$(PYTHON) flow/pins.py --netlist $(call netlist,$(1)) --plan $(BUILD)/$(1)/floorplan/plan.json \
	  $(if $(4),--partition-pins $(4)) --json $(BUILD)/$(1)/floorplan/pins.json --tcl $$@

$(BUILD)/$(1)/floorplan/floorplan.odb: $(BUILD)/$(1)/floorplan/pins.tcl flow/floorplan.tcl flow/load.tcl \
    $(call constraints,$(1))
	$$(call run_stage,$(1),floorplan,floorplan.tcl)

$(BUILD)/$(1)/scan/scan.odb: $(BUILD)/$(1)/floorplan/floorplan.odb flow/scan_swap.tcl
	$$(call run_stage,$(1),scan,scan_swap.tcl)

$(BUILD)/$(1)/pdn/pdn.odb: $(BUILD)/$(1)/scan/scan.odb flow/$(5)
	$$(call run_stage,$(1),pdn,$(5))

$(BUILD)/$(1)/global_place/global_place.odb: $(BUILD)/$(1)/pdn/pdn.odb flow/global_place.tcl \
    flow/scan_stitch.tcl flow/checks.tcl $(call constraints,$(1))
	$$(call run_stage,$(1),global_place,global_place.tcl)

$(BUILD)/$(1)/place/place.odb: $(BUILD)/$(1)/global_place/global_place.odb flow/place.tcl flow/checks.tcl
	$$(call run_stage,$(1),place,place.tcl)

$(BUILD)/$(1)/place/place.png: $(BUILD)/$(1)/place/place.odb flow/picture.tcl
	LEVEL=$(1) STAGE=place IMAGE=$$@ $(PICTURE_RUN) $(FLOW_DIR)/picture.tcl > $(BUILD)/$(1)/place/picture.log 2>&1

.PHONY: floorplan-$(1) global-place-$(1) place-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan/floorplan.odb
global-place-$(1): $(BUILD)/$(1)/global_place/global_place.odb
place-$(1): $(BUILD)/$(1)/place/place.odb $(BUILD)/$(1)/place/place.png
endef

PARTITION_VIEWS := $(BUILD)/lra_channel/views/lra_channel.lef \
  $(BUILD)/lra_channel/views/lra_channel_ss.lib $(BUILD)/lra_channel/views/lra_channel_ff.lib

$(eval $(call level_rules,lra_channel,,,,pdn_channel.tcl))
$(eval $(call level_rules,coronado_lra,$(PARTITION_VIEWS),$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(BUILD)/lra_channel/views/lra_channel.lef,$(BUILD)/lra_channel/floorplan/pins.json,pdn_top.tcl))

.PHONY: place place-ci check-floorplan check-floorplan-bad
place: place-lra_channel place-coronado_lra

# CI: the partition through global placement, which stops on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply
place-ci: global-place-lra_channel

# Floorplan and scan targets: the partition from global placement on, the top
# from its floorplan on, and each placed level where it has been placed.
check-floorplan: $(BUILD)/lra_channel/global_place/global_place.odb $(BUILD)/coronado_lra/floorplan/floorplan.odb
	@status=0; \
	$(PYTHON) scripts/check_floorplan.py --level lra_channel --stage global_place --build $(BUILD) || status=1; \
	$(PYTHON) scripts/check_floorplan.py --level coronado_lra --stage floorplan --build $(BUILD) || status=1; \
	for level in lra_channel coronado_lra; do \
	  if [ -f $(BUILD)/$$level/place/place.def ]; then \
	    $(PYTHON) scripts/check_floorplan.py --level $$level --stage place --build $(BUILD) || status=1; \
	  fi; \
	done; \
	exit $$status

# The bad case must be rejected: this target passes only when the check fails.
check-floorplan-bad:
	@if $(PYTHON) scripts/check_floorplan.py --case tests/cases/floorplan_bad; then \
	  echo "check_floorplan accepted a bad floorplan"; exit 1; \
	else echo "check_floorplan rejected the bad case, as it must"; fi
