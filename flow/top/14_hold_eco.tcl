# Top hold ECO at the fast corner

source [file join [file dirname [info script]] common.tcl]
set eco_source 13_eco
set eco_stage 14_hold_eco
source [file join [file dirname [info script]] .. hold_eco.tcl]
