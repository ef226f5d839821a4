foreach file $::env(REPORT_LIBS) {
  read_liberty $file
}
read_verilog $::env(REPORT_NETLIST)
link_design $::env(REPORT_TOP)

set cells 0
set logic 0
set registers 0
set macros 0
set area 0.0
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set cell [[$instances next] liberty_cell]
  if {$cell eq "NULL" || [string match sky130_sram_* [$cell name]]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {![$cell is_buffer] && ![string match *__conb_* [$cell name]]} {
    incr logic
  }
  if {[regexp {__[a-z]*df[a-z]*_} [$cell name]]} {
    incr registers
  }
}
$instances finish
puts [format "SIZE cells %d logic %d area %.0f registers %d macros %d" $cells $logic $area $registers $macros]
