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
FLAT_BAD := tests/cases/flat_bad
FLAT_BAD_ARGS := --top bad_top --partition bad_channel --sdc $(FLAT_BAD)/func.sdc --modes func \
  --top-netlist $(FLAT_BAD)/top.v --top-spef $(FLAT_BAD)/top.spef \
  --partition-netlist $(FLAT_BAD)/channel.v --partition-spef $(FLAT_BAD)/channel.spef

.PHONY: check-abutted-nets check-abutted-nets-bad
.PHONY: checks-targets check-scan-shift check-scan-shift-bad check-clock-targets check-clock-targets-bad \
  check-flat-timing check-flat-timing-bad check-vt-mix check-vt-mix-bad check-floorplan-targets

# every check and every bad case, each run to its end
TARGET_CHECKS := check-floorplan-targets check-vt-mix check-scan-shift check-clock-targets check-flat-timing \
  check-abutted-nets check-vt-mix-bad check-scan-shift-bad check-clock-targets-bad check-flat-timing-bad \
  check-abutted-nets-bad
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
