# Layout of both levels from the placed database to GDS and the partition's views
KLAYOUT ?= klayout
# The partition's detailed route takes 8 threads, every other step the default.
ROUTE_THREADS_lra_channel := 8
# Stage rules after placement; $(2) is what the GDS merges beside the kit's cells.
define layout_rules
$(BUILD)/$(1)/cts/cts.odb: $(BUILD)/$(1)/place/place.odb flow/cts.tcl flow/$(3) flow/settings/$(1)_route.tcl \
    flow/report.tcl $(call constraints,$(1))
	$$(call run_stage,$(1),cts,cts.tcl)

$(BUILD)/$(1)/grt/grt.odb: $(BUILD)/$(1)/cts/cts.odb flow/global_route.tcl flow/settings/$(1)_route.tcl
	$$(call run_stage,$(1),grt,global_route.tcl)

$(BUILD)/$(1)/route/route.odb: $(BUILD)/$(1)/grt/grt.odb flow/detail_route.tcl
	$$(let THREADS,$(or $(ROUTE_THREADS_$(1)),$(THREADS)),$$(call run_stage,$(1),route,detail_route.tcl))

$(BUILD)/$(1)/final/final.def: $(BUILD)/$(1)/route/route.odb flow/finish.tcl
	$$(call run_stage,$(1),final,finish.tcl)

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/final.def flow/gds.py $(2)
	$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd design=$(1) \
	  -rd def_file=$(BUILD)/$(1)/final/final.def -rd blocks="$(2)" -rd out=$$@ \
	  -rd lefs="$(4)" > $(BUILD)/$(1)/final/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/final/gds.log; exit 1; }

$(BUILD)/$(1)/final/route.png: $(BUILD)/$(1)/final/final.def flow/picture.tcl
	LEVEL=$(1) STAGE=final IMAGE=$$@ $(PICTURE_RUN) $(FLOW_DIR)/picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1

.PHONY: cts-$(1) grt-$(1) route-$(1) finish-$(1) gds-$(1)
cts-$(1): $(BUILD)/$(1)/cts/cts.odb
grt-$(1): $(BUILD)/$(1)/grt/grt.odb
route-$(1): $(BUILD)/$(1)/route/route.odb
finish-$(1): $(BUILD)/$(1)/final/final.def
gds-$(1): $(BUILD)/$(1)/final/final.gds $(BUILD)/$(1)/final/route.png
endef

$(eval $(call layout_rules,lra_channel,,cts_channel.tcl,))


$(eval $(call layout_rules,coronado_lra,$(BUILD)/lra_channel/views/lra_channel.gds,cts_top.tcl,\
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(BUILD)/lra_channel/views/lra_channel.lef))

# Views of a finished level: the abstract, netlist and parasitics in one
# session, the timing model of each corner in a session of its own, and the
# GDS. The top takes the partition's; the top's own are its hand-off.
define view_rules
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final/final.def flow/views.tcl
	$$(call run_stage,$(1),views,views.tcl)

$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/final/final.def flow/views.tcl
	@mkdir -p $(BUILD)/$(1)/views
	LEVEL=$(1) SDC=$(call constraints,$(1)) VIEW_CORNER=$$* \
	  $(PNR_RUN) $(FLOW_DIR)/views.tcl > $(BUILD)/$(1)/views/timing_$$*.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/views/timing_$$*.log; exit 1; }

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final/final.gds
	cp $$< $$@

.PHONY: views-$(1)
views-$(1): $(foreach view,.lef _ss.lib _tt.lib _ff.lib .gds,$(BUILD)/$(1)/views/$(1)$(view))
endef

$(foreach level,lra_channel coronado_lra,$(eval $(call view_rules,$(level))))

# Both levels in order: the partition's views before the top's floorplan.
.PHONY: layout
layout: views-lra_channel views-coronado_lra $(BUILD)/lra_channel/final/route.png $(BUILD)/coronado_lra/final/route.png

# The pictures are drawn into the build and copied into runs/ only on request,
# so that a build leaves the checkout as committed.
.PHONY: pictures
pictures: $(BUILD)/lra_channel/final/route.png $(BUILD)/coronado_lra/final/route.png
	cp $(BUILD)/lra_channel/final/route.png runs/lra_channel_route.png
	cp $(BUILD)/coronado_lra/final/route.png runs/coronado_lra_route.png
