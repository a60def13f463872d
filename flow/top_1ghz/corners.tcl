# Views of every corner for the 1 GHz top: those of the 800 MHz top, with SLVT logic open
# to the layout's repairs

source [file join [file dirname [info script]] .. top corners.tcl]
source [file join [file dirname [info script]] slvt.tcl]
