# ------------------------------------------------------------------
# check_route_usage.tcl
# Global-route usage per layer over the reduction columns
# ------------------------------------------------------------------

set check_name route_usage
source [file join [file dirname [info script]] check_common.tcl]

set odb [input_file GRT_ODB $build_dir/5_1_global_route.odb]
set floorplan_report [input_file FLOORPLAN_REPORT $build_dir/reports/2_1_floorplan.rpt]

# The specification's limit. A lower one may be set to see the check fail,
# never a higher one.
set limit_pct 90.0
if {[info exists ::env(ROUTE_USAGE_LIMIT_PCT)] && $::env(ROUTE_USAGE_LIMIT_PCT) ne ""} {
    set requested $::env(ROUTE_USAGE_LIMIT_PCT)
    if {![string is double -strict $requested] || $requested <= 0 || $requested > $limit_pct} {
        cannot_run "ROUTE_USAGE_LIMIT_PCT '$requested' is not a limit between 0 and $limit_pct"
    }
    set limit_pct $requested
}

# ------------------------------------------------------------------
# Columns
# ------------------------------------------------------------------

set columns {}
foreach pair [split [report_value $floorplan_report phase_columns] ,] {
    if {[llength $pair] != 2 || ![string is double -strict [lindex $pair 0]] ||
        ![string is double -strict [lindex $pair 1]]} {
        cannot_run "unreadable phase column '$pair' in $floorplan_report"
    }
    lappend columns $pair
}
if {[llength $columns] != 5} {
    cannot_run "$floorplan_report gives [llength $columns] phase columns, not 5"
}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    if {abs([lindex $left 1] - [lindex $right 0]) > 0.001} {
        cannot_run "phase columns in $floorplan_report do not abut"
    }
}

if {[catch {read_db $odb} message]} {
    cannot_run "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    cannot_run "$odb holds no block"
}
set units [$block getDbUnitsPerMicron]

# The columns are only as good as the match of the report to the database
set core [$block getCoreArea]
lassign [report_value $floorplan_report core_um] core_width core_height
if {abs([$core dx] / double($units) - $core_width) > 0.01 || abs([$core dy] / double($units) - $core_height) > 0.01} {
    cannot_run "core of $odb is not the one in $floorplan_report"
}
set column_dbu {}
foreach column $columns {
    lassign $column x0 x1
    lappend column_dbu [list [expr {round($x0 * $units)}] [expr {round($x1 * $units)}]]
}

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
# wiring, so it counts neither as demand nor as a blocked track. The
# router's own figure, which counts reserved and blocked tracks as used, is
# printed beside it for comparison.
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

# ------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------

# Sums over the GCells whose centre lies in each column and in all five
proc area_sums {map x0 x1} {
    set sum 0
    for {set i [count_below $::x_centers $x0]} {$i < [count_below $::x_centers $x1]} {incr i} {
        set start [expr {$i * $::y_count}]
        set sum [expr {$sum + [tcl::mathop::+ 0 {*}[lrange $map $start [expr {$start + $::y_count - 1}]]]}]
    }
    return $sum
}
set areas [concat $column_dbu [list [list [lindex $column_dbu 0 0] [lindex $column_dbu end 1]]]]

# The router's figure from the capacity and usage that it kept in the grid
set tech [ord::get_db_tech]
foreach layer_name $layers {
    set capacity 0.0
    set usage 0.0
    for {set i [count_below $x_centers [lindex $areas end 0]]} {$i < [count_below $x_centers [lindex $areas end 1]]} {incr i} {
        for {set j 0} {$j < $y_count} {incr j} {
            set capacity [expr {$capacity + [$grid getCapacity $layer_object($layer_name) $i $j]}]
            set usage [expr {$usage + [$grid getUsage $layer_object($layer_name) $i $j]}]
        }
    }
    set router_capacity($layer_name) $capacity
    set router_usage($layer_name) $usage
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

figure "database $odb, $guide_count guides, [llength $x_bounds] x [llength $y_bounds] GCell lines"
figure "usage is demand over free tracks, the router's layer adjustment not counted as used"
figure [format "%-6s %8s %8s %8s %8s %8s %8s %9s %9s %9s" layer phase0 phase1 phase2 phase3 phase4 columns \
    tracks blocked demand]
set misses {}
foreach layer_name $layers {
    set cells {}
    foreach area $areas {
        lassign $area x0 x1
        set used [area_sums $demand($layer_name) $x0 $x1]
        set free [area_sums $free_tracks($layer_name) $x0 $x1]
        lappend cells [expr {$free > 0 ? [percent [expr {double($used) / $free}]] : "-"}]
    }
    set all [area_sums $all_tracks($layer_name) $x0 $x1]
    figure [format "%-6s %8s %8s %8s %8s %8s %8s %9d %9d %9d" $layer_name {*}$cells $all [expr {$all - $free}] $used]

    # The two track counts must agree, or the free tracks are not the router's
    if {abs($all - $router_capacity($layer_name)) > 0.02 * $router_capacity($layer_name)} {
        cannot_run "$layer_name has $all tracks over the columns here but [format %.0f $router_capacity($layer_name)] in the router's grid"
    }
    if {$free > 0 && 100.0 * $used / $free > $limit_pct} {
        lappend misses "mean $layer_name usage [percent [expr {double($used) / $free}]] over the five columns"
    } elseif {$free == 0 && $used > 0} {
        lappend misses "$layer_name carries routes over the columns but has no free track"
    }
    set summary($layer_name) [percent [expr {$free > 0 ? double($used) / $free : 0.0}]]
}

# Cross-check
set router_figures {}
foreach layer_name $layers {
    lappend router_figures "$layer_name [percent [expr {$router_usage($layer_name) / max(1.0, $router_capacity($layer_name))}]]"
}
figure "cross-check, router's figure over the columns: [join $router_figures {, }]"
figure "the router counts its reserve for detailed routing and the blocked tracks as used, over all tracks"

figure "over the five columns: [join [lmap layer_name $layers {set _ "$layer_name $summary($layer_name)"}] {, }] (limit [format %.1f $limit_pct]%)"

# Map for the congestion picture
if {[info exists ::env(ROUTE_USAGE_MAP)] && $::env(ROUTE_USAGE_MAP) ne ""} {
    set handle [open $::env(ROUTE_USAGE_MAP) w]
    puts $handle "# phase_columns [report_value $floorplan_report phase_columns]"
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            puts $handle [format "# macro %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($units)}] \
                [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
        }
    }
    puts $handle [join {layer x0_um y0_um x1_um y1_um free demand} \t]
    foreach layer_name $layers {
        for {set i 0} {$i < $x_count} {incr i} {
            for {set j 0} {$j < $y_count} {incr j} {
                set index [expr {$i * $y_count + $j}]
                set free [lindex $free_tracks($layer_name) $index]
                set used [lindex $demand($layer_name) $index]
                if {$free == 0 && $used == 0} {
                    continue
                }
                puts $handle [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%d" $layer_name \
                    [expr {[lindex $x_bounds $i] / double($units)}] [expr {[lindex $y_bounds $j] / double($units)}] \
                    [expr {[lindex $x_bounds [expr {$i + 1}]] / double($units)}] \
                    [expr {[lindex $y_bounds [expr {$j + 1}]] / double($units)}] $free $used]
            }
        }
    }
    close $handle
    figure "map $::env(ROUTE_USAGE_MAP)"
}

verdict $misses
