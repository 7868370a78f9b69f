# invalid-length revision
# the base sources stay as they are, and the revision's changes are patches in eco/ that are applied
# to a copy. the copy's cases are generated again by its own model
ECO = build/eco
ECO_TREE = $(ECO)/tree
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_BASE = $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tb/*.mk tb/macros/*.v tb/cells/*.v))
ECO_PIPE_RTL = $(PIPE_RTL:%=$(ECO_TREE)/%)
ECO_PIPE = $(ECO)/sav_pipe

.PHONY: eco-tree eco-bench eco-synth

eco-tree: $(ECO_TREE)/applied

$(ECO_TREE)/applied: $(ECO_PATCHES) $(ECO_BASE)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/tests
	cp -r rtl model tb $(ECO_TREE)/
	cp -r tests/cases $(ECO_TREE)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	cd $(ECO_TREE) && $(PYTHON_MODEL) model/gen_cases.py > /dev/null
	touch $@

PYTHON_MODEL ?= python3

eco-bench: $(ECO_TREE)/applied
	$(MAKE) -s -C $(ECO_TREE) -f tb/bench.mk bench SIM_VERILATOR="$(SIM_VERILATOR)" BENCH_BUILD=bench

eco-synth: $(ECO_PIPE)/synth/sav_pipe.v

$(ECO_PIPE)/synth/sav_pipe.sum: FORCE | $(ECO_TREE)/applied
	$(call stage_sum,$(ECO_PIPE_RTL) tools/synth.tcl constraints/sav_pipe.func.sdc,$(PIPE_LIBS_SS) $(DONT_USE))
$(ECO_PIPE)/synth/sav_pipe.v: $(ECO_PIPE)/synth/sav_pipe.sum
	$(call run_logged,$(ECO_PIPE)/logs/1_synth.log,revision synthesis,env $(PIPE_ENV) RESULT_DIR=$(ECO_PIPE) \
		$(PIPE_SYNTH_VARS) RTL_FILES="$(ECO_PIPE_RTL)" $(SYNTH))

# revision layout
# the changed state logic is mapped onto the base partition's routed database, which stays as it is. the
# base flow's targets are not prerequisites, so that this stage never rebuilds the base
ECO_BASE_DB = $(PIPE)/final/sav_pipe.odb
ECO_REGISTERS = u_state.state*
ECO_VIEW = $(ECO_PIPE)/abstract
ECO_TOP = $(ECO)/sav_top

.PHONY: eco-route eco-abstract eco-pipe-gds eco-top-gds eco-gds eco-picture

eco-route: $(ECO_PIPE)/final/sav_pipe.def

$(ECO_PIPE)/9_eco.sum: FORCE | $(ECO_PIPE)/synth/sav_pipe.v
	$(call stage_sum,$(ECO_BASE_DB) $(ECO_PIPE)/synth/sav_pipe.v flow/eco_state.tcl flow/sav_pipe.settings.tcl \
		flow/extract.tcl flow/routed_timing.tcl constraints/sav_pipe.func.sdc constraints/scan_free.sdc tools/hooks/estimates.tcl,$(PIPE_LIBS_SLOW) \
		$(PIPE_LIBS_FAST) $(LAYOUT_DONT_USE) $(ECO_REGISTERS))
$(ECO_PIPE)/final/sav_pipe.def: $(ECO_PIPE)/9_eco.sum
	$(call run_logged,$(ECO_PIPE)/logs/9_eco.log,state eco,env $(PIPE_ENV) RESULT_DIR=$(ECO_PIPE) $(PIPE_LAYOUT_VARS) \
		$(PIPE_CORNER_LIBS) INPUT_DB=$(ECO_BASE_DB) REVISION_NETLIST=$(ECO_PIPE)/synth/sav_pipe.v \
		ECO_REGISTERS="$(ECO_REGISTERS)" $(PNR) flow/eco_state.tcl)
	@grep -E '^eco: [0-9]+ (gates|cells|nets)' $(ECO_PIPE)/logs/9_eco.log
	$(call run_logged,$(ECO_PIPE)/logs/9_extract.log,revision parasitics,env $(PIPE_ENV) $(PNR_HOOKS) $(PIPE_CORNER_LIBS) \
		DEF_FILE=$(ECO_PIPE)/final/sav_pipe.def SPEF_STEM=$(ECO_PIPE)/final/sav_pipe \
		$(EXTRACT) flow/extract.tcl)
	$(call run_logged,$(ECO_PIPE)/logs/9_timing_slow.log,revision setup at SS,env $(PIPE_ENV) $(PIPE_CORNER_LIBS) CORNER=slow \
		DEF_FILE=$(ECO_PIPE)/final/sav_pipe.def SPEF_STEM=$(ECO_PIPE)/final/sav_pipe REPORT_STEM=$(ECO_PIPE)/reports/9_eco $(EXTRACT) flow/routed_timing.tcl)
	$(call run_logged,$(ECO_PIPE)/logs/9_timing_fast.log,revision hold at FF,env $(PIPE_ENV) $(PIPE_CORNER_LIBS) CORNER=fast \
		DEF_FILE=$(ECO_PIPE)/final/sav_pipe.def SPEF_STEM=$(ECO_PIPE)/final/sav_pipe REPORT_STEM=$(ECO_PIPE)/reports/9_eco $(EXTRACT) flow/routed_timing.tcl)
	@grep -h -E '^(worst slack|tns)' $(ECO_PIPE)/logs/9_timing_slow.log $(ECO_PIPE)/logs/9_timing_fast.log

# revision views
# as the base partition's: one session a corner, from the func constraints without driving cells, their derates kept
eco-abstract: $(ECO_VIEW)/sav_pipe.lef $(PIPE_CORNERS:%=$(ECO_VIEW)/sav_pipe_%.lib)

.SECONDARY: $(PIPE_CORNERS:%=$(ECO_VIEW)/lib_%.sum)

$(ECO_VIEW)/view.sdc: constraints/sav_pipe.func.sdc eco.mk
	@mkdir -p $(@D)
	grep -v -e set_driving_cell $< > $@

$(ECO_VIEW)/lef.sum: FORCE | $(ECO_PIPE)/final/sav_pipe.def
	$(call stage_sum,$(ECO_PIPE)/final/sav_pipe.def flow/abstract_lef.tcl,)
$(ECO_VIEW)/sav_pipe.lef: $(ECO_VIEW)/lef.sum
	$(call run_logged,$(ECO_PIPE)/logs/10_abstract_lef.log,revision lef,env $(PIPE_ENV) RESULT_DIR=$(ECO_PIPE) \
		INPUT_DB=$(ECO_PIPE)/final/sav_pipe.odb $(PNR) flow/abstract_lef.tcl)

$(ECO_VIEW)/lib_%.sum: FORCE | $(ECO_PIPE)/final/sav_pipe.def $(ECO_VIEW)/view.sdc
	$(call stage_sum,$(ECO_PIPE)/final/sav_pipe.def $(ECO_PIPE)/final/sav_pipe.$*.spef $(ECO_VIEW)/view.sdc \
		flow/abstract_lib.tcl constraints/scan_free.sdc,$(call std_libs,$(kit_$*)))
$(ECO_VIEW)/sav_pipe_%.lib: $(ECO_VIEW)/lib_%.sum
	$(call run_logged,$(ECO_PIPE)/logs/10_abstract_$*.log,revision view $*,env $(PIPE_ENV) RESULT_DIR=$(ECO_PIPE) \
		CORNER=$* VIEW_SDC=$(ECO_VIEW)/view.sdc LIB_FILES="$(call std_libs,$(kit_$*)) $(PIPE_MACROS:%=$(LIB_DIR)/%.lib)" \
		SPEF_FILE=$(ECO_PIPE)/final/sav_pipe.$*.spef INPUT_DB=$(ECO_PIPE)/final/sav_pipe.odb $(PNR) flow/abstract_lib.tcl)

# revision gds
eco-pipe-gds: $(ECO_PIPE)/final/sav_pipe.gds

$(ECO_PIPE)/final/gds.sum: FORCE | $(ECO_PIPE)/final/sav_pipe.def
	$(call stage_sum,$(ECO_PIPE)/final/sav_pipe.def flow/gds.py $(PIPE_LEFS) $(STD_GDS),$(GDS_EMPTY))
$(ECO_PIPE)/final/sav_pipe.gds: $(ECO_PIPE)/final/gds.sum
	$(call gds_merge,$(ECO_PIPE),sav_pipe,$(PIPE_LEFS),$(STD_GDS))

# top gds of the revision
# the top's routed def is the base one, with the revision partition's lef and gds. it is copied, not
# linked, because sign-off compares the revision's def with the base def and refuses one file as both
ECO_TOP_LEFS = $(STD_LEFS) $(TOP_MACROS:%=$(LEF_DIR)/%.lef) $(ECO_VIEW)/sav_pipe.lef
ECO_TOP_GDS = $(STD_GDS) $(ECO_PIPE)/final/sav_pipe.gds

eco-top-gds: $(ECO_TOP)/final/sav_top.gds

$(ECO_TOP)/final/gds.sum: FORCE | $(ECO_VIEW)/sav_pipe.lef $(ECO_PIPE)/final/sav_pipe.gds
	$(call stage_sum,$(TOP)/final/sav_top.def flow/gds.py $(ECO_TOP_LEFS) $(ECO_TOP_GDS),$(GDS_EMPTY))
$(ECO_TOP)/final/sav_top.gds: $(ECO_TOP)/final/gds.sum
	rm -f $(ECO_TOP)/final/sav_top.def
	cp $(TOP)/final/sav_top.def $(ECO_TOP)/final/sav_top.def
	$(call gds_merge,$(ECO_TOP),sav_top,$(ECO_TOP_LEFS),$(ECO_TOP_GDS))

eco-gds: eco-pipe-gds eco-abstract eco-top-gds

# picture of the changed gates, selected, in the channel between the bucket pairs
ECO_PICTURE_AREA = 326 8 360 38
define eco_picture_script
foreach lef {$(PIPE_LEFS)} { read_lef $$lef }
read_def $(ECO_PIPE)/final/sav_pipe.def
gui::select Inst eco_state_gate_* "" "" 1 -1
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area {$(ECO_PICTURE_AREA)} -resolution 0.03 $(abspath $(ECO_PIPE)/reports/9_eco.png)
exit
endef
export eco_picture_script

eco-picture: $(ECO_PIPE)/final/sav_pipe.def
	@mkdir -p $(ECO_PIPE)/reports
	@echo "$$eco_picture_script" > $(ECO_PIPE)/reports/9_eco_picture.tcl
	$(call run_logged,$(ECO_PIPE)/logs/9_picture.log,layout picture,env QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_splash $(ECO_PIPE)/reports/9_eco_picture.tcl)

# revision top views
# the top's database is the base one, timed with the revision partition's view of each corner
ECO_TOP_VIEW = $(ECO_TOP)/abstract

.PHONY: eco-top-abstract handoff-eco
.SECONDARY: $(PIPE_CORNERS:%=$(ECO_TOP_VIEW)/lib_%.sum)

eco-top-abstract: $(PIPE_CORNERS:%=$(ECO_TOP_VIEW)/sav_top_%.lib)

$(ECO_TOP_VIEW)/lib_%.sum: FORCE | $(TOP_VIEW)/view.sdc $(ECO_VIEW)/sav_pipe_%.lib
	$(call stage_sum,$(TOP)/final/sav_top.def $(TOP)/final/sav_top.$*.spef $(TOP_VIEW)/view.sdc flow/abstract_lib.tcl \
		constraints/scan_free.sdc $(ECO_VIEW)/sav_pipe_$*.lib,$(call std_libs,$(kit_$*)))
$(ECO_TOP_VIEW)/sav_top_%.lib: $(ECO_TOP_VIEW)/lib_%.sum
	$(call run_logged,$(ECO_TOP)/logs/11_abstract_$*.log,revision top view $*,env $(TOP_ENV) RESULT_DIR=$(ECO_TOP) CORNER=$* \
		VIEW_SDC=$(TOP_VIEW)/view.sdc LIB_FILES="$(call std_libs,$(kit_$*)) $(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(ECO_VIEW)/sav_pipe_$*.lib" \
		SPEF_FILE=$(TOP)/final/sav_top.$*.spef INPUT_DB=$(TOP)/final/sav_top.odb $(PNR) flow/abstract_lib.tcl)

# revision hand-off
# the top's lef, netlist and parasitics are the base ones, since the revision changes only the partition
handoff-eco: eco-gds eco-top-abstract top-abstract
	rm -rf $(HANDOFF)/revision
	mkdir -p $(HANDOFF)/revision/gds $(HANDOFF)/revision/lef $(HANDOFF)/revision/lib $(HANDOFF)/revision/netlist \
		$(HANDOFF)/revision/spef $(HANDOFF)/revision/sdc
	cp $(ECO_PIPE)/final/sav_pipe.gds $(ECO_TOP)/final/sav_top.gds $(HANDOFF)/revision/gds/
	cp $(ECO_VIEW)/sav_pipe.lef $(TOP_VIEW)/sav_top.lef $(HANDOFF)/revision/lef/
	cp $(PIPE_CORNERS:%=$(ECO_VIEW)/sav_pipe_%.lib) $(PIPE_CORNERS:%=$(ECO_TOP_VIEW)/sav_top_%.lib) $(HANDOFF)/revision/lib/
	cp $(ECO_PIPE)/final/sav_pipe.v $(TOP)/final/sav_top.v $(HANDOFF)/revision/netlist/
	cp $(PIPE_CORNERS:%=$(ECO_PIPE)/final/sav_pipe.%.spef) $(PIPE_CORNERS:%=$(TOP)/final/sav_top.%.spef) $(HANDOFF)/revision/spef/
	cp constraints/sav_pipe.func.sdc constraints/sav_pipe.shift.sdc constraints/sav_top.func.sdc constraints/sav_top.shift.sdc \
		constraints/scan_free.sdc $(HANDOFF)/revision/sdc/
	@ls -R $(HANDOFF)/revision

# the revision's top layout against the base one
# sign-off's frozen check refuses a final layout equal to its start, so this compares the two defs
.PHONY: check-eco-top check-eco-top-bad
check-eco-top:
	@test -f $(ECO_TOP)/final/sav_top.def || { echo "check-eco-top: no $(ECO_TOP)/final/sav_top.def"; exit 1; }
	@cmp -s $(TOP)/final/sav_top.def $(ECO_TOP)/final/sav_top.def || { echo "check-eco-top: the revision's top def differs from the base"; exit 1; }
	@echo "check-eco-top: the revision's top def equals the base"

# one coordinate moved in a copy
check-eco-top-bad:
	@mkdir -p $(ECO)/bad/final
	@sed '0,/ PLACED ( [0-9]*/s// PLACED ( 1/' $(TOP)/final/sav_top.def > $(ECO)/bad/final/sav_top.def
	@if $(MAKE) -s check-eco-top ECO_TOP=$(ECO)/bad; then echo "check-eco-top passed a changed def"; exit 1; fi
	@echo "check-eco-top fails as it should"
