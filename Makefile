BLOCK ?= sayama_txs
TOOLS_DIR := tools
include $(TOOLS_DIR)/tools.mk
include flow/$(BLOCK)/config.mk

FLOW_HOME ?= /opt/orfs/flow
RESULTS := build/$(BLOCK)
REPORTS := $(RESULTS)/reports
LOGS := $(RESULTS)/logs
STAMP := scripts/stamp_inputs.sh

export BLOCK TOP THREADS RESULTS REPORTS PLATFORM_DIR TECH_LEF MACROS
export CORE_UTILIZATION ASPECT_RATIO MIN_LAYER MAX_LAYER M7_RESERVED_SHARE PLACE_DENSITY
export CTS_LATE_BRANCH CTS_CORE_TARGET CTS_DIVIDED_TARGET CTS_ARGS HOLD_MARGIN ROUTE_ADJUSTMENTS
export PNR_LIBS = $(call vt_libs,$(PNR_VTS)) $(MACRO_LIBS)
export PNR_FAST_LIBS = $(call vt_fast_libs,$(PNR_VTS)) $(MACRO_LIBS)
export PNR_LEFS = $(TECH_LEF) $(call vt_lefs,$(PNR_VTS)) $(MACRO_LEFS)
export FLOW_DIR = flow/$(BLOCK)
export FLOW_LIB = flow/lib
export STAGE_SDC = $(RESULTS)/1_synth.sdc

.PHONY: bench bench-four-state xcheck macro-test model signoff-function all synth floorplan pdn scan gplace place stitch cts groute shift route final gds check-chains check-chains-broken clock-report check-floorplan check-scan slvt picture early ci clean versions FORCE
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
PNR_SETTINGS = $(PNR_VTS) $(CORE_UTILIZATION) $(ASPECT_RATIO) $(MIN_LAYER) $(MAX_LAYER) $(M7_RESERVED_SHARE) $(PLACE_DENSITY) $(THREADS) $(CTS_LATE_BRANCH) $(CTS_CORE_TARGET) $(CTS_DIVIDED_TARGET) $(CTS_ARGS) $(HOLD_MARGIN) $(ROUTE_ADJUSTMENTS) | $(shell $(PNR_VERSION_CMD))

$(eval $(call stage,2_1_floorplan,flow/$(BLOCK)/floorplan.tcl,$(RESULTS)/1_synth.v,flow/$(BLOCK)/clock.tcl $(STAGE_SDC)))
$(eval $(call stage,2_2_pdn,flow/$(BLOCK)/pdn.tcl,$(RESULTS)/2_1_floorplan.odb))
$(eval $(call stage,2_3_scan,flow/$(BLOCK)/scan.tcl,$(RESULTS)/2_2_pdn.odb))
$(eval $(call stage,3_gplace,flow/$(BLOCK)/global_place.tcl,$(RESULTS)/2_3_scan.odb,flow/$(BLOCK)/timing.tcl))
$(eval $(call stage,4_place,flow/$(BLOCK)/detail_place.tcl,$(RESULTS)/3_gplace.odb,flow/$(BLOCK)/timing.tcl))
$(eval $(call stage,5_stitch,flow/$(BLOCK)/stitch.tcl,$(RESULTS)/4_place.odb,flow/$(BLOCK)/timing.tcl))
$(eval $(call stage,6_cts,flow/$(BLOCK)/cts.tcl,$(RESULTS)/5_stitch.odb,flow/$(BLOCK)/timing.tcl $$(PNR_FAST_LIBS)))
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
cts: $(RESULTS)/6_cts.odb
groute: $(RESULTS)/7_groute.odb
shift: $(RESULTS)/7_shift.odb
route: $(RESULTS)/8_route.odb
final: $(RESULTS)/final.odb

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

# insertion, skew and crossing skew at both corners, in each mode
CLOCK_STAGE ?= final
clock-report: $(RESULTS)/$(CLOCK_STAGE).odb
	for mode in func shift; do \
	  MODE=$$mode STAGE_INPUT=$(RESULTS)/$(CLOCK_STAGE).odb $(PNR_RUN) scripts/clock_report.tcl > $(LOGS)/clock_$$mode.log 2>&1 || \
	    { tail -20 $(LOGS)/clock_$$mode.log; exit 1; }; \
	done
	cat $(REPORTS)/clock_func.rpt $(REPORTS)/clock_shift.rpt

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

# checks
check-floorplan: $(RESULTS)/4_place.odb
	$(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; status=$$?; cat $(LOGS)/check_floorplan.log | grep -E "^(PASS|FAIL|check)" ; exit $$status

# The checker refuses linked paths and inputs in its own folder.
EQUIV_DIR = $(realpath $(RESULTS))/equiv_scan
check-scan: $(RESULTS)/2_3_scan.odb
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(RESULTS)/1_synth.v $(EQUIV_DIR)/in/synth.v
	STAGE_INPUT=$(RESULTS)/2_3_scan.odb NETLIST_OUT=$(EQUIV_DIR)/in/scan.v $(PNR_RUN) scripts/write_netlist.tcl > $(LOGS)/check_scan.log 2>&1
	cd $(EQUIV_DIR) && $(EQUIV_SCAN_RUN) in/synth.v in/scan.v >> $(realpath $(LOGS))/check_scan.log 2>&1 || { tail -20 $(realpath $(LOGS))/check_scan.log; exit 1; }
	$(EQUIV_SUMMARY) $(LOGS)/check_scan.log

slvt: $(RESULTS)/4_place.odb
	python3 scripts/slvt_share.py $(RESULTS)/4_place.def

picture: $(RESULTS)/4_place.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(RESULTS))/.runtime $(OPENROAD_RUN) scripts/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail $(LOGS)/picture.log; exit 1; }
	test -s $(RESULTS)/$(BLOCK)_4_place.png
	@echo $(RESULTS)/$(BLOCK)_4_place.png

early: $(RESULTS)/4_place.odb
	$(SIGNOFF_RUN) signoff/$(BLOCK).toml --early $(RESULTS)/4_place.def

ci: signoff-function macro-test xcheck bench-four-state $(RESULTS)/4_place.odb
	$(MAKE) check-floorplan check-scan slvt picture early

# function: testbench, models and the sign-off command's function group
bench: | build
	tb/run.sh build/bench

bench-four-state: | build
	tb/run.sh --four-state build/bench

xcheck: | build
	tests/xcheck/run.sh

macro-test: | build
	tests/macro_model/run.sh build/macro_model

model: | build
	model/murphi/run.sh

SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants
signoff-function: | build
	$(SIGNOFF_RUN) signoff/$(BLOCK).toml -j 4 --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function

versions:
	@$(SYNTH_VERSION_CMD); $(PNR_VERSION_CMD); $(EQUIV_VERSION_CMD)

clean:
	rm -rf $(RESULTS)

FORCE:
