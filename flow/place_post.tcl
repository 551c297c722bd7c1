source $::env(FLOW_DIR)/port_buffers.tcl
set moved [llength [move_port_buffers]]
utl::info FLW 90 "$moved port buffers moved to their pins"
if {$moved > 0} {
  detailed_placement
}

# repair buffers come without supply connections; tie them before the placed database is written
global_connect
