# Wire estimates: the partitions' settings, plus resistance on the mesh layers

source [file join [file dirname [info script]] .. common set_rc.tcl]

# The kit gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
# The values are the extraction rules' per-square figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
