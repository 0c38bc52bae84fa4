# ============================================================================
# stitch.tcl  Stitch the scan flops into chains by location
# ============================================================================

set block [ord::get_db_block]

# Remove a dead constant driver and the buffers in front of it
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
        utl::error FLW 30 "scan output was driven by [$driver getName] ($master)"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
        remove_dead_driver $input
    }
}

# ----------------------------------------------------------------------------
# Flops by height
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
    utl::error FLW 31 "$total scan flops cannot fill $scan_chains chains"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set handle [open $build/scan_chains.txt w]
puts $handle "# chain position instance"
puts $handle "# scan_in\[k\] feeds position 0 and the last position drives scan_out\[k\]."
puts $handle "# Each flop passes QN to the next, so the chain inverts at every link."

# Chain k takes the k-th band of flops from the bottom, with equal counts in
# every band, and runs west to east
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
    set band  [lsort -integer -index 1 [lrange $flops $first $last]]

    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set position 0
    foreach entry $band {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous

        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            $output connect $previous
        }
        puts $handle "$chain $position [string map {\\ {}} [$flop getName]]"
        incr position
    }

    # The RTL ties scan_out low. The last flop takes the port over and the
    # tie cell and its buffer go.
    set port [$block findBTerm scan_out\[$chain\]]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dead_driver $tied

    utl::info FLW 32 "Scan chain $chain: $position flops"
}
close $handle
