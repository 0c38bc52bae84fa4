# ============================================================================
# eco_cmd_crossing.tcl  Command crossing keeps a command through a core reset
# ============================================================================

# Sourced by eco_edit.tcl. The ring end of the command crossing gains
# load_last, leaving and keep, its request toggle takes a kept command at
# the first edge out of reset, and the node's pending term (the XNOR of the
# two toggles) is gated by the kept command. Every kit flop drives only QN,
# so each signal below is used in the polarity that a QN pin or a port of
# the existing logic gives, and the new flops store the RTL's values, as
# the synthesised netlist of the patched RTL does.

set flop_master SDFHx1_ASAP7_75t_R

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 340 "$name not found"
    }
    return $inst
}

proc pin_net {inst term} {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 341 "[$inst getName]/$term on no net"
    }
    return $net
}

# ODB-0373 refuses a connection to a do-not-touch net
proc join_net {inst term net} {
    global changed
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm $term] connect $net
    $net setDoNotTouch $touch
    lappend changed $net
}

proc new_cell {master name} {
    global block added
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        utl::error FLW 342 "$name ($master) not created"
    }
    lappend added $inst
    return $inst
}

proc new_net {name} {
    global block changed
    set net [odb::dbNet_create $block $name]
    lappend changed $net
    return $net
}

# ----------------------------------------------------------------------------
# Existing signals
# ----------------------------------------------------------------------------

set request        [find_inst u_cmd_cdc.request_reg]
set acknowledge    [find_inst u_cmd_cdc.acknowledge_sync_reg]
set crossing_reset [find_inst u_crossing_ring_reset.rst_n_reg]
set node_reset     [find_inst u_ring_reset.rst_n_reg]
set next_link      [find_inst status_valid_reg]

set ring_clock     [pin_net $request CLK]
set scan_enable    [pin_net $request SE]
set request_n      [pin_net $request QN]
set acknowledge_n  [pin_net $acknowledge QN]
set in_reset       [pin_net $crossing_reset QN]
set node_in_reset  [pin_net $node_reset QN]
set load           [$block findNet cmd_load]
if {$load eq "NULL" || [driver_of $load] eq "NULL"} {
    utl::error FLW 343 "cmd_load has no driver"
}
if {[[$next_link findITerm SI] getNet] ne $request_n} {
    utl::error FLW 344 "status_valid_reg does not follow u_cmd_cdc.request_reg on its chain"
}

# The node reads the crossing as idle from the XNOR of the two toggles
set idle_cell ""
foreach iterm [$acknowledge_n getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
        if {[$other getNet] eq $request_n && ![$other isOutputSignal]} {
            set idle_cell $inst
        }
    }
}
if {$idle_cell eq "" || ![string match XNOR2* [[$idle_cell getMaster] getName]]} {
    utl::error FLW 345 "no XNOR of the request and acknowledge toggles"
}
set idle [pin_net $idle_cell Y]
utl::info FLW 346 "idle from [$idle_cell getName] on [$idle getName], [expr {[llength [$idle getITerms]] - 1}] loads"

# ----------------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------------

set load_last_reg [new_cell $flop_master u_cmd_cdc.load_last_reg]
set leaving_reg   [new_cell $flop_master u_cmd_cdc.leaving_reg]
set keep_reg      [new_cell $flop_master u_cmd_cdc.keep_reg]
set load_last_n   [new_net eco_cmd_load_last_n]
set leaving_n     [new_net eco_cmd_leaving_n]
set keep_n        [new_net eco_cmd_keep_n]

foreach {flop output} [list $load_last_reg $load_last_n $leaving_reg $leaving_n $keep_reg $keep_n] {
    join_net $flop CLK $ring_clock
    join_net $flop SE $scan_enable
    join_net $flop QN $output
}

# Chain 15 runs request_reg, load_last_reg, leaving_reg, keep_reg,
# status_valid_reg
[$next_link findITerm SI] disconnect
join_net $load_last_reg SI $request_n
join_net $leaving_reg SI $load_last_n
join_net $keep_reg SI $leaving_n
join_net $next_link SI $keep_n

# ----------------------------------------------------------------------------
# keep, load_last and leaving
# ----------------------------------------------------------------------------

# keep <= node in reset ? 0 : ring end out of reset ? load | load_last : keep
set load_inverter [new_cell INVx1_ASAP7_75t_R  eco_cmd_load_inverter]
set quiet_gate    [new_cell AND2x2_ASAP7_75t_R eco_cmd_quiet_gate]
set reset_inverter [new_cell INVx1_ASAP7_75t_R eco_cmd_reset_inverter]
set hold_gate     [new_cell AO22x1_ASAP7_75t_R eco_cmd_hold_gate]
set keep_gate     [new_cell NOR2x1_ASAP7_75t_R eco_cmd_keep_gate]
set load_n        [new_net eco_cmd_load_n]
set quiet         [new_net eco_cmd_quiet]
set out_of_reset  [new_net eco_cmd_out_of_reset]
set hold_n        [new_net eco_cmd_hold_n]
set keep_next     [new_net eco_cmd_keep_next]

