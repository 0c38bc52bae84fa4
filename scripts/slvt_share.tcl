# ============================================================================
# slvt_share.tcl  SLVT cell share of each level, at most 25%
# ============================================================================

set limit  0.25
set stages {6_final 5_route 4_eco 4_cts 3_place 2_floorplan}

# CHECK_TILE_DB and CHECK_TOP_DB can name another database, such as a
# scratch copy
set top_folder [expr {[info exists ::env(CHECK_TOP)] ? $::env(CHECK_TOP) : "build/wge_top"}]
set levels [list tile build/wge_tile CHECK_TILE_DB top $top_folder CHECK_TOP_DB]

proc latest_database {folder} {
    global stages
    foreach stage $stages {
        if {[file exists $folder/$stage.odb]} {
            return $folder/$stage.odb
        }
    }
    return ""
}

# Taps, fillers and decaps have no signal pin and are not counted
proc logic_cell {master} {
    if {[$master isBlock]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Count per level
# ----------------------------------------------------------------------------

set failures 0
puts [format "%-6s %8s %8s %7s  %s" level cells slvt share database]

foreach {level folder variable} $levels {
    set path [latest_database $folder]
    if {[info exists ::env($variable)]} {
        set path $::env($variable)
    }
    if {$path eq "" || ![file exists $path]} {
        puts "FAIL  $level: no database in $folder ($path)"
        incr failures
        continue
    }

    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]

    set cells 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![logic_cell $master]} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    odb::dbDatabase_destroy $db

    if {$cells == 0} {
        puts "FAIL  $level: no logic cells in $path"
        incr failures
        continue
    }
    set share [expr {double($slvt) / $cells}]
    puts [format "%-6s %8d %8d %6.2f%%  %s" $level $cells $slvt [expr {100 * $share}] $path]
    if {$share > $limit} {
        puts [format "FAIL  %s: SLVT share %.2f%% above %.0f%%" $level [expr {100 * $share}] [expr {100 * $limit}]]
        incr failures
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "slvt_share: FAIL, $failures level(s)"
    exit 1
}
puts "slvt_share: PASS, every level at most [expr {round(100 * $limit)}]%"
