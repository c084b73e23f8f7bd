# LAYERS AND BANKS
source [file join [file dirname [info script]] setup.tcl]
