# Own four-state checks in Poppy: divider phase after resets and shift, and
# control outputs known after reset. Each has a -bad target that must fail.

CHECKS_DIR := $(BUILD)/checks
CHECKS_SEED ?= 1
CHECKS_RTL := rtl/lra_pkg.sv $(filter-out rtl/lra_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECKS_SIM = poppy sim -f $(CHECKS_DIR)/files.f --seed $(CHECKS_SEED)

.PHONY: check-divider-phase check-divider-phase-bad check-x-after-reset check-x-after-reset-bad

# The cell and clock gate models are the ones tools/sim.mk writes for the
# bench, so both runs see the same cells.
$(CHECKS_DIR)/files.f: sim-models $(CHECKS_RTL) tb/fakeram_256x128.v tools/checks.mk
	@test -n "$(SIM_MODELS)" || { echo "checks: no cell models from tools/sim.mk"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@printf '%s\n' $(CHECKS_RTL) $(SIM_MODELS) tb/fakeram_256x128.v > $@

# passes on exit 0 with a clean summary line
check-divider-phase: $(CHECKS_DIR)/files.f
	@log=$(CHECKS_DIR)/divider_phase.log; \
	$(CHECKS_SIM) tests/divider_phase_tb.sv --top divider_phase_tb > $$log 2>&1; status=$$?; \
	grep '^DIVIDER PHASE:' $$log || tail -n 20 $$log; \
	test $$status -eq 0 && grep -Eq '^DIVIDER PHASE: [0-9]+ releases, 0 mismatches$$' $$log

# one partition's hold released a lane cycle late: must fail on mismatches
check-divider-phase-bad: $(CHECKS_DIR)/files.f
	@log=$(CHECKS_DIR)/divider_phase_bad.log; \
	$(CHECKS_SIM) tests/divider_phase_tb.sv --top divider_phase_tb +late_hold_channel=2 > $$log 2>&1; status=$$?; \
	grep '^DIVIDER PHASE:' $$log || tail -n 20 $$log; \
	if test $$status -ne 0 && grep -Eq '^DIVIDER PHASE: [0-9]+ releases, [1-9][0-9]* mismatches$$' $$log; then \
	  echo "check-divider-phase-bad: failed as it must"; \
	else \
	  echo "check-divider-phase-bad: the late hold was not caught"; exit 1; \
	fi

# from X, then from a random two-state start of the block
X_AFTER_RESET_CLEAN := '^X AFTER RESET: [0-9]+ samples after reset, 0 unknown control outputs, [0-9]+ samples in reset, 0 grants not low$$'

check-x-after-reset: $(CHECKS_DIR)/files.f
	@status=0; \
	for run in x_after_reset x_after_reset_random; do \
	  log=$(CHECKS_DIR)/$$run.log; options=; \
	  if test $$run = x_after_reset_random; then \
	    options="--two-state=random:$(CHECKS_SEED) --two-state-module coronado_lra"; \
	  fi; \
	  $(CHECKS_SIM) tests/x_after_reset_tb.sv --top x_after_reset_tb $$options > $$log 2>&1 || status=1; \
	  echo "$$run: $$(grep '^X AFTER RESET:' $$log || echo 'no summary')"; \
	  grep -Eq $(X_AFTER_RESET_CLEAN) $$log || status=1; \
	done; \
	exit $$status

# an X forced into u_d2d_port1.ready_q after reset: must fail on unknowns
check-x-after-reset-bad: $(CHECKS_DIR)/files.f
	@log=$(CHECKS_DIR)/x_after_reset_bad.log; \
	$(CHECKS_SIM) tests/x_after_reset_tb.sv --top x_after_reset_tb +inject_x > $$log 2>&1; status=$$?; \
	grep '^X AFTER RESET:' $$log || tail -n 20 $$log; \
	if test $$status -ne 0 && grep -Eq '^X AFTER RESET: [0-9]+ samples after reset, [1-9][0-9]* unknown' $$log; then \
	  echo "check-x-after-reset-bad: failed as it must"; \
	else \
	  echo "check-x-after-reset-bad: the forced X was not caught"; exit 1; \
	fi
