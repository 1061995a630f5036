# Murphi models of the lane-set change protocol and the RX collect pipeline (outside CI), and the reference model's self-test
BUILD ?= build
THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_BUILD := $(BUILD)/model
MURPHI_DIR := model/murphi
MODEL_TIMEOUT ?= 300

# Each run is one model with some constants changed, because no single run fits in five minutes.
MODEL_RUNS := lane_change.changes lane_change.faults lane_change.enables lane_change.live_changes \
              lane_change.live_faults collect_pipeline.all
SETTINGS_lane_change.changes ?= FAULTS=0 RETRAINS=0 ENABLE_WRITES=0
SETTINGS_lane_change.faults ?= FAR_RETUNES=0 SKIPS=0 ENABLE_WRITES=0
SETTINGS_lane_change.enables ?= FAULTS=0 FAR_RETUNES=0 SKIPS=0
SETTINGS_lane_change.live_changes ?= TRACK_DATA=false FAULTS=0 RETRAINS=0
SETTINGS_lane_change.live_faults ?= TRACK_DATA=false FAR_RETUNES=0 ENABLE_WRITES=0
SETTINGS_collect_pipeline.all ?=

.PHONY: model model-tools model-settings-changed

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "make model: $(RUMUR) not found; install the rumur package"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "make model: $(MODEL_CC) not found"; exit 1; }

# a run is rebuilt when its constants change on the command line
$(MODEL_BUILD)/%.settings: model-settings-changed
	mkdir -p $(MODEL_BUILD)
	echo '$(SETTINGS_$*)' | cmp -s - $@ || echo '$(SETTINGS_$*)' > $@

