# Proofs that the mutants which survive the sign-off's mutant check leave
# the ports alone, each under the condition that its reasoning names. Each
# proof prints one result line: PROVED, FAILED (with a counterexample) or
# UNDECIDED. prove-survivors fails unless all of them are PROVED.

PYTHON ?= python3
PROOFS_DIR := $(BUILD)/proofs
PROOF_WALL ?= 2700
PROOF_CHANNEL_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lra_channel.json"))["files"]))')
PROOF_RECEIVE_RTL := rtl/lra_pkg.sv rtl/lra_deskew.sv rtl/lra_rx_collect.sv

.PHONY: prove-survivors prove-survivors-bad prove-drain-shift prove-offset-reset prove-divider-hold prove-word-idle

prove-survivors:
	@failed=; \
	for proof in prove-drain-shift prove-offset-reset prove-divider-hold prove-word-idle; do \
	  $(MAKE) --no-print-directory $$proof || failed="$$failed $$proof"; \
	done; \
	echo "prove-survivors: not proved:$${failed:- none}"; \
	test -z "$$failed"

# Mutated copies, made as the sign-off applies each mutant. A rule that
# changes no line stops the proof.
define proof_mutate
	@mkdir -p $(dir $(3))
	sed $(2) $(1) > $(3)
	@test "$$(diff $(1) $(3) | grep -c '^>')" -eq $(4) || { echo "$(3): the mutant did not apply"; exit 1; }
endef

$(PROOFS_DIR)/drain_shift/lra_rx_collect_mutant.sv: rtl/lra_rx_collect.sv tests/proofs.mk
	$(call proof_mutate,$<,-e 's/^module lra_rx_collect$$/module lra_rx_collect_mutant/' \
	  -e "s/if (lane_mask\[l\]\[k\] && offsets\[k\] == INDEX_WIDTH'(o)) begin/if ((l == 7 \&\& k == 2 \&\& o == 2) || (lane_mask[l][k] \&\& offsets[k] == INDEX_WIDTH'(o))) begin/",$@,2)

$(PROOFS_DIR)/offset_reset/lra_rx_collect_mutant.sv: rtl/lra_rx_collect.sv tests/proofs.mk
	$(call proof_mutate,$<,-e 's/^module lra_rx_collect$$/module lra_rx_collect_mutant/' \
	  -e "s/^        offsets\[l\] <= '0;/        if (l != 3) offsets[l] <= '0;/",$@,2)

$(PROOFS_DIR)/divider_hold/lra_clock_divider_mutant.sv: rtl/lra_clock_divider.sv tests/proofs.mk
	$(call proof_mutate,$<,-e 's/^module lra_clock_divider /module lra_clock_divider_mutant /' \
	  -e "s/^  assign last_phase = !hold && (count == LAST);/  assign last_phase = !1'b0 \&\& (count == LAST);/",$@,2)

# the sampling condition of word_idle only, which the lines up to it hold first
PROOF_COMMA := ,
$(PROOFS_DIR)/word_idle/lra_tx_gearbox_mutant.sv: rtl/lra_tx_gearbox.sv tests/proofs.mk
	$(call proof_mutate,$<,-e 's/^module lra_tx_gearbox$$/module lra_tx_gearbox_mutant/' \
	  -e "0$(PROOF_COMMA)/word_idle <= /s/^    if (phase) begin/    if (1'b1) begin/",$@,2)

$(PROOFS_DIR)/divider_hold/lra_channel_mutant.sv: rtl/lra_channel.sv tests/proofs.mk
	$(call proof_mutate,$<,-e 's/^module lra_channel$$/module lra_channel_mutant/' \
	  -e 's/^  lra_clock_divider /  lra_clock_divider_mutant /',$@,2)

