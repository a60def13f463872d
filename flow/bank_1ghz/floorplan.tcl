# Floorplan of the 1 GHz bank: the 800 MHz bank's on that bank's outline
#
# The 800 MHz script derives the outline from the cell area at 54%. The 1 GHz netlist's
# cells come out slightly larger, which would make the bank wider and the top's die with
# it. We hold the outline at the 800 MHz bank's 160.704 x 114.480 um instead, so that the
# bank stands in the 800 MHz top floorplan, as long as the cells fill it at 53 to 55%
# (Etesian-DIR specification, Speed grade at 1 GHz). Everything else is that script's.

set ::bank_outline {160.704 114.480}
set ::bank_utilization_window {0.53 0.55}

rename initialize_floorplan initialize_floorplan_derived
proc initialize_floorplan {args} {
    lassign $::bank_outline width height
    set cell_area [uplevel 1 {set cell_area}]
    set macro_area [uplevel 1 {set macro_area}]
    set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
    lassign $::bank_utilization_window low high
    puts [format "bank outline held at %.3f x %.3f um: %.1f%% with scan flops" \
              $width $height [expr {100.0 * $utilization}]]
    if {$utilization < $low || $utilization > $high} {
        error [format "utilization %.1f%% on the held outline is outside %.0f to %.0f%%" \
                   [expr {100.0 * $utilization}] [expr {100.0 * $low}] [expr {100.0 * $high}]]
    }
    # The rest of floorplan.tcl places macros, pins and straps by these two
    uplevel 1 [list set width $width]
    uplevel 1 [list set height $height]
    set options {}
    foreach {key value} $args {
        if {$key in {-die_area -core_area}} {
            set value [list 0 0 $width $height]
        }
        lappend options $key $value
    }
    initialize_floorplan_derived {*}$options
}

source [file join [file dirname [info script]] .. bank floorplan.tcl]
