# Clock trunk figures at one corner on the sign-off extraction
# The ECO stage runs this in a session of its own for the fast corner, since its own session holds the
# slow one alone. LFE_STAGE names the database, LFE_CORNER the corner and LFE_OUT the file written.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. signoff_corner.tcl]
source [file join [file dirname [info script]] trunk.tcl]
open_signoff_corner $::env(LFE_STAGE) $::env(LFE_CORNER) func
set figures [measure_clock_trunk $::env(LFE_CORNER)]
set handle [open $::env(LFE_OUT) w]
puts $handle $figures
close $handle
puts "trunk offsets: $::env(LFE_STAGE) at $::env(LFE_CORNER) written to $::env(LFE_OUT)"