join_net $load_inverter A $load
join_net $load_inverter Y $load_n
join_net $quiet_gate A $load_n
join_net $quiet_gate B $load_last_n
join_net $quiet_gate Y $quiet
join_net $reset_inverter A $in_reset
join_net $reset_inverter Y $out_of_reset
join_net $hold_gate A1 $out_of_reset
join_net $hold_gate A2 $quiet
join_net $hold_gate B1 $in_reset
join_net $hold_gate B2 $keep_n
join_net $hold_gate Y $hold_n
join_net $keep_gate A $node_in_reset
join_net $keep_gate B $hold_n
join_net $keep_gate Y $keep_next

join_net $keep_reg D $keep_next
join_net $load_last_reg D $load
join_net $leaving_reg D $in_reset

# ----------------------------------------------------------------------------
# Request toggle
# ----------------------------------------------------------------------------

# request <= out of reset & (request ^ (load | leaving & keep))
set kept_gate    [new_cell NOR2x1_ASAP7_75t_R eco_cmd_kept_gate]
set toggle_gate  [new_cell OR2x2_ASAP7_75t_R  eco_cmd_toggle_gate]
set same_gate    [new_cell XOR2x1_ASAP7_75t_R eco_cmd_same_gate]
set request_gate [new_cell NOR2x1_ASAP7_75t_R eco_cmd_request_gate]
set kept_end     [new_net eco_cmd_kept_end]
set toggle       [new_net eco_cmd_toggle]
set same         [new_net eco_cmd_same]
set request_next [new_net eco_cmd_request_next]

join_net $kept_gate A $leaving_n
join_net $kept_gate B $keep_n
join_net $kept_gate Y $kept_end
join_net $toggle_gate A $load
join_net $toggle_gate B $kept_end
join_net $toggle_gate Y $toggle
join_net $same_gate A $request_n
join_net $same_gate B $toggle
join_net $same_gate Y $same
join_net $request_gate A $in_reset
join_net $request_gate B $same
join_net $request_gate Y $request_next

set old_next [pin_net $request D]
[$request findITerm D] disconnect
join_net $request D $request_next

# ----------------------------------------------------------------------------
# Pending
# ----------------------------------------------------------------------------

# idle & ~(keep & (in reset | leaving)), to every load of the old idle net
set kept_n_gate [new_cell AO21x1_ASAP7_75t_R eco_cmd_kept_n_gate]
set idle_gate   [new_cell AND2x2_ASAP7_75t_R eco_cmd_idle_gate]
set kept_n      [new_net eco_cmd_kept_n]
set idle_kept   [new_net eco_cmd_idle]

set idle_loads {}
foreach iterm [$idle getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend idle_loads $iterm
    }
}
foreach iterm $idle_loads {
    $iterm disconnect
    join_net [$iterm getInst] [[$iterm getMTerm] getName] $idle_kept
}
join_net $kept_n_gate A1 $out_of_reset
join_net $kept_n_gate A2 $leaving_n
join_net $kept_n_gate B $keep_n
join_net $kept_n_gate Y $kept_n
join_net $idle_gate A $idle
join_net $idle_gate B $kept_n
join_net $idle_gate Y $idle_kept

# ----------------------------------------------------------------------------
# Old request logic
# ----------------------------------------------------------------------------

# Cells whose outputs no longer reach a load go, back from the old D net
set front [list $old_next]
while {[llength $front]} {
    set next {}
    foreach net $front {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
                utl::error FLW 347 "[$net getName] left without loads is driven by [$inst getName]"
            }
            foreach iterm [$inst getITerms] {
                set input [$iterm getNet]
                if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
                    lappend next $input
                    lappend changed $input
                }
            }
            utl::info FLW 348 "[$inst getName] ([$master getName]) removed"
            lappend removed_cells [$inst getName]
            odb::dbInst_destroy $inst
        }
        set changed [lsearch -all -inline -not -exact $changed $net]
        odb::dbNet_destroy $net
    }
    set front [lsort -unique $next]
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

# Each new cell starts on the request flop, and legalisation spreads them
lassign [$request getLocation] request_x request_y
foreach inst $added {
    if {[string match eco_cmd_* [$inst getName]] || [string match u_cmd_cdc.* [$inst getName]]} {
        lappend places [list $inst $request_x $request_y]
    }
}

# Chain 15 listing
dict set scan_insert u_cmd_cdc.request_reg {u_cmd_cdc.load_last_reg u_cmd_cdc.leaving_reg u_cmd_cdc.keep_reg}
