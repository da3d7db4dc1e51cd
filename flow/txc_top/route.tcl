source [file join [file dirname [info script]] setup.tcl]

open_stage cts
set trunks_first 1
source [file join $flow_dir steps route.tcl]
