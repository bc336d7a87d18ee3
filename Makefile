BLOCK ?= sayama_txs
TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk
include flow/$(BLOCK)/config.mk

# An ECO's function is a set of patches in eco/ that make applies to a copy of
# the sources (make ECO=eco1 eco-source), in a results folder of its own. The
# two products are laid out from synthesis with their function's patches: the
# 1.2 GHz product with ECO 1's (make ECO=eco1), the 1.3 GHz grade with ECO 1's
# and ECO 2's (make GRADE=1300 ECO=eco2). The stages that changed an earlier
# release's routed database stay in flow/ and run at the commit that the
# README names.
ECO ?=
ECO_NAME := eco1
GRADE_ECO_NAME := eco2

# A speed grade runs the function of a release at another clock, in the same
# outline with the same pins, from synthesis on (make GRADE=1300). It builds
# from a copy of the sources like an ECO, in a results folder of its own.
GRADE ?=
GRADE_NAME := 1300
ifneq ($(GRADE),)
include flow/$(BLOCK)/grade_$(GRADE).mk
endif
ifneq ($(ECO),)
-include flow/$(BLOCK)/$(ECO).mk
endif

SUFFIX := $(if $(GRADE),-$(GRADE))$(if $(ECO),-$(ECO))
LEVEL := $(BLOCK)$(SUFFIX)
PATCH_SET := $(strip $(if $(GRADE),$(GRADE_FUNCTION)) $(ECO))
SOURCE_ROOT := $(if $(PATCH_SET),build/$(LEVEL)/source,.)
ifneq ($(PATCH_SET),)
RTL_SOURCES = $(addprefix $(SOURCE_ROOT)/,$(RTL_FILES))
endif

FLOW_HOME ?= /opt/orfs/flow
RESULTS := build/$(LEVEL)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
STAMP := scripts/stamp_inputs.sh

export BLOCK TOP THREADS RESULTS REPORTS PLATFORM_DIR TECH_LEF MACROS FUNC_SDC SHIFT_SDC
export CORE_UTILIZATION CORE_SITES CORE_ROWS PIN_PLACES ASPECT_RATIO MIN_LAYER MAX_LAYER M7_RESERVED_SHARE PLACE_DENSITY
export SCAN_CLOCK_DELAY CTS_LATE_BRANCH CTS_CORE_TARGET CTS_DIV2_TARGET CTS_DIV4_TARGET CTS_ARGS HOLD_MARGIN SHIFT_HOLD_MARGIN ROUTE_ADJUSTMENTS
export PNR_LIBS = $(call vt_libs,$(PNR_VTS)) $(MACRO_LIBS)
export PNR_FAST_LIBS = $(call vt_fast_libs,$(PNR_VTS)) $(MACRO_LIBS)
export PNR_TYPICAL_LIBS = $(call vt_typical_libs,$(PNR_VTS)) $(MACRO_LIBS)
export PNR_LEFS = $(TECH_LEF) $(call vt_lefs,$(PNR_VTS)) $(MACRO_LEFS)
export FLOW_DIR = flow/$(BLOCK)
export FLOW_LIB = flow/lib
export STAGE_SDC = $(RESULTS)/1_synth.sdc

.PHONY: trial-pairs signoff layout-$(ECO_NAME) layout-$(GRADE_NAME)-$(GRADE_ECO_NAME) signoff-$(ECO_NAME) signoff-$(GRADE_NAME)-$(GRADE_ECO_NAME) ci-grade signoff-level eco-source bench bench-four-state xcheck macro-test model signoff-function all synth floorplan pdn scan gplace place stitch spares cts groute shift route final gds views check-chains check-chains-broken clock-report check-clock-windows-bad clock-slew check-clock-slew-bad route-gate route-gate-bad macro-corners macro-corners-bad align-window align-window-bad check-lockups-bad equiv-mutant mutant-pair check-floorplan check-scan equiv-rtl equiv-rtl-broken slvt picture picture-spares early ci ci-function ci-layout clean versions FORCE
.DELETE_ON_ERROR:

all: place

$(RESULTS) $(REPORTS) $(LOGS):
	mkdir -p $@

# a plain folder on a clean checkout; a developer may make it a link by hand
build:
	mkdir -p build

# synthesis
SYNTH_INPUTS = $(RTL_SOURCES) $(SDC_FILES) $(TOOLS_DIR)/synth.tcl $(call vt_libs,$(SYNTH_VTS)) $(MACRO_LIBS)
SYNTH_SETTINGS = $(SYNTH_VTS) | $(DONT_USE) | $(KEEP_SINGLE) | $(KEEP_CELLS) | $(shell $(SYNTH_VERSION_CMD))

$(RESULTS)/synth.sum: FORCE | build $(RESULTS)
	@$(STAMP) $@ "$(SYNTH_SETTINGS)" $(SYNTH_INPUTS)

$(RESULTS)/1_synth.v: $(RESULTS)/synth.sum | $(REPORTS) $(LOGS)
	test -f $(FUNC_SDC)
	rm -rf $(RESULTS)/1_synth_stages
	scripts/flatten_sdc.py $(FUNC_SDC) $(RESULTS)/1_synth.sdc
	start=$$(date +%s); \
	SYNTH_THREADS=$(THREADS) SYNTH_RESULTS=$(RESULTS) SYNTH_REPORTS=$(REPORTS) SYNTH_TOP=$(TOP) \
	SYNTH_LIBS="$(call vt_libs,$(SYNTH_VTS))" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(call vt_lefs,$(SYNTH_VTS)) $(MACRO_LEFS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_KEEP_SINGLE="$(KEEP_SINGLE)" SYNTH_KEEP_CELLS="$(KEEP_CELLS)" \
	SYNTH_RTL="$(RTL_SOURCES)" SYNTH_SDC=$(RESULTS)/1_synth.sdc SYNTH_SDC_DIR=$(SDC_DIR) \
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }; \
	echo "1_synth $$(( $$(date +%s) - start )) s" >> $(LOGS)/run_times.txt
	$(SYNTH_SUMMARY) $(LOGS)/1_synth.log

