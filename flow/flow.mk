# Illkirch-MTT physical design flow, from RTL to GDS

MTT_BUILD ?= build/mtt
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
# Thread counts are pinned, so that a run repeats exactly. The detailed router, which is most of
# the run's time, takes 14 of the machine's 15 cores; the other stages take 8, leaving room
# beside them.
FLOW_THREADS := 8
ROUTE_THREADS := 14
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
OPENROAD_RUN = MTT_THREADS=$(FLOW_THREADS) $(OPENROAD) -exit -no_init -threads $(FLOW_THREADS)
OPENROAD_ROUTE = MTT_THREADS=$(ROUTE_THREADS) $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS)

STAMPS := $(MTT_BUILD)/stamps
LIBS := $(MTT_BUILD)/lib
LOGS := $(MTT_BUILD)/logs
REPORTS := $(MTT_BUILD)/reports

export MTT_BUILD
export MTT_LIBS := $(LIBS)
export MTT_REPORTS := $(REPORTS)
export MTT_PLATFORM := $(PLATFORM_DIR)
export MTT_ROUTE_ITERATIONS
export MTT_ECO

.PHONY: synth floorplan place cts route eco repair touchup final views ci-flow check-floorplan FORCE

synth: $(MTT_BUILD)/1_synth.v
floorplan: $(MTT_BUILD)/2_floorplan.odb
place: $(MTT_BUILD)/3_place.odb $(MTT_BUILD)/3_place.png
cts: $(MTT_BUILD)/4_cts.odb
route: $(MTT_BUILD)/5_route.odb
eco: $(MTT_BUILD)/5_2_eco.odb
repair: $(MTT_BUILD)/5_3_repair.odb
touchup: $(MTT_BUILD)/5_4_touchup.swaps
final: $(MTT_BUILD)/6_final.gds
views: $(MTT_BUILD)/views/MANIFEST

# Content stamps: a stage runs again when a hash of its inputs changes, never for a newer date.
# The inputs are prerequisites too, so that an earlier stage is brought up to date first.
# $(call stamp,NAME,FILES,SETTINGS)
define stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LIB_SOURCES := $(wildcard $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(corner)_nldm_2[12]*.lib*))) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_32x46,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
LIB_FILES := $(patsubst %.gz,%,$(addprefix $(LIBS)/,$(notdir $(LIB_SOURCES))))

FLOW_TCL := flow/setup.tcl
SDC := constraints/mtt_func.sdc constraints/mtt_shift.sdc

$(eval $(call stamp,synth,flow/synth.tcl $(RTL_FILES),$(RTL_FILES)))
$(eval $(call stamp,floorplan,$(MTT_BUILD)/1_synth.v $(FLOW_TCL) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(SDC)))
$(eval $(call stamp,global,$(MTT_BUILD)/2_floorplan.odb $(FLOW_TCL) flow/global_place.tcl flow/scan.tcl $(SDC)))
$(eval $(call stamp,place,$(MTT_BUILD)/3_1_global.odb $(FLOW_TCL) flow/place.tcl $(SDC)))
$(eval $(call stamp,cts,$(MTT_BUILD)/3_place.odb $(FLOW_TCL) flow/cts.tcl flow/clock_gates.tcl flow/scan.tcl $(SDC)))
$(eval $(call stamp,global_route,$(MTT_BUILD)/4_cts.odb $(FLOW_TCL) flow/global_route.tcl $(SDC)))
$(eval $(call stamp,route,$(MTT_BUILD)/5_1_global_route.odb $(FLOW_TCL) flow/detail_route.tcl $(SDC),$(MTT_ROUTE_ITERATIONS)))
$(eval $(call stamp,extract,$(MTT_BUILD)/5_route.odb $(FLOW_TCL) flow/extract.tcl $(SDC)))
$(eval $(call stamp,eco,$(MTT_BUILD)/5_route.odb $(MTT_BUILD)/5_route.spef $(FLOW_TCL) flow/eco.tcl flow/eco_route.tcl flow/route_procs.tcl $(SDC) $(MTT_ECO),$(MTT_ECO) $(MTT_ROUTE_ITERATIONS)))
$(eval $(call stamp,repair,$(MTT_BUILD)/5_2_eco.odb $(FLOW_TCL) flow/route_repair.tcl flow/route_procs.tcl $(SDC),$(MTT_ROUTE_ITERATIONS)))
$(eval $(call stamp,touchup,$(MTT_BUILD)/5_3_repair.odb $(FLOW_TCL) flow/touchup.tcl $(SDC)))
$(eval $(call stamp,final,$(MTT_BUILD)/5_3_repair.odb $(MTT_BUILD)/5_4_touchup.swaps $(FLOW_TCL) flow/final.tcl flow/gds.py $(SDC)))

