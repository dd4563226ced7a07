# Wire estimates: the kit's layer values, with clock nets taken on M5

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's clock estimate (51 ohm/um) is far above M5 (19 ohm/um), where the tree is routed.
set_wire_rc -clock -layer M5
