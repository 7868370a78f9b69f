include tools/tools.mk

# the platforms of the installed flow, where the environment names none
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# libraries
VTS = LVT RVT SLVT
std_libs = $(foreach vt,$(VTS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
STD_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# cells kept out
# the smallest sizes stay out as the platform has them, and so do flops without a scan twin and latches.
# synthesis also leaves out the scan flops, which the scan swap puts in
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDF*
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*

# stage hash
# a stage's .sum holds the hash of its inputs and settings and is rewritten only when they change, so a
# stage is redone when the content of its inputs changes and never for their dates alone
# a stage whose recipe fails loses its target, so that the next make runs it again
.DELETE_ON_ERROR:

define stage_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

uc = $(if $(filter slow,$(1)),SLOW,$(if $(filter fast,$(1)),FAST,TYPICAL))

define run_logged
	@mkdir -p $(dir $(1))
	@echo "$(2): $(notdir $(1))"
	@$(3) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
endef

.DEFAULT_GOAL := gds

FORCE:

.PHONY: FORCE pipe-synth pipe-floorplan pipe-grid pipe-scan pipe-place pipe-cts pipe-global-route pipe-route pipe-gds pipe-abstract pipe-clock-report pipe-route-picture \
	pipe-timing pipe-congestion pipe-picture pipe-early pipe-header-window \
	top-synth top-floorplan top-grid top-scan top-place top-cts top-global-route top-route top-eco top-gds top-clock-report \
	top-route-picture top-bump-sources gds top-timing top-congestion top-picture top-early \
	check-floorplan check-floorplan-on check-slvt check-bad-floorplan check-bad-slvt clean-flow

# partition
PIPE = build/sav_pipe
PIPE_RTL = rtl/sav_pkg.sv rtl/sav_clock_gate.sv rtl/sav_sram_256x128.sv rtl/sav_sram_256x32.sv \
	rtl/sav_pipe.sv rtl/sav_pipe_update.sv rtl/sav_lane.sv rtl/sav_level.sv rtl/sav_route_pick.sv \
	rtl/sav_bucket_pick.sv rtl/sav_state.sv rtl/sav_roa_entry.sv rtl/sav_action.sv
PIPE_MACROS = fakeram_256x128 fakeram7_256x32
PIPE_LIBS_SS = $(call std_libs,SS) $(PIPE_MACROS:%=$(LIB_DIR)/%.lib)
PIPE_LEFS = $(STD_LEFS) $(PIPE_MACROS:%=$(LEF_DIR)/%.lef)
PIPE_ENV = DESIGN=sav_pipe RESULT_DIR=$(PIPE) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SETTINGS=flow/sav_pipe.settings.tcl SDC_FILE=constraints/sav_pipe.func.sdc \
	LIB_FILES="$(PIPE_LIBS_SS)" LEF_FILES="$(PIPE_LEFS)"
PIPE_SYNTH_VARS = RTL_FILES="$(PIPE_RTL)" BLACKBOXES="" RESET_INPUTS=rst_n DONT_USE="$(DONT_USE)"
PIPE_LAYOUT_VARS = DONT_USE="$(LAYOUT_DONT_USE)" $(PNR_HOOKS)
PIPE_LIBS_SLOW = $(PIPE_LIBS_SS)
PIPE_LIBS_FAST = $(call std_libs,FF) $(PIPE_MACROS:%=$(LIB_DIR)/%.lib)
PIPE_CORNER_LIBS = SLOW_LIB_FILES="$(PIPE_LIBS_SLOW)" FAST_LIB_FILES="$(PIPE_LIBS_FAST)"

pipe-synth: $(PIPE)/synth/sav_pipe.v
pipe-floorplan: $(PIPE)/2_floorplan.odb
pipe-grid: $(PIPE)/3_grid.odb
pipe-scan: $(PIPE)/4_scan.odb
pipe-place: $(PIPE)/5_place.odb
pipe-cts: $(PIPE)/6_cts.odb
pipe-global-route: $(PIPE)/7_global_route.odb
pipe-route: $(PIPE)/final/sav_pipe.def

$(PIPE)/synth/sav_pipe.sum: FORCE
	$(call stage_sum,$(PIPE_RTL) tools/synth.tcl constraints/sav_pipe.func.sdc,$(PIPE_LIBS_SS) $(DONT_USE))
$(PIPE)/synth/sav_pipe.v: $(PIPE)/synth/sav_pipe.sum
	$(call run_logged,$(PIPE)/logs/1_synth.log,synthesis,env $(PIPE_ENV) $(PIPE_SYNTH_VARS) $(SYNTH))

$(PIPE)/2_floorplan.sum: FORCE | $(PIPE)/synth/sav_pipe.v
	$(call stage_sum,$(PIPE)/synth/sav_pipe.v flow/floorplan.tcl flow/pin_edge_keepout.tcl flow/sav_pipe.settings.tcl,$(PIPE_LEFS))
$(PIPE)/2_floorplan.odb: $(PIPE)/2_floorplan.sum
	$(call run_logged,$(PIPE)/logs/2_floorplan.log,floorplan,env $(PIPE_ENV) $(PIPE_LAYOUT_VARS) NETLIST=$(PIPE)/synth/sav_pipe.v $(PNR) flow/floorplan.tcl)

$(PIPE)/3_grid.sum: FORCE | $(PIPE)/2_floorplan.odb
	$(call stage_sum,$(PIPE)/2_floorplan.odb flow/grid.tcl flow/sav_pipe.settings.tcl,)
$(PIPE)/3_grid.odb: $(PIPE)/3_grid.sum
	$(call run_logged,$(PIPE)/logs/3_grid.log,power grid,env $(PIPE_ENV) $(PIPE_LAYOUT_VARS) INPUT_DB=$(PIPE)/2_floorplan.odb $(PNR) flow/grid.tcl)

$(PIPE)/4_scan.sum: FORCE | $(PIPE)/3_grid.odb
	$(call stage_sum,$(PIPE)/3_grid.odb flow/scan.tcl flow/sav_pipe.settings.tcl,)
$(PIPE)/4_scan.odb: $(PIPE)/4_scan.sum
	$(call run_logged,$(PIPE)/logs/4_scan.log,scan swap,env $(PIPE_ENV) $(PIPE_LAYOUT_VARS) INPUT_DB=$(PIPE)/3_grid.odb $(PNR) flow/scan.tcl)

$(PIPE)/5_place.sum: FORCE | $(PIPE)/4_scan.odb
	$(call stage_sum,$(PIPE)/4_scan.odb flow/place.tcl flow/stitch.tcl flow/sav_pipe.settings.tcl \
		constraints/sav_pipe.func.sdc constraints/scan_free.sdc tools/hooks/estimates.tcl tools/hooks/place.tcl,$(PIPE_LIBS_SS) $(LAYOUT_DONT_USE))
$(PIPE)/5_place.odb: $(PIPE)/5_place.sum
	$(call run_logged,$(PIPE)/logs/5_place.log,placement,env $(PIPE_ENV) $(PIPE_LAYOUT_VARS) INPUT_DB=$(PIPE)/4_scan.odb $(PNR) flow/place.tcl)

$(PIPE)/6_cts.sum: FORCE | $(PIPE)/5_place.odb
	$(call stage_sum,$(PIPE)/5_place.odb flow/cts.tcl flow/sav_pipe.settings.tcl constraints/sav_pipe.func.sdc \
		constraints/scan_free.sdc tools/hooks/estimates.tcl,$(PIPE_LIBS_SLOW) $(PIPE_LIBS_FAST) $(LAYOUT_DONT_USE))
$(PIPE)/6_cts.odb: $(PIPE)/6_cts.sum
	$(call run_logged,$(PIPE)/logs/6_cts.log,clock tree,env $(PIPE_ENV) $(PIPE_LAYOUT_VARS) $(PIPE_CORNER_LIBS) INPUT_DB=$(PIPE)/5_place.odb $(PNR) flow/cts.tcl)

$(PIPE)/7_global_route.sum: FORCE | $(PIPE)/6_cts.odb
	$(call stage_sum,$(PIPE)/6_cts.odb flow/global_route.tcl flow/sav_pipe.settings.tcl constraints/sav_pipe.func.sdc \
		constraints/scan_free.sdc tools/hooks/estimates.tcl,$(PIPE_LIBS_SLOW) $(PIPE_LIBS_FAST) $(LAYOUT_DONT_USE))
$(PIPE)/7_global_route.odb: $(PIPE)/7_global_route.sum
	$(call run_logged,$(PIPE)/logs/7_global_route.log,global route,env $(PIPE_ENV) $(PIPE_LAYOUT_VARS) $(PIPE_CORNER_LIBS) INPUT_DB=$(PIPE)/6_cts.odb $(PNR) flow/global_route.tcl)

$(PIPE)/8_route.sum: FORCE | $(PIPE)/7_global_route.odb
	$(call stage_sum,$(PIPE)/7_global_route.odb flow/detail_route.tcl flow/extract.tcl flow/routed_timing.tcl flow/sav_pipe.settings.tcl constraints/sav_pipe.func.sdc \
		constraints/scan_free.sdc tools/hooks/estimates.tcl,$(PIPE_LIBS_SLOW) $(PIPE_LIBS_FAST) $(LAYOUT_DONT_USE))
$(PIPE)/8_route.odb: $(PIPE)/8_route.sum
	$(call run_logged,$(PIPE)/logs/8_route.log,detailed route,env $(PIPE_ENV) $(PIPE_LAYOUT_VARS) $(PIPE_CORNER_LIBS) INPUT_DB=$(PIPE)/7_global_route.odb $(PNR) flow/detail_route.tcl)
	$(call run_logged,$(PIPE)/logs/8_extract.log,parasitics,env $(PIPE_ENV) $(PNR_HOOKS) $(PIPE_CORNER_LIBS) DEF_FILE=$(PIPE)/final/sav_pipe.def \
		SPEF_STEM=$(PIPE)/8_route $(EXTRACT) flow/extract.tcl)
	$(call run_logged,$(PIPE)/logs/8_timing_slow.log,routed setup at SS,env $(PIPE_ENV) $(PIPE_CORNER_LIBS) CORNER=slow \
		DEF_FILE=$(PIPE)/final/sav_pipe.def SPEF_STEM=$(PIPE)/8_route REPORT_STEM=$(PIPE)/reports/8_route $(EXTRACT) flow/routed_timing.tcl)
	$(call run_logged,$(PIPE)/logs/8_timing_fast.log,routed hold at FF,env $(PIPE_ENV) $(PIPE_CORNER_LIBS) CORNER=fast \
		DEF_FILE=$(PIPE)/final/sav_pipe.def SPEF_STEM=$(PIPE)/8_route REPORT_STEM=$(PIPE)/reports/8_route $(EXTRACT) flow/routed_timing.tcl)

# partition timing eco
# the last misses are mended on the routed database, which the route stage leaves as it is
$(PIPE)/9_eco.sum: FORCE | $(PIPE)/8_route.odb
	$(call stage_sum,$(PIPE)/8_route.odb flow/pipe_eco.tcl flow/extract.tcl flow/routed_timing.tcl flow/sav_pipe.settings.tcl constraints/sav_pipe.func.sdc \
		constraints/scan_free.sdc tools/hooks/estimates.tcl,$(PIPE_LIBS_SLOW) $(PIPE_LIBS_FAST) $(LAYOUT_DONT_USE))
$(PIPE)/final/sav_pipe.def: $(PIPE)/9_eco.sum
	$(call run_logged,$(PIPE)/logs/9_eco.log,timing eco,env $(PIPE_ENV) $(PIPE_LAYOUT_VARS) $(PIPE_CORNER_LIBS) INPUT_DB=$(PIPE)/8_route.odb \
		ROUTE_SPEF_STEM=$(PIPE)/8_route $(PNR) flow/pipe_eco.tcl)
	$(call run_logged,$(PIPE)/logs/9_extract.log,parasitics,env $(PIPE_ENV) $(PNR_HOOKS) $(PIPE_CORNER_LIBS) DEF_FILE=$(PIPE)/final/sav_pipe.def \
		SPEF_STEM=$(PIPE)/final/sav_pipe $(EXTRACT) flow/extract.tcl)
	$(call run_logged,$(PIPE)/logs/9_timing_slow.log,final setup at SS,env $(PIPE_ENV) $(PIPE_CORNER_LIBS) CORNER=slow \
		DEF_FILE=$(PIPE)/final/sav_pipe.def SPEF_STEM=$(PIPE)/final/sav_pipe REPORT_STEM=$(PIPE)/reports/9_eco $(EXTRACT) flow/routed_timing.tcl)
	$(call run_logged,$(PIPE)/logs/9_timing_fast.log,final hold at FF,env $(PIPE_ENV) $(PIPE_CORNER_LIBS) CORNER=fast \
		DEF_FILE=$(PIPE)/final/sav_pipe.def SPEF_STEM=$(PIPE)/final/sav_pipe REPORT_STEM=$(PIPE)/reports/9_eco $(EXTRACT) flow/routed_timing.tcl)

# placed partition
# timing of the saved placement in a session of its own, on placement estimates and on trial routes
pipe-timing: $(PIPE)/5_place.odb
	$(call run_logged,$(PIPE)/logs/5_timing.log,placed timing,env $(PIPE_ENV) $(PNR_HOOKS) INPUT_DB=$(PIPE)/5_place.odb $(PNR) flow/timing.tcl)
	@grep -E '^(estimate:|worst slack|tns)' $(PIPE)/logs/5_timing.log

pipe-congestion: $(PIPE)/5_place.odb
	$(call run_logged,$(PIPE)/logs/5_congestion.log,trial global route,env $(PIPE_ENV) INPUT_DB=$(PIPE)/5_place.odb $(PNR) flow/congestion.tcl)
	@grep -A10 "Final congestion report" $(PIPE)/logs/5_congestion.log
	@grep -E "GRT-9011|GRT-9038" $(PIPE)/logs/5_congestion.log

pipe-picture: $(PIPE)/5_place.odb
	$(call run_logged,$(PIPE)/logs/5_picture.log,layout picture,env QT_QPA_PLATFORM=offscreen LEF_FILES="$(PIPE_LEFS)" \
		DEF_FILE=$(PIPE)/5_place.def IMAGE_FILE=$(abspath $(PIPE)/reports/5_place.png) RESOLUTION=0.25 openroad -exit -no_splash flow/picture.tcl)

pipe-early: $(PIPE)/5_place.odb
	signoff run signoff/sav_pipe.toml --early $(PIPE)/5_place.def --out build/signoff_early_sav_pipe

# routed partition
PIPE_LIBS_TYPICAL = $(call std_libs,TT) $(PIPE_MACROS:%=$(LIB_DIR)/%.lib)

pipe-clock-report: $(foreach corner,slow typical fast,$(PIPE)/reports/clock_$(corner).rpt)

$(PIPE)/reports/clock_%.rpt: $(PIPE)/final/sav_pipe.def flow/clock_report.tcl
	$(call run_logged,$(PIPE)/logs/clock_$*.log,clock report $*,env $(PIPE_ENV) CORNER=$* LIB_FILES="$(PIPE_LIBS_$(call uc,$*))" \
		SPEF_FILE=$(PIPE)/final/sav_pipe.$*.spef INPUT_DB=$(PIPE)/final/sav_pipe.odb $(PNR) flow/clock_report.tcl)
	@grep -E '^(clock|scan_en) ' $(PIPE)/logs/clock_$*.log | tee $@

pipe-route-picture: $(PIPE)/final/sav_pipe.def
	$(call run_logged,$(PIPE)/logs/8_picture.log,layout picture,env QT_QPA_PLATFORM=offscreen LEF_FILES="$(PIPE_LEFS)" \
		DEF_FILE=$(PIPE)/final/sav_pipe.def IMAGE_FILE=$(abspath $(PIPE)/reports/8_route.png) RESOLUTION=0.5 openroad -exit -no_splash flow/picture.tcl)

# header capture flops
# for hdr_valid and the family bit of each lane, every endpoint inside the partition with its clock
# arrival against the mean register latency, its depth from the pin, its distance and both slacks
HEADER_PORTS = hdr_valid[0] hdr_valid[1] hdr_key[48] hdr_key[120]
define header_window
	$(call run_logged,$(PIPE)/reports/header_window_$(1).rpt,header window $(1),env $(PIPE_ENV) CORNER=$(1) \
		LIB_FILES="$(PIPE_LIBS_$(call uc,$(1)))" SPEF_FILE=$(PIPE)/final/sav_pipe.$(1).spef INPUT_DB=$(PIPE)/final/sav_pipe.odb \
		PORTS="$(HEADER_PORTS)" $(PNR) scripts/header_window.tcl)
	@grep -A40 '^corner' $(PIPE)/reports/header_window_$(1).rpt
endef

pipe-header-window: $(PIPE)/final/sav_pipe.def
	$(call header_window,slow)
	$(call header_window,fast)

# partition views
# each corner's view is written in a session of its own, from the func constraints without set_driving_cell.
# the derates stay, so that the view's setup and hold checks carry the partition's own variation. its
# clock-to-output arcs come out without derate, and the top derates them as it derates any cell
PIPE_VIEW = $(PIPE)/abstract
PIPE_CORNERS = slow typical fast
kit_slow = SS
kit_typical = TT
kit_fast = FF

pipe-abstract: $(PIPE_VIEW)/sav_pipe.lef $(PIPE_CORNERS:%=$(PIPE_VIEW)/sav_pipe_%.lib)

.SECONDARY: $(PIPE_CORNERS:%=$(PIPE_VIEW)/lib_%.sum)

$(PIPE_VIEW)/view.sdc: constraints/sav_pipe.func.sdc Makefile
	@mkdir -p $(@D)
	grep -v -e set_driving_cell $< > $@

$(PIPE_VIEW)/lef.sum: FORCE | $(PIPE)/final/sav_pipe.def
	$(call stage_sum,$(PIPE)/final/sav_pipe.def flow/abstract_lef.tcl,)
$(PIPE_VIEW)/sav_pipe.lef: $(PIPE_VIEW)/lef.sum
	$(call run_logged,$(PIPE)/logs/9_abstract_lef.log,partition lef,env $(PIPE_ENV) INPUT_DB=$(PIPE)/final/sav_pipe.odb $(PNR) flow/abstract_lef.tcl)

$(PIPE_VIEW)/lib_%.sum: FORCE | $(PIPE)/final/sav_pipe.def $(PIPE_VIEW)/view.sdc
	$(call stage_sum,$(PIPE)/final/sav_pipe.def $(PIPE)/final/sav_pipe.$*.spef $(PIPE_VIEW)/view.sdc flow/abstract_lib.tcl \
		constraints/scan_free.sdc,$(call std_libs,$(kit_$*)))
$(PIPE_VIEW)/sav_pipe_%.lib: $(PIPE_VIEW)/lib_%.sum
	$(call run_logged,$(PIPE)/logs/9_abstract_$*.log,partition view $*,env $(PIPE_ENV) CORNER=$* VIEW_SDC=$(PIPE_VIEW)/view.sdc \
		LIB_FILES="$(call std_libs,$(kit_$*)) $(PIPE_MACROS:%=$(LIB_DIR)/%.lib)" SPEF_FILE=$(PIPE)/final/sav_pipe.$*.spef \
		INPUT_DB=$(PIPE)/final/sav_pipe.odb $(PNR) flow/abstract_lib.tcl)

# partition gds
# the fakeram macros ship with no layout, so their cells stay empty
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
STD_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY = ^fake
define gds_merge
	$(call run_logged,$(1)/logs/10_gds.log,gds,klayout -b -r flow/gds.py -rd def_file=$(1)/final/$(2).def -rd gds_file=$(1)/final/$(2).gds \
		-rd tech_file=$(GDS_TECH) -rd lef_files="$(3)" -rd gds_files="$(4)" -rd allow_empty='$(GDS_EMPTY)')
endef

pipe-gds: $(PIPE)/final/sav_pipe.gds

$(PIPE)/final/gds.sum: FORCE | $(PIPE)/final/sav_pipe.def
	$(call stage_sum,$(PIPE)/final/sav_pipe.def flow/gds.py $(PIPE_LEFS) $(STD_GDS),$(GDS_EMPTY))
$(PIPE)/final/sav_pipe.gds: $(PIPE)/final/gds.sum
	$(call gds_merge,$(PIPE),sav_pipe,$(PIPE_LEFS),$(STD_GDS))

# top
TOP = build/sav_top
TOP_RTL = rtl/sav_pkg.sv rtl/sav_clock_gate.sv rtl/sav_sram_256x128.sv rtl/sav_regfile_128x64.sv \
	rtl/sav_reset_sync.sv rtl/sav_top.sv rtl/sav_resets.sv rtl/sav_slot.sv rtl/sav_axi_slave.sv \
	rtl/sav_registers.sv rtl/sav_journal.sv rtl/sav_apply.sv rtl/sav_counters.sv rtl/sav_counter_pipe.sv \
	rtl/sav_channel_stage.sv rtl/sav_pipe.sv
TOP_MACROS = fakeram_256x128 fakeregfile_128x64
TOP_LIBS_SS = $(call std_libs,SS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(PIPE_VIEW)/sav_pipe_slow.lib
TOP_LEFS = $(STD_LEFS) $(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(PIPE_VIEW)/sav_pipe.lef
TOP_ENV = DESIGN=sav_top RESULT_DIR=$(TOP) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SETTINGS=flow/sav_top.settings.tcl SDC_FILE=constraints/sav_top.func.sdc \
	LIB_FILES="$(TOP_LIBS_SS)" LEF_FILES="$(TOP_LEFS)"
TOP_SYNTH_VARS = RTL_FILES="$(TOP_RTL)" BLACKBOXES=sav_pipe RESET_INPUTS="rst_n s_axi_aresetn" DONT_USE="$(DONT_USE)"
TOP_LAYOUT_VARS = DONT_USE="$(LAYOUT_DONT_USE)" $(PNR_HOOKS) $(TRUNK_HOOK)
TOP_LIBS_SLOW = $(TOP_LIBS_SS)
TOP_LIBS_FAST = $(call std_libs,FF) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(PIPE_VIEW)/sav_pipe_fast.lib
TOP_LIBS_TYPICAL = $(call std_libs,TT) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(PIPE_VIEW)/sav_pipe_typical.lib
TOP_CORNER_LIBS = SLOW_LIB_FILES="$(TOP_LIBS_SLOW)" FAST_LIB_FILES="$(TOP_LIBS_FAST)"

top-synth: $(TOP)/synth/sav_top.v
top-floorplan: $(TOP)/2_floorplan.odb
top-grid: $(TOP)/3_grid.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb
top-cts: $(TOP)/6_cts.odb
top-global-route: $(TOP)/7_global_route.odb
top-route: $(TOP)/8_route.odb
top-eco: $(TOP)/final/sav_top.def
top-gds: $(TOP)/final/sav_top.gds

$(TOP)/synth/sav_top.sum: FORCE | $(PIPE_VIEW)/sav_pipe_slow.lib
	$(call stage_sum,$(TOP_RTL) tools/synth.tcl constraints/sav_top.func.sdc $(PIPE_VIEW)/sav_pipe_slow.lib,$(TOP_LIBS_SS) $(DONT_USE))
$(TOP)/synth/sav_top.v: $(TOP)/synth/sav_top.sum
	$(call run_logged,$(TOP)/logs/1_synth.log,synthesis,env $(TOP_ENV) $(TOP_SYNTH_VARS) $(SYNTH))

$(TOP)/2_floorplan.sum: FORCE | $(TOP)/synth/sav_top.v $(PIPE_VIEW)/sav_pipe.lef
	$(call stage_sum,$(TOP)/synth/sav_top.v $(PIPE_VIEW)/sav_pipe.lef flow/top_floorplan.tcl flow/pin_edge_keepout.tcl flow/sav_top.settings.tcl,$(TOP_LEFS))
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sum
	$(call run_logged,$(TOP)/logs/2_floorplan.log,top floorplan,env $(TOP_ENV) $(TOP_LAYOUT_VARS) NETLIST=$(TOP)/synth/sav_top.v $(PNR) flow/top_floorplan.tcl)

$(TOP)/3_grid.sum: FORCE | $(TOP)/2_floorplan.odb
	$(call stage_sum,$(TOP)/2_floorplan.odb flow/top_grid.tcl flow/sav_top.settings.tcl,)
$(TOP)/3_grid.odb: $(TOP)/3_grid.sum
	$(call run_logged,$(TOP)/logs/3_grid.log,top power grid,env $(TOP_ENV) $(TOP_LAYOUT_VARS) INPUT_DB=$(TOP)/2_floorplan.odb $(PNR) flow/top_grid.tcl)

$(TOP)/4_scan.sum: FORCE | $(TOP)/3_grid.odb
	$(call stage_sum,$(TOP)/3_grid.odb flow/scan.tcl flow/sav_top.settings.tcl,)
$(TOP)/4_scan.odb: $(TOP)/4_scan.sum
	$(call run_logged,$(TOP)/logs/4_scan.log,top scan swap,env $(TOP_ENV) $(TOP_LAYOUT_VARS) INPUT_DB=$(TOP)/3_grid.odb $(PNR) flow/scan.tcl)

$(TOP)/5_place.sum: FORCE | $(TOP)/4_scan.odb
	$(call stage_sum,$(TOP)/4_scan.odb flow/place.tcl flow/channel_stages.tcl flow/stitch.tcl flow/sav_top.settings.tcl \
		constraints/sav_top.func.sdc constraints/scan_free.sdc tools/hooks/estimates.tcl tools/hooks/place.tcl \
		$(PIPE_VIEW)/sav_pipe_slow.lib,$(TOP_LIBS_SS) $(LAYOUT_DONT_USE))
$(TOP)/5_place.odb: $(TOP)/5_place.sum
	$(call run_logged,$(TOP)/logs/5_place.log,top placement,env $(TOP_ENV) $(TOP_LAYOUT_VARS) INPUT_DB=$(TOP)/4_scan.odb $(PNR) flow/place.tcl)

$(TOP)/6_cts.sum: FORCE | $(TOP)/5_place.odb
	$(call stage_sum,$(TOP)/5_place.odb flow/cts.tcl flow/trunk.tcl flow/clock_groups.tcl flow/sav_top.settings.tcl constraints/sav_top.func.sdc \
		$(PIPE_VIEW)/sav_pipe_slow.latency \
		constraints/scan_free.sdc tools/hooks/estimates.tcl tools/hooks/trunk.tcl,$(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) $(LAYOUT_DONT_USE))
$(TOP)/6_cts.odb: $(TOP)/6_cts.sum
	$(call run_logged,$(TOP)/logs/6_cts.log,top clock tree,env $(TOP_ENV) $(TOP_LAYOUT_VARS) $(TOP_CORNER_LIBS) INPUT_DB=$(TOP)/5_place.odb $(PNR) flow/cts.tcl)

$(TOP)/7_global_route.sum: FORCE | $(TOP)/6_cts.odb
	$(call stage_sum,$(TOP)/6_cts.odb flow/global_route.tcl flow/clock_groups.tcl $(PIPE_VIEW)/sav_pipe_slow.latency flow/sav_top.settings.tcl constraints/sav_top.func.sdc \
		constraints/scan_free.sdc tools/hooks/estimates.tcl tools/hooks/trunk.tcl,$(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) $(LAYOUT_DONT_USE))
$(TOP)/7_global_route.odb: $(TOP)/7_global_route.sum
	$(call run_logged,$(TOP)/logs/7_global_route.log,top global route,env $(TOP_ENV) $(TOP_LAYOUT_VARS) $(TOP_CORNER_LIBS) INPUT_DB=$(TOP)/6_cts.odb $(PNR) flow/global_route.tcl)

$(TOP)/8_route.sum: FORCE | $(TOP)/7_global_route.odb
	$(call stage_sum,$(TOP)/7_global_route.odb flow/detail_route.tcl flow/extract.tcl flow/routed_timing.tcl flow/sav_top.settings.tcl constraints/sav_top.func.sdc \
		constraints/scan_free.sdc tools/hooks/estimates.tcl,$(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) $(LAYOUT_DONT_USE))
$(TOP)/8_route.odb: $(TOP)/8_route.sum
	$(call run_logged,$(TOP)/logs/8_route.log,top detailed route,env $(TOP_ENV) $(TOP_LAYOUT_VARS) $(TOP_CORNER_LIBS) INPUT_DB=$(TOP)/7_global_route.odb $(PNR) flow/detail_route.tcl)
	$(call run_logged,$(TOP)/logs/8_extract.log,top parasitics,env $(TOP_ENV) $(PNR_HOOKS) $(TOP_CORNER_LIBS) DEF_FILE=$(TOP)/final/sav_top.def \
		SPEF_STEM=$(TOP)/8_route $(EXTRACT) flow/extract.tcl)
	$(call run_logged,$(TOP)/logs/8_timing_slow.log,top routed setup at SS,env $(TOP_ENV) $(TOP_CORNER_LIBS) CORNER=slow \
		DEF_FILE=$(TOP)/final/sav_top.def SPEF_STEM=$(TOP)/8_route REPORT_STEM=$(TOP)/reports/8_route $(EXTRACT) flow/routed_timing.tcl)
	$(call run_logged,$(TOP)/logs/8_timing_fast.log,top routed hold at FF,env $(TOP_ENV) $(TOP_CORNER_LIBS) CORNER=fast \
		DEF_FILE=$(TOP)/final/sav_top.def SPEF_STEM=$(TOP)/8_route REPORT_STEM=$(TOP)/reports/8_route $(EXTRACT) flow/routed_timing.tcl)

# top timing eco
# the last misses are mended on the routed database, which the route stage leaves as it is
$(TOP)/9_eco.sum: FORCE | $(TOP)/8_route.odb
	$(call stage_sum,$(TOP)/8_route.odb flow/top_eco.tcl flow/extract.tcl flow/routed_timing.tcl flow/clock_groups.tcl flow/sav_top.settings.tcl constraints/sav_top.func.sdc \
		constraints/scan_free.sdc tools/hooks/estimates.tcl flow/header_flat.tcl flow/header_apply.tcl $(PIPE)/final/sav_pipe.v \
		$(PIPE)/final/sav_pipe.slow.spef $(PIPE)/final/sav_pipe.fast.spef,$(TOP_LIBS_SLOW) $(TOP_LIBS_FAST) $(LAYOUT_DONT_USE))
$(TOP)/final/sav_top.def: $(TOP)/9_eco.sum
	$(call run_logged,$(TOP)/logs/9_eco.log,top timing eco,env $(TOP_ENV) $(TOP_LAYOUT_VARS) $(TOP_CORNER_LIBS) INPUT_DB=$(TOP)/8_route.odb \
		ROUTE_SPEF_STEM=$(TOP)/8_route $(PNR) flow/top_eco.tcl)
	$(call run_logged,$(TOP)/logs/9_extract.log,top parasitics,env $(TOP_ENV) $(PNR_HOOKS) $(TOP_CORNER_LIBS) DEF_FILE=$(TOP)/final/sav_top.def \
		SPEF_STEM=$(TOP)/final/sav_top $(EXTRACT) flow/extract.tcl)
	$(call run_logged,$(TOP)/logs/9_header_flat.log,top header inputs in flat timing,env $(TOP_ENV) SLOW_LIB_FILES="$(call flat_libs,slow)" \
		FAST_LIB_FILES="$(call flat_libs,fast)" TOP_NETLIST=$(TOP)/final/sav_top.v PIPE_NETLIST=$(PIPE)/final/sav_pipe.v \
		TOP_SPEF_STEM=$(TOP)/final/sav_top PIPE_SPEF_STEM=$(PIPE)/final/sav_pipe SWAP_FILE=$(TOP)/eco/header_swaps.txt $(PNR) flow/header_flat.tcl)
	$(call run_logged,$(TOP)/logs/9_header_apply.log,top header flavors,env $(TOP_ENV) $(TOP_CORNER_LIBS) INPUT_DB=$(TOP)/final/sav_top.odb \
		SWAP_FILE=$(TOP)/eco/header_swaps.txt $(PNR) flow/header_apply.tcl)
	$(call run_logged,$(TOP)/logs/9_extract_final.log,top parasitics of the final layout,env $(TOP_ENV) $(PNR_HOOKS) $(TOP_CORNER_LIBS) \
		DEF_FILE=$(TOP)/final/sav_top.def SPEF_STEM=$(TOP)/final/sav_top $(EXTRACT) flow/extract.tcl)
	$(call run_logged,$(TOP)/logs/9_timing_slow.log,top final setup at SS,env $(TOP_ENV) $(TOP_CORNER_LIBS) CORNER=slow \
		DEF_FILE=$(TOP)/final/sav_top.def SPEF_STEM=$(TOP)/final/sav_top REPORT_STEM=$(TOP)/reports/9_eco $(EXTRACT) flow/routed_timing.tcl)
	$(call run_logged,$(TOP)/logs/9_timing_fast.log,top final hold at FF,env $(TOP_ENV) $(TOP_CORNER_LIBS) CORNER=fast \
		DEF_FILE=$(TOP)/final/sav_top.def SPEF_STEM=$(TOP)/final/sav_top REPORT_STEM=$(TOP)/reports/9_eco $(EXTRACT) flow/routed_timing.tcl)

# top gds
# the partition's own gds goes in with the standard cells
TOP_GDS = $(STD_GDS) $(PIPE)/final/sav_pipe.gds

$(TOP)/final/gds.sum: FORCE | $(TOP)/final/sav_top.def $(PIPE)/final/sav_pipe.gds
	$(call stage_sum,$(TOP)/final/sav_top.def flow/gds.py $(TOP_LEFS) $(TOP_GDS),$(GDS_EMPTY))
$(TOP)/final/sav_top.gds: $(TOP)/final/gds.sum
	$(call gds_merge,$(TOP),sav_top,$(TOP_LEFS),$(TOP_GDS))

# routed top
top-clock-report: $(foreach corner,slow typical fast,$(TOP)/reports/clock_$(corner).rpt)

$(TOP)/reports/clock_%.rpt: $(TOP)/final/sav_top.def flow/clock_report.tcl
	$(call run_logged,$(TOP)/logs/clock_$*.log,clock report $*,env $(TOP_ENV) CORNER=$* LIB_FILES="$(TOP_LIBS_$(call uc,$*))" \
		SPEF_FILE=$(TOP)/final/sav_top.$*.spef INPUT_DB=$(TOP)/final/sav_top.odb $(PNR) flow/clock_report.tcl)
	@grep -E '^(clock|scan_en) ' $(TOP)/logs/clock_$*.log | tee $@

top-route-picture: $(TOP)/final/sav_top.def
	$(call run_logged,$(TOP)/logs/8_picture.log,layout picture,env QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" \
		DEF_FILE=$(TOP)/final/sav_top.def IMAGE_FILE=$(abspath $(TOP)/reports/8_route.png) RESOLUTION=0.5 openroad -exit -no_splash flow/picture.tcl)

top-bump-sources: $(TOP)/final/sav_top.def
	python3 scripts/bump_sources.py $< signoff/sav_top.toml signoff/sav_top_eco.toml

# both levels
# the partition is routed, its views are written from the routed database, and the top is built on them
gds: $(PIPE)/final/sav_pipe.gds $(PIPE_VIEW)/sav_pipe.lef $(foreach corner,slow typical fast,$(PIPE_VIEW)/sav_pipe_$(corner).lib) \
	$(TOP)/final/sav_top.gds

# placed top
top-timing: $(TOP)/5_place.odb
	$(call run_logged,$(TOP)/logs/5_timing.log,placed timing,env $(TOP_ENV) $(PNR_HOOKS) INPUT_DB=$(TOP)/5_place.odb $(PNR) flow/timing.tcl)
	@grep -E '^(estimate:|worst slack|tns)' $(TOP)/logs/5_timing.log

top-congestion: $(TOP)/5_place.odb
	$(call run_logged,$(TOP)/logs/5_congestion.log,trial global route,env $(TOP_ENV) INPUT_DB=$(TOP)/5_place.odb $(PNR) flow/congestion.tcl)
	@grep -A12 "Final congestion report" $(TOP)/logs/5_congestion.log
	@grep -E "GRT-9011|GRT-9038" $(TOP)/logs/5_congestion.log

top-picture: $(TOP)/5_place.odb
	$(call run_logged,$(TOP)/logs/5_picture.log,layout picture,env QT_QPA_PLATFORM=offscreen LEF_FILES="$(TOP_LEFS)" \
		DEF_FILE=$(TOP)/5_place.def IMAGE_FILE=$(abspath $(TOP)/reports/5_place.png) RESOLUTION=0.3 openroad -exit -no_splash flow/picture.tcl)

top-early: $(TOP)/5_place.odb
	signoff run signoff/sav_top.toml --early $(TOP)/5_place.def --out build/signoff_early_sav_top

# checks
# each check prints a line for every target that it holds the layout to, and fails when it cannot read
# what it needs
CHECKS = build/checks
define check_floorplan
	@mkdir -p $(CHECKS)
	@env LEVEL=$(1) LEF_FILES="$(2)" DEF_FILE=$(3) SETTINGS=$(4) LIMITS=$(5) \
		openroad -exit -no_splash scripts/check_floorplan.tcl > $(6) 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL)|checks,' $(6); exit $$status
endef

check-floorplan: $(PIPE)/5_place.odb $(TOP)/5_place.odb
	$(call check_floorplan,pipe,$(PIPE_LEFS),$(PIPE)/5_place.def,flow/sav_pipe.settings.tcl,signoff/sav_pipe.limits.toml,$(CHECKS)/floorplan_pipe.log)
	$(call check_floorplan,top,$(TOP_LEFS),$(TOP)/5_place.def,flow/sav_top.settings.tcl,signoff/sav_top.limits.toml,$(CHECKS)/floorplan_top.log)

check-floorplan-on:
	$(call check_floorplan,pipe,$(PIPE_LEFS),$(DEF),flow/sav_pipe.settings.tcl,signoff/sav_pipe.limits.toml,$(CHECKS)/floorplan_on.log)

# the share is read on the final layouts, after the tree, the hold repair and the top's flavor swaps
check-slvt: $(PIPE)/final/sav_pipe.def $(TOP)/final/sav_top.def
	python3 scripts/check_slvt.py $(PIPE)/final/sav_pipe.def
	python3 scripts/check_slvt.py $(TOP)/final/sav_top.def

# bad inputs
# each check must fail on them, for the faults that they hold, and on a layout that is missing
check-bad-floorplan: $(PIPE)/5_place.odb
	@mkdir -p $(CHECKS)
	@env LEF_FILES="$(PIPE_LEFS)" DEF_FILE=$(PIPE)/5_place.def BAD_DEF=$(CHECKS)/floorplan_faults.def \
		openroad -exit -no_splash tests/cases/floorplan_faults.tcl > $(CHECKS)/floorplan_faults.log 2>&1
	@if $(MAKE) -s check-floorplan-on DEF=$(CHECKS)/floorplan_faults.def > $(CHECKS)/floorplan_bad.out 2>&1; then \
		echo "check_floorplan passed a layout with faults"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS)/floorplan_bad.out
	@grep -q 'FAIL: sram orientation' $(CHECKS)/floorplan_bad.out && grep -q 'FAIL: pins on their edges' $(CHECKS)/floorplan_bad.out
	@if $(MAKE) -s check-floorplan-on DEF=$(CHECKS)/missing.def > $(CHECKS)/floorplan_missing.out 2>&1; then \
		echo "check_floorplan passed a missing layout"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS)/floorplan_missing.out
	@echo "check_floorplan fails as it should"

check-bad-slvt:
	@if python3 scripts/check_slvt.py tests/cases/slvt_heavy.def; then echo "check_slvt passed an SLVT-heavy layout"; exit 1; fi
	@if python3 scripts/check_slvt.py tests/cases/slvt_filled.def; then echo "check_slvt passed an SLVT-heavy layout thinned by fill"; exit 1; fi
	@if python3 scripts/check_slvt.py $(CHECKS)/missing.def; then echo "check_slvt passed a missing layout"; exit 1; fi
	@echo "check_slvt fails as it should"

clean-flow:
	rm -rf $(PIPE) $(TOP) $(CHECKS)

# top abstract
# the same scripts as the partition's, one session a corner, with the partition's view of that corner.
# the checks carry the top's own variation on top of the partition's, which its view already holds
TOP_VIEW = $(TOP)/abstract
.PHONY: top-abstract handoff
.SECONDARY: $(PIPE_CORNERS:%=$(TOP_VIEW)/lib_%.sum)

top-abstract: $(TOP_VIEW)/sav_top.lef $(PIPE_CORNERS:%=$(TOP_VIEW)/sav_top_%.lib)

$(TOP_VIEW)/view.sdc: constraints/sav_top.func.sdc Makefile
	@mkdir -p $(@D)
	grep -v -e set_driving_cell $< > $@

$(TOP_VIEW)/lef.sum: FORCE | $(TOP)/final/sav_top.def
	$(call stage_sum,$(TOP)/final/sav_top.def flow/abstract_lef.tcl,)
$(TOP_VIEW)/sav_top.lef: $(TOP_VIEW)/lef.sum
	$(call run_logged,$(TOP)/logs/11_abstract_lef.log,top lef,env $(TOP_ENV) INPUT_DB=$(TOP)/final/sav_top.odb $(PNR) flow/abstract_lef.tcl)

$(TOP_VIEW)/lib_%.sum: FORCE | $(TOP)/final/sav_top.def $(TOP_VIEW)/view.sdc
	$(call stage_sum,$(TOP)/final/sav_top.def $(TOP)/final/sav_top.$*.spef $(TOP_VIEW)/view.sdc flow/abstract_lib.tcl \
		constraints/scan_free.sdc $(PIPE_VIEW)/sav_pipe_$*.lib,$(call std_libs,$(kit_$*)))
$(TOP_VIEW)/sav_top_%.lib: $(TOP_VIEW)/lib_%.sum
	$(call run_logged,$(TOP)/logs/11_abstract_$*.log,top view $*,env $(TOP_ENV) CORNER=$* VIEW_SDC=$(TOP_VIEW)/view.sdc \
		LIB_FILES="$(call std_libs,$(kit_$*)) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(PIPE_VIEW)/sav_pipe_$*.lib" \
		SPEF_FILE=$(TOP)/final/sav_top.$*.spef INPUT_DB=$(TOP)/final/sav_top.odb $(PNR) flow/abstract_lib.tcl)

# hand-off views of both levels, gathered in one folder
HANDOFF = build/handoff
handoff: gds top-abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp $(PIPE)/final/sav_pipe.gds $(TOP)/final/sav_top.gds $(HANDOFF)/gds/
	cp $(PIPE_VIEW)/sav_pipe.lef $(TOP_VIEW)/sav_top.lef $(HANDOFF)/lef/
	cp $(PIPE_CORNERS:%=$(PIPE_VIEW)/sav_pipe_%.lib) $(PIPE_CORNERS:%=$(TOP_VIEW)/sav_top_%.lib) $(HANDOFF)/lib/
	cp $(PIPE)/final/sav_pipe.v $(TOP)/final/sav_top.v $(HANDOFF)/netlist/
	cp $(PIPE_CORNERS:%=$(PIPE)/final/sav_pipe.%.spef) $(PIPE_CORNERS:%=$(TOP)/final/sav_top.%.spef) $(HANDOFF)/spef/
	cp constraints/sav_pipe.func.sdc constraints/sav_pipe.shift.sdc constraints/sav_top.func.sdc constraints/sav_top.shift.sdc \
		constraints/scan_free.sdc $(HANDOFF)/sdc/
	@ls -R $(HANDOFF)
	$(MAKE) handoff-eco

# testbench
include tb/bench.mk

# continuous integration
CI_OUT = build/ci
.PHONY: ci ci-eco ci-pipe-function ci-top-function ci-early ci-checks ci-route check-route check-bad-route signoff

ci: ci-pipe-function ci-top-function ci-early ci-checks ci-route equiv ci-eco

ci-pipe-function:
	signoff run signoff/sav_pipe.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sav_pipe_function

ci-top-function: pipe-abstract
	signoff run signoff/sav_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sav_top_function

ci-early: pipe-place top-place
	signoff run signoff/sav_pipe.toml --early $(PIPE)/5_place.def --out $(CI_OUT)/sav_pipe_early
	signoff run signoff/sav_top.toml --early $(TOP)/5_place.def --out $(CI_OUT)/sav_top_early

ci-checks: check-floorplan check-slvt check-bad-floorplan check-bad-slvt check-bad-route

ci-route: pipe-route top-eco check-route

# the revision's patched bench and mutants, its layout stage on the routed partition and its equivalence
ci-eco: eco-tree pipe-route
	signoff run signoff/sav_pipe_eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/sav_pipe_eco_function
	$(MAKE) eco-route
	$(MAKE) equiv-eco
	$(MAKE) equiv-eco-bad

# routed timing and router markers, each listed in signoff/pending or absent
check-route:
	python3 scripts/check_route.py sav_pipe $(PIPE)/reports 9_eco signoff/pending
	python3 scripts/check_route.py sav_top $(TOP)/reports 9_eco signoff/pending

check-bad-route:
	@if python3 scripts/check_route.py sav_pipe tests/cases/route_faults 8_route signoff/pending; then \
		echo "check_route passed a layout with a setup miss and a router marker"; exit 1; fi
	@if python3 scripts/check_route.py sav_pipe $(CHECKS)/missing 8_route signoff/pending; then \
		echo "check_route passed missing reports"; exit 1; fi
	@echo "check_route fails as it should"

# the whole sign-off of both levels from a clean checkout, then the project's own scripts; every
# step runs, and the target fails at the end if any of them failed
# the partitions and the own checks run side by side, and the tops after them one at a time, since two
# top sign-offs together outgrew the machine's 48 GB. each top reads its partition's report.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS = build/signoff_logs
.PHONY: signoff-base signoff-revision signoff-tops signoff-own
signoff-base:
	@mkdir -p $(SIGNOFF_LOGS)
	@signoff run signoff/sav_pipe.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/sav_pipe.log 2>&1; \
		status=$$?; tail -n 1 $(SIGNOFF_LOGS)/sav_pipe.log; exit $$status
signoff-revision:
	@mkdir -p $(SIGNOFF_LOGS)
	@signoff run signoff/sav_pipe_eco.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/sav_pipe_eco.log 2>&1; \
		status=$$?; tail -n 1 $(SIGNOFF_LOGS)/sav_pipe_eco.log; exit $$status
signoff-tops:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; for config in sav_top sav_top_eco; do \
		signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$$config.log 2>&1 || status=1; \
		tail -n 1 $(SIGNOFF_LOGS)/$$config.log; done; exit $$status

# the project's own checks
signoff-own:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for step in "$(MAKE) equiv-eco" "$(MAKE) eco-bench" "$(MAKE) check-eco-top" \
		"$(MAKE) scan-shift" "$(MAKE) xcheck" "$(MAKE) flat-timing" "$(MAKE) view-against-flat" "$(MAKE) view-against-flat-shift" "$(MAKE) equiv" \
		"$(MAKE) check-floorplan" "$(MAKE) check-slvt" "$(MAKE) check-route" "$(MAKE) bench"; do \
		echo "== $$step" >> $(SIGNOFF_LOGS)/own.log; $$step >> $(SIGNOFF_LOGS)/own.log 2>&1 || failed="$$failed\n  $$step"; \
	done; \
	if [ -n "$$failed" ]; then printf "own checks failed:$$failed\n"; exit 1; fi; echo "own checks pass"

signoff: gds eco-gds
	rm -rf $(SIGNOFF_LOGS)
	@status=0; $(MAKE) -j3 -k signoff-base signoff-revision signoff-own || status=1; \
		$(MAKE) signoff-tops || status=1; exit $$status

include tools/verify.mk

include eco.mk
