# ----------------------------------------------------------------------
# set_rc.tcl    Layer and wire parasitics for every stage
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on M5 and above, while the platform estimates
# them at 51 ohm/um, which overstates the tree's insertion delay.
set_wire_rc -clock -layer M5

# The platform leaves the supply layers without resistance, which stops
# the flow's drop analysis (PSM-0021). Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
