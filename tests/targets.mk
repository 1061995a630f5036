# Targets that sign-off does not measure: scan shift, clock trees, flat
# timing and the Vt mix of the final layouts, and the floorplan targets.
# Every check has a -bad target that passes only when its check fails on the
# case in tests/cases/. The layouts are read as they are and never rebuilt
# from here; paths other than the final ones go in the *_ARGS variables.

PYTHON ?= python3
TARGETS_DIR := $(BUILD)/checks
FLAT_ARGS ?=
SCAN_SHIFT_ARGS ?=
VT_MIX_ARGS ?=
MODELS_ARGS ?=
FLAT_BAD := tests/cases/flat_bad
FLAT_BAD_ARGS := --top bad_top --partition bad_channel --sdc $(FLAT_BAD)/func.sdc --modes func \
  --top-netlist $(FLAT_BAD)/top.v --top-spef $(FLAT_BAD)/top.spef \
  --partition-netlist $(FLAT_BAD)/channel.v --partition-spef $(FLAT_BAD)/channel.spef

.PHONY: check-abutted-nets check-abutted-nets-bad
.PHONY: checks-targets check-scan-shift check-scan-shift-bad check-clock-targets check-clock-targets-bad \
  check-flat-timing check-flat-timing-bad check-vt-mix check-vt-mix-bad check-floorplan-targets \
  check-models check-models-bad

# every check and every bad case, each run to its end
TARGET_CHECKS := check-floorplan-targets check-vt-mix check-scan-shift check-clock-targets check-flat-timing \
  check-abutted-nets check-models check-vt-mix-bad check-scan-shift-bad check-clock-targets-bad \
  check-flat-timing-bad check-abutted-nets-bad check-models-bad
