# Technology, cells and macros for one corner, and the wire values of the platform

set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set thresholds [expr {[info exists ::env(BANK_VT)] ? $::env(BANK_VT) : "L R SL"}]
set macro_masters {fakeram_256x64 fakeram7_64x28}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $thresholds {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

# Timing views; the clock gate wrapper needs the RVT sequential library in any mix. With
# CORNERS (such as "SS FF") every corner is loaded for repair, each under its own name;
# views and reports take one corner a session.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
set lib_dir $platform/lib/NLDM
foreach library_corner $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner $library_corner]
    }
    foreach flavour [lsort -unique [concat $thresholds R]] {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${library_corner}_nldm_220123.lib
        if {$flavour ni $thresholds} continue
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${library_corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${library_corner}_nldm_211120.lib.gz
        }
    }
    foreach macro $macro_masters {
        read_liberty {*}$corner_option $lib_dir/$macro.lib
    }
}

# The platform's fractional drives have pins that are hard to reach
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
