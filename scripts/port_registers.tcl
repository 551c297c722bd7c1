# Port registers are the flip-flops whose D pin an input port reaches and those whose output reaches
# an output port, directly or through logic, with the case analysis of the constraints applied. The
# result is a dict keyed by the registers' instance names.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk}} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {[get_property $pin is_register_clock]} {
      dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return $registers
}