# the verifier is generated from a copy with the run's constants, and every change is checked
$(MODEL_BUILD)/%.bin: $(MURPHI_DIR)/lane_change.m $(MURPHI_DIR)/collect_pipeline.m $(MODEL_BUILD)/%.settings | model-tools
	mkdir -p $(MODEL_BUILD)
	cp $(MURPHI_DIR)/$(basename $*).m $(MODEL_BUILD)/$*.m
	for setting in $(SETTINGS_$*); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i -E "s/^(  $$name: )[^;]+;/\1$$value;/" $(MODEL_BUILD)/$*.m; \
	  grep -q "^  $$name: $$value;" $(MODEL_BUILD)/$*.m || { echo "make model: no constant $$name in $(basename $*).m"; exit 1; }; \
	done
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	$(MODEL_CC) -O2 -mcx16 -o $@ $(MODEL_BUILD)/$*.c -lpthread

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.bin)
	@status=0; \
	for run in $(MODEL_RUNS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run.bin > $(MODEL_BUILD)/$$run.log 2>&1; result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o "[0-9]* states, [0-9]* rules fired" $(MODEL_BUILD)/$$run.log | tail -1); \
	  if [ $$result -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$$run.log; then \
	    echo "PASS $$run: $$states, $$seconds s"; \
	  elif [ $$result -eq 124 ]; then \
	    echo "FAIL $$run: no result within $(MODEL_TIMEOUT) s"; status=1; \
	  else \
	    reason=$$(grep -m1 'violated' $(MODEL_BUILD)/$$run.log); \
	    [ -n "$$reason" ] || reason=$$(grep -A2 'error trace' $(MODEL_BUILD)/$$run.log | grep -v '^\s*$$' | sed -n 2p); \
	    echo "FAIL $$run:$$reason (see $(MODEL_BUILD)/$$run.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Copies with protocol rules switched off, each of which must end in a violation. The old-lane
# markers and the watch outside the mask stand in for each other, so they are switched off together.
MODEL_BAD_RUNS := lane_change.no_hold lane_change.no_confirm lane_change.no_offer lane_change.no_drain_up \
                  lane_change.no_exit lane_change.no_both_masks lane_change.no_keep lane_change.no_old_lanes
SETTINGS_lane_change.no_hold ?= HOLD_RETUNED_LANE=false TRACK_DATA=false FAULTS=0 RETRAINS=0 FAR_RETUNES=0 ENABLE_WRITES=0
SETTINGS_lane_change.no_confirm ?= CONFIRM_SAME_MASK=false FAULTS=0 FAR_RETUNES=0 SKIPS=0 RETUNES=0 RETRAINS=0 ABANDONS=0
SETTINGS_lane_change.no_offer ?= OFFER_IN_TRAINING=false TRACK_DATA=false FAULTS=0 FAR_RETUNES=0 ENABLE_WRITES=0 ABANDONS=0
SETTINGS_lane_change.no_drain_up ?= DRAIN_WHILE_UP=false TRACK_DATA=false FAR_RETUNES=0 ENABLE_WRITES=0 RETRAINS=0 ABANDONS=0
SETTINGS_lane_change.no_exit ?= EXIT_AT_INTERVAL=false FAULTS=0 FAR_RETUNES=0 SKIPS=0 RETUNES=0 RETRAINS=0 ABANDONS=0
SETTINGS_lane_change.no_both_masks ?= RETUNE_FROM_BOTH_MASKS=false TRACK_DATA=false FAULTS=0 RETRAINS=0 ENABLE_WRITES=0
SETTINGS_lane_change.no_keep ?= KEEP_MASK_IF_EMPTY=false TRACK_DATA=false FAULTS=0 RETRAINS=0 FAR_RETUNES=0 ABANDONS=0
SETTINGS_lane_change.no_old_lanes ?= MARK_OLD_LANES=false WATCH_OUTSIDE_LANES=false TRACK_DATA=false FAULTS=0 FAR_RETUNES=0 ABANDONS=0

# the property that each case must break
EXPECT_lane_change.no_hold := a wavelength under retune carries no traffic
EXPECT_lane_change.no_confirm := flit lost
EXPECT_lane_change.no_offer := a wavelength under retune carries no traffic
EXPECT_lane_change.no_drain_up := a wavelength under retune carries no traffic
EXPECT_lane_change.no_exit := flit lost
EXPECT_lane_change.no_both_masks := every retune ends
EXPECT_lane_change.no_keep := the link comes up
EXPECT_lane_change.no_old_lanes := every retune ends
MODEL_EMPTY :=
MODEL_SPACE := $(MODEL_EMPTY) $(MODEL_EMPTY)
MODEL_BAD_CASES := $(foreach run,$(MODEL_BAD_RUNS),$(run):$(subst $(MODEL_SPACE),+,$(EXPECT_$(run))))

.PHONY: model-bad

# each case is built on its own, so that one that does not build is named and the rest still run
model-bad: | model-tools
	@mkdir -p $(MODEL_BUILD); status=0; \
	for case in $(MODEL_BAD_CASES); do \
	  run=$${case%%:*}; expect=$$(echo "$${case#*:}" | tr + ' '); \
	  if ! $(MAKE) --no-print-directory $(MODEL_BUILD)/$$run.bin > $(MODEL_BUILD)/$$run.build.log 2>&1; then \
	    echo "FAIL $$run: did not build (see $(MODEL_BUILD)/$$run.build.log)"; status=1; continue; \
	  fi; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run.bin > $(MODEL_BUILD)/$$run.log 2>&1; result=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o "[0-9]* states, [0-9]* rules fired" $(MODEL_BUILD)/$$run.log | tail -1); \
	  switches=$$(grep -oE '^  [A-Z_]+: false;' $(MODEL_BUILD)/$$run.m | grep -v TRACK_DATA | tr -d ' :;' | sed 's/false$$//' | paste -sd+); \
	  if [ $$result -eq 124 ]; then \
	    echo "FAIL $$run ($$switches off): no result within $(MODEL_TIMEOUT) s"; status=1; \
	  elif grep -q "No error found" $(MODEL_BUILD)/$$run.log; then \
	    echo "FAIL $$run ($$switches off): no violation, $$states, $$seconds s"; status=1; \
	  elif grep -q -E 'violated|error trace' $(MODEL_BUILD)/$$run.log; then \
	    reason=$$(grep -m1 'violated' $(MODEL_BUILD)/$$run.log); \
	    [ -n "$$reason" ] || reason=$$(grep -A2 'error trace' $(MODEL_BUILD)/$$run.log | grep -v '^\s*$$' | sed -n 2p); \
	    reason=$$(echo "$$reason" | sed -E 's/^\s+//; s/:$$//'); \
	    if echo "$$reason" | grep -qF "$$expect"; then \
	      echo "PASS $$run ($$switches off): $$reason, $$states, $$seconds s"; \
	    else \
	      echo "FAIL $$run ($$switches off): $$reason, expected \"$$expect\" (see $(MODEL_BUILD)/$$run.log)"; status=1; \
	    fi; \
	  else \
	    echo "FAIL $$run ($$switches off): exit $$result with neither a violation nor a pass (see $(MODEL_BUILD)/$$run.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Self-test of the Python reference model, and the same test on a copy whose
# training markers take the lane request for their mask and lanes, which must fail
.PHONY: model-test model-test-bad
PYTHON ?= python3
MODEL_TEST_BAD := $(BUILD)/model-test-bad

model-test:
	$(PYTHON) model/test_lra_model.py

model-test-bad:
	rm -rf $(MODEL_TEST_BAD) && mkdir -p $(MODEL_TEST_BAD)
	cp model/lra_model.py model/lra_words.py model/test_lra_model.py $(MODEL_TEST_BAD)/
	sed -i -e 's/^\(                    self.mask = \)self.target$$/\1request/' \
	  -e 's/^\(                    for lane in lanes_of(previous | \)self.target\():\)$$/\1request\2/' \
	  -e 's/training_marker(self.target, rx_aligned, request)/training_marker(request, rx_aligned, request)/' \
	  $(MODEL_TEST_BAD)/lra_model.py
	@test $$(diff model/lra_model.py $(MODEL_TEST_BAD)/lra_model.py | grep -c '^>') -eq 3 \
	  || { echo "model-test-bad: the patch did not apply"; exit 1; }
	@if $(PYTHON) $(MODEL_TEST_BAD)/test_lra_model.py > $(MODEL_TEST_BAD)/test.log 2>&1; then \
	  echo "model-test-bad: the self-test passed a model whose training markers ignore the target"; exit 1; \
	else grep '^FAIL' $(MODEL_TEST_BAD)/test.log; echo "model-test-bad: failed as it must"; fi
