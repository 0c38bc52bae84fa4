# ============================================================================
# check_placed.tcl  CI gate on a placed block
# ============================================================================

# BLOCK names the block's setup (wge_tile or wge_top), CHECK_STAGE the stage
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/stage.tcl

set stage 3_place
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
if {![file exists $build/$stage.odb]} {
    puts "FAIL  database $build/$stage.odb is missing"
    exit 1
}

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

read_kit_liberty
read_db $build/$stage.odb
apply_kit_settings

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each mode's SDC is read in its own pass; a get_* that matches nothing is
# an STA warning, which the log filter in the make rule turns into a failure
foreach mode_sdc [glob constraints/$design\_*.sdc] {
    puts "reading $mode_sdc"
    read_sdc $mode_sdc
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# Functional mode is the one that must constrain every endpoint
read_sdc constraints/$design\_func.sdc
set report $build/logs/check_placed.unconstrained.txt
file mkdir [file dirname $report]
check_setup -verbose -unconstrained_endpoints > $report
set unconstrained 0
set handle [open $report]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s+\S} $line]} {
        incr unconstrained
    }
}
close $handle
result [expr {$unconstrained == 0}] "functional mode has no unconstrained endpoint ($unconstrained listed)"

# ----------------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set illegal 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![$inst isPlaced]} {
        puts "  unplaced macro [$inst getName]"
        incr illegal
    }
}
result [expr {$illegal == 0}] "every macro placed"
result [expr {[catch {check_placement} message] == 0}] "check_placement is clean"

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        if {[$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
result [expr {$unconnected == 0}] "every supply pin on a supply net ($unconnected unconnected)"

foreach net {VDD VSS} {
    result [expr {[catch {check_power_grid -net $net} message] == 0}] "$net grid in one piece"
}

if {$failures > 0} {
    puts "check_placed: $failures failed on $build/$stage.odb"
    exit 1
}
puts "check_placed: all checks passed on $build/$stage.odb"
