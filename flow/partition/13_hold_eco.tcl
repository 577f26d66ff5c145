# Partition hold ECO at the fast corner

source [file join [file dirname [info script]] common.tcl]
set eco_source 12_fill
set eco_stage 13_hold_eco
source [file join [file dirname [info script]] .. hold_eco.tcl]
