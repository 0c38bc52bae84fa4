# ============================================================================
# pin_order.tcl  Block pin order by edge and position
# ============================================================================

foreach name {DB OUT} {
    if {![info exists ::env($name)]} {
        utl::error FLW 201 "$name is not set"
    }
}

set database $::env(DB)
set output   $::env(OUT)
if {![file isfile $database]} {
    utl::error FLW 202 "$database not found"
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    utl::error FLW 203 "$database holds no block"
}

set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]

# ----------------------------------------------------------------------------
# Edge and position of every signal pin
# ----------------------------------------------------------------------------

set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]

    set shapes 0
    foreach bpin [$bterm getBPins] {
        set boxes [$bpin getBoxes]
        if {![llength $boxes]} continue
        incr shapes

        set layers {}
        foreach box $boxes {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }

        set bbox [$bpin getBBox]
        set edges {}
        if {[$bbox yMax] == [$die yMax]} { lappend edges N }
        if {[$bbox yMin] == [$die yMin]} { lappend edges S }
        if {[$bbox xMax] == [$die xMax]} { lappend edges E }
        if {[$bbox xMin] == [$die xMin]} { lappend edges W }

        if {![llength $edges]} {
            utl::error FLW 204 "Pin $name lies on no edge of the die"
        }
        if {[llength $edges] > 1} {
            utl::error FLW 205 "Pin $name lies on the corner of edges [join $edges {, }]"
        }

        set edge [lindex $edges 0]
        if {$edge in {N S}} {
            set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $dbu}]
        } else {
            set centre [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $dbu}]
        }
        lappend rows [list $name $edge [join $layers ,] $centre [lsearch {N S E W} $edge]]
    }

    if {!$shapes} {
        utl::error FLW 206 "Port $name has no pin shape"
    }
}

# ----------------------------------------------------------------------------
# Pin order file
# ----------------------------------------------------------------------------

set rows [lsort -real -index 3 [lsort -dictionary -index 0 $rows]]
set rows [lsort -integer -index 4 $rows]

set handle [open $output w]
puts $handle [format "# %-30s %-4s %-6s %12s   database %s" pin edge layer position_um $database]
foreach row $rows {
    lassign $row name edge layers centre
    puts $handle [format "  %-30s %-4s %-6s %12.3f" $name $edge $layers $centre]
}
close $handle

utl::info FLW 200 "[llength $rows] pins of [$block getName] written to $output"
