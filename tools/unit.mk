# Macro of the unit bench. The flow's stages stamp tools.mk, so it stays apart from it.

# $(1) file list, $(2) top, $(3) threads, $(4) plusargs, $(5) log file. The exit status goes to
# $(5).status instead of ending the recipe, because a mutant's run is meant to fail. A run is cut
# off after fifteen minutes.
run_unit_bench = { timeout 900 poppy sim -f $(1) -v $(KIT_SEQ_MODELS) --top $(2) --threads $(3) --build-threads $(3) \
  --timescale 1ns/1ps $(4) > $(5) 2>&1 && echo 0 || echo $$?; } > $(5).status
