source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value (51 ohm/um) is that of the lower layers, while the tree
# is routed from M4 up, so clock nets are estimated as M5.
set_wire_rc -clock -layer M5

