# ============================================================================
# check_abstract.tcl  Top abstract LEF against the notch and pins
# ============================================================================

set failures 0

proc fail {message} {
    global failures
    puts "check_abstract: FAIL, $message"
    incr failures
}

proc stop {message} {
    puts "check_abstract: FAIL, $message"
    exit 1
}

proc to_um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# LEF can name another abstract, such as an earlier pass
set top      [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "build/wge_top"}]
set database $top/6_final.odb
set lef      $top/views/wge_top.lef
if {[info exists ::env(LEF)]} {
    set lef $::env(LEF)
}

foreach input [list $database $lef] {
    if {![file exists $input]} {
        stop "$input not found"
    }
}

read_db $database
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------

# The notch is the hard blockage at the die's northwest corner, and the
# routing layers that the top owns are those obstructed there
set notches {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $die_x1 && [$box yMax] == $die_y2} {
        lappend notches [list [$box xMax] [$box yMin]]
    }
}
if {[llength $notches] != 1} {
    stop "$database holds [llength $notches] blockages at the northwest corner, not one"
}
lassign [lindex $notches 0] notch_x notch_y
if {$notch_x >= $die_x2 || $notch_y <= $die_y1} {
    stop "the notch reaches the east or south edge of the die"
}

set owned_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [list $die_x1 $notch_y $notch_x $die_y2]} {
        lappend owned_layers [[$box getTechLayer] getName]
    }
}
if {[llength $owned_layers] == 0} {
    stop "no obstruction of $database matches the notch blockage"
}

puts "check_abstract: die [to_um [expr {$die_x2 - $die_x1}]] x [to_um [expr {$die_y2 - $die_y1}]] um, notch x < [to_um $notch_x] um and y > [to_um $notch_y] um"
puts "check_abstract: notch obstructed on [join [lsort -dictionary -unique $owned_layers] {, }]"

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

set handle [open $lef]
set text   [read $handle]
close $handle
regsub -all -line {#.*$} $text "" text
set tokens [regexp -all -inline {[^\s;]+|;} $text]

# Shapes as {owner layer x1 y1 x2 y2} in database units, the owner being a
# pin name or OBS. Any geometry other than RECT is refused, because the
# check could not judge it.
set shapes  {}
set macros  {}
set size    {}
set context {}
set owner   ""
set layer   ""
set index   0
set count   [llength $tokens]
while {$index < $count} {
    set token [lindex $tokens $index]
    set scope [lindex $context end]

    switch -- $token {
        MACRO {
            lappend macros [lindex $tokens $index+1]
            lappend context MACRO
            incr index 2
            continue
        }
        PIN {
            set owner [lindex $tokens $index+1]
            lappend context PIN
            incr index 2
            continue
        }
        OBS {
            set owner OBS
            set layer ""
            lappend context OBS
            incr index
            continue
        }
        PORT {
            set layer ""
            lappend context PORT
            incr index
            continue
        }
        UNITS {
            lappend context UNITS
            incr index
            continue
        }
        END {
            set context [lrange $context 0 end-1]
            incr index [expr {$scope in {PORT OBS} ? 1 : 2}]
            continue
        }
    }

    set statement {}
    while {$index < $count && [lindex $tokens $index] ne ";"} {
        lappend statement [lindex $tokens $index]
        incr index
    }
    incr index

    if {$scope eq "MACRO" && $token eq "SIZE"} {
        set size [list [expr {round([lindex $statement 1] * $dbu)}] [expr {round([lindex $statement 3] * $dbu)}]]
    }
    if {$scope ni {PORT OBS}} continue

    if {$token eq "LAYER"} {
        set layer [lindex $statement 1]
    } elseif {$token eq "RECT"} {
        if {[lindex $statement 1] eq "MASK"} {
            set statement [lreplace $statement 1 2]
        }
        if {$layer eq "" || [llength $statement] != 5} {
            stop "RECT [lrange $statement 1 end] of $owner has no layer or is malformed"
        }
        set rect {}
        foreach value [lrange $statement 1 4] {
            lappend rect [expr {round($value * $dbu)}]
        }
        lassign $rect x1 y1 x2 y2
        lappend shapes [list $owner $layer [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    } else {
        stop "$token in [expr {$owner eq {OBS} ? {OBS} : "pin $owner"}] cannot be checked"
    }
}

if {$macros ne [list [$block getName]]} {
    stop "$lef holds the macros {$macros}, not [$block getName] alone"
}
if {$size ne [list [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]} {
    fail "SIZE of $lef is not the die"
}

set pin_count 0
set obs_count 0
foreach shape $shapes {
    if {[lindex $shape 0] eq "OBS"} {
        incr obs_count
    } else {
        incr pin_count
    }
}
puts "check_abstract: $lef holds $pin_count pin and $obs_count OBS rectangles"

# ----------------------------------------------------------------------------
# Notch kept free
# ----------------------------------------------------------------------------

set obs_intruders [dict create]
set pin_intruders [dict create]
foreach shape $shapes {
    lassign $shape owner layer x1 y1 x2 y2
    if {$x1 >= $notch_x || $x2 <= $die_x1 || $y1 >= $die_y2 || $y2 <= $notch_y} continue
    if {$owner eq "OBS"} {
        dict incr obs_intruders $layer
    } else {
        dict lappend pin_intruders $layer $owner
    }
}
dict for {layer number} $obs_intruders {
    fail "OBS of $layer intersects the notch ($number rectangles)"
}
dict for {layer owners} $pin_intruders {
    fail "pins of $layer intersect the notch: [join [lsort -unique $owners] {, }]"
}

# ----------------------------------------------------------------------------
# L covered
# ----------------------------------------------------------------------------

# First part of the L that the rectangles leave bare, or "" when they cover
# it. The L is cut into columns at every rectangle edge, and the spans that
# cross a whole column must join from the south edge to its top.
proc l_gap {rects} {
    global die_x1 die_y1 die_x2 die_y2 notch_x notch_y
    set edges [list $die_x1 $notch_x $die_x2]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        foreach x [list $x1 $x2] {
            if {$x > $die_x1 && $x < $die_x2} {
                lappend edges $x
            }
        }
    }
    set edges [lsort -integer -unique $edges]

    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set top [expr {$right <= $notch_x ? $notch_y : $die_y2}]
        set spans {}
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right && $y2 > $y1} {
                lappend spans [list $y1 $y2]
            }
        }
        set reach $die_y1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $reach} break
            set reach [expr {max($reach, $high)}]
        }
        if {$reach < $top} {
            return "x [to_um $left] to [to_um $right] um from y [to_um $reach] um"
        }
    }
    return ""
}

