source $::env(PLATFORM_DIR)/setRC.tcl

# the platform leaves the supply mesh layers without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# clock trunks are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5
