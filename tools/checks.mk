# Macros of the own checks. The flow's stages stamp tools.mk, so these stay apart from it
# and a new check does not run the layout again.

# $(1) file list, $(2) cell model libraries, $(3) top, $(4) threads, $(5) log file; a run is cut off after half an hour
run_four_state_netlist = timeout 1800 poppy sim -f $(1) $(addprefix -v ,$(2)) --top $(3) --threads $(4) \
  -nospecify --timescale 1ns/1ps > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }

# the layout tool's warning of metal inside a clock net's non-default spacing, on which the ECO stage fails
eco_clock_spacing_warning = DRT-9801

# the layout tool's notice on linking without LEF, which the timing-only sessions expect
export TIMING_LINK_NOTICE := *LPN-0068*No LEF has been read*
