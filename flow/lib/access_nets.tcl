# Wires of the nets of pins that the detailed router found no access point
# for (DRT-1231) in an ECO's routing of a routed database. The router's
# pin access runs again over the whole die in an ECO; with the neighbours'
# wires in place, some untouched pins had none. Their nets lose their wires
# here and keep their guides, so that the ECO's router routes them afresh.
# Environment: ACCESS_IN, ACCESS_OUT (databases), ACCESS_PINS (instance/pin
# names as the router prints them, brackets escaped), ACCESS_REPORT.
foreach name {ACCESS_IN ACCESS_OUT ACCESS_PINS ACCESS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "access nets: $name is not set"
  }
}
read_db $::env(ACCESS_IN)
set block [ord::get_db_block]
set lines {}
set destroyed [dict create]
# Words, not a Tcl list: the names' backslashes must stay
foreach pin [regexp -all -inline {\S+} $::env(ACCESS_PINS)] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "access nets: no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "access nets: pin $pin has no net"
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    error "access nets: pin $pin is on clock net [$net getName]; its wire stays"
  }
  if {[llength [$net getGuides]] == 0} {
    error "access nets: net [$net getName] of pin $pin has no guides to route by"
  }
  if {[$net getWire] ne "NULL" && ![dict exists $destroyed [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    dict set destroyed [$net getName] 1
  }
  lappend lines "$pin net [$net getName] ([llength [$net getITerms]] pins, [llength [$net getGuides]] guides): wire removed"
}
write_db $::env(ACCESS_OUT)
set channel [open $::env(ACCESS_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
