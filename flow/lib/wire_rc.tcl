source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire estimate (51 ohm/um) is an average over the low
# layers. The tree is routed on M5 and above, so it is estimated there.
set_wire_rc -clock -layer M5
