# Slow corner views, wire values and cell bars of the 1 GHz top: those of the 800 MHz top,
# with SLVT logic open to the layout's repairs

source [file join [file dirname [info script]] .. top slow_corner.tcl]
source [file join [file dirname [info script]] slvt.tcl]
