# Tools behind the target checks of tests/targets.mk: the timer of the flat
# block and of the timing models, the simulator of the scan shift and its cell
# models

# laypnr times the flat block (1.2 million instances with the fill) in about
# half a minute a session, where sta takes several.
FLAT_TIMER = laypnr -no_init -no_splash -threads $(THREADS) -exit

# The same timer reads each level alone, with the partition as its model, to
# compare the Liberty models with the layouts.
MODEL_TIMER = laypnr -no_init -no_splash -threads $(THREADS) -exit

# {files} is the file list that scripts/scan_shift.py writes for each level.
SCAN_SHIFT_SIMULATOR = poppy sim -f {files} --top scan_shift_tb --threads $(THREADS)

# Kit models of both flavors at TT; the clock gate has none in the library,
# so the scan shift takes the latch model of tools/sim.mk.
SCAN_SHIFT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_SHIFT_LIBS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(SCAN_SHIFT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
SCAN_SHIFT_CELLS := $(BUILD)/checks/scan_shift/cells.v
SCAN_SHIFT_MODELS := $(SCAN_SHIFT_CELLS) $(SIM_BUILD)/icg.v

$(SCAN_SHIFT_CELLS): tools/targets.mk
	@test $(words $(SCAN_SHIFT_LIBS)) -eq 10 || { echo "scan shift: $(words $(SCAN_SHIFT_LIBS)) of 10 libraries found"; exit 1; }
	@mkdir -p $(dir $@)
	gatesyn models $(addprefix --lib ,$(SCAN_SHIFT_LIBS)) -o $@ > $@.log 2>&1 || { cat $@.log; exit 1; }