checks-targets:
	@failed=; \
	for check in $(TARGET_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "checks-targets: failed:$${failed:- none}"; \
	test -z "$$failed"

# the four-state checks of the RTL and their bad cases
CHECKS := check-divider-phase check-x-after-reset check-divider-phase-bad check-x-after-reset-bad
.PHONY: checks
checks:
	@failed=; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "checks: failed:$${failed:- none}"; \
	test -z "$$failed"

# The floorplan script on each level's placed layout, with its summary here too.
check-floorplan-targets:
	@mkdir -p $(TARGETS_DIR)
	@status=0; \
	for level in lra_channel coronado_lra; do \
	  $(PYTHON) scripts/check_floorplan.py --level $$level --stage place --build $(BUILD) || status=1; \
	done > $(TARGETS_DIR)/floorplan.txt 2>&1; \
	cat $(TARGETS_DIR)/floorplan.txt; exit $$status

# scan shift through every chain of both levels
check-scan-shift: $(SCAN_SHIFT_MODELS)
	$(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SHIFT_SIMULATOR)" --build $(BUILD) \
	  --models $(SCAN_SHIFT_MODELS) --work $(TARGETS_DIR)/scan_shift --out $(TARGETS_DIR)/scan_shift.txt $(SCAN_SHIFT_ARGS)

# the partition with one chain cut: must fail on that chain alone
check-scan-shift-bad: $(SCAN_SHIFT_MODELS)
	@if $(PYTHON) scripts/scan_shift.py --simulator "$(SCAN_SHIFT_SIMULATOR)" --build $(BUILD) --levels lra_channel \
	    --cut tests/cases/scan_chain_cut/cut.json --models $(SCAN_SHIFT_MODELS) \
	    --work $(TARGETS_DIR)/scan_shift_bad --out $(TARGETS_DIR)/scan_shift_bad.txt > /dev/null; then \
	  echo "check-scan-shift-bad: the cut chain passed"; exit 1; \
	fi; \
	if grep -Eq '^scan shift: [0-9]+ passed, 1 failed$$' $(TARGETS_DIR)/scan_shift_bad.txt \
	    && grep -Eq '^  chain +5 .*FAIL$$' $(TARGETS_DIR)/scan_shift_bad.txt; then \
	  echo "check-scan-shift-bad: chain 5 failed as it must"; \
	else \
	  cat $(TARGETS_DIR)/scan_shift_bad.txt; echo "check-scan-shift-bad: failed, but not on the cut chain alone"; exit 1; \
	fi

# insertion, skew and crossings of the flat block at SS and FF in both modes
check-clock-targets:
	$(PYTHON) scripts/clock_targets.py --runner "$(FLAT_TIMER)" --build $(BUILD) \
	  --work $(TARGETS_DIR)/clock_targets --out $(TARGETS_DIR)/clock_targets.txt $(FLAT_ARGS)

# a small block whose top register hangs behind a long clock path: every
# kind of limit must fail
check-clock-targets-bad:
	@if $(PYTHON) scripts/clock_targets.py --runner "$(FLAT_TIMER)" --build $(BUILD) $(FLAT_BAD_ARGS) \
	    --clocks lane_clk core_clk --work $(TARGETS_DIR)/clock_targets_bad \
	    --out $(TARGETS_DIR)/clock_targets_bad.txt > /dev/null; then \
	  echo "check-clock-targets-bad: the bad clock trees passed"; exit 1; \
	fi; \
	missing=; \
	for target in 'insertion lane_clk' 'skew lane_clk across' 'skew within u_channel0' 'crossing core_clk to lane_clk'; do \
	  grep -q "^$$target .* FAIL " $(TARGETS_DIR)/clock_targets_bad.txt || missing="$$missing, $$target"; \
	done; \
	if grep -q '^run \|^inputs \|^parasitics ' $(TARGETS_DIR)/clock_targets_bad.txt || test -n "$$missing"; then \
	  cat $(TARGETS_DIR)/clock_targets_bad.txt; echo "check-clock-targets-bad: not failed as it must$$missing"; exit 1; \
	fi; \
	echo "check-clock-targets-bad: insertion, skew and crossing failed as they must"

# setup at SS and hold at FF of the flat block in both modes
check-flat-timing:
	$(PYTHON) scripts/flat_timing.py --runner "$(FLAT_TIMER)" --build $(BUILD) \
	  --work $(TARGETS_DIR)/flat_timing --out $(TARGETS_DIR)/flat_timing.txt $(FLAT_ARGS)

# the same small block: setup and hold of lane_clk must fail
check-flat-timing-bad:
	@if $(PYTHON) scripts/flat_timing.py --runner "$(FLAT_TIMER)" --build $(BUILD) $(FLAT_BAD_ARGS) \
	    --clocks func=lane_clk,core_clk --work $(TARGETS_DIR)/flat_timing_bad \
	    --out $(TARGETS_DIR)/flat_timing_bad.txt > /dev/null; then \
	  echo "check-flat-timing-bad: the bad block passed"; exit 1; \
	fi; \
	if grep -q '^lane_clk .* ss .* setup .* FAIL ' $(TARGETS_DIR)/flat_timing_bad.txt \
	    && grep -q '^lane_clk .* ff .* hold .* FAIL ' $(TARGETS_DIR)/flat_timing_bad.txt \
	    && ! grep -q '^run \|^inputs \|^parasitics ' $(TARGETS_DIR)/flat_timing_bad.txt; then \
	  echo "check-flat-timing-bad: setup and hold failed as they must"; \
	else \
	  cat $(TARGETS_DIR)/flat_timing_bad.txt; echo "check-flat-timing-bad: not failed on setup and hold"; exit 1; \
	fi

# SLVT share of each final layout and of the flat block
check-vt-mix:
	$(PYTHON) scripts/vt_mix.py --build $(BUILD) --out $(TARGETS_DIR)/vt_mix.txt $(VT_MIX_ARGS)

# a partition of two SLVT cells in three: it and the flat block must fail
check-vt-mix-bad:
	@if $(PYTHON) scripts/vt_mix.py --top bad_top --partition bad_channel --top-def tests/cases/vt_mix_bad/top.def \
	    --partition-def tests/cases/vt_mix_bad/channel.def --out $(TARGETS_DIR)/vt_mix_bad.txt > /dev/null; then \
	  echo "check-vt-mix-bad: the SLVT-heavy partition passed"; exit 1; \
	fi; \
	if grep -q '^bad_channel .* FAIL ' $(TARGETS_DIR)/vt_mix_bad.txt && grep -q '^flat .* FAIL ' $(TARGETS_DIR)/vt_mix_bad.txt \
	    && grep -q '^bad_top .* pass ' $(TARGETS_DIR)/vt_mix_bad.txt; then \
	  echo "check-vt-mix-bad: the partition and the flat block failed as they must"; \
	else \
	  cat $(TARGETS_DIR)/vt_mix_bad.txt; echo "check-vt-mix-bad: not failed as it must"; exit 1; \
	fi

# The top's PHY nets that sign-off's parasitics leave out: each must be a
# port lying on its partition's pin, with no wire between
ABUTTED_SPEF ?= $(BUILD)/signoff/coronado_lra/parasitics/SS.spef
check-abutted-nets:
	@mkdir -p $(TARGETS_DIR)
	$(PYTHON) scripts/abutted_nets.py --def $(BUILD)/coronado_lra/final/final.def --spef $(ABUTTED_SPEF) \
	  --lef $(BUILD)/lra_channel/views/lra_channel.lef --macro lra_channel --pattern 'phy_*' \
	  --out $(TARGETS_DIR)/abutted_nets.txt

# one PHY port off its block pin and one other net without parasitics
check-abutted-nets-bad:
	@mkdir -p $(TARGETS_DIR)
	@if $(PYTHON) scripts/abutted_nets.py --def tests/cases/abutted_bad/top.def --spef tests/cases/abutted_bad/top.spef \
	    --lef tests/cases/abutted_bad/block.lef --macro bad_block --pattern 'phy_*' \
	    --out $(TARGETS_DIR)/abutted_nets_bad.txt > /dev/null; then \
	  echo "check-abutted-nets-bad: the bad nets passed"; exit 1; \
	fi; \
	if grep -q '^FAIL phy_b: port phy_b does not touch' $(TARGETS_DIR)/abutted_nets_bad.txt \
	    && grep -q '^FAIL sig_c: ' $(TARGETS_DIR)/abutted_nets_bad.txt \
	    && grep -q ', 2 failed$$' $(TARGETS_DIR)/abutted_nets_bad.txt; then \
	  echo "check-abutted-nets-bad: both bad nets failed as they must"; \
	else \
	  cat $(TARGETS_DIR)/abutted_nets_bad.txt; echo "check-abutted-nets-bad: not failed on both nets"; exit 1; \
	fi

# The hand-off's standalone SDC of each mode and corner against the committed
# constraints: a session of each at SS and FF, on the hand-off netlist and SPEF
HANDOFF_CHECK_CORNERS := ss ff
define handoff_check_rules
$(HANDOFF_DIR)/$(1)/check/committed_$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/$(1).spef constraints/$(1).$(2).sdc \
    scripts/handoff_timing.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) KIND=committed MODE=$(2) VIEW_CORNER=$(3) SDC=constraints/$(1).$(2).sdc SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef \
	  REPORT=$$@ $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }

