# Spare gates for metal-only changes after routing
#
# After the last global placement, clusters of spare gates are spread over the logic area
# on a grid: each grid point takes the location of the nearest placed standard cell, so no
# cluster lands on a macro, and detailed placement legalizes them. Every cluster has a tie
# cell of its own driving all its inputs. Spares and ties are dont_touch, so repair leaves
# them alone; no spare flop is made, since a dont_touch flop stops the clock tree builder.
#
# place_spares prefix columns rows flavour

# spare_cluster name x y flavour: one cluster of spares and its tie at a point (dbu)
proc spare_cluster {cluster x y flavour} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set kinds {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx2 INVx2 BUFx2 AOI22x1 OAI22x1 XOR2x1}
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_$flavour]
    if {$tie_master eq "NULL"} { error "spares: no TIELOx1_ASAP7_75t_$flavour" }
    set tie [odb::dbInst_create $block $tie_master ${cluster}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${cluster}_zero]
    [$tie findITerm L] connect $tie_net
    set index 0
    foreach kind $kinds {
        set master [$db findMaster ${kind}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} { error "spares: no ${kind}_ASAP7_75t_$flavour" }
        set spare [odb::dbInst_create $block $master ${cluster}_[string tolower $kind]_$index]
        $spare setLocation $x $y
        $spare setPlacementStatus PLACED
        foreach term [$spare getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getIoType] eq "INPUT"} { $term connect $tie_net }
        }
        set_dont_touch [get_cells [$spare getName]]
        incr index
    }
    set_dont_touch [get_cells [$tie getName]]
    set_dont_touch [get_nets [$tie_net getName]]
    return $index
}

# place_spares prefix columns rows flavour
proc place_spares {prefix columns rows flavour} {
    set block [ord::get_db_block]

    # Placed standard cells as candidate anchors
    set anchors {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        lappend anchors [$inst getLocation]
    }
    if {[llength $anchors] == 0} { error "spares: no placed standard cell to anchor to" }

    set core [$block getCoreArea]
    set x0 [$core xMin]; set y0 [$core yMin]
    set width [expr {[$core xMax] - $x0}]; set height [expr {[$core yMax] - $y0}]
    set made 0
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set gx [expr {$x0 + int(($column + 0.5) * $width / $columns)}]
            set gy [expr {$y0 + int(($row + 0.5) * $height / $rows)}]
            set best {}
            set best_distance -1
            foreach anchor $anchors {
                set distance [expr {abs([lindex $anchor 0] - $gx) + abs([lindex $anchor 1] - $gy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best_distance $distance
                    set best $anchor
                }
            }
            lassign $best ax ay
            incr made [spare_cluster ${prefix}_${column}_${row} $ax $ay $flavour]
        }
    }
    puts "spares: $made gates in [expr {$columns * $rows}] clusters, each with its own tie cell"
    return $made
}