# run-time copy of the kit's Liberty, unpacked for ABC
$(LIBS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@
$(LIBS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(MTT_BUILD)/1_synth.v: $(STAMPS)/synth.sum | $(LIB_FILES)
	@mkdir -p $(LOGS) $(REPORTS)
	MTT_RTL="$(RTL_FILES)" MTT_OUT=$@ $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 \
	  || { tail -20 $(LOGS)/1_synth.log; exit 1; }

$(MTT_BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum | $(LIB_FILES)
	$(OPENROAD_RUN) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

$(MTT_BUILD)/3_1_global.odb: $(STAMPS)/global.sum | $(LIB_FILES)
	$(OPENROAD_RUN) flow/global_place.tcl > $(LOGS)/3_1_global.log 2>&1 || { tail -20 $(LOGS)/3_1_global.log; exit 1; }

$(MTT_BUILD)/3_place.odb: $(STAMPS)/place.sum | $(LIB_FILES)
	$(OPENROAD_RUN) flow/place.tcl > $(LOGS)/3_place.log 2>&1 || { tail -20 $(LOGS)/3_place.log; exit 1; }

# picture of the placement; the GUI needs no display under the offscreen platform
$(MTT_BUILD)/3_place.png: $(MTT_BUILD)/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen MTT_IMAGE_ODB=$< MTT_IMAGE_PNG=$@ $(OPENROAD) -gui -no_init -threads $(FLOW_THREADS) \
	  flow/image.tcl > $(LOGS)/3_place_image.log 2>&1 && test -s $@ || { tail -5 $(LOGS)/3_place_image.log; exit 1; }

$(MTT_BUILD)/4_cts.odb: $(STAMPS)/cts.sum | $(LIB_FILES)
	$(OPENROAD_RUN) flow/cts.tcl > $(LOGS)/4_cts.log 2>&1 || { tail -20 $(LOGS)/4_cts.log; exit 1; }

$(MTT_BUILD)/5_1_global_route.odb: $(STAMPS)/global_route.sum | $(LIB_FILES)
	$(OPENROAD_RUN) flow/global_route.tcl > $(LOGS)/5_1_global_route.log 2>&1 || { tail -20 $(LOGS)/5_1_global_route.log; exit 1; }

$(MTT_BUILD)/5_route.odb: $(STAMPS)/route.sum | $(LIB_FILES)
	$(OPENROAD_ROUTE) flow/detail_route.tcl > $(LOGS)/5_route.log 2>&1 || { tail -20 $(LOGS)/5_route.log; exit 1; }

# repair on the extracted routed database; the extraction runs in a session of its own
$(MTT_BUILD)/5_route.spef: $(STAMPS)/extract.sum | $(LIB_FILES)
	$(OPENROAD_RUN) flow/extract.tcl > $(LOGS)/5_route_extract.log 2>&1 || { tail -20 $(LOGS)/5_route_extract.log; exit 1; }

# The ECO's repair, then its route and fill in up to three tries: a try that stops on a pin
# without an access point ends with code 3, and the next one routes those pins' nets afresh
# (flow/eco_route.tcl).
$(MTT_BUILD)/5_2_eco.odb: $(STAMPS)/eco.sum | $(LIB_FILES)
	rm -f $(MTT_BUILD)/5_2_eco.stops $(LOGS)/5_2_eco_route_*.log
	$(OPENROAD_ROUTE) flow/eco.tcl > $(LOGS)/5_2_eco.log 2>&1 || { tail -20 $(LOGS)/5_2_eco.log; exit 1; }
	for try in 1 2 3; do \
	  $(OPENROAD_ROUTE) flow/eco_route.tcl > $(LOGS)/5_2_eco_route_$$try.log 2>&1; status=$$?; \
	  test $$status -eq 3 || break; \
	done; \
	test $$status -eq 0 || { tail -20 $(LOGS)/5_2_eco_route_$$try.log; exit 1; }

# the router's last markers, routed again
$(MTT_BUILD)/5_3_repair.odb: $(STAMPS)/repair.sum | $(LIB_FILES)
	$(OPENROAD_ROUTE) flow/route_repair.tcl > $(LOGS)/5_3_repair.log 2>&1 || { tail -20 $(LOGS)/5_3_repair.log; exit 1; }

# the last timing misses, mended by threshold-voltage swaps on extracted parasitics
$(MTT_BUILD)/5_4_touchup.swaps: $(STAMPS)/touchup.sum | $(LIB_FILES)
	$(OPENROAD_RUN) flow/touchup.tcl > $(LOGS)/5_4_touchup.log 2>&1 || { tail -20 $(LOGS)/5_4_touchup.log; exit 1; }
$(MTT_BUILD)/6_final.odb: $(STAMPS)/final.sum | $(LIB_FILES)
	$(OPENROAD_RUN) flow/final.tcl > $(LOGS)/6_final.log 2>&1 || { tail -20 $(LOGS)/6_final.log; exit 1; }

$(MTT_BUILD)/6_final.gds: $(MTT_BUILD)/6_final.odb
	$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(PLATFORM_DIR) -rd build=$(MTT_BUILD) > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -20 $(LOGS)/6_gds.log; exit 1; }

# hand-off views, a session for each corner's model and each mode's constraints, then the list
# The four sessions are independent and can run side by side under make -j (about 4 GB each).
VIEWS := $(MTT_BUILD)/views
VIEW_INPUTS := $(MTT_BUILD)/6_final.gds $(FLOW_TCL) flow/views.tcl $(SDC)
view_session = MTT_VIEW_SESSION=$(1) $(OPENROAD_RUN) flow/views.tcl > $(LOGS)/6_views_$(1).log 2>&1 \
  || { tail -20 $(LOGS)/6_views_$(1).log; exit 1; }
$(VIEWS)/mtt_ss.lib: $(VIEW_INPUTS) | $(LIB_FILES)
	$(call view_session,ss)
$(VIEWS)/mtt_ff.lib: $(VIEW_INPUTS) | $(LIB_FILES)
	$(call view_session,ff)
$(VIEWS)/mtt_func.sdc: $(VIEW_INPUTS) | $(LIB_FILES)
	$(call view_session,func)
$(VIEWS)/mtt_shift.sdc: $(VIEW_INPUTS) | $(LIB_FILES)
	$(call view_session,shift)
$(VIEWS)/MANIFEST: $(VIEWS)/mtt_ss.lib $(VIEWS)/mtt_ff.lib $(VIEWS)/mtt_func.sdc $(VIEWS)/mtt_shift.sdc
	$(call view_session,manifest)

# CI: synthesis through global placement, which stops on unconstrained endpoints, unmatched
# constraints, illegal macros and unconnected supplies; then the floorplan and scan targets
ci-flow: check-floorplan

CHECK_ODB ?= $(MTT_BUILD)/3_1_global.odb
check-floorplan: $(CHECK_ODB)
	MTT_CHECK_ODB=$< $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(FAIL|PASS|CHECK)" $(LOGS)/check_floorplan.log; exit $$status
