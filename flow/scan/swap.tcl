# ============================================================================
# swap.tcl  Replace every plain flop with its scan twin
# ============================================================================

# SDFHx1 has two more pins than DFFHQNx1, which swapMaster refuses, so each
# flop is rebuilt under its own name. SI stays open until the chains are
# stitched after global placement.

set block     [ord::get_db_block]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set enable    [[$block findBTerm scan_en] getNet]

set swapped 0
foreach flop [$block getInsts] {
    if {![string match DFFHQN* [[$flop getMaster] getName]]} continue

    set name [$flop getName]
    set twin [odb::dbInst_create $block $scan_flop ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SE] connect $enable

    odb::dbInst_destroy $flop
    $twin rename $name
    incr swapped
}

# Any other flop or latch would be left off the chains
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern {DFF* DHL* DLL*} {
        if {[string match $pattern $master]} {
            utl::error FLW 10 "[$inst getName] ($master) has no place on a scan chain"
        }
    }
}

utl::info FLW 11 "Scan swap: $swapped flops replaced by SDFHx1_ASAP7_75t_R"