# Partition mutant 13, one lane's copy of the drain shift. Both copies are
# matched signal by signal, the mutated lane_shift itself left out, and
# every match is proved by induction from any common state, assuming that
# every drain has at least two majority lanes.
PROOF_DRAIN_DEFINES ?= -D DRAIN_SHIFT
PROOF_DRAIN_NAME ?= prove-drain-shift
PROOF_DRAIN_MUTANT ?= $(PROOFS_DIR)/drain_shift/lra_rx_collect_mutant.sv
prove-drain-shift: $(PROOF_DRAIN_MUTANT)
	@log=$(dir $(PROOF_DRAIN_MUTANT))$(PROOF_DRAIN_NAME).log; start=$$(date +%s); \
	timeout $(PROOF_WALL) yosys -q -l $$log \
	  -p "read_slang $(PROOF_DRAIN_DEFINES) --top receive_core -G MUTANT=0 $(PROOF_RECEIVE_RTL) $< tests/proofs/receive_miter.sv" \
	  -p "rename receive_core original" \
	  -p "read_slang $(PROOF_DRAIN_DEFINES) --top receive_core -G MUTANT=1 $(PROOF_RECEIVE_RTL) $< tests/proofs/receive_miter.sv" \
	  -p "rename receive_core mutant" \
	  -p "script tests/proofs/drain_shift.ys" > /dev/null 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -oE '[0-9]+ are proven and [0-9]+ are unproven' $$log | tail -n 1 | sed 's/ are proven and / proven, /; s/ are unproven/ unproven/'); \
	if test $$status -eq 0 && grep -q 'are proven and 0 are unproven' $$log; then \
	  echo "$(PROOF_DRAIN_NAME): PROVED by induction, every matched signal (all registers and outputs) equal in every cycle ($$summary, $$seconds s)"; \
	elif test $$status -eq 124; then \
	  echo "$(PROOF_DRAIN_NAME): UNDECIDED, no answer within $(PROOF_WALL) s"; exit 1; \
	else \
	  echo "$(PROOF_DRAIN_NAME): NOT PROVED ($${summary:-no summary in $$log}, $$seconds s)"; \
	  grep -E '^ +Unproven' $$log | head -n 5; exit 1; \
	fi

# the same proof with its assumption taken out: must not be proved
prove-survivors-bad: $(PROOFS_DIR)/drain_shift/lra_rx_collect_mutant.sv
	@if $(MAKE) --no-print-directory prove-drain-shift PROOF_DRAIN_DEFINES= PROOF_DRAIN_NAME=prove-drain-shift-unassumed; then \
	  echo "prove-survivors-bad: the drain shift was proved with no assumption"; exit 1; \
	else \
	  echo "prove-survivors-bad: not proved without its assumption, as it must"; \
	fi

# A copy whose drain shift is always 0, which changes the offsets after a
# drain that removes every lane at offset 0: the proof must not hold. Forcing
# one lane's shift alone would not do, since the shifts of the majority lanes
# are ORed and agree unless that lane is the only one.
$(PROOFS_DIR)/drain_shift_visible/lra_rx_collect_mutant.sv: rtl/lra_rx_collect.sv tests/proofs.mk
	$(call proof_mutate,$<,-e 's/^module lra_rx_collect$$/module lra_rx_collect_mutant/' \
	  -e "s/if (lane_mask\[l\]\[k\] && offsets\[k\] == INDEX_WIDTH'(o)) begin/if (o == 0 || (lane_mask[l][k] \&\& offsets[k] == INDEX_WIDTH'(o))) begin/",$@,2)

.PHONY: prove-drain-shift-bad
prove-drain-shift-bad: $(PROOFS_DIR)/drain_shift_visible/lra_rx_collect_mutant.sv
	@result=$$($(MAKE) --no-print-directory prove-drain-shift PROOF_DRAIN_MUTANT=$< PROOF_DRAIN_NAME=prove-drain-shift-visible 2>&1); \
	echo "$$result" | grep '^prove-drain-shift-visible:'; \
	if echo "$$result" | grep -qE '^prove-drain-shift-visible: NOT PROVED \([0-9]+ proven, [1-9][0-9]* unproven'; then \
	  echo "prove-drain-shift-bad: not proved for a mutant that changes the drain shift, as it must"; \
	else \
	  echo "prove-drain-shift-bad: failed, the proof of that mutant was proved or did not run to an answer"; exit 1; \
	fi

# Top mutant 91, lane 3's deskew offset left out of the reset (the mutant is
# inside the partition, so the partition's receive core carries it). k-induction
# over the receive cores of both copies, which power up alike, with no
# assumption; the invariant asserted with the outputs lets lane 3's pointers
# differ only while the receive mask is empty and the receiver unaligned.
prove-offset-reset: $(PROOFS_DIR)/offset_reset/lra_rx_collect_mutant.sv
	@dir=$(PROOFS_DIR)/offset_reset; \
	{ printf '[options]\nmode prove\ndepth 1\n\n[engines]\nsmtbmc yices\n\n[script]\n'; \
	  printf 'read_slang -D OFFSET_RESET --top receive_miter %s\n' "$(notdir $(PROOF_RECEIVE_RTL)) lra_rx_collect_mutant.sv receive_miter.sv"; \
	  printf 'prep -top receive_miter\nmemory_map\nopt -fast\n\n[files]\n'; \
	  printf '%s\n' $(abspath $(PROOF_RECEIVE_RTL) tests/proofs/receive_miter.sv) $(abspath $<); } > $$dir/offset_reset.sby; \
	$(call proof_sby,$$dir,offset_reset,prove-offset-reset)

