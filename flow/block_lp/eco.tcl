# ECO stage of ocmulgee_sdfec release 1.2: release 1.0's settings, unchanged
source [file join [file dirname [info script]] .. block eco.tcl]