$(HANDOFF_DIR)/$(1)/check/standalone_$(2)_$(3).txt: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
    $(HANDOFF_DIR)/$(1)/$(1).spef scripts/handoff_timing.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) KIND=standalone MODE=$(2) VIEW_CORNER=$(3) SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
	  SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  REPORT=$$@ $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
endef
$(foreach level,lra_channel coronado_lra,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(eval $(call handoff_check_rules,$(level),$(mode),$(corner))))))

handoff_check_reports = $(foreach kind,committed standalone,$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CHECK_CORNERS),$(HANDOFF_DIR)/$(1)/check/$(kind)_$(mode)_$(corner).txt)))

# A session that fails leaves no report, which the comparison fails on.
$(HANDOFF_DIR)/%/timing_check.txt: scripts/handoff_timing.py FORCE
	@$(MAKE) --no-print-directory -k $(call handoff_check_reports,$*) || true
	$(PYTHON) scripts/handoff_timing.py --level $* --work $(HANDOFF_DIR)/$*/check --out $@.part \
	  || { mv $@.part $@.failed; exit 1; }
	@mv $@.part $@

.PHONY: check-handoff-timing check-handoff-timing-bad
check-handoff-timing: $(HANDOFF_DIR)/lra_channel/timing_check.txt $(HANDOFF_DIR)/coronado_lra/timing_check.txt

