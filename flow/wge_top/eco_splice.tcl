# ============================================================================
# eco_splice.tcl  ECO nets' wires spliced into the edited top
# ============================================================================

source flow/wge_top/setup.tcl

set eco build/wge_top_eco
read_db $eco/1_edit.odb
set block [ord::get_db_block]

set scratch [odb::dbDatabase_create]
odb::read_db $scratch $eco/2_held.odb
set scratch_block [[$scratch getChip] getBlock]

set handle [open $eco/eco_nets.txt]
set routed [lsort [split [string trim [read $handle]] \n]]
close $handle

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

# A wire appended from another block keeps its shapes; the router writes no
# pin references into a wire, which such an append would refuse
foreach name $routed {
    set net    [$block findNet $name]
    set source [$scratch_block findNet $name]
    if {$net eq "NULL" || $source eq "NULL" || [$source getWire] eq "NULL"} {
        utl::error FLW 320 "$name: no routed wire to splice"
    }
    if {[$net getWire] ne "NULL"} {
        utl::error FLW 321 "$name already has wires in the edited top"
    }
    set wire [odb::dbWire_create $net]
    $wire append [$source getWire]
}
utl::info FLW 322 "[llength $routed] routed nets spliced from the scratch session"

# Every signal net has wires again
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        lappend open [$net getName]
    }
}
if {[llength $open]} {
    utl::error FLW 323 "[llength $open] nets without wires: [lrange $open 0 4]"
}

write_db $eco/3_splice.odb
