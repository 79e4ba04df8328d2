# Power grid: rails, straps, vias and the macros' grid, from the block's
# floorplan file

proc build_power_grid {} {
  global power_net ground_net power_pin_layer power_rails power_straps power_connects \
    macro_grid_masters macro_grid_halo macro_grid_layers

  # Supply pins of every cell and macro
  add_global_connection -net $power_net -inst_pattern .* -pin_pattern "^${power_net}\$" -power
  add_global_connection -net $ground_net -inst_pattern .* -pin_pattern "^${ground_net}\$" -ground
  global_connect
  set_voltage_domain -name CORE -power $power_net -ground $ground_net

  # Standard cell grid; the block's supply pins are on the pin layer
  define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
  foreach rail $power_rails {
    lassign $rail layer width pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset -followpins
  }
  foreach strap $power_straps {
    lassign $strap layer width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
  foreach connect $power_connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid core -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }

  # Macros: their supply rails meet the core grid's straps
  define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells $macro_grid_masters -halo $macro_grid_halo
  add_pdn_connect -grid macros -layers $macro_grid_layers

  pdngen
}
