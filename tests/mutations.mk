# Bench cases shown to catch one rule taken out of the RTL. The patch is
# applied to a copy in the build folder, and the run holding the case must
# fail on the patched copy and pass on an unpatched copy. The -bad target
# gives the check a patch that changes only a comment, and passes only when
# the check fails on it.

PATCH ?= patch
MUTATION_DIR := $(BUILD)/mutations

# $(1) name, $(2) patch, $(3) bench run; the verdicts go to $(MUTATION_DIR)/$(1)/result.txt
define mutation_check
	@rm -rf $(MUTATION_DIR)/$(1); mkdir -p $(MUTATION_DIR)/$(1)
	@for copy in design patched; do mkdir -p $(MUTATION_DIR)/$(1)/$$copy && cp -r rtl $(MUTATION_DIR)/$(1)/$$copy/rtl; done
	@$(PATCH) -p1 --batch --forward -d $(MUTATION_DIR)/$(1)/patched < $(2) > $(MUTATION_DIR)/$(1)/patch.log 2>&1 \
	  || { cat $(MUTATION_DIR)/$(1)/patch.log; echo "$(1): $(2) does not apply" | tee $(MUTATION_DIR)/$(1)/result.txt; exit 1; }
	@status=0; \
	for copy in design patched; do \
	  work=$(MUTATION_DIR)/$(1)/$$copy; \
	  printf '%s\n' $(addprefix $$work/,$(SIM_RTL)) $(SIM_MODELS) $(SIM_BENCH) > $$work/files.f; \
	  $(call SIM_RUN,$$work/files.f,$(3),$$work/$(3).log); \
	  if grep -q '^BENCH PASS' $$work/$(3).log && ! grep -q 'BENCH FAIL' $$work/$(3).log; \
	  then verdict=pass; else verdict=FAIL; fi; \
	  echo "$(1): $(3) run on the $$copy copy: $$verdict" | tee -a $(MUTATION_DIR)/$(1)/result.txt; \
	  if [ $$copy = design ] && [ $$verdict != pass ]; then status=1; fi; \
	  if [ $$copy = patched ] && [ $$verdict = pass ]; then status=1; fi; \
	done; \
	grep -m 3 '^ERROR' $(MUTATION_DIR)/$(1)/patched/$(3).log | sed 's/^/  patched copy: /'; \
	if [ $$status = 0 ]; then echo "$(1): passed, the patched copy fails and the design passes"; \
	else echo "$(1): failed"; fi; \
	exit $$status
endef

# $(1) name, $(2) check target, $(3) its patch variable, $(4) comment-only
# patch, $(5) bench run
define mutation_check_bad
	@if $(MAKE) --no-print-directory $(2) $(3)=$(4) MUTATION_DIR=$(MUTATION_DIR)/bad; then \
	  echo "$(2)-bad: a patch of a comment was caught"; exit 1; \
	fi; \
	if grep -q '^$(1): $(5) run on the patched copy: pass$$' $(MUTATION_DIR)/bad/$(1)/result.txt; then \
	  echo "$(2)-bad: failed as it must, the patched copy passed"; \
	else \
	  echo "$(2)-bad: failed, but not because the patched copy passed"; exit 1; \
	fi
endef

CONFIRM_RESTART_PATCH ?= tests/mutations/confirm_restart.patch

.PHONY: check-confirm-restart check-confirm-restart-bad
# a transmitter that keeps its confirmed-marker count across a mask change in training
check-confirm-restart: $(SIM_MODELS)
	$(call mutation_check,confirm_restart,$(CONFIRM_RESTART_PATCH),linkup)

check-confirm-restart-bad: $(SIM_MODELS)
	$(call mutation_check_bad,confirm_restart,check-confirm-restart,CONFIRM_RESTART_PATCH,tests/cases/confirm_restart_comment.patch,linkup)

FAR_TRAINING_HOLD_PATCH ?= tests/mutations/far_training_hold.patch

.PHONY: check-far-training-hold check-far-training-hold-bad
# a lane-set change that no longer waits while the far transmitter trains
check-far-training-hold: $(SIM_MODELS)
	$(call mutation_check,far_training_hold,$(FAR_TRAINING_HOLD_PATCH),linkup)

check-far-training-hold-bad: $(SIM_MODELS)
	$(call mutation_check_bad,far_training_hold,check-far-training-hold,FAR_TRAINING_HOLD_PATCH,tests/cases/far_training_hold_comment.patch,linkup)

JOIN_SEQUENCE_PATCH ?= tests/mutations/join_sequence.patch

.PHONY: check-join-sequence check-join-sequence-bad
# a join lookup that takes any marker in the ring, whatever its sequence number
check-join-sequence: $(SIM_MODELS)
	$(call mutation_check,join_sequence,$(JOIN_SEQUENCE_PATCH),resets)

check-join-sequence-bad: $(SIM_MODELS)
	$(call mutation_check_bad,join_sequence,check-join-sequence,JOIN_SEQUENCE_PATCH,tests/cases/join_sequence_comment.patch,resets)
