VERIFY = build/verify
VERIFY_THREADS = 4

.PHONY: scan-shift scan-shift-pipe scan-shift-top scan-shift-bad \
	xcheck xcheck-rtl xcheck-synth xcheck-layout xcheck-bad equiv equiv-pipe equiv-top equiv-bad verify-bad \
	equiv-eco equiv-eco-bad

verify-bad: scan-shift-bad xcheck-bad equiv-bad flat-timing-bad

# netlists and models
# the last netlist of each level's flow, the routed one once it exists
PIPE_NETLIST ?= $(firstword $(wildcard $(PIPE)/final/sav_pipe.v) $(PIPE)/5_place.v)
TOP_NETLIST ?= $(firstword $(wildcard $(TOP)/final/sav_top.v) $(TOP)/5_place.v)

KIT_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS = $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v)) $(KIT_MODEL_DIR)/empty.v
CELL_SHIMS = $(VERIFY)/cells/shims.v
MACRO_MODELS = $(sort $(wildcard tb/macros/*.v))
RTL_CELLS = $(sort $(wildcard tb/cells/*.v))
NETLIST_SIM = $(SIM_FOUR_STATE) -nospecify --threads $(VERIFY_THREADS)
RTL_SIM = $(SIM_FOUR_STATE) --threads $(VERIFY_THREADS)

$(CELL_SHIMS): scripts/scan_shift_cells.tcl $(KIT_MODELS)
	@tclsh scripts/scan_shift_cells.tcl $@ $(KIT_MODELS)

# scan shift
# each level's chains are traced in its netlist, and every chain then shifts a pattern in mode shift at
# 100 MHz. the top runs with the partition's netlist in each u_pipe instance, so chains 0 to 31 shift
# through the partitions
define scan_shift
	@mkdir -p $(5)
	@tclsh scripts/scan_shift_trace.tcl $(1) $(2) $(5)/chains.hex $(3) --models $(KIT_MODELS) > $(5)/trace.log 2>&1; \
		status=$$?; cat $(5)/trace.log; test $$status -eq 0
	@printf '%s\n' $(KIT_MODELS) $(CELL_SHIMS) $(MACRO_MODELS) $(3) tb/scan_shift_tb.sv > $(5)/files.f
	@$(NETLIST_SIM) -f $(5)/files.f --top scan_shift_tb $(4) +chains=$(5)/chains.hex > $(5)/sim.log 2>&1; \
		status=$$?; grep -E '^(SCAN|chain .* [1-9][0-9]* of)|error' $(5)/sim.log | head -n 20; \
		test $$status -eq 0 && grep -q '^SCAN PASS' $(5)/sim.log
endef

scan-shift: scan-shift-pipe scan-shift-top

scan-shift-pipe: $(CELL_SHIMS)
	@echo "scan shift: sav_pipe on $(PIPE_NETLIST)"
	$(call scan_shift,sav_pipe,8,$(PIPE_NETLIST),,$(VERIFY)/scan_shift/sav_pipe)

scan-shift-top: $(CELL_SHIMS)
	@echo "scan shift: sav_top on $(TOP_NETLIST) with $(PIPE_NETLIST)"
	$(call scan_shift,sav_top,34,$(TOP_NETLIST) $(PIPE_NETLIST),+define+TOP_LEVEL,$(VERIFY)/scan_shift/sav_top)

# a flop whose scan enable is tied off shifts its functional data instead, which only the simulation sees,
# and a chain that is cut ends in the trace
SCAN_BAD = $(VERIFY)/scan_shift/bad
scan-shift-bad: $(CELL_SHIMS)
	@mkdir -p $(SCAN_BAD)
	@tclsh tests/cases/scan_shift_faults.tcl $(PIPE_NETLIST) $(SCAN_BAD)
	@if $(MAKE) -s scan-shift-pipe PIPE_NETLIST=$(SCAN_BAD)/enable_tied.v VERIFY=$(SCAN_BAD)/enable > $(SCAN_BAD)/enable.out 2>&1; then \
		echo "scan shift passed a flop with its scan enable tied off"; exit 1; fi
	@grep -q '^SCAN FAIL: 1 of 8 chains' $(SCAN_BAD)/enable.out
	@grep -E '^SCAN FAIL' $(SCAN_BAD)/enable.out
	@if $(MAKE) -s scan-shift-pipe PIPE_NETLIST=$(SCAN_BAD)/chain_cut.v VERIFY=$(SCAN_BAD)/cut > $(SCAN_BAD)/cut.out 2>&1; then \
		echo "scan shift passed a cut chain"; exit 1; fi
	@grep -E 'scan_shift_trace: .*continuations' $(SCAN_BAD)/cut.out
	@if $(MAKE) -s scan-shift-pipe PIPE_NETLIST=$(SCAN_BAD)/missing.v VERIFY=$(SCAN_BAD)/missing > $(SCAN_BAD)/missing.out 2>&1; then \
		echo "scan shift passed a missing netlist"; exit 1; fi
	@grep -E 'scan_shift_trace: cannot read' $(SCAN_BAD)/missing.out
	@echo "scan shift fails as it should"

# four-state check
# a short run from power-up with both resets, initialization, a few register accesses and a header in
# every slot, in which every control output must be known from the end of reset on
XCHECK_PIPE_RTL = $(PIPE_RTL)
XCHECK_TOP_RTL = $(TOP_RTL) $(filter-out $(TOP_RTL),$(PIPE_RTL))

define xcheck_run
	@mkdir -p $(VERIFY)/xcheck/$(1)
	@printf '%s\n' $(3) tb/xcheck_tb.sv > $(VERIFY)/xcheck/$(1)/files.f
	@$(2) -f $(VERIFY)/xcheck/$(1)/files.f --top xcheck_tb $(4) > $(VERIFY)/xcheck/$(1)/sim.log 2>&1; status=$$?; \
		printf '%-14s %s\n' $(1) "$$(grep -E '^(XCHECK|[0-9]+ headers)|: error' $(VERIFY)/xcheck/$(1)/sim.log | tr '\n' ' ')"; \
		grep -E 'unknown:' $(VERIFY)/xcheck/$(1)/sim.log | head -n 5; \
		test $$status -eq 0 && grep -q '^XCHECK PASS' $(VERIFY)/xcheck/$(1)/sim.log
endef

xcheck: xcheck-rtl xcheck-synth xcheck-layout

xcheck-rtl:
	$(call xcheck_run,rtl_pipe,$(RTL_SIM),$(XCHECK_PIPE_RTL) $(MACRO_MODELS) $(RTL_CELLS),)
	$(call xcheck_run,rtl_top,$(RTL_SIM),$(XCHECK_TOP_RTL) $(MACRO_MODELS) $(RTL_CELLS),+define+TOP_LEVEL)

xcheck-synth: $(CELL_SHIMS)
	$(call xcheck_run,synth_pipe,$(NETLIST_SIM),$(KIT_MODELS) $(CELL_SHIMS) $(MACRO_MODELS) $(PIPE)/synth/sav_pipe.v,)
	$(call xcheck_run,synth_top,$(NETLIST_SIM),$(KIT_MODELS) $(CELL_SHIMS) $(MACRO_MODELS) $(TOP)/synth/sav_top.v \
		$(PIPE)/synth/sav_pipe.v,+define+TOP_LEVEL)

xcheck-layout: $(CELL_SHIMS)
	@echo "layout netlists: $(PIPE_NETLIST) $(TOP_NETLIST)"
	$(call xcheck_run,layout_pipe,$(NETLIST_SIM),$(KIT_MODELS) $(CELL_SHIMS) $(MACRO_MODELS) $(PIPE_NETLIST),)
	$(call xcheck_run,layout_top,$(NETLIST_SIM),$(KIT_MODELS) $(CELL_SHIMS) $(MACRO_MODELS) $(TOP_NETLIST) \
		$(PIPE_NETLIST),+define+TOP_LEVEL)

# the partition's phase error flag loses its reset and keeps its own value, so it stays unknown
XCHECK_BAD = $(VERIFY)/xcheck/bad
xcheck-bad:
	@mkdir -p $(XCHECK_BAD)/rtl
	@sed -f tests/cases/xcheck_unreset_error.sed rtl/sav_pipe.sv > $(XCHECK_BAD)/rtl/sav_pipe.sv
	@if cmp -s rtl/sav_pipe.sv $(XCHECK_BAD)/rtl/sav_pipe.sv; then echo "the fault did not apply to rtl/sav_pipe.sv"; exit 1; fi
	@if $(MAKE) -s xcheck-rtl XCHECK_PIPE_RTL="$(subst rtl/sav_pipe.sv,$(XCHECK_BAD)/rtl/sav_pipe.sv,$(PIPE_RTL))" \
		VERIFY=$(XCHECK_BAD) > $(XCHECK_BAD)/unreset.out 2>&1; then \
		echo "the four-state check passed an unreset flag"; exit 1; fi
	@grep -E '^unknown: upd_error' $(XCHECK_BAD)/unreset.out
	@if $(MAKE) -s xcheck-layout PIPE_NETLIST=$(XCHECK_BAD)/missing.v VERIFY=$(XCHECK_BAD) > $(XCHECK_BAD)/missing.out 2>&1; then \
		echo "the four-state check passed a missing netlist"; exit 1; fi
	@grep -E '^layout_pipe' $(XCHECK_BAD)/missing.out
	@echo "four-state check fails as it should"

# equivalence
# the last netlist of each level against its rtl, the top with the partitions as black boxes
EQUIV_BUDGET_S = 3600
EQUIV_TOP_LIBS = $(call std_libs,SS) $(TOP_MACROS:%=$(LIB_DIR)/%.lib)

equiv: equiv-pipe equiv-top

equiv-pipe:
	@env LEVEL=sav_pipe NETLIST=$(PIPE_NETLIST) RTL_FILES="$(PIPE_RTL)" LIB_FILES="$(PIPE_LIBS_SS)" CLOCKS=clk \
		BLACKBOXES= STAGES=$(PIPE)/synth/stages SYNTH_SUM=$(PIPE)/synth/sav_pipe.sum WORK=$(VERIFY)/equiv/sav_pipe BUDGET_S=$(EQUIV_BUDGET_S) \
		THREADS=$(VERIFY_THREADS) EQUIV="$(EQUIV)" tclsh tools/equiv.tcl

equiv-top:
	@env LEVEL=sav_top NETLIST=$(TOP_NETLIST) RTL_FILES="$(TOP_RTL)" LIB_FILES="$(EQUIV_TOP_LIBS)" \
		CLOCKS="clk s_axi_aclk" BLACKBOXES=sav_pipe STAGES=$(TOP)/synth/stages SYNTH_SUM=$(TOP)/synth/sav_top.sum WORK=$(VERIFY)/equiv/sav_top \
		BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(VERIFY_THREADS) EQUIV="$(EQUIV)" tclsh tools/equiv.tcl

# one gate of the partition's netlist turned from AND to OR, and a missing netlist
EQUIV_BAD = $(VERIFY)/equiv/bad
equiv-bad:
	@mkdir -p $(EQUIV_BAD)
	@sed -f tests/cases/equiv_and_to_or.sed $(PIPE_NETLIST) > $(EQUIV_BAD)/sav_pipe.v
	@if cmp -s $(PIPE_NETLIST) $(EQUIV_BAD)/sav_pipe.v; then echo "the fault did not apply to $(PIPE_NETLIST)"; exit 1; fi
	@if $(MAKE) -s equiv-pipe PIPE_NETLIST=$(EQUIV_BAD)/sav_pipe.v VERIFY=$(EQUIV_BAD) > $(EQUIV_BAD)/gate.out 2>&1; then \
		echo "equivalence passed a netlist with a wrong gate"; exit 1; fi
	@grep -E '^equiv sav_pipe' $(EQUIV_BAD)/gate.out
	@grep -q 'not equivalent (exit 1)' $(EQUIV_BAD)/gate.out
	@if $(MAKE) -s equiv-pipe PIPE_NETLIST=$(EQUIV_BAD)/missing.v VERIFY=$(EQUIV_BAD) > $(EQUIV_BAD)/missing.out 2>&1; then \
		echo "equivalence passed a missing netlist"; exit 1; fi
	@grep -E '^equiv sav_pipe' $(EQUIV_BAD)/missing.out
	@echo "equivalence fails as it should"

# revision equivalence
# the revision partition's routed netlist against the patched rtl, with the revision synthesis' stages
ECO_NETLIST ?= $(ECO_PIPE)/final/sav_pipe.v

equiv-eco:
	@env LEVEL=sav_pipe NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_PIPE_RTL)" LIB_FILES="$(PIPE_LIBS_SS)" CLOCKS=clk \
		BLACKBOXES= STAGES=$(ECO_PIPE)/synth/stages SYNTH_SUM=$(ECO_PIPE)/synth/sav_pipe.sum WORK=$(VERIFY)/equiv/sav_pipe_eco \
		BUDGET_S=$(EQUIV_BUDGET_S) THREADS=$(VERIFY_THREADS) EQUIV="$(EQUIV)" tclsh tools/equiv.tcl

# one of the new state gates turned from AND to OR, and a missing netlist
EQUIV_ECO_BAD = $(VERIFY)/equiv/eco_bad
equiv-eco-bad:
	@mkdir -p $(EQUIV_ECO_BAD)
	@sed -f tests/cases/equiv_eco_and_to_or.sed $(ECO_NETLIST) > $(EQUIV_ECO_BAD)/sav_pipe.v
	@if cmp -s $(ECO_NETLIST) $(EQUIV_ECO_BAD)/sav_pipe.v; then echo "the fault did not apply to $(ECO_NETLIST)"; exit 1; fi
	@if $(MAKE) -s equiv-eco ECO_NETLIST=$(EQUIV_ECO_BAD)/sav_pipe.v VERIFY=$(EQUIV_ECO_BAD) > $(EQUIV_ECO_BAD)/gate.out 2>&1; then \
		echo "equivalence passed a revision netlist with a wrong gate"; exit 1; fi
	@grep -E '^equiv sav_pipe' $(EQUIV_ECO_BAD)/gate.out
	@grep -q 'not equivalent (exit 1)' $(EQUIV_ECO_BAD)/gate.out
	@if $(MAKE) -s equiv-eco ECO_NETLIST=$(EQUIV_ECO_BAD)/missing.v VERIFY=$(EQUIV_ECO_BAD) > $(EQUIV_ECO_BAD)/missing.out 2>&1; then \
		echo "equivalence passed a missing revision netlist"; exit 1; fi
	@grep -E '^equiv sav_pipe' $(EQUIV_ECO_BAD)/missing.out
	@echo "revision equivalence fails as it should"

# flat timing
# the top with every partition's netlist and parasitics in place of its abstract, at SS and FF in modes
# func and shift. only the routed levels can pass: the estimate runs on the placed netlists with placement
# estimates and ideal clocks in mode func, and never passes
VERIFY_PNR = laypnr -threads $(VERIFY_THREADS) -no_splash -exit
FLAT = $(VERIFY)/flat_timing
FLAT_MACRO_LIBS = $(sort $(PIPE_MACROS:%=$(LIB_DIR)/%.lib) $(TOP_MACROS:%=$(LIB_DIR)/%.lib))
flat_libs = $(call std_libs,$(kit_$(1))) $(FLAT_MACRO_LIBS)

FLAT_PIPE_NETLIST ?= $(PIPE)/final/sav_pipe.v
FLAT_TOP_NETLIST ?= $(TOP)/final/sav_top.v
FLAT_PIPE_SPEF_slow ?= $(PIPE)/final/sav_pipe.slow.spef
FLAT_PIPE_SPEF_fast ?= $(PIPE)/final/sav_pipe.fast.spef
FLAT_TOP_SPEF_slow ?= $(TOP)/final/sav_top.slow.spef
FLAT_TOP_SPEF_fast ?= $(TOP)/final/sav_top.fast.spef

# corner, parasitics, top netlist, partition netlist, top spef, partition spef, folder, mode
define flat_corner
	@mkdir -p $(7)/$(8)
	@env MODE=$(8) CORNER=$(1) PARASITICS=$(2) LIB_FILES="$(call flat_libs,$(1))" TOP_NETLIST=$(3) PIPE_NETLIST=$(4) \
		TOP_SPEF=$(5) PIPE_SPEF=$(6) SDC_FILE=constraints/sav_top.$(8).sdc INSTANCES="u_pipe0 u_pipe1 u_pipe2 u_pipe3" \
		REPORT_DIR=$(7)/$(8) $(VERIFY_PNR) scripts/flat_timing.tcl > $(7)/$(8)_$(1).log 2>&1; status=$$?; \
		grep -E '^(flat |annotation:|  unannotated:)|rror' $(7)/$(8)_$(1).log | head -n 14; test $$status -eq 0
endef

# figures expected, label, folder
define flat_summary
	@cat $(3)/*_slow.log $(3)/*_fast.log | awk '/^flat $(2) / {n++; if ($$7 + 0 < 0) low++} \
		END {if (n != $(1)) {print "FLAT TIMING FAIL: " n " of $(1) figures"; exit 1} \
		if ("$(2)" == "estimate") {print "FLAT TIMING ESTIMATE: placed netlists, not a sign-off figure"; exit 0} \
		if (low) {print "FLAT TIMING FAIL: " low " of $(1) checks with negative slack"; exit 1} print "FLAT TIMING PASS"}'
endef

.PHONY: flat-timing flat-timing-estimate flat-timing-bad view-against-flat view-against-flat-shift view-against-flat-bad

FLAT_PARASITICS = final
flat-timing:
	@echo "flat timing: $(FLAT_TOP_NETLIST) with $(FLAT_PIPE_NETLIST) in u_pipe0 to u_pipe3"
	@rm -f $(FLAT)/final/*.log
	$(call flat_corner,slow,$(FLAT_PARASITICS),$(FLAT_TOP_NETLIST),$(FLAT_PIPE_NETLIST),$(FLAT_TOP_SPEF_slow),$(FLAT_PIPE_SPEF_slow),$(FLAT)/final,func)
	$(call flat_corner,fast,$(FLAT_PARASITICS),$(FLAT_TOP_NETLIST),$(FLAT_PIPE_NETLIST),$(FLAT_TOP_SPEF_fast),$(FLAT_PIPE_SPEF_fast),$(FLAT)/final,func)
	$(call flat_corner,slow,$(FLAT_PARASITICS),$(FLAT_TOP_NETLIST),$(FLAT_PIPE_NETLIST),$(FLAT_TOP_SPEF_slow),$(FLAT_PIPE_SPEF_slow),$(FLAT)/final,shift)
	$(call flat_corner,fast,$(FLAT_PARASITICS),$(FLAT_TOP_NETLIST),$(FLAT_PIPE_NETLIST),$(FLAT_TOP_SPEF_fast),$(FLAT_PIPE_SPEF_fast),$(FLAT)/final,shift)
	$(call flat_summary,8,$(FLAT_PARASITICS),$(FLAT)/final)

# port slack through the views against flat timing
# each session holds one corner. the top's own view is timed in a wrapper against the latency of the
# reference register that the session with the partition's views finds. both modes are compared, each
# in a folder of its own
VIEW_FLAT = $(VERIFY)/view_against_flat
VIEW_FLAT_SHIFT = $(VERIFY)/view_against_flat_shift
view_libs = $(call std_libs,$(kit_$(2))) $(1)
# configuration, corner, libraries, netlists, parasitics, mode, folder, ports whose paths are kept
define port_slack
	@mkdir -p $(7)
	@env MODE=$(1) CORNER=$(2) OUT_FILE=$(7)/$(1)_$(2).txt LIB_FILES="$(3)" NETLISTS="$(4)" SPEF_FILES="$(5)" \
		REFERENCE_FILE=$(7)/views_$(2).reference SDC_FILE=constraints/sav_top.$(6).sdc \
		REPORT_PORTS="$(8)" $(VERIFY_PNR) scripts/port_slack.tcl > $(7)/$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(7)/$(1)_$(2).log; exit 1; }
	@grep '^port_slack:' $(7)/$(1)_$(2).log
endef
VIEW_LIBS_slow = $(call view_libs,$(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(PIPE_VIEW)/sav_pipe_slow.lib,slow)
VIEW_LIBS_fast = $(call view_libs,$(TOP_MACROS:%=$(LIB_DIR)/%.lib) $(PIPE_VIEW)/sav_pipe_fast.lib,fast)
TOP_VIEW_LIBS_slow = $(call view_libs,$(TOP_VIEW)/sav_top_slow.lib,slow)
TOP_VIEW_LIBS_fast = $(call view_libs,$(TOP_VIEW)/sav_top_fast.lib,fast)
FLAT_NETLISTS = $(FLAT_TOP_NETLIST) $(FLAT_PIPE_NETLIST)

view-against-flat: top-abstract
	@rm -rf $(VIEW_FLAT)
	$(call port_slack,flat,slow,$(call flat_libs,slow),$(FLAT_NETLISTS),$(FLAT_TOP_SPEF_slow) $(FLAT_PIPE_SPEF_slow),func,$(VIEW_FLAT),hdr_valid[0] vrd_data[0])
	$(call port_slack,views,slow,$(VIEW_LIBS_slow),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_slow),func,$(VIEW_FLAT),hdr_valid[0] vrd_data[0])
	$(call port_slack,top_view,slow,$(TOP_VIEW_LIBS_slow),$(FLAT_TOP_NETLIST),,func,$(VIEW_FLAT),hdr_valid[0] vrd_data[0])
	$(call port_slack,flat,fast,$(call flat_libs,fast),$(FLAT_NETLISTS),$(FLAT_TOP_SPEF_fast) $(FLAT_PIPE_SPEF_fast),func,$(VIEW_FLAT),hdr_valid[0] vrd_data[0])
	$(call port_slack,views,fast,$(VIEW_LIBS_fast),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_fast),func,$(VIEW_FLAT),hdr_valid[0] vrd_data[0])
	$(call port_slack,top_view,fast,$(TOP_VIEW_LIBS_fast),$(FLAT_TOP_NETLIST),,func,$(VIEW_FLAT),hdr_valid[0] vrd_data[0])
	@python3 scripts/view_against_flat.py $(VIEW_FLAT) func > $(VIEW_FLAT)/table.txt; status=$$?; \
		grep -E '^(FAIL|VIEW|not compared|[a-z_]+: [0-9]+ ports)' $(VIEW_FLAT)/table.txt | head -n 20; exit $$status

view-against-flat-shift: top-abstract
	@rm -rf $(VIEW_FLAT_SHIFT)
	$(call port_slack,flat,slow,$(call flat_libs,slow),$(FLAT_NETLISTS),$(FLAT_TOP_SPEF_slow) $(FLAT_PIPE_SPEF_slow),shift,$(VIEW_FLAT_SHIFT),scan_in[0] scan_out[0])
	$(call port_slack,views,slow,$(VIEW_LIBS_slow),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_slow),shift,$(VIEW_FLAT_SHIFT),scan_in[0] scan_out[0])
	$(call port_slack,top_view,slow,$(TOP_VIEW_LIBS_slow),$(FLAT_TOP_NETLIST),,shift,$(VIEW_FLAT_SHIFT),scan_in[0] scan_out[0])
	$(call port_slack,flat,fast,$(call flat_libs,fast),$(FLAT_NETLISTS),$(FLAT_TOP_SPEF_fast) $(FLAT_PIPE_SPEF_fast),shift,$(VIEW_FLAT_SHIFT),scan_in[0] scan_out[0])
	$(call port_slack,views,fast,$(VIEW_LIBS_fast),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF_fast),shift,$(VIEW_FLAT_SHIFT),scan_in[0] scan_out[0])
	$(call port_slack,top_view,fast,$(TOP_VIEW_LIBS_fast),$(FLAT_TOP_NETLIST),,shift,$(VIEW_FLAT_SHIFT),scan_in[0] scan_out[0])
	@python3 scripts/view_against_flat.py $(VIEW_FLAT_SHIFT) shift > $(VIEW_FLAT_SHIFT)/table.txt; status=$$?; \
		grep -E '^(FAIL|VIEW|not compared|[a-z_]+: [0-9]+ ports)' $(VIEW_FLAT_SHIFT)/table.txt | head -n 20; exit $$status

# a view that reads one header input 3 ps better than flat, a missing slack file, and no mode
view-against-flat-bad:
	@rm -rf $(VIEW_FLAT)_bad && mkdir -p $(VIEW_FLAT)_bad
	@cp $(VIEW_FLAT)/*.txt $(VIEW_FLAT)_bad/
	@awk '$$1 == "hdr_valid[0]" {$$2 = $$2 + 3} {print}' $(VIEW_FLAT)/views_slow.txt > $(VIEW_FLAT)_bad/views_slow.txt
	@if python3 scripts/view_against_flat.py $(VIEW_FLAT)_bad func > $(VIEW_FLAT)_bad/table.txt; then \
		echo "view_against_flat passed a view 3 ps better than flat"; exit 1; fi
	@grep -E '^FAIL' $(VIEW_FLAT)_bad/table.txt
	@rm $(VIEW_FLAT)_bad/top_view_fast.txt
	@if python3 scripts/view_against_flat.py $(VIEW_FLAT)_bad func > $(VIEW_FLAT)_bad/missing.txt 2>&1; then \
		echo "view_against_flat passed a missing slack file"; exit 1; fi
	@cat $(VIEW_FLAT)_bad/missing.txt
	@if python3 scripts/view_against_flat.py $(VIEW_FLAT) > $(VIEW_FLAT)_bad/mode.txt 2>&1; then \
		echo "view_against_flat passed without a mode"; exit 1; fi
	@cat $(VIEW_FLAT)_bad/mode.txt
	@echo "view_against_flat fails as it should"

# placement estimates
# written afresh from each level's placed database on every run. the databases are read only, and no
# rule here depends on a stage of the flow, so that these targets never run the flow
FLAT_ESTIMATE = $(FLAT)/estimate
define flat_estimate
	@mkdir -p $(FLAT_ESTIMATE)
	@test -f $(2) || { echo "flat timing: cannot read $(2)"; exit 1; }
	@env SETTINGS=flow/$(1).settings.tcl PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(3)" INPUT_DB=$(2) \
		SDC_FILE=constraints/$(1).func.sdc $(PNR_HOOKS) SPEF_FILE=$(FLAT_ESTIMATE)/$(1).spef $(VERIFY_PNR) \
		scripts/flat_timing_estimate.tcl > $(FLAT_ESTIMATE)/$(1)_spef.log 2>&1 || { tail -n 20 $(FLAT_ESTIMATE)/$(1)_spef.log; exit 1; }
endef

flat-timing-estimate:
	$(call flat_estimate,sav_pipe,$(PIPE)/5_place.odb,$(PIPE_LIBS_SS))
	$(call flat_estimate,sav_top,$(TOP)/5_place.odb,$(TOP_LIBS_SS))
	@echo "flat timing estimate: $(TOP)/5_place.v with $(PIPE)/5_place.v, placement estimates, ideal clocks"
	@rm -f $(FLAT_ESTIMATE)/func_*.log
	$(call flat_corner,slow,estimate,$(TOP)/5_place.v,$(PIPE)/5_place.v,$(FLAT_ESTIMATE)/sav_top.spef,$(FLAT_ESTIMATE)/sav_pipe.spef,$(FLAT_ESTIMATE),func)
	$(call flat_corner,fast,estimate,$(TOP)/5_place.v,$(PIPE)/5_place.v,$(FLAT_ESTIMATE)/sav_top.spef,$(FLAT_ESTIMATE)/sav_pipe.spef,$(FLAT_ESTIMATE),func)
	$(call flat_summary,4,estimate,$(FLAT_ESTIMATE))

# a partition's parasitics with every second net left out, a missing parasitics file and a missing netlist
FLAT_BAD = $(FLAT)/bad
FLAT_PLACED = FLAT_PARASITICS=estimate FLAT_TOP_NETLIST=$(TOP)/5_place.v FLAT_PIPE_NETLIST=$(PIPE)/5_place.v \
	FLAT_TOP_SPEF_slow=$(FLAT_ESTIMATE)/sav_top.spef FLAT_TOP_SPEF_fast=$(FLAT_ESTIMATE)/sav_top.spef
flat-timing-bad:
	$(call flat_estimate,sav_pipe,$(PIPE)/5_place.odb,$(PIPE_LIBS_SS))
	$(call flat_estimate,sav_top,$(TOP)/5_place.odb,$(TOP_LIBS_SS))
	@mkdir -p $(FLAT_BAD)
	@tclsh tests/cases/flat_timing_faults.tcl $(FLAT_ESTIMATE)/sav_pipe.spef $(FLAT_BAD)/sav_pipe_half.spef
	@if $(MAKE) -s flat-timing $(FLAT_PLACED) FLAT_PIPE_SPEF_slow=$(FLAT_BAD)/sav_pipe_half.spef \
		FLAT_PIPE_SPEF_fast=$(FLAT_BAD)/sav_pipe_half.spef FLAT=$(FLAT_BAD)/half > $(FLAT_BAD)/half.out 2>&1; then \
		echo "flat timing passed half a partition's parasitics"; exit 1; fi
	@grep -E '^annotation:' $(FLAT_BAD)/half.out
	@grep -q 'timed drivers unannotated' $(FLAT_BAD)/half.out
	@if $(MAKE) -s flat-timing $(FLAT_PLACED) FLAT_PIPE_SPEF_slow=$(FLAT_BAD)/missing.spef \
		FLAT_PIPE_SPEF_fast=$(FLAT_BAD)/missing.spef FLAT=$(FLAT_BAD)/spef > $(FLAT_BAD)/spef.out 2>&1; then \
		echo "flat timing passed a missing parasitics file"; exit 1; fi
	@grep -E 'cannot read' $(FLAT_BAD)/spef.out
	@if $(MAKE) -s flat-timing $(FLAT_PLACED) FLAT_TOP_NETLIST=$(FLAT_BAD)/missing.v \
		FLAT_PIPE_SPEF_slow=$(FLAT_ESTIMATE)/sav_pipe.spef FLAT_PIPE_SPEF_fast=$(FLAT_ESTIMATE)/sav_pipe.spef \
		FLAT=$(FLAT_BAD)/netlist > $(FLAT_BAD)/netlist.out 2>&1; then echo "flat timing passed a missing netlist"; exit 1; fi
	@grep -E 'cannot read' $(FLAT_BAD)/netlist.out
	@echo "flat timing fails as it should"
