source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated on M5, where the tree is routed, in place of the platform's
# average of 51 ohm/um. M5 has about 19.
set_wire_rc -clock -layer M5
