# Set-up of ocmulgee_sdfec release 1.2: release 1.0's set-up unchanged
# (libraries, corners, synthesis, layers, parasitics, placement, repair,
# routing). Release 1.2 changes the clock tree (clock.tcl) and adds the
# flavour swap after the ECO stage (power.tcl).
source [file join [file dirname [info script]] .. block setup.tcl]
