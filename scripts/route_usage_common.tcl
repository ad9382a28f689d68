# ------------------------------------------------------------------
# route_usage_common.tcl
# Global-route demand and free tracks by GCell
# ------------------------------------------------------------------

# Sourced by a check once it has read the global-route database; it needs
# block, odb and cannot_run from the check.

# ------------------------------------------------------------------
# Definition
# ------------------------------------------------------------------

# Usage of a layer over an area is its demand divided by its free tracks,
# both summed over the GCell edges of the layer whose GCell centre lies in
# the area.
#   demand       one track for each net whose guides on the layer cross the
#                edge, or more for a net whose non-default spacing reaches
#                over the next track
#   free tracks  the layer's tracks across the edge less those that a
#                supply wire, a supply via or a macro obstruction blocks
#                between the two GCell centres
# The router's layer adjustment is a reserve for detailed routing, not
# wiring, so it counts neither as demand nor as a blocked track.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    cannot_run "$odb has no GCell grid: it was not saved after global routing"
}
set die [$block getDieArea]
set x_bounds [lsort -integer -unique [concat [$grid getGridX] [$die xMax]]]
set y_bounds [lsort -integer -unique [concat [$grid getGridY] [$die yMax]]]
set x_count [expr {[llength $x_bounds] - 1}]
set y_count [expr {[llength $y_bounds] - 1}]
if {$x_count < 2 || $y_count < 2 || [lindex $x_bounds 0] != [$die xMin] || [lindex $y_bounds 0] != [$die yMin]} {
    cannot_run "GCell grid of $odb does not cover the die"
}
set x_centers {}
for {set i 0} {$i < $x_count} {incr i} {
    lappend x_centers [expr {([lindex $x_bounds $i] + [lindex $x_bounds [expr {$i + 1}]]) / 2}]
}
set y_centers {}
for {set j 0} {$j < $y_count} {incr j} {
    lappend y_centers [expr {([lindex $y_bounds $j] + [lindex $y_bounds [expr {$j + 1}]]) / 2}]
}

# Counts in sorted lists
proc count_below {values bound} {
    return [expr {[lsearch -sorted -integer -bisect $values [expr {$bound - 1}]] + 1}]
}
proc count_in {values low high} {
    if {$high <= $low} {
        return 0
    }
    return [expr {[count_below $values $high] - [count_below $values $low]}]
}

# GCell of a coordinate
proc cell_of {bounds count value} {
    return [expr {min($count - 1, max(0, [lsearch -sorted -integer -bisect $bounds $value]))}]
}

# ------------------------------------------------------------------
# Tracks and blockages by layer
# ------------------------------------------------------------------

# The global-route layers: those up to M7 that carry guides, M1 aside,
# since its guides only reach the cell pins.
set guide_layers {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        dict set guide_layers [[$guide getLayer] getName] 1
    }
}
if {[dict size $guide_layers] == 0} {
    cannot_run "$odb holds no route guides: it was not saved after global routing"
}

set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7 ||
        ![dict exists $guide_layers [$layer getName]]} {
        continue
    }
    set name [$layer getName]
    set track_grid [$block findTrackGrid $layer]
    if {$track_grid eq "NULL"} {
        cannot_run "$name carries guides but has no track grid in $odb"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks {}
    set patterns [expr {$horizontal ? [$track_grid getNumGridPatternsY] : [$track_grid getNumGridPatternsX]}]
    for {set index 0} {$index < $patterns} {incr index} {
        if {$horizontal} {
            lassign [$track_grid getGridPatternY $index] origin count step
        } else {
            lassign [$track_grid getGridPatternX $index] origin count step
        }
        for {set track 0} {$track < $count} {incr track} {
            lappend tracks [expr {$origin + $track * $step}]
        }
    }
    lappend layers $name
    set layer_object($name) $layer
    dict set layer_info $name [list $horizontal [lsort -integer -unique $tracks] \
        [expr {[$layer getWidth] / 2 + [$layer getSpacing]}] [$layer getPitch] [$layer getWidth]]
    set blocked($name) {}
}

# A blocking shape as the interval of track positions that it takes and
# the extent along the layer over which it takes them
proc add_blockage {layer_name x_min y_min x_max y_max} {
    if {![dict exists $::layer_info $layer_name]} {
        return
    }
    lassign [dict get $::layer_info $layer_name] horizontal tracks margin
    if {$horizontal} {
        lappend ::blocked($layer_name) [list [expr {$y_min - $margin}] [expr {$y_max + $margin}] $x_min $x_max]
    } else {
        lappend ::blocked($layer_name) [list [expr {$x_min - $margin}] [expr {$x_max + $margin}] $y_min $y_max]
    }
}

foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                add_blockage [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] via_x via_y
            foreach via_box [$via getBoxes] {
                set layer [$via_box getTechLayer]
                if {[$layer getType] eq "ROUTING"} {
                    add_blockage [$layer getName] [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
                        [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]
                }
            }
        }
    }
}