# The partition's standalone SDCs with lane_clk's period cut from 888.889 to
# 880 ps, and with one PHY input's budget cut from 310 to 250 ps: the first
# must fail on slack, the second at least on the constraints.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
check-handoff-timing-bad: $(call handoff_check_reports,lra_channel)
	@mkdir -p $(HANDOFF_BAD)/check
	@cp $(HANDOFF_DIR)/lra_channel/check/committed_func_*.txt* $(HANDOFF_BAD)/check/
	@for corner in $(HANDOFF_CHECK_CORNERS); do \
	  original=$(HANDOFF_DIR)/lra_channel/lra_channel_func_$$corner.sdc; \
	  sed 's/^\(create_clock -name lane_clk -period \)888\.889000/\1880.000000/' $$original > $(HANDOFF_BAD)/period_$$corner.sdc; \
	  sed 's/^\(set_input_delay \)310\.000000\( .* -max .*\[get_ports {phy_rx_data\[0\]}\]\)$$/\1250.000000\2/' \
	    $$original > $(HANDOFF_BAD)/input_$$corner.sdc; \
	  test $$(diff $$original $(HANDOFF_BAD)/period_$$corner.sdc | grep -c '^>') -eq 1 \
	    && test $$(diff $$original $(HANDOFF_BAD)/input_$$corner.sdc | grep -c '^>') -eq 1 \
	    || { echo "check-handoff-timing-bad: the edits did not change exactly one line each"; exit 1; }; \
	done
	@for edit in period input; do \
	  for corner in $(HANDOFF_CHECK_CORNERS); do \
	    LEVEL=lra_channel KIND=standalone MODE=func VIEW_CORNER=$$corner SDC=$(HANDOFF_BAD)/$${edit}_$$corner.sdc \
	      SPEF=$(HANDOFF_DIR)/lra_channel/lra_channel.spef NETLIST=$(HANDOFF_DIR)/lra_channel/lra_channel.v \
	      REPORT=$(HANDOFF_BAD)/check/$${edit}_func_$$corner.txt $(HANDOFF_TIMER) scripts/handoff_timing.tcl \
	      > $(HANDOFF_BAD)/check/$${edit}_func_$$corner.log 2>&1; \
	  done; \
	done
	@status=0; \
	for edit in period input; do \
	  if $(PYTHON) scripts/handoff_timing.py --level lra_channel --work $(HANDOFF_BAD)/check --modes func \
	      --standalone $$edit --out $(HANDOFF_BAD)/$$edit.txt > /dev/null; then \
	    echo "check-handoff-timing-bad: the $$edit edit passed"; status=1; \
	  elif grep -q '^session ' $(HANDOFF_BAD)/$$edit.txt; then \
	    cat $(HANDOFF_BAD)/$$edit.txt; echo "check-handoff-timing-bad: a session of the $$edit edit did not run"; status=1; \
	  fi; \
	done; \
	grep -q '^slack .* lane_clk .* FAIL$$' $(HANDOFF_BAD)/period.txt \
	  || { echo "check-handoff-timing-bad: the period edit moved no lane_clk slack"; status=1; }; \
	grep -q '^sdc .* FAIL ' $(HANDOFF_BAD)/input.txt \
	  || { echo "check-handoff-timing-bad: the input delay edit left the constraints equal"; status=1; }; \
	test $$status -eq 0 && { grep FAIL $(HANDOFF_BAD)/period.txt $(HANDOFF_BAD)/input.txt; \
	  echo "check-handoff-timing-bad: both edits failed as they must"; }; exit $$status
