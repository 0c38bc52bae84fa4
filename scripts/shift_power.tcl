# ============================================================================
# shift_power.tcl  Shift power and static IR drop from a run
# ============================================================================

# scripts/shift_power.py sets every SHIFT_* variable and reads figures.txt
foreach name {LEVEL ODB SPEF SDC VCD SCOPE LIBS SUPPLY MACRO_MW OUT} {
    if {![info exists ::env(SHIFT_$name)]} {
        puts "shift_power: FAIL, SHIFT_$name is not set"
        exit 1
    }
}
set level    $::env(SHIFT_LEVEL)
set out      $::env(SHIFT_OUT)
set supply   $::env(SHIFT_SUPPLY)
set macro_mw $::env(SHIFT_MACRO_MW)
set with_ir  [expr {[info exists ::env(SHIFT_IR)] ? $::env(SHIFT_IR) : 1}]

set inputs [list $::env(SHIFT_ODB) $::env(SHIFT_SPEF) $::env(SHIFT_SDC) $::env(SHIFT_VCD) {*}$::env(SHIFT_LIBS)]
set missing {}
foreach path $inputs {
    if {![file exists $path]} {
        lappend missing $path
    }
}
if {[llength $missing]} {
    puts "shift_power: FAIL, missing [join $missing {, }]"
    exit 1
}
file mkdir $out
set figures [open $out/figures.txt w]

proc figure {name value} {
    global figures
    puts $figures "$name $value"
    flush $figures
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(SHIFT_LIBS) {
    read_liberty $lib
}
read_db $::env(SHIFT_ODB)
read_spef $::env(SHIFT_SPEF)

# The tile's hop budget is chosen by corner
set ::env(SIGNOFF_CORNER) TT
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

read_vcd -scope $::env(SHIFT_SCOPE) $::env(SHIFT_VCD)
report_activity_annotation > $out/annotation.txt

# ----------------------------------------------------------------------------
# Clock and clock gates
# ----------------------------------------------------------------------------

proc density {pin} {
    lindex [get_property $pin activity] 0
}

# Walks back from an input pin through buffers and inverters to the port or
# cell that drives it, giving that source, the inversions and the hops
proc trace_source {iterm} {
    set inversions 0
    set hops 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list none "" $inversions $hops]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions $hops]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list none "" $inversions $hops]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {^INV} $master]} {
            set iterm [$inst findITerm A]
            set inversions [expr {$inversions + 1}]
        } else {
            return [list cell "[$inst getName] ($master)" $inversions $hops]
        }
        incr hops
    }
}

# A gate passes the clock when its output toggles as often as its input, and
# its test enable is scan_en itself, uninverted
set block [ord::get_db_block]
set gates 0
set open 0
set from_scan_en 0
set most_hops 0
set clock_density 0.0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set name   [string map {\\ {}} [$inst getName]]
    set input  [density [sta::find_pin $name/CLK]]
    set output [density [sta::find_pin $name/GCLK]]
    set clock_density [expr {max($clock_density, $input)}]
    if {$input > 0 && $output >= 0.99 * $input} {
        incr open
    } else {
        puts "shift_power: clock gate $name passes $output of $input toggles a second"
    }
    lassign [trace_source [$inst findITerm SE]] kind source inversions hops
    if {$kind eq "port" && $source eq "scan_en" && $inversions % 2 == 0} {
        incr from_scan_en
        set most_hops [expr {max($most_hops, $hops)}]
    } else {
        puts "shift_power: clock gate $name takes SE from $kind $source, $inversions inversions"
    }
}
figure clock_gates         $gates
figure clock_gates_open    $open
figure clock_gates_scan_en $from_scan_en
figure scan_en_hops        $most_hops
figure clock_density       $clock_density

# Each tile of the top takes scan_en on its own port
if {$level eq "top"} {
    set tiles 0
    set tiles_scan_en 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "wge_tile"} {
            continue
        }
        incr tiles
        lassign [trace_source [$inst findITerm scan_en]] kind source inversions hops
        if {$kind eq "port" && $source eq "scan_en" && $inversions % 2 == 0} {
            incr tiles_scan_en
        } else {
            puts "shift_power: tile [$inst getName] takes scan_en from $kind $source, $inversions inversions"
        }
    }
    figure tiles         $tiles
    figure tiles_scan_en $tiles_scan_en
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Groups come in the order of report_power: total, sequential,
# combinational, clock, macro and pad, each as internal, switching, leakage
# and total
report_power > $out/power.txt
set groups [sta::design_power [sta::cmd_scene]]
foreach group {total sequential combinational clock macro pad} index {0 1 2 3 4 5} {
    figure ${group}_w [lindex $groups [expr {4 * $index + 3}]]
}
foreach part {internal switching leakage} index {0 1 2} {
    figure ${part}_w [lindex $groups $index]
}

# The Liberty power of each macro, and what the run adds to it
set table [open $out/macros.tsv w]
puts $table "instance\tcell\tliberty_w\tadded_w"
set added {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    if {![dict exists $macro_mw $cell]} {
        continue
    }
    set liberty [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    set extra   [expr {[dict get $macro_mw $cell] * 1e-3}]
    set name    [get_full_name $inst]
    puts $table "$name\t$cell\t$liberty\t$extra"
    dict set added $name [expr {$liberty + $extra}]
    set enable [sta::find_pin $name/ce_in]
    if {$enable ne "NULL" && $enable ne ""} {
        figure ce_in_toggles:$name [density $enable]
    }
}
close $table

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

if {!$with_ir} {
    close $figures
    puts "shift_power: figures in $out/figures.txt, no IR drop asked for"
    exit 0
}

# The grid is fed at the block's supply pins, as in the flow's final stage.
# Macros take their Liberty power plus the run's figure for them.
dict for {name watts} $added {
    set_pdnsim_inst_power -inst $name -power $watts
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
}
figure ir_done 1
close $figures
puts "shift_power: figures in $out/figures.txt"