# OVERLAP gives the parent's placer the outline
set overlap {}
foreach shape $shapes {
    if {[lindex $shape 0] eq "OBS" && [lindex $shape 1] eq "OVERLAP"} {
        lappend overlap [lrange $shape 2 5]
    }
}
if {[llength $overlap] == 0} {
    fail "no OVERLAP obstruction"
} else {
    set gap [l_gap $overlap]
    if {$gap ne ""} {
        fail "OVERLAP leaves the L bare at $gap"
    }
}

# Every routing layer that the top owns or the LEF names is blocked over the
# L, or holds a pin there
set routing_layers $owned_layers
foreach shape $shapes {
    set tech_layer [$tech findLayer [lindex $shape 1]]
    if {$tech_layer ne "NULL" && [$tech_layer getType] eq "ROUTING"} {
        lappend routing_layers [lindex $shape 1]
    }
}
set routing_layers [lsort -dictionary -unique $routing_layers]

foreach layer_name $routing_layers {
    set blocked {}
    set obs_rects 0
    foreach shape $shapes {
        if {[lindex $shape 1] ne $layer_name} continue
        lappend blocked [lrange $shape 2 5]
        if {[lindex $shape 0] eq "OBS"} {
            incr obs_rects
        }
    }
    if {$obs_rects == 0} {
        fail "$layer_name has no OBS"
        continue
    }
    set gap [l_gap $blocked]
    if {$gap ne ""} {
        fail "OBS and pins of $layer_name leave the L bare at $gap"
    }
}
puts "check_abstract: L checked on [join $routing_layers {, }]"

# ----------------------------------------------------------------------------
# Pins against the database
# ----------------------------------------------------------------------------

set lef_pins [dict create]
foreach shape $shapes {
    set owner [lindex $shape 0]
    if {$owner ne "OBS"} {
        dict lappend lef_pins $owner [lrange $shape 1 5]
    }
}

set database_pins [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set rect [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] - $die_x1}] [expr {[$box yMin] - $die_y1}] \
                [expr {[$box xMax] - $die_x1}] [expr {[$box yMax] - $die_y1}]]
            dict lappend database_pins [$bterm getName] $rect
        }
    }
}

set differing {}
foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $database_pins]]] {
    set lef_rects      [expr {[dict exists $lef_pins $name] ? [lsort [dict get $lef_pins $name]] : {}}]
    set database_rects [expr {[dict exists $database_pins $name] ? [lsort [dict get $database_pins $name]] : {}}]
    if {$lef_rects ne $database_rects} {
        lappend differing $name
    }
}
if {[llength $differing] > 0} {
    fail "[llength $differing] pins differ from the database: [join [lrange $differing 0 9] {, }]"
}
puts "check_abstract: [dict size $database_pins] database pins compared"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if {$failures > 0} {
    puts "check_abstract: FAIL, $lef ($failures failed checks)"
    exit 1
}
puts "check_abstract: PASS, $lef"
