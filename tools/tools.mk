# tool commands and their options; the flow uses only these variables

THREADS ?= 8

# synthesis
SYNTH_VERSION_CMD = gatesyn --version
SYNTH_RUN = gatesyn $(TOOLS_DIR)/synth.tcl
SYNTH_SUMMARY = grep -h "FLOW-040"

# place and route (takes OpenROAD's commands and Tcl)
PNR_VERSION_CMD = laypnr --version
PNR_RUN = laypnr -no_init -no_splash -threads $(THREADS) -exit

# OpenROAD itself, for pictures and DEF reads
OPENROAD_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit

# equivalence
EQUIV_VERSION_CMD = eqcheck --version
EQUIV_RUN = eqcheck --threads $(THREADS)
EQUIV_SUMMARY = grep -A1 "^EQUIVALENT"

# early sign-off
SIGNOFF_RUN = signoff run

# scan replacement against synthesis, with the scan enable held low
EQUIV_SCAN_RUN = eqcheck --threads $(THREADS) --top $(TOP) $(addprefix --lib ,$(abspath $(PNR_LIBS))) \
  --const scan_en=0 --wall 900 --report report.txt --log check.log
