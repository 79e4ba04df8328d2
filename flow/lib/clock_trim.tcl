# Clock trim by flavour on a routed database (release 1.2 flavour stage)
#
# A leaf buffer keeps its place, size and wires and changes flavour only,
# which moves its registers' arrival: the kit's flavours of a cell share
# pins and outline. Each round, every leaf whose latest register lies more
# than late_ps over the mean arrival of the clock's registers at the slow
# corner takes the next faster flavour, and every leaf whose earliest lies
# more than early_ps under it the next slower one; a leaf moves one way
# only. Rounds stop when no leaf moves. Macros' clock pins and the sinks
# that the ECO stage moves to a leaf of their own are not counted.
# Needs clock_balance.tcl (clock_leaves) and flavour_swap.tcl.

namespace eval clock_trim {}

proc clock_trim::arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "clock trim: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# A register's clock pin that the trim counts: no macro's, and none whose
# slew is over the limit, since the ECO stage moves those to a leaf of
# their own (clock_leaf_split.tcl)
proc clock_trim::counted {pin max_slew_ps} {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    return 0
  }
  return [expr {[get_property $pin slew_max] <= $max_slew_ps}]
}

# Registers' arrivals of the clock: {min mean max}, ps
proc clock_trim::spread {clock max_slew_ps} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[clock_trim::counted $pin $max_slew_ps]} {
      lappend values [clock_trim::arrival $pin]
    }
  }
  if {[llength $values] == 0} {
    error "clock trim: $clock reaches no register"
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# order: flavours from slowest to fastest, by the kit's suffix (R L SL).
# max_slew_ps: the ECO stage's limit of a leaf's sink slew at the slow corner.
# Returns {moves rounds}: moves is a dict leaf -> {old new}, rounds a list
# of {round min mean max faster slower}.
proc clock_trim::trim {clock order early_ps late_ps rounds max_slew_ps} {
  set moves [dict create]
  set direction [dict create]
  set log {}
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    lassign [clock_trim::spread $clock $max_slew_ps] low mean high
    set faster 0
    set slower 0
    if {$round <= $rounds} {
      dict for {driver pins} [clock_leaves $clock] {
        set arrivals {}
        foreach pin $pins {
          if {[clock_trim::counted $pin $max_slew_ps]} {
            lappend arrivals [clock_trim::arrival $pin]
          }
        }
        if {[llength $arrivals] == 0} {
          continue
        }
        set master [get_property [flavour::instance $driver] ref_name]
        if {![regexp {_([A-Z]+)$} $master -> flavour]} {
          error "clock trim: no flavour in $master"
        }
        set index [lsearch -exact $order $flavour]
        if {$index < 0} {
          continue
        }
        set step 0
        if {[tcl::mathfunc::max {*}$arrivals] > $mean + $late_ps} {
          set step 1
        } elseif {[tcl::mathfunc::min {*}$arrivals] < $mean - $early_ps} {
          set step -1
        }
        if {$step == 0 || ([dict exists $direction $driver] && [dict get $direction $driver] != $step)} {
          continue
        }
        set next [expr {$index + $step}]
        if {$next < 0 || $next >= [llength $order]} {
          continue
        }
        set twin [flavour::twin_name $master $flavour [lindex $order $next]]
        flavour::replace $driver $twin
        dict set direction $driver $step
        if {[dict exists $moves $driver]} {
          dict set moves $driver [list [lindex [dict get $moves $driver] 0] $twin]
        } else {
          dict set moves $driver [list $master $twin]
        }
        if {$step > 0} {
          incr faster
        } else {
          incr slower
        }
      }
      flavour::refresh
    }
    lappend log [list $round $low $mean $high $faster $slower]
    if {$faster + $slower == 0} {
      break
    }
  }
  return [list $moves $log]
}