# Each level's Liberty models at SS, TT and FF against the timer on its final
# netlist and parasitics, port arc by port arc
check-models:
	$(PYTHON) scripts/check_models.py --runner "$(MODEL_TIMER)" --build $(BUILD) \
	  --work $(TARGETS_DIR)/models --out $(TARGETS_DIR)/models.txt $(MODELS_ARGS)

# the partition's TT model with the setup of lane_rst_n 25 ps too large: that
# group must fail, and its difference must be the edit
MODELS_BAD := $(TARGETS_DIR)/models_bad
check-models-bad:
	@mkdir -p $(MODELS_BAD)
	@$(PYTHON) tests/cases/models_bad/shift_arc.py $(BUILD)/lra_channel/views/lra_channel_tt.lib \
	  $(MODELS_BAD)/lra_channel_tt.lib --pin lane_rst_n --type setup_rising --ps 25
	@if $(PYTHON) scripts/check_models.py --runner "$(MODEL_TIMER)" --build $(BUILD) --levels lra_channel \
	    --corners tt --model $(MODELS_BAD)/lra_channel_tt.lib --work $(MODELS_BAD) \
	    --out $(MODELS_BAD)/models.txt > /dev/null; then \
	  echo "check-models-bad: the edited model passed"; exit 1; \
	fi; \
	if grep -Eq '^lra_channel +tt +func +lane_rst_n +setup +lane_clk rise +1 +\S+ +\S+ +\+2[45]\.[0-9] +FAIL ' \
	    $(MODELS_BAD)/models.txt && ! grep -Eq '^lra_channel +tt +func +(run|inputs) ' $(MODELS_BAD)/models.txt; then \
	  echo "check-models-bad: the edited setup of lane_rst_n failed as it must"; \
	else \
	  cat $(MODELS_BAD)/models.txt; echo "check-models-bad: not failed on the edited arc"; exit 1; \
	fi
# Figures of the integration notes: pins, supply straps and the longest nets
# of each final DEF, then the clock arrival at every outside interface and the
# slew of those nets in the flat block at SS, TT and FF. Not a check.
INTEGRATION_DIR := $(TARGETS_DIR)/integration
.PHONY: integration-figures
integration-figures:
	@mkdir -p $(INTEGRATION_DIR)
	$(PYTHON) scripts/def_figures.py $(BUILD)/lra_channel/final/final.def > $(INTEGRATION_DIR)/lra_channel_def.csv
	$(PYTHON) scripts/def_figures.py $(BUILD)/coronado_lra/final/final.def --nets 60 \
	  --net-list $(INTEGRATION_DIR)/long_nets.txt > $(INTEGRATION_DIR)/coronado_lra_def.csv
	@for corner in ss tt ff; do \
	  echo "interface clocks, func $$corner"; \
	  BUILD=$(BUILD) MODE=func CORNER=$$corner REPORT=$(INTEGRATION_DIR)/interface_clocks_func_$$corner.rpt \
	    NET_LIST=$(INTEGRATION_DIR)/long_nets.txt $(FLAT_TIMER) scripts/interface_clocks.tcl \
	    > $(INTEGRATION_DIR)/interface_clocks_func_$$corner.log 2>&1 \
	    || { tail -n 5 $(INTEGRATION_DIR)/interface_clocks_func_$$corner.log; exit 1; }; \
	done
