# Wire and via parasitics of the asap7 kit, set once a design is loaded
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops power analysis (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
