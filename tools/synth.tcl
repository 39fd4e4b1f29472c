proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  if { $default eq "" } { error "synthesis needs $name" }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_DIR]
file mkdir $out
set_thread_count [setting THREADS]

# libraries, macros last because the first library sets the time unit
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]
set_tie_cells -per_port -high [setting SYNTH_TIE_HIGH] -low [setting SYNTH_TIE_LOW]

# registers stay as written, so the rtl check and the scan swap find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set rtl_options {}
foreach module [setting SYNTH_BLACKBOXES none] {
  if { $module ne "none" } { lappend rtl_options -blackbox $module }
}
read_rtl -top $top {*}$rtl_options {*}[setting SYNTH_SOURCES]
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# Paths between registers get 5% more than the sign-off derate, as room for what placement loses.
set_layout_estimate -figures {derate 0.05}

# The default build made rewrites that the equivalence checker refuted on this design.
synthesize -provable -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
write_netlist -flat $out/netlist.v

# cell counts with buffers, ties and macros set aside
array set count { cells 0 buffers 0 ties 0 macros 0 registers 0 slvt 0 }
set cell_area 0.0
set usage [open $out/cells.txt]
foreach line [split [read $usage] \n] {
  if { ![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> number area cell] } { continue }
  if { [string match *_ASAP7_75t_* $cell] } {
    incr count(cells) $number
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_ASAP7_75t_SL $cell] } { incr count(slvt) $number }
  } elseif { $cell ne "cells" } {
    incr count(macros) $number
    continue
  } else {
    continue
  }
  switch -glob $cell {
    BUF* - HB* { incr count(buffers) $number }
    TIE* { incr count(ties) $number }
    DFF* - SDF* - ICG* { incr count(registers) $number }
  }
}
close $usage
if { $count(cells) == 0 } { error "no cells counted in $out/cells.txt" }
set summary [open $out/counts.txt w]
puts $summary "logic_cells [expr { $count(cells) - $count(buffers) - $count(ties) }]"
foreach name { buffers ties registers macros } { puts $summary "$name $count($name)" }
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_share %.3f" [expr { double($count(slvt)) / $count(cells) }]]
close $summary
