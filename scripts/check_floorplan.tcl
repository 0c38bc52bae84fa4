# ============================================================================
# check_floorplan.tcl  Placed tile against its floorplan and scan rules
# ============================================================================

source flow/wge_tile/setup.tcl

# CHECK_ODB can name another database, such as a scratch copy
set odb $build/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
}
if {![file exists $odb]} {
    puts "FAIL  database $odb is missing"
    exit 1
}
read_db $odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Size and shape
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set width  [$die dx]
set height [$die dy]
set ratio  [expr {double($height) / $width}]

result [expr {[$die xMin] == 0 && [$die yMin] == 0}] "die origin at 0 0"
result [expr {$width % round($grid_x * $dbu) == 0}] "width [microns $width] um on the $grid_x um grid"
result [expr {$height % round($grid_y * $dbu) == 0}] "height [microns $height] um on the $grid_y um grid"
result [expr {$ratio >= 1.1 && $ratio <= 1.3}] [format "height/width %.3f within 1.1 to 1.3" $ratio]

set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilisation [expr {$area / ([$core dx] * double([$core dy]))}]
result [expr {$utilisation <= 0.62}] [format "utilisation %.1f%% at most 62%%" [expr {100 * $utilisation}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Side and layer of each port group, and the partner prefix on the far side
set rules {
    act_w_   west  M4  act_e_
    sum_w_   west  M4  sum_e_
    scan_in  west  M4  scan_out
    act_e_   east  M4  {}
    sum_e_   east  M4  {}
    scan_out east  M4  {}
    grad_n_  north M5  grad_s_
    grad_s_  south M5  {}
    clk      south M5  {}
    rst_n    south M5  {}
    scan_en  south M5  {}
}

proc pin_box {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend boxes $box }
    }
    return $boxes
}

proc on_track {layer_name box} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        return [expr {$centre in [$grid getGridY]}]
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    return [expr {$centre in [$grid getGridX]}]
}

set placed   0
set misplaced {}
set unpaired  {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} continue

    set rule {}
    foreach {prefix side layer partner} $rules {
        if {[string match $prefix* $name]} {
            set rule [list $prefix $side $layer $partner]
            break
        }
    }
    if {$rule eq {}} {
        lappend misplaced "$name (no rule)"
        continue
    }
    lassign $rule prefix side layer partner

    set boxes [pin_box $bterm]
    if {[llength $boxes] != 1} {
        lappend misplaced "$name ([llength $boxes] shapes)"
        continue
    }
    set box [lindex $boxes 0]
    switch $side {
        west  { set edge [expr {[$box xMin] == 0}] }
        east  { set edge [expr {[$box xMax] == $width}] }
        south { set edge [expr {[$box yMin] == 0}] }
        north { set edge [expr {[$box yMax] == $height}] }
    }
    if {!$edge || [[$box getTechLayer] getName] ne $layer || ![on_track $layer $box]} {
        lappend misplaced "$name (not on the $side edge on a $layer track)"
        continue
    }
    incr placed

    if {$partner eq ""} continue
    set other [$block findBTerm [string map [list $prefix $partner] [$bterm getName]]]
    if {$other eq "NULL"} {
        lappend unpaired "$name (no partner)"
        continue
    }
    set far [lindex [pin_box $other] 0]
    if {$side eq "west"} {
        set same [expr {[$box yMin] == [$far yMin] && [$box yMax] == [$far yMax]}]
    } else {
        set same [expr {[$box xMin] == [$far xMin] && [$box xMax] == [$far xMax]}]
    }
    if {!$same} {
        lappend unpaired "$name and [string map {\\ {}} [$other getName]] are offset"
    }
}

result [expr {[llength $misplaced] == 0}] "$placed pins on their edges, layers and tracks [lrange $misplaced 0 4]"
result [expr {[llength $unpaired] == 0}] "every far-side pin aligned with its partner [lrange $unpaired 0 4]"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set flops {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend flops $inst
    } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        lappend plain [$inst getName]
    }
}
result [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    "[llength $flops] flops are all scan flops [lrange $plain 0 4]"

# Loads reached from a net through buffers and inverters
proc reach {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reach [$output getNet]]
                }
            }
        } else {
            lappend found [list pin $inst [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list port [$bterm getName]]
    }
    return $found
}

# Chain order as written for the shift simulation
set listed {}
set listing $build/scan_chains.txt
if {[file exists $listing]} {
    set handle [open $listing]
    foreach line [split [read $handle] \n] {
        if {[string match #* $line] || [llength $line] != 3} continue
        lassign $line chain position name
        dict lappend listed $chain $name
    }
    close $handle
}

set on_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net   [[$block findBTerm scan_in\[$chain\]] getNet]
    set order {}
    set end   ""
    while {$end eq ""} {
        set next {}
        foreach target [reach $net] {
            lassign $target kind object pin
            if {$kind eq "port" && [string match scan_out* $object]} {
                set end $object
            } elseif {$kind eq "pin" && $pin eq "SI"} {
                lappend next $object
            }
        }
        if {$end ne "" || [llength $next] != 1 || [llength $order] > [llength $flops]} break
        set flop [lindex $next 0]
        lappend order [string map {\\ {}} [$flop getName]]
        set net [[$flop findITerm QN] getNet]
    }
    result [expr {$end eq "scan_out\[$chain\]"}] \
        "chain $chain runs from scan_in\[$chain\] through [llength $order] flops to $end"
    if {[dict exists $listed $chain]} {
        result [expr {[dict get $listed $chain] eq $order}] "chain $chain matches $listing"
    } else {
        result 0 "chain $chain is listed in $listing"
    }
    incr on_chains [llength $order]
}
result [expr {$on_chains == [llength $flops]}] "$on_chains of [llength $flops] flops on the chains"

set enabled 0
foreach target [reach [[$block findBTerm scan_en] getNet]] {
    lassign $target kind object pin
    if {$kind eq "pin" && $pin eq "SE" && [string match SDFH* [[$object getMaster] getName]]} {
        incr enabled
    }
}
result [expr {$enabled == [llength $flops]}] "scan_en reaches SE of $enabled of [llength $flops] flops"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set top_level [[$tech findLayer M6] getRoutingLevel]
foreach {kind layers} [list signal $signal_layers clock $clock_layers] {
    set highest [lindex [split $layers -] 1]
    result [expr {[[$tech findLayer $highest] getRoutingLevel] <= $top_level}] \
        "$kind routing layers $layers end at or below M6"
}

set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {![$box isVia] && [$layer getRoutingLevel] > $top_level} { incr high_shapes }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach box [pin_box $bterm] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
    }
}
result [expr {$high_shapes == 0}] "no grid or pin shape above M6 ($high_shapes found)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures check(s) failed on $odb"
    exit 1
}
puts "check_floorplan: all checks passed on $odb"
