# Floorplan of ocmulgee_sdfec release 1.2: release 1.0's, unchanged, so that
# outline, pins, macros, power grid, feed points and slice sites equal 1.1's
# (power plan, Drop-in)
source [file join [file dirname [info script]] .. block floorplan.tcl]
