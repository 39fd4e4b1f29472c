source $::env(FLOW_DIR)/setup.tcl

load_stage 6_route

# the chip's netlists: with every cell, and with the physical-only cells left out
write_verilog $::env(PHYSICAL_NETLIST)
set physical_only [lsort -unique [concat $fill_cells [lmap inst [[db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} } { $master getName } else { continue }
}]]]
write_verilog -remove_cells $physical_only $::env(LOGICAL_NETLIST)
