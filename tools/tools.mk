SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION)

# $(1) log file
run_synthesis = gatesyn tools/synth.tcl > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# the layout tool's own settings, which the floorplan stores in the database for every later stage
LAYOUT_SETTINGS := tools/layout_settings.tcl

# $(1) script, $(2) log file
run_layout = LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }

# $(1) script, $(2) log file, $(3) threads; a timing session takes under a minute and is stopped after ten
run_timing = timeout 600 laypnr -exit -no_splash -threads $(3) $(1) > $(2) 2>&1 || { grep -E '^(fail:|FLAT TIMING)' $(2) || tail -n 40 $(2); exit 1; }

# $(1) working folder, $(2) netlist, $(3) synthesis stages, $(4) log file
run_equivalence = tools/equiv.sh $(1) $(2) $(3) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }

# $(1) file list, $(2) top, $(3) log file; the kit's clock-gate cell is read in place as a library
KIT_SEQ_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
run_four_state = poppy sim -f $(1) -v $(KIT_SEQ_MODELS) --top $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }

# $(1) file list, $(2) cell model libraries, $(3) top, $(4) seed, $(5) threads, $(6) log file.
# The exit status is written beside the log instead of ending the recipe, so that the check
# still lists every chain of a failed run. A run is cut off after half an hour.
run_scan_shift = { timeout 1800 poppy sim -f $(1) $(addprefix -v ,$(2)) --top $(3) --seed $(4) --threads $(5) \
  -nospecify --timescale 1ns/1ps > $(6) 2>&1 && echo 0 || echo $$?; } > $(6).status

# $(1) threads; the ECO script appends the Tcl file of each session that it runs in the layout tool
eco_layout = laypnr -exit -no_splash -threads $(1)
