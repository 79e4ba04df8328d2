# Placement and repair settings shared by the stages from global placement
# on: the cells that no repair may pick, and the routing layers
proc apply_place_settings {} {
  set_dont_use [get_lib_cells $::repair_dont_use]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment {*}$::global_route_adjustment
}
