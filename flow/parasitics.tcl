source $::env(PLATFORM_DIR)/setRC.tcl

# the platform's clock wire estimate is 51 ohm/um, while the tree is routed on M5 and above
set_wire_rc -clock -layer M5
