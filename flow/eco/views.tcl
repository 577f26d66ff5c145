# ECO top views

# The ECO top's views are written as the release top's are, from the ECO's final database.
source [file join [file dirname [info script]] .. top views.tcl]
