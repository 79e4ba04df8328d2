# Placement and repair settings shared by global placement and the place stage

# Cells that no repair may pick: the kit's weak sizes, clock gates and the
# flop without a scan twin
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}]

# Signals and clocks on M2 to M7; M8 and M9 carry power
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Target density a little above the 54% starting utilization
set place_density 0.62