# A macro blocks its whole outline on every layer that its obstructions use
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set obstructed {}
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            lappend obstructed [$layer getName]
        }
    }
    foreach layer_name [lsort -unique $obstructed] {
        add_blockage $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# ------------------------------------------------------------------
# Tracks at each GCell edge
# ------------------------------------------------------------------

# Every map is a flat list over the GCells, index i * y_count + j. A GCell
# holds its east edge on a horizontal layer and its north edge on a
# vertical one; the last GCell of a row or column has no such edge.
set cell_count [expr {$x_count * $y_count}]
proc cell_index {along across horizontal} {
    return [expr {$horizontal ? $along * $::y_count + $across : $across * $::y_count + $along}]
}

foreach layer_name $layers {
    lassign [dict get $layer_info $layer_name] horizontal tracks
    if {$horizontal} {
        set along_centers $x_centers
        set across_bounds $y_bounds
    } else {
        set along_centers $y_centers
        set across_bounds $x_bounds
    }
    set edges [expr {[llength $along_centers] - 1}]
    set lanes [expr {[llength $across_bounds] - 1}]

    # Blocked track intervals at each edge, merged
    set at_edge [dict create]
    foreach shape $blocked($layer_name) {
        lassign $shape from to start end
        set first [expr {max(0, [count_below $along_centers $start] - 1)}]
        set last  [expr {min($edges - 1, [count_below $along_centers [expr {$end + 1}]] - 1)}]
        for {set edge $first} {$edge <= $last} {incr edge} {
            dict lappend at_edge $edge [list $from $to]
        }
    }

    set all_map  [lrepeat $cell_count 0]
    set free_map [lrepeat $cell_count 0]
    set lane_tracks {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        lappend lane_tracks [count_in $tracks [lindex $across_bounds $lane] [lindex $across_bounds [expr {$lane + 1}]]]
    }
    for {set edge 0} {$edge < $edges} {incr edge} {
        set free $lane_tracks
        if {[dict exists $at_edge $edge]} {
            set reach -1
            foreach interval [lsort -integer -index 0 [dict get $at_edge $edge]] {
                lassign $interval from to
                set from [expr {max($from, $reach)}]
                if {$to < $from} {
                    continue
                }
                set reach [expr {$to + 1}]
                set lane [cell_of $across_bounds $lanes $from]
                while {$lane < $lanes && [lindex $across_bounds $lane] <= $to} {
                    set low  [expr {max($from, [lindex $across_bounds $lane])}]
                    set high [expr {min($to + 1, [lindex $across_bounds [expr {$lane + 1}]])}]
                    lset free $lane [expr {[lindex $free $lane] - [count_in $tracks $low $high]}]
                    incr lane
                }
            }
        }
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set index [cell_index $edge $lane $horizontal]
            lset all_map $index [lindex $lane_tracks $lane]
            lset free_map $index [lindex $free $lane]
        }
    }
    set all_tracks($layer_name) $all_map
    set free_tracks($layer_name) $free_map
    set demand($layer_name) [lrepeat $cell_count 0]
}

# ------------------------------------------------------------------
# Demand
# ------------------------------------------------------------------

# A net counts once at an edge, however many of its guides overlap there
set guide_count 0
foreach net [$block getNets] {
    set crossed [dict create]
    foreach guide [$net getGuides] {
        set layer_name [[$guide getLayer] getName]
        if {![info exists demand($layer_name)]} {
            continue
        }
        incr guide_count
        set box [$guide getBox]
        set horizontal [lindex [dict get $layer_info $layer_name] 0]
        if {$horizontal} {
            set first  [cell_of $x_bounds $x_count [$box xMin]]
            set last   [cell_of $x_bounds $x_count [expr {[$box xMax] - 1}]]
            set across [cell_of $y_bounds $y_count [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            set first  [cell_of $y_bounds $y_count [$box yMin]]
            set last   [cell_of $y_bounds $y_count [expr {[$box yMax] - 1}]]
            set across [cell_of $x_bounds $x_count [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
        for {set along $first} {$along < $last} {incr along} {
            dict lappend crossed $layer_name [cell_index $along $across $horizontal]
        }
    }
    if {[dict size $crossed] == 0} {
        continue
    }

    set rule [$net getNonDefaultRule]
    dict for {layer_name indexes} $crossed {
        set weight 1
        if {$rule ne "NULL"} {
            set layer_rule [$rule getLayerRule $layer_object($layer_name)]
            if {$layer_rule ne "NULL"} {
                lassign [dict get $layer_info $layer_name] horizontal tracks margin pitch width
                set reach [expr {[$layer_rule getWidth] / 2 + [$layer_rule getSpacing] + $width / 2}]
                set weight [expr {int(ceil(double($reach) / $pitch))}]
            }
        }
        foreach index [lsort -integer -unique $indexes] {
            lset demand($layer_name) $index [expr {[lindex $demand($layer_name) $index] + $weight}]
        }
    }
}
if {$guide_count == 0} {
    cannot_run "$odb holds no route guides on [join $layers {, }]"
}