# Partition mutant 8, the divider's gate enable ignoring the hold. The gated
# registers become enabled lane_clk registers, and PDR works on both copies
# of the partition, which power up at zero, under the miter's assumptions on
# the hold, the core reset and scan_en.
prove-divider-hold: $(PROOFS_DIR)/divider_hold/lra_clock_divider_mutant.sv $(PROOFS_DIR)/divider_hold/lra_channel_mutant.sv
	@dir=$(PROOFS_DIR)/divider_hold; \
	yosys -q -l $$dir/read.log -p "read_verilog -sv tests/proofs/clock_gate_model.sv" \
	  -p "read_slang --top channel_miter $(PROOF_CHANNEL_RTL) $^ tests/proofs/channel_miter.sv" \
	  -p "prep -top channel_miter; memory_map; opt_clean; dffunmap; opt_clean; write_rtlil $$dir/channel.il" > /dev/null \
	  || { echo "prove-divider-hold: UNDECIDED, the miter did not elaborate"; exit 1; }; \
	$(PYTHON) tests/proofs/gate_to_enable.py $$dir/channel.il $$dir/channel_enabled.il || exit 1; \
	{ printf '[options]\nmode prove\n\n[engines]\nabc pdr\n\n[script]\nread_rtlil channel_enabled.il\n'; \
	  printf 'hierarchy -top channel_miter\nprep -top channel_miter\nsetundef -zero -init\n\n[files]\n'; \
	  printf '%s\n' $(abspath $(PROOFS_DIR))/divider_hold/channel_enabled.il; } > $$dir/divider_hold.sby; \
	$(call proof_sby,$$dir,divider_hold,prove-divider-hold)

# Partition mutant 94, one lane's word_idle sampled in every lane cycle.
# k-induction over both copies of the gearbox, which power up alike, assuming
# idle high halves while the divider is held; the invariant asserted with the
# output lets word_idle differ only where the next cycle does not read it or
# the held high half is idle.
prove-word-idle: $(PROOFS_DIR)/word_idle/lra_tx_gearbox_mutant.sv
	@dir=$(PROOFS_DIR)/word_idle; \
	{ printf '[options]\nmode prove\ndepth 2\n\n[engines]\nsmtbmc yices\n\n[script]\n'; \
	  printf 'read_slang --top word_idle_miter lra_pkg.sv lra_tx_gearbox.sv lra_tx_gearbox_mutant.sv word_idle_miter.sv\n'; \
	  printf 'prep -top word_idle_miter\n\n[files]\n'; \
	  printf '%s\n' $(abspath rtl/lra_pkg.sv rtl/lra_tx_gearbox.sv tests/proofs/word_idle_miter.sv) $(abspath $<); } > $$dir/word_idle.sby; \
	$(call proof_sby,$$dir,word_idle,prove-word-idle)

# one SymbiYosys run and its result line
define proof_sby
	start=$$(date +%s); \
	timeout $(PROOF_WALL) sby -f $(1)/$(2).sby > $(1)/$(2).out 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if test $$status -eq 0 && grep -q 'DONE (PASS' $(1)/$(2).out; then \
	  echo "$(3): PROVED ($$(grep -o 'engine_0 ([^)]*)' $(1)/$(2).out | head -n 1 | sed 's/^engine_0 (//; s/)$$//')$$(grep -o 'successful proof by [a-z-]*' $(1)/$(2).out | head -n 1 | sed 's/successful proof by /, /'), $$seconds s)"; \
	elif grep -q 'DONE (FAIL' $(1)/$(2).out; then \
	  echo "$(3): FAILED, counterexample in $(1)/$(2)/engine_0 ($$seconds s)"; \
	  grep -E 'Assert failed|failed assertion' $(1)/$(2).out | head -n 3; exit 1; \
	else \
	  done=$$(grep -o 'DONE ([A-Z]*' $(1)/$(2).out | head -n 1 | sed 's/DONE (//'); \
	  echo "$(3): UNDECIDED, no answer within $(PROOF_WALL) s ($${done:-stopped at the time limit})"; exit 1; \
	fi
endef
