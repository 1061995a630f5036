# Equivalence of the partition's latest layout netlist with its RTL, in
# functional mode: scan_en held low and the scan outputs taken off both sides
EQ_TOOL := eqcheck
EQ_REF_TOOL := gatesyn
PYTHON ?= python3
EQ_DIR := $(BUILD)/eqcheck/lra_channel
EQ_NETLIST ?= $(firstword $(shell ls -t $(BUILD)/lra_channel/place/place.v \
  $(BUILD)/lra_channel/global_place/global_place.v 2>/dev/null))
EQ_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
EQ_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lra_channel.json"))["files"]))')
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: eqcheck-lra_channel
# The checker refuses inputs reached through a link and inputs in its working
# folder, so it runs in the real folder with its inputs one folder below.
eqcheck-lra_channel: $(BUILD)/lra_channel/synth/synth.v
	@test -f "$(EQ_NETLIST)" || { echo "eqcheck-lra_channel: no layout netlist of lra_channel"; exit 1; }
	@echo "proving $(EQ_NETLIST)"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/ref $(EQ_DIR)/net
	$(EQ_REF_TOOL) ref --top lra_channel $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/ref/findings.txt -o $(EQ_DIR)/ref/ref.v $(EQ_RTL)
	$(PYTHON) tools/eqcheck/strip_ports.py --top lra_channel --port scan_out $(EQ_NETLIST) $(EQ_DIR)/net/net.v
	cp -r $(BUILD)/lra_channel/synth/stages $(EQ_DIR)/stages
	{ cat tools/eqcheck/lra_channel.job; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; } > $(EQ_DIR)/job.yaml
	cd -P $(EQ_DIR) && $(EQ_TOOL) --config job.yaml

# tool-neutral name for the landing check
.PHONY: equiv-lra_channel
equiv-lra_channel: eqcheck-lra_channel
