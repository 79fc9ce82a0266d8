source [file join [file dirname [info script]] top_modes.tcl]
source [file join [file dirname [info script]] clock_spacing.tcl]