synth: $(RESULTS)/1_synth.v

# layout stages: name, script, input, further inputs
define stage
$(RESULTS)/$(1).sum: $(3) FORCE
	@$$(STAMP) $$@ "$$(PNR_SETTINGS)" $(2) $(3) $(4) $$(FLOW_COMMON)

$(RESULTS)/$(1).odb: $(RESULTS)/$(1).sum | $(REPORTS) $(LOGS)
	start=$$$$(date +%s); STAGE=$(1) STAGE_INPUT=$(3) $$(PNR_RUN) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(LOGS)/run_times.txt
	scripts/check_log.sh $(LOGS)/$(1).log
endef

FLOW_COMMON = $(wildcard flow/lib/*.tcl) flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/config.mk $(PNR_LIBS) $(PNR_LEFS)
PNR_SETTINGS = $(PNR_VTS) $(CORE_UTILIZATION) $(CORE_SITES) $(CORE_ROWS) $(ASPECT_RATIO) $(MIN_LAYER) $(MAX_LAYER) $(M7_RESERVED_SHARE) $(PLACE_DENSITY) $(THREADS) $(CTS_LATE_BRANCH) $(CTS_CORE_TARGET) $(CTS_DIV2_TARGET) $(CTS_DIV4_TARGET) $(CTS_ARGS) $(SCAN_CLOCK_DELAY) $(HOLD_MARGIN) $(SHIFT_HOLD_MARGIN) $(ROUTE_ADJUSTMENTS) | $(shell $(PNR_VERSION_CMD))

$(eval $(call stage,2_1_floorplan,flow/$(BLOCK)/floorplan.tcl,$(RESULTS)/1_synth.v,flow/$(BLOCK)/clock.tcl $(STAGE_SDC) $(PIN_PLACES)))
$(eval $(call stage,2_2_pdn,flow/$(BLOCK)/pdn.tcl,$(RESULTS)/2_1_floorplan.odb))
$(eval $(call stage,2_3_scan,flow/$(BLOCK)/scan.tcl,$(RESULTS)/2_2_pdn.odb))
$(eval $(call stage,3_gplace,flow/$(BLOCK)/global_place.tcl,$(RESULTS)/2_3_scan.odb,flow/$(BLOCK)/timing.tcl))
$(eval $(call stage,4_place,flow/$(BLOCK)/detail_place.tcl,$(RESULTS)/3_gplace.odb,flow/$(BLOCK)/timing.tcl))
$(eval $(call stage,5_stitch,flow/$(BLOCK)/stitch.tcl,$(RESULTS)/4_place.odb,flow/$(BLOCK)/timing.tcl))
ifeq ($(SPARES),)
CTS_INPUT := $(RESULTS)/5_stitch.odb
else
$(eval $(call stage,5_spares,flow/$(BLOCK)/spares.tcl,$(RESULTS)/5_stitch.odb))
CTS_INPUT := $(RESULTS)/5_spares.odb
endif
$(eval $(call stage,6_cts,flow/$(BLOCK)/cts.tcl,$(CTS_INPUT),flow/$(BLOCK)/timing.tcl $$(PNR_FAST_LIBS)))
$(eval $(call stage,7_groute,flow/$(BLOCK)/global_route.tcl,$(RESULTS)/6_cts.odb,flow/$(BLOCK)/timing.tcl $$(PNR_FAST_LIBS)))
$(eval $(call stage,7_shift,flow/$(BLOCK)/shift_hold.tcl,$(RESULTS)/7_groute.odb,flow/$(BLOCK)/timing.tcl $$(PNR_FAST_LIBS) $(SDC_FILES)))
$(eval $(call stage,8_route,flow/$(BLOCK)/detail_route.tcl,$(RESULTS)/7_shift.odb,flow/$(BLOCK)/timing.tcl $$(PNR_FAST_LIBS)))
$(eval $(call stage,final,flow/$(BLOCK)/final.tcl,$(RESULTS)/8_route.odb,$$(PNR_FAST_LIBS)))

floorplan: $(RESULTS)/2_1_floorplan.odb
pdn: $(RESULTS)/2_2_pdn.odb
scan: $(RESULTS)/2_3_scan.odb
gplace: $(RESULTS)/3_gplace.odb
place: $(RESULTS)/4_place.odb
stitch: $(RESULTS)/5_stitch.odb
spares: $(RESULTS)/5_spares.odb
cts: $(RESULTS)/6_cts.odb
groute: $(RESULTS)/7_groute.odb
shift: $(RESULTS)/7_shift.odb
route: $(RESULTS)/8_route.odb
final: $(RESULTS)/final.odb

# the sources of an ECO or a grade: a copy with the ECO's patches applied
ECO_PATCHES = $(foreach set,$(PATCH_SET),$(sort $(wildcard eco/$(set)/*.patch)))
eco-source: | build
	test -n "$(PATCH_SET)" && test -n "$(ECO_PATCHES)"
	for set in $(PATCH_SET); do test -n "$$(ls eco/$$set/*.patch)" || exit 1; done
	rm -rf $(SOURCE_ROOT) && mkdir -p $(SOURCE_ROOT)/tests
	cp -r rtl tb model sim tools doc $(SOURCE_ROOT)/
	cp -r tests/xcheck $(SOURCE_ROOT)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(SOURCE_ROOT) < $$patch || exit 1; done

# GDS: the kit's cells merged into the routed DEF; the SRAM views have no GDS
$(RESULTS)/klayout.lyt: $(TECH_LEF) $(PNR_LEFS) | $(RESULTS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(PNR_LEFS) --reference-dir $(abspath $(RESULTS))

$(RESULTS)/final.gds: $(RESULTS)/final.odb $(RESULTS)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(RESULTS)/final.def \
	  -rd in_files="$(call vt_gds,$(PNR_VTS))" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(RESULTS)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(LOGS)/final_gds.log 2>&1 || { tail -20 $(LOGS)/final_gds.log; exit 1; }
	test -s $@

gds: $(RESULTS)/final.gds

# hand-off views
# The constraints of each mode are written as plain SDC at each corner, since
# the port budgets' reference registers are picked on the routed tree one
# corner a session, as the gate picks them. The parasitics are extracted as
# the gate extracts them. Each timing model is written in a session of its
# own, with only its corner's libraries loaded, from the hand-off constraints
# without set_driving_cell, so that no arc carries the slow library's input
# driver.
# The check then times the views in fresh sessions against the gate at SS and
# FF, puts the functional model into a wrapper against the flat block, and
# shifts every chain of the description. It runs once more on a Liberty with
# one pin taken out, on one with two ports swapped, and on a functional SDC
# with the lanes' output budget raised, and must fail each time on that item
# alone.
VIEWS := build/views$(SUFFIX)
VIEW_WORK := $(RESULTS)/views
VIEW_CORNERS := slow typical fast
VIEW_GATE_CORNERS := slow:SS fast:FF
VIEW_BROKEN_PIN := lane_ctrl[5]
VIEW_BROKEN_DELAY ?= s/-max 375 \[get_ports lane_\*\]/-max 475 [get_ports lane_*]/
VIEW_CHECK = python3 scripts/check_views.py --views $(VIEWS) --top $(TOP) --pins $(VIEW_WORK)/pins.txt \
  --def $(RESULTS)/final.def --interface doc/interface.rst --integration doc/integration.rst \
  --work $(VIEW_WORK) --reader "$(OPENROAD_RUN)" --tech-lef $(TECH_LEF) --corners $(VIEW_CORNERS)
view_libs = case $(1) in slow) libs="$(PNR_LIBS)";; fast) libs="$(PNR_FAST_LIBS)";; *) libs="$(PNR_TYPICAL_LIBS)";; esac
view_session = start=$$(date +%s); $(3) CORNER_LIBS="$(2)" VIEWS=$(VIEWS) VIEW_WORK=$(VIEW_WORK) \
  $(PNR_RUN) $(4) > $(LOGS)/views_$(1).log 2>&1 || { tail -20 $(LOGS)/views_$(1).log; exit 1; }; \
  echo "views_$(1) $$(( $$(date +%s) - start )) s" >> $(LOGS)/run_times.txt
view_timing = VIEW_LIBS="$(4)" VIEW_NETLIST="$(5)" VIEW_TOP="$(6)" VIEW_SPEF="$(7)" VIEW_SDC="$(8)" VIEW_LABEL=$(2) \
  VIEW_GROUPS=$(VIEW_WORK)/groups.tcl CORNER_LIBS="$(3)" $(PNR_RUN) scripts/views_timing.tcl > $(1) 2>&1 || \
  { tail -20 $(1); exit 1; }

views: $(RESULTS)/final.odb | build $(LOGS) $(REPORTS)
	rm -rf $(VIEWS) $(VIEW_WORK)
	mkdir -p $(VIEWS) $(VIEW_WORK)
	scripts/flatten_sdc.py $(FUNC_SDC) $(VIEW_WORK)/func.sdc
	scripts/flatten_sdc.py $(SHIFT_SDC) $(VIEW_WORK)/shift.sdc
	$(call view_session,abstract,$(PNR_LIBS),VIEW=abstract,scripts/write_views.tcl)
	python3 scripts/views_order.py lef doc/interface.rst $(VIEW_WORK)/abstract.lef $(VIEWS)/$(TOP).lef
	$(call view_session,chains,$(PNR_LIBS),VIEW_SDC=$(FUNC_SDC) VIEW_CHAINS=$(VIEWS)/$(TOP)_chains.txt \
	  VIEW_CHAIN_TABLE=$(VIEW_WORK)/chains.rpt,scripts/views_chains.tcl)
	for corner in $(VIEW_CORNERS); do $(call view_libs,$$corner); \
	  $(call view_session,sdc_func_$$corner,$$libs,VIEW_CORNER=$$corner VIEW_SDC_IN=$(VIEW_WORK)/func.sdc \
	    VIEW_SDC_OUT=$(VIEWS)/$(TOP)_func_$$corner.sdc VIEW_SPEF_OUT=$(VIEWS)/$(TOP)_$$corner.spef,scripts/views_sdc.tcl); \
	  $(call view_session,sdc_shift_$$corner,$$libs,VIEW_CORNER=$$corner VIEW_SDC_IN=$(VIEW_WORK)/shift.sdc \
	    VIEW_SDC_OUT=$(VIEWS)/$(TOP)_shift_$$corner.sdc,scripts/views_sdc.tcl); \
	  for mode in func shift; do \
	    library=$$corner; test $$mode = func || library=shift_$$corner; \
	    grep -v '^ *set_driving_cell' $(VIEWS)/$(TOP)_$${mode}_$$corner.sdc > $(VIEW_WORK)/model_$${mode}_$$corner.sdc; \
	    $(call view_session,model_$${mode}_$$corner,$$libs,VIEW=model VIEW_SPEF=$(VIEWS)/$(TOP)_$$corner.spef \
	      VIEW_SDC=$(VIEW_WORK)/model_$${mode}_$$corner.sdc VIEW_LIBRARY=$(TOP)_$$library \
	      VIEW_LIB=$(VIEW_WORK)/$(TOP)_$$library.lib,scripts/write_views.tcl); \
	    python3 scripts/views_order.py liberty doc/interface.rst $(VIEW_WORK)/$(TOP)_$$library.lib $(VIEWS)/$(TOP)_$$library.lib || exit 1; \
	  done; \
	done
	python3 scripts/views_correlate.py top $(VIEWS)/$(TOP)_func_slow.sdc $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_top.sdc \
	  $(VIEW_WORK)/wrapper.v $(VIEW_WORK)/groups.tcl
	for pair in $(VIEW_GATE_CORNERS); do corner=$${pair%:*}; gate=$${pair#*:}; $(call view_libs,$$corner); \
	  for mode in func shift; do \
	    MODE=$$mode GATE_CORNER=$$gate CORNER_LIBS="$$libs" STAGE_INPUT=$(RESULTS)/final.odb \
	      $(PNR_RUN) scripts/route_gate.tcl > $(VIEW_WORK)/gate_$${mode}_$$gate.log 2>&1 || \
	      { tail -20 $(VIEW_WORK)/gate_$${mode}_$$gate.log; exit 1; }; \
	    $(call view_timing,$(VIEW_WORK)/timing_$${mode}_$$gate.log,$$mode/$$gate,$$libs,,$(VIEWS)/$(TOP).v,$(TOP),\
	      $(VIEWS)/$(TOP)_$$corner.spef,$(VIEWS)/$(TOP)_$${mode}_$$corner.sdc); \
	  done; \
	  python3 scripts/views_correlate.py budgets $(VIEWS)/$(TOP)_func_$$corner.sdc $(VIEW_WORK)/timing_func_$$gate.log \
	    $(VIEW_WORK)/budgets_$$gate.sdc || exit 1; \
	  $(call view_timing,$(VIEW_WORK)/model_func_$$gate.log,model/$$gate,$$libs,$(VIEWS)/$(TOP)_$$corner.lib,\
	    $(VIEW_WORK)/wrapper.v,$(TOP)_wrap,,$(VIEWS)/$(TOP)_top.sdc $(VIEW_WORK)/budgets_$$gate.sdc); \
	done
	python3 scripts/scan_shift.py $(VIEWS)/$(TOP).v $(VIEW_WORK)/chains.rpt $(VIEW_WORK)/scan_shift > $(VIEW_WORK)/scan_shift.log 2>&1; \
	  tail -3 $(VIEW_WORK)/scan_shift.log
	$(VIEW_CHECK) > $(REPORTS)/views.rpt 2>&1; status=$$?; cat $(REPORTS)/views.rpt; exit $$status
	$(VIEW_CHECK) --remove-pin '$(VIEW_BROKEN_PIN)' > $(LOGS)/views_broken.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(LOGS)/views_broken.log
	test "$$(grep -c '^FAIL' $(LOGS)/views_broken.log)" -eq 1
	grep '^FAIL liberty_pins_typical' $(LOGS)/views_broken.log | grep -qF '$(VIEW_BROKEN_PIN)'
	$(VIEW_CHECK) --swap-pins > $(LOGS)/views_swapped.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(LOGS)/views_swapped.log
	test "$$(grep -c '^FAIL' $(LOGS)/views_swapped.log)" -eq 1
	grep -q '^FAIL liberty_order_typical' $(LOGS)/views_swapped.log
	sed -e '$(VIEW_BROKEN_DELAY)' $(VIEWS)/$(TOP)_func_slow.sdc > $(VIEW_WORK)/broken_func_slow.sdc
	test "$$(diff $(VIEWS)/$(TOP)_func_slow.sdc $(VIEW_WORK)/broken_func_slow.sdc | grep -c '^>')" -eq 1
	$(call view_libs,slow); $(call view_timing,$(VIEW_WORK)/broken_timing_func_SS.log,func/SS,$$libs,,$(VIEWS)/$(TOP).v,$(TOP),\
	  $(VIEWS)/$(TOP)_slow.spef,$(VIEW_WORK)/broken_func_slow.sdc)
	$(VIEW_CHECK) --timing func/SS=$(VIEW_WORK)/broken_timing_func_SS.log > $(LOGS)/views_delay.log 2>&1; test $$? -eq 1
	grep '^FAIL' $(LOGS)/views_delay.log
	test "$$(grep -c '^FAIL' $(LOGS)/views_delay.log)" -eq 1
	grep -q '^FAIL views_slack/setup/func/SS' $(LOGS)/views_delay.log

# insertion, skew and crossing skew at every corner, in each mode, one
# corner a session, judged against the clock plan; the second target runs the
# judgement on a report of a tree that missed it, and must fail
CLOCK_STAGE ?= final
CLOCK_CORNERS = slow typical fast
clock-report: $(RESULTS)/$(CLOCK_STAGE).odb
	for mode in func shift; do for corner in $(CLOCK_CORNERS); do \
	  case $$corner in slow) libs="$(PNR_LIBS)";; fast) libs="$(PNR_FAST_LIBS)";; *) libs="$(PNR_TYPICAL_LIBS)";; esac; \
	  MODE=$$mode CLOCK_CORNER=$$corner CORNER_LIBS="$$libs" STAGE_INPUT=$(RESULTS)/$(CLOCK_STAGE).odb \
	    $(PNR_RUN) scripts/clock_report.tcl > $(LOGS)/clock_$${mode}_$$corner.log 2>&1 || \
	    { tail -20 $(LOGS)/clock_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/check_clock_windows.py $(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(REPORTS)/clock_$(mode)_$(corner).rpt)) \
	  > $(REPORTS)/clock_windows.rpt; status=$$?; cat $(REPORTS)/clock_windows.rpt; exit $$status

check-clock-windows-bad:
	python3 scripts/check_clock_windows.py tests/cases/clock_windows/clock_func_slow.rpt; test $$? -eq 1
	python3 scripts/check_clock_windows.py tests/cases/clock_windows/route3/clock_func_slow.rpt; test $$? -eq 1

# slew at every clock network pin at every corner, in each mode, one corner a
# session, held to the constraints' clock-path transition limit; the second
# target runs the judgement on a report with pins over it, and must fail
clock-slew: $(RESULTS)/$(CLOCK_STAGE).odb
	for mode in func shift; do for corner in $(CLOCK_CORNERS); do \
	  case $$corner in slow) libs="$(PNR_LIBS)";; fast) libs="$(PNR_FAST_LIBS)";; *) libs="$(PNR_TYPICAL_LIBS)";; esac; \
	  MODE=$$mode CLOCK_CORNER=$$corner CORNER_LIBS="$$libs" STAGE_INPUT=$(RESULTS)/$(CLOCK_STAGE).odb \
	    $(PNR_RUN) scripts/clock_slew.tcl > $(LOGS)/clock_slew_$${mode}_$$corner.log 2>&1 || \
	    { tail -20 $(LOGS)/clock_slew_$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/check_clock_slew.py constraints/transitions.sdc \
	  $(foreach mode,func shift,$(foreach corner,$(CLOCK_CORNERS),$(REPORTS)/clock_slew_$(mode)_$(corner).rpt)) \
	  > $(REPORTS)/clock_slew.rpt; status=$$?; cat $(REPORTS)/clock_slew.rpt; exit $$status

check-clock-slew-bad:
	python3 scripts/check_clock_slew.py constraints/transitions.sdc tests/cases/clock_slew/clock_slew_func_slow.rpt; test $$? -eq 1

# the routed database held to zero slack misses, router DRC, unrouted nets,
# unconstrained endpoints, illegal macros and open supplies, but for the
# items that tb/pending lists; the second target feeds the judgement a
# log with a setup miss, and must fail
GATE_CORNERS = SS FF
route-gate: $(RESULTS)/final.odb
	for mode in func shift; do for corner in $(GATE_CORNERS); do \
	  case $$corner in SS) libs="$(PNR_LIBS)";; *) libs="$(PNR_FAST_LIBS)";; esac; \
	  MODE=$$mode GATE_CORNER=$$corner CORNER_LIBS="$$libs" STAGE_INPUT=$(RESULTS)/final.odb \
	    $(PNR_RUN) scripts/route_gate.tcl > $(LOGS)/gate_$${mode}_$$corner.log 2>&1 || \
	    { tail -20 $(LOGS)/gate_$${mode}_$$corner.log; exit 1; }; \
	  scripts/check_log.sh $(LOGS)/gate_$${mode}_$$corner.log || exit 1; \
	done; done
	grep -h "^pair" $(foreach corner,$(GATE_CORNERS),$(LOGS)/gate_func_$(corner).log) > $(REPORTS)/clock_pairs.rpt
	python3 scripts/route_gate.py tb/pending $(REPORTS)/route_drc.rpt \
	  $(foreach mode,func shift,$(foreach corner,$(GATE_CORNERS),$(LOGS)/gate_$(mode)_$(corner).log)) \
	  > $(REPORTS)/route_gate.rpt; status=$$?; cat $(REPORTS)/route_gate.rpt; exit $$status

route-gate-bad:
	python3 scripts/route_gate.py tests/cases/route_gate/pending tests/cases/route_gate/route_drc.rpt \
	  $(wildcard tests/cases/route_gate/gate_*.log); test $$? -eq 1

# a shift through every scan chain of the stitched netlist, and once through a
# chain broken on purpose, which must fail
CHAIN_DIR = $(RESULTS)/scan_shift
check-chains: $(RESULTS)/$(CLOCK_STAGE).odb
	mkdir -p $(CHAIN_DIR)
	STAGE_INPUT=$(RESULTS)/$(CLOCK_STAGE).odb NETLIST_OUT=$(CHAIN_DIR)/stitched.v $(PNR_RUN) scripts/write_netlist.tcl > $(LOGS)/check_chains.log 2>&1
	python3 scripts/scan_shift.py $(CHAIN_DIR)/stitched.v $(REPORTS)/scan_chains.rpt $(CHAIN_DIR)/intact

check-chains-broken: $(RESULTS)/$(CLOCK_STAGE).odb
	mkdir -p $(CHAIN_DIR)
	STAGE_INPUT=$(RESULTS)/$(CLOCK_STAGE).odb NETLIST_OUT=$(CHAIN_DIR)/stitched.v $(PNR_RUN) scripts/write_netlist.tcl > $(LOGS)/check_chains.log 2>&1
	python3 scripts/scan_shift.py $(CHAIN_DIR)/stitched.v $(REPORTS)/scan_chains.rpt $(CHAIN_DIR)/broken --break 5 \
	  > $(LOGS)/check_chains_broken.log 2>&1; test $$? -eq 1
	cat $(LOGS)/check_chains_broken.log
	grep -q "^5 .* FAIL$$" $(LOGS)/check_chains_broken.log
	test "$$(grep -c ' FAIL$$' $(LOGS)/check_chains_broken.log)" -eq 1

# path groups among the functional clocks on the placed database, with the
# tree's planned arrivals as ideal latency: at SS the crossing registers of
# clk_core at 412 ps, the rest at 372 ps (a mean of 380 ps over the domain,
# with a fifth of it crossing) and the divided registers at 450 ps; at FF
# each group at the share of its SS arrival that release 1.1's routed tree
# shows (0.62 for the crossing registers, 0.63 for the others)
TRIAL_CORNERS = SS:412_372_450 FF:257_235_284
trial-pairs: $(RESULTS)/4_place.odb | $(LOGS)
	for pair in $(TRIAL_CORNERS); do corner=$${pair%:*}; latency=$$(echo $${pair#*:} | tr _ ' '); \
	  case $$corner in SS) libs="$(PNR_LIBS)";; *) libs="$(PNR_FAST_LIBS)";; esac; \
	  GATE_CORNER=$$corner CORNER_LIBS="$$libs" TRIAL_LATENCY="$$latency" STAGE_INPUT=$(RESULTS)/4_place.odb \
	    $(PNR_RUN) scripts/trial_pairs.tcl > $(LOGS)/trial_$$corner.log 2>&1 || { tail -20 $(LOGS)/trial_$$corner.log; exit 1; }; \
	done
	grep -h "^trial\|^pair" $(foreach corner,SS FF,$(LOGS)/trial_$(corner).log) | tee $(REPORTS)/trial_pairs.rpt

# checks
CHECK_STAGE ?= 4_place
check-floorplan: $(RESULTS)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_$(CHECK_STAGE).log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|check)" $(LOGS)/check_floorplan_$(CHECK_STAGE).log; exit $$status

# The checker refuses linked paths and inputs in its own folder.
EQUIV_DIR = $(realpath $(RESULTS))/equiv_scan
check-scan: $(RESULTS)/2_3_scan.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(RESULTS)/1_synth.v $(EQUIV_DIR)/in/synth.v
	STAGE_INPUT=$(RESULTS)/2_3_scan.odb NETLIST_OUT=$(EQUIV_DIR)/in/scan.v $(PNR_RUN) scripts/write_netlist.tcl > $(LOGS)/check_scan.log 2>&1
	cd $(EQUIV_DIR) && $(EQUIV_SCAN_RUN) in/synth.v in/scan.v >> $(realpath $(LOGS))/check_scan.log 2>&1 || { tail -20 $(realpath $(LOGS))/check_scan.log; exit 1; }
	$(EQUIV_SUMMARY) $(LOGS)/check_scan.log

# The routed netlist against the RTL, in functional mode, in two proofs: the
# RTL against the synthesized netlist, and that netlist against the routed
# one, register by register. Both must pass.
# The RTL ties the scan outputs low, so they come off the reference and off
# copies of both netlists. The copy of the routed netlist reads each lockup
# latch as a buffer, because the checker refuses the scan inputs that an
# ignored latch leaves undriven. This holds in functional mode only, and only
# while the latch output reaches scan inputs alone, which is not checked here.
# The broken run swaps the driver of enq_ready for an inverter in the routed
# netlist, which only the second proof reads, and must end with a difference.
EQUIV_RTL_DIR = $(realpath $(RESULTS))/equiv_rtl
EQUIV_RTL_DROP = scan_out
EQUIV_RTL_LOCKUPS = perl -0777 -pe 's{^ DL[LH]\w+ (scan_lockup_\w+) \(([^;]*)\);}{ \
    my ($$name, $$pins) = ($$1, $$2); \
    my ($$d) = $$pins =~ /\.D\(([^()]*)\)/ or die "lockup $$name has no D\n"; \
    my ($$q) = $$pins =~ /\.Q\(([^()]*)\)/ or die "lockup $$name has no Q\n"; \
    " BUFx2_ASAP7_75t_R $$name (.A($$d),\n    .Y($$q));" \
  }gme'

define equiv_rtl_inputs
rm -rf $(1) && mkdir -p $(1)/in
STAGE_INPUT=$(RESULTS)/final.odb NETLIST_OUT=$(1)/in/routed.v $(PNR_RUN) scripts/write_netlist.tcl > $(2) 2>&1
sed -e '/^    $(EQUIV_RTL_DROP),$$/d' -e 's/^ output \(\[[0-9:]*\] \)\?$(EQUIV_RTL_DROP);/ wire \1$(EQUIV_RTL_DROP);/' $(1)/in/routed.v > $(1)/in/ports.v
test "$$(diff $(1)/in/routed.v $(1)/in/ports.v | grep -c '^<')" -eq 2
python3 scripts/check_lockups.py $(1)/in/routed.v >> $(2)
$(EQUIV_RTL_LOCKUPS) $(1)/in/ports.v > $(1)/in/final.v
test "$$(grep -c '^ [^ ]* scan_lockup_[0-9_]* (' $(1)/in/routed.v)" -eq "$$(grep -c '^ BUFx2_ASAP7_75t_R scan_lockup_[0-9_]* (' $(1)/in/final.v)"
sed -e '1,/);/{s/\<$(EQUIV_RTL_DROP), //;s/, $(EQUIV_RTL_DROP));/);/}' -e 's/^  output \(\[[0-9:]*\] \)\?$(EQUIV_RTL_DROP);/  wire \1$(EQUIV_RTL_DROP);/' $(RESULTS)/1_synth.v > $(1)/in/synth.v
test "$$(diff $(RESULTS)/1_synth.v $(1)/in/synth.v | grep -c '^<')" -eq 2
$(call EQUIV_RTL_REF,$(1)/in/ref.v) $(RTL_SOURCES) >> $(2) 2>&1 || { tail -20 $(2); exit 1; }
$(call EQUIV_RTL_JOB,$(EQUIV_RTL_SYNTH_JOB)) > $(1)/synth.yaml
$(call EQUIV_RTL_JOB,$(EQUIV_RTL_ROUTED_JOB)) > $(1)/routed.yaml
endef

equiv-rtl: $(RESULTS)/final.odb $(RESULTS)/1_synth.v | $(LOGS)
	$(call equiv_rtl_inputs,$(EQUIV_RTL_DIR),$(realpath $(LOGS))/equiv_rtl.log)
	cd $(EQUIV_RTL_DIR) && $(call EQUIV_RTL_RUN,synth) >> $(realpath $(LOGS))/equiv_rtl.log 2>&1 || { tail -20 $(realpath $(LOGS))/equiv_rtl.log; exit 1; }
	cd $(EQUIV_RTL_DIR) && $(call EQUIV_RTL_RUN,routed) >> $(realpath $(LOGS))/equiv_rtl.log 2>&1 || { tail -20 $(realpath $(LOGS))/equiv_rtl.log; exit 1; }
	$(EQUIV_RTL_SUMMARY) $(LOGS)/equiv_rtl.log
	test "$$($(EQUIV_RTL_SUMMARY) $(LOGS)/equiv_rtl.log | wc -l)" -eq 2

equiv-rtl-broken: $(RESULTS)/final.odb $(RESULTS)/1_synth.v | $(LOGS)
	$(call equiv_rtl_inputs,$(EQUIV_RTL_DIR)_broken,$(realpath $(LOGS))/equiv_rtl_broken.log)
	cp $(EQUIV_RTL_DIR)_broken/in/final.v $(EQUIV_RTL_DIR)_broken/in/intact.v
	sed -i -e '/^ BUF/{N;s/^ BUF[^ ]*\(.*\.Y(enq_ready));\)$$/ INVx2_ASAP7_75t_R\1/}' $(EQUIV_RTL_DIR)_broken/in/final.v
	test "$$(diff $(EQUIV_RTL_DIR)_broken/in/intact.v $(EQUIV_RTL_DIR)_broken/in/final.v | grep -c '^>')" -eq 1
	cd $(EQUIV_RTL_DIR)_broken && $(call EQUIV_RTL_RUN,routed) >> $(realpath $(LOGS))/equiv_rtl_broken.log 2>&1; test $$? -eq $(EQUIV_DIFFERS)
	$(EQUIV_DIFFERENCE) $(LOGS)/equiv_rtl_broken.log
	$(EQUIV_DIFFERENCE) $(LOGS)/equiv_rtl_broken.log | grep -qw enq_ready

# the memories' own paths at SS and FF, with their typical view scaled by the
# kit's corner ratios of its own cells and the on-chip variation on top; the
# figures are estimates, and the sign-off timing keeps its flat derate; the
# second target feeds the judgement a log with a miss that the pending list
# leaves out, and one with a row that covers no miss, and must fail on both
MACRO_CORNERS = SS FF
macro-corners: $(RESULTS)/final.odb
	python3 scripts/kit_ratios.py > $(REPORTS)/kit_ratios.rpt || { cat $(REPORTS)/kit_ratios.rpt; exit 1; }
	ratios="$$(awk '$$1 == "chosen" {printf "%s=%s ", $$2, $$3}' $(REPORTS)/kit_ratios.rpt)"; \
	for corner in $(MACRO_CORNERS); do \
	  case $$corner in SS) libs="$(PNR_LIBS)";; *) libs="$(PNR_FAST_LIBS)";; esac; \
	  env $$ratios MACRO_CORNER=$$corner CORNER_LIBS="$$libs" STAGE_INPUT=$(RESULTS)/final.odb \
	    $(PNR_RUN) scripts/macro_corners.tcl > $(LOGS)/macro_$$corner.log 2>&1 || \
	    { tail -20 $(LOGS)/macro_$$corner.log; exit 1; }; \
	  scripts/check_log.sh $(LOGS)/macro_$$corner.log || exit 1; \
	done
	grep -h "^paths" $(foreach corner,$(MACRO_CORNERS),$(LOGS)/macro_$(corner).log) > $(REPORTS)/macro_paths.rpt
	python3 scripts/macro_margin.py tb/pending $(foreach corner,$(MACRO_CORNERS),$(LOGS)/macro_$(corner).log) \
	  > $(REPORTS)/macro_margin.rpt; status=$$?; cat $(REPORTS)/macro_margin.rpt; exit $$status

macro-corners-bad:
	python3 scripts/macro_margin.py tests/cases/macro_corners/pending_unlisted tests/cases/macro_corners/macro_corners.log; test $$? -eq 1
	python3 scripts/macro_margin.py tests/cases/macro_corners/pending_stale tests/cases/macro_corners/macro_corners.log; test $$? -eq 1

# the divider-align window of the clocking unit alone, strobed in the first
# and last cycle of the window that the interface states and one cycle
# outside each; the second target runs it on the unit as it was before its
# window was retimed, where a strobe is taken with the div4 reset not yet
# asserted, and must fail
align-window: | build
	tests/align_window/run.sh $(abspath build)/align_window

align-window-bad: | build
	tests/align_window/run.sh $(abspath build)/align_window_bad tests/cases/align_window/txs_clocking.sv \
	  > build/align_window_bad.log 2>&1; test $$? -eq 1
	grep -m 3 "^align: FAIL" build/align_window_bad.log
	grep -q "taken with rst_core=1 rst_div2=[01] rst_div4=0 at S+1" build/align_window_bad.log

check-lockups-bad:
	python3 scripts/check_lockups.py tests/cases/lockups/functional_load.v; test $$? -eq 1

# the two control mutants that the testbench leaves alive: the estimator's
# request copy held high, proved against the RTL from reset (the same job on
# the unchanged RTL first, which must pass), and plane 1's request copy loaded
# at every core edge, run beside the RTL until an output differs
equiv-mutant: | $(LOGS)
	$(EQUIV_MUTANT_RUN) intact $(realpath $(RESULTS))/equiv_mutant_intact $(TOP) $(THREADS) $(PNR_LIBS) \
	  > $(LOGS)/equiv_mutant_intact.log 2>&1 || { tail -5 $(LOGS)/equiv_mutant_intact.log; exit 1; }
	$(EQUIV_MUTANT_RUN) estimator_req_q $(realpath $(RESULTS))/equiv_mutant_estimator_req_q $(TOP) $(THREADS) $(PNR_LIBS) \
	  > $(LOGS)/equiv_mutant.log 2>&1 || { tail -5 $(LOGS)/equiv_mutant.log; exit 1; }
	$(EQUIV_RTL_SUMMARY) $(LOGS)/equiv_mutant.log

mutant-pair: | build
	tests/cases/mutants/run.sh plane1_request_held build/mutants/plane1_request_held

slvt: $(RESULTS)/$(CHECK_STAGE).odb
	python3 scripts/slvt_share.py $(RESULTS)/$(CHECK_STAGE).def

PICTURE_STAGE ?= 4_place
picture: $(RESULTS)/$(PICTURE_STAGE).odb
	PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(RESULTS))/.runtime \
	  $(OPENROAD_RUN) scripts/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail $(LOGS)/picture.log; exit 1; }
	test -s $(RESULTS)/$(BLOCK)_$(PICTURE_STAGE).png
	@echo $(RESULTS)/$(BLOCK)_$(PICTURE_STAGE).png

# the spare cells highlighted over a saved layout
picture-spares: $(RESULTS)/$(PICTURE_STAGE).odb
	PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(RESULTS))/.runtime \
	  $(OPENROAD_RUN) scripts/spares_picture.tcl > $(LOGS)/picture_spares.log 2>&1 || { tail $(LOGS)/picture_spares.log; exit 1; }
	grep '^legend' $(LOGS)/picture_spares.log
	@echo $(RESULTS)/$(BLOCK)_$(PICTURE_STAGE)_spares.png

early: $(RESULTS)/4_place.odb
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) --early $(RESULTS)/4_place.def

# CI: the function checks beside the two products' layouts, three jobs at a
# time; each layout runs to detailed routing, where the gate, the equivalence
# proof and the early sign-off run on its databases
ci: | build
	$(MAKE) ECO=$(ECO_NAME) eco-source
	$(MAKE) GRADE=$(GRADE_NAME) ECO=$(GRADE_ECO_NAME) eco-source
	$(MAKE) -j 3 ci-function ci-layout ci-grade

ci-function: macro-test align-window align-window-bad
	$(MAKE) ECO=$(ECO_NAME) signoff-function xcheck bench-four-state
	$(MAKE) GRADE=$(GRADE_NAME) ECO=$(GRADE_ECO_NAME) signoff-function SIGNOFF_FUNCTION_CHECKS=lock,design,bench

ci-layout: | build
	$(MAKE) ECO=$(ECO_NAME) final
	$(MAKE) ECO=$(ECO_NAME) route-gate route-gate-bad check-clock-windows-bad clock-slew check-clock-slew-bad equiv-rtl \
	  equiv-rtl-broken check-lockups-bad check-floorplan check-scan slvt picture early

ci-grade: | build
	$(MAKE) GRADE=$(GRADE_NAME) ECO=$(GRADE_ECO_NAME) final
	$(MAKE) GRADE=$(GRADE_NAME) ECO=$(GRADE_ECO_NAME) route-gate equiv-rtl check-floorplan slvt early

# the whole sign-off: each product rebuilt to GDS, the sign-off command on
# it, and the project's own checks of what the command does not measure;
# every part runs, and the target fails if any part failed
# make signoff signs off the two products side by side, and fails if either
# fails: the 1.2 GHz product (make signoff-eco1) and the 1.3 GHz grade (make
# signoff-1300-eco2), whose frozen outline and pins are compared with the
# 1.2 GHz product's layout.
SIGNOFF_CONFIG = signoff/$(LEVEL).toml
SIGNOFF_OUT = build/signoff/$(LEVEL)
SIGNOFF_OWN = check-chains check-chains-broken xcheck clock-report check-clock-windows-bad clock-slew check-clock-slew-bad \
  route-gate route-gate-bad macro-corners macro-corners-bad check-scan equiv-rtl equiv-rtl-broken check-lockups-bad \
  align-window align-window-bad
signoff: | build
	$(MAKE) -j 2 layout-$(ECO_NAME) layout-$(GRADE_NAME)-$(GRADE_ECO_NAME)
	$(MAKE) -j 2 -k signoff-$(ECO_NAME) signoff-$(GRADE_NAME)-$(GRADE_ECO_NAME)

layout-$(ECO_NAME): | build
	$(MAKE) ECO=$(ECO_NAME) eco-source
	$(MAKE) ECO=$(ECO_NAME) final gds

layout-$(GRADE_NAME)-$(GRADE_ECO_NAME): | build
	$(MAKE) GRADE=$(GRADE_NAME) ECO=$(GRADE_ECO_NAME) eco-source
	$(MAKE) GRADE=$(GRADE_NAME) ECO=$(GRADE_ECO_NAME) final gds

signoff-$(ECO_NAME): layout-$(ECO_NAME)
	$(MAKE) ECO=$(ECO_NAME) signoff-level

signoff-$(GRADE_NAME)-$(GRADE_ECO_NAME): layout-$(GRADE_NAME)-$(GRADE_ECO_NAME) layout-$(ECO_NAME)
	$(MAKE) GRADE=$(GRADE_NAME) ECO=$(GRADE_ECO_NAME) signoff-level

signoff-level: | build
	$(MAKE) final gds views
	failed=""; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j 4 --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	for target in $(SIGNOFF_OWN); do $(MAKE) $$target || failed="$$failed $$target"; done; \
	$(MAKE) check-floorplan slvt CHECK_STAGE=final || failed="$$failed floorplan"; \
	echo "make signoff: failed:$${failed:- nothing}"; test -z "$$failed"

# function: testbench, models and the sign-off command's function group
bench: | build
	$(SOURCE_ROOT)/tb/run.sh $(abspath build)/bench$(SUFFIX)

bench-four-state: | build
	$(SOURCE_ROOT)/tb/run.sh --four-state $(abspath build)/bench$(SUFFIX)

xcheck: | build
	$(SOURCE_ROOT)/tests/xcheck/run.sh

macro-test: | build
	tests/macro_model/run.sh build/macro_model

model: | build
	model/murphi/run.sh

SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
signoff-function: | build
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -j 4 --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function$(SUFFIX)

versions:
	@$(SYNTH_VERSION_CMD); $(PNR_VERSION_CMD); $(EQUIV_VERSION_CMD)

clean:
	rm -rf $(RESULTS)

FORCE:
