# Threshold-voltage ECO on the routed database: swap cells between the LVT and SLVT flavours of the same cell.
# The kit's LVT and SLVT LEFs match pin for pin and differ only in the Vt implant layers, so every wire of the
# detailed route stays as it is and no cell moves. The stage reads the route's extracted parasitics
# (5_route.spef), whose nets the swaps leave unchanged.
#
# Each session loads one corner and one mode's constraints, as sign-off times them: in a session with several
# corners the port budgets took another reference register (6 ps later at FF on R5) and a lens input's hold
# check read 6 ps better than sign-off's. flow/backend.mk runs the sessions in passes on 5_3_vt:
#   VT_STEP=setup  at SS: an LVT cell that drives a pin over its Liberty slew limit becomes SLVT. Then for each
#                  endpoint short of the setup margin, LVT cells on its worst path become SLVT, slowest stage
#                  first, while the endpoint gains and no hold check through the cell falls short. Where that is
#                  not enough, the capturing cell itself (an SLVT clock gate needs 17 ps less setup on its enable
#                  at SS) and then the LVT clock cells that only the launching register's branch holds, nearest the
#                  register first, become SLVT while the corner's setup misses in all shrink
#   VT_STEP=hold   at SS, TT or FF: for each endpoint short of the hold margin, SLVT cells on its data path become
#                  LVT, then LVT clock cells that only the capturing register's branch holds become SLVT, nearest
#                  the register first, while the miss shrinks and the corner's hold misses in all do not grow
#   VT_STEP=guard  at the start of each pass, one session for each check that sign-off makes (setup at SS and hold
#                  at SS, TT and FF, in both modes), side by side: lists the cells on the worst path of every
#                  endpoint within a few ps of its margin, as data, launching clock or capturing clock cells
# A session sees one corner and one mode, so it never makes a swap that a guard list of another check forbids: a
# faster cell where another check's hold path holds it as data or launching clock, or a setup path as capturing
# clock, and a slower cell where a setup path holds it as data or launching clock, or a hold path as capturing
# clock. On R7 the first setup session made 53 swaps, among them eleven buffers of the tree's delay chain ahead of
# gate _071673_'s launching registers, which also launch scan paths 0.6 ps short of the hold margin at FF.
# A clock cell made SLVT clocks every register below it earlier, so the guard session of setup at SS in func mode
# also lists the skew allowance of each register group (the clock check's groups, each held 6 ps inside its budget
# of the specification): for each register within 30 ps of its group's floor, how much earlier it may be clocked,
# with the clock cells that it shares with only part of its group. A session keeps such a cell's swap only while
# every register below it keeps a part of its allowance, the swap's shift at the session's corner counted at SS by
# 1.5 (TT) or 2 (FF); what each swap takes is written down, so the later sessions of the pass count it too. On F9
# the ECO's three SLVT swaps ahead of row_b[426] (one for setup, two for hold at FF) took the row-setup group from
# within its window to 57.7 ps at SS.
# Every swap is kept only where it helps its own check, and is logged with its effect. A branch's clock cells are
# taken up to the first cell that the other branch shares: a register behind one of the tree builder's delay chains
# may need the chain itself (14 buffers ahead of the launching register of gate _071673_'s enable on the seventh
# build; the write data of corner bank 5's macro in the sixth), where the four cells nearest it were SLVT already.
source [file dirname [info script]]/common.tcl
set step $::env(VT_STEP)
set corner $::env(VT_CORNER)
set source_stage $::env(VT_SOURCE)
set mode [file rootname [file tail $::env(SDC_FILE)]]
set tag "vt $step $corner $mode:"

# The sequential Liberty comes from the copies of flow/icg_liberty.py, whose clock-gate arcs carry no condition:
# with the kit's own, OpenSTA passes no clock through a gate whose SE is held at 1, and the shift sessions left
# every gated register untimed
foreach lib [corner_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib $build_dir/lib_icg/[file tail $lib]
    }
    read_liberty $lib
}
read_liberty $macro_lib
read_db $build_dir/$source_stage.odb
# Read the wires before the constraints, as sign-off does: the port budgets take their reference register from
# the clock arrivals when the constraints are read, and with the constraints read first a lens input's hold
# check on R5 read 7.4 ps worse than sign-off's
read_spef $build_dir/5_route.spef
set ::clock_tree_built 1
read_constraints

# Margins: the specification's sign-off margins (section "Derived sizes and margins") of 10 ps of setup and 5 ps of
# hold, each with 1 ps for what the final stage's timing reads apart from this stage's
set setup_margin 11.0
set hold_margin 6.0
set swaps {}

# Endpoints within these bands of their margin guard their cells from the other checks' sessions: one swap
# moves a path by at most a few ps, more at SS than at FF
set guard_band [dict create setup 5.0 hold 3.0]

# Guard lists of the other checks, each cell with the checks and roles that guard it
set guards [dict create]
foreach file_name [glob -nocomplain $report_dir/5_3_vt_guard_*.txt] {
    if {[file tail $file_name] eq "5_3_vt_guard_${step}_${corner}_$mode.txt"} continue
    regexp {5_3_vt_guard_(setup|hold)_} [file tail $file_name] -> check
    set fh [open $file_name]
    foreach line [split [read $fh] \n] {
        if {[llength $line] == 2} {
            dict lappend guards [lindex $line 0] "$check [lindex $line 1]"
        }
    }
    close $fh
}

# Skew allowances of the register groups at SS (written by the guard session of setup at SS in func mode), less
# what earlier sessions of the pass took: cell -> list of registers below it, register -> allowance left in ps
set skew_file $report_dir/5_3_vt_skew.txt
set skew_used_file $report_dir/5_3_vt_skew_used.txt
set skew_cells [dict create]
set skew_allowance [dict create]
set skew_factor [dict get {SS 1.0 TT 1.5 FF 2.0} $corner]
if {$step in {setup hold}} {
    if {![file exists $skew_file]} {
        utl::error FLW 22 "$skew_file is missing: the guard session of setup at SS in func mode writes it"
    }
    set fh [open $skew_file]
    foreach line [split [read $fh] \n] {
        if {$line eq ""} continue
        if {![regexp {^(\S+) (\S+) (-?[\d.]+)$} $line -> cell register allowance]} {
            utl::error FLW 23 "skew allowance line not understood: $line"
        }
        dict lappend skew_cells $cell $register
        dict set skew_allowance $register $allowance
    }
    close $fh
    if {[file exists $skew_used_file]} {
        set fh [open $skew_used_file]
        foreach line [split [read $fh] \n] {
            if {$line eq ""} continue
            if {![regexp {^(\S+) (-?[\d.]+)$} $line -> register used]} {
                utl::error FLW 24 "skew use line not understood: $line"
            }
            if {[dict exists $skew_allowance $register]} {
                dict set skew_allowance $register [expr {[dict get $skew_allowance $register] - $used}]
            }
        }
        close $fh
    }
    puts "$tag skew allowances of [dict size $skew_allowance] registers under [dict size $skew_cells] clock cells"
}
set skew_taken {}

# The register under a clock cell with the least allowance left, with its clock arrival, or "" where the cell
# clocks no register near its group's floor
proc skew_probe {name} {
    if {![dict exists $::skew_cells $name]} {
        return ""
    }
    set least ""
    foreach register [dict get $::skew_cells $name] {
        if {$least eq "" || [dict get $::skew_allowance $register] < [dict get $::skew_allowance $least]} {
            set least $register
        }
    }
    return [list $least [register_clock_arrival $least]]
}
proc register_clock_arrival {register} {
    set pin [get_pins -quiet $register/CLK]
    if {![llength $pin]} {
        set pin [get_pins $register/clk]
    }
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

# After a swap of a probed clock cell: whether every register below it keeps some allowance, and if so take the
# shift, counted at SS, from each of them
proc skew_keeps {name probe} {
    if {$probe eq ""} {
        return 1
    }
    lassign $probe register before
    set shift [expr {($before - [register_clock_arrival $register]) * $::skew_factor}]
    if {$shift <= 0} {
        return 1
    }
    foreach member [dict get $::skew_cells $name] {
        if {[dict get $::skew_allowance $member] - $shift < 0} {
            puts [format "%s %s: kept, since SLVT would clock %s %.1f ps earlier at SS, beyond its group's allowance of %.1f ps" \
                $::tag $name $member $shift [dict get $::skew_allowance $member]]
            return 0
        }
    }
    foreach member [dict get $::skew_cells $name] {
        dict set ::skew_allowance $member [expr {[dict get $::skew_allowance $member] - $shift}]
        lappend ::skew_taken [list $member [format %.2f $shift]]
    }
    return 1
}

# A check of another session that a swap to the flavour would cost, or ""
proc guarded_by {name to} {
    if {![dict exists $::guards $name]} {
        return ""
    }
    foreach entry [dict get $::guards $name] {
        lassign $entry check role
        if {$to eq "SL" && (($check eq "hold" && $role in {data launch}) || ($check eq "setup" && $role eq "capture"))} {
            return "$check $role"
        }
        if {$to eq "L" && (($check eq "setup" && $role in {data launch}) || ($check eq "hold" && $role eq "capture"))} {
            return "$check $role"
        }
    }
    return ""
}

proc worst_setup {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}
proc worst_hold {} {
    return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
proc hold_tns {} {
    return [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
}
puts [format "%s before: setup %.1f ps, hold %.1f ps (%.1f ps in all)" $tag [worst_setup] [worst_hold] [hold_tns]]

# The other flavour of a cell, or "" where the cell has none or the flow keeps it out of use
proc other_flavour {master_name to} {
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base from] || $from eq $to} {
        return ""
    }
    set name ${base}_ASAP7_75t_$to
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
            return ""
        }
    }
    set cells [get_lib_cells -quiet */$name]
    if {![llength $cells]} {
        return ""
    }
    return [lindex $cells 0]
}
proc flavour {inst} {
    set vt ""
    regexp {_ASAP7_75t_(L|SL)$} [get_property $inst ref_name] -> vt
    return $vt
}
proc swap {inst to {guarded 1}} {
    set from [get_property $inst ref_name]
    set cell [other_flavour $from $to]
    if {$cell eq "" || ($guarded && [guarded_by [get_full_name $inst] $to] ne "")} {
        return ""
    }
    if {$guarded && [dict exists $::reference_cells [get_full_name $inst]]} {
        return ""
    }
    replace_cell $inst $cell
    return $from
}
proc undo {inst from} {
    replace_cell $inst [lindex [get_lib_cells */$from] 0]
}
proc log_swap {inst from effect} {
    set entry [list $::step $::corner $::mode [get_full_name $inst] $from [get_property $inst ref_name] $effect]
    lappend ::swaps $entry
    puts [format "%s %-48s %-22s -> %-22s %s" $::tag [get_full_name $inst] $from [get_property $inst ref_name] $effect]
}

# Worst slack of the paths through a cell's output pins, and of the paths to one endpoint
proc slack_through {inst side} {
    set pins [get_pins -of_objects $inst -filter "direction == output"]
    set worst 1e9
    foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}
proc endpoint_slack {pin side} {
    set worst 1e9
    foreach path_end [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# An endpoint by name: a register or macro pin, or a port
proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        return $pin
    }
    return [get_ports $name]
}

# Endpoints short of a margin, by name, read before any swap, since a swap frees the path objects
proc short_endpoints {side margin {count 1000}} {
    set names {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack] {
        lappend names [get_full_name [get_property $path_end endpoint]]
    }
    return $names
}

# Cells on the data part of the worst path to an endpoint, with the delay of their stage, slowest first
proc path_cells {endpoint side} {
    set path_end [lindex [find_timing_paths -to [endpoint_object $endpoint] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        return {}
    }
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
            lappend stages [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $stages]
}
proc path_start {endpoint side} {
    set path_end [lindex [find_timing_paths -to [endpoint_object $endpoint] -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1] 0]
    set start [get_property $path_end startpoint]
    if {[$start is_top_level_port]} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $start]]
}

# The clock cells from a register or a macro back to the clock port, nearest it first
proc clock_cells {register} {
    set cells {}
    set inst [sta::sta_to_db_inst [get_cells $register]]
    set pin ""
    foreach iterm [$inst getITerms] {
        # CLK on a register or a clock gate, clk on a macro
        if {[[$iterm getMTerm] getName] in {CLK clk}} {
            set pin $iterm
        }
    }
    for {set depth 0} {$pin ne "" && $depth < 40} {incr depth} {
        set net [$pin getNet]
        if {$net eq "NULL"} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells [$inst getName]
        set pin ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {A CLK}} {
                set pin $iterm
            }
        }
    }
    return $cells
}

# Pins over their slew limit, read from the limit report; a line that does not parse stops the stage
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*$|^max slew|^Pin\s+Limit|^-+$} $line]} continue
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
            utl::error FLW 20 "slew report line not understood: $line"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# The register groups of the clock check (checks/clock_check.tcl): each register or macro by the first unit or
# macro-group gate (u_cg_*) between it and the root, pclk registers apart. Each group must end 5 ps inside its
# budget of the specification (registers 60 ps, macros 30 ps), and the ECO keeps 1 ps more, as for setup and hold,
# for what the final stage reads apart from this stage. For each member within 30 ps of its group's floor
# (its latest arrival less the budget and margin) write the clock cells that it shares with only part of its group,
# with its allowance: how much earlier it may be clocked
proc write_skew_allowances {file_name} {
    set limits {free 54.0 unit 54.0 macro 24.0 pclk 54.0}
    set members [dict create]
    foreach pin [all_registers -clock_pins] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        set late [get_property $pin arrival_max_rise]
        if {![llength $clocks] || $late eq "" || $late eq "INF" || $late eq "-INF"} continue
        set register [get_full_name [get_cells -of_objects $pin]]
        set cells [clock_cells $register]
        set top [lindex [lsearch -all -inline -glob [lreverse $cells] u_cg_*.u_icg] 0]
        set macro [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]
        if {"clk" ni $clocks} {
            set group [list pclk pclk]
        } elseif {$macro} {
            set group [list macro $top]
        } elseif {$top ne ""} {
            set group [list unit $top]
        } else {
            set group [list free free]
        }
        set arrival [expr {($late + [get_property $pin arrival_min_rise]) / 2.0}]
        dict lappend members $group [list $register $arrival $cells]
    }
    set fh [open $file_name w]
    set lines 0
    dict for {group list} $members {
        set high [tcl::mathfunc::max {*}[lmap member $list {lindex $member 1}]]
        set low [tcl::mathfunc::min {*}[lmap member $list {lindex $member 1}]]
        set floor [expr {$high - [dict get $limits [lindex $group 0]]}]
        set count [dict create]
        foreach member $list {
            foreach cell [lindex $member 2] {
                dict incr count $cell
            }
        }
        set near 0
        foreach member $list {
            lassign $member register arrival cells
            set allowance [expr {$arrival - $floor}]
            if {$allowance >= 30.0} continue
            incr near
            foreach cell $cells {
                if {[dict get $count $cell] < [llength $list]} {
                    puts $fh [format "%s %s %.2f" $cell $register $allowance]
                    incr lines
                }
            }
        }
        puts [format "%s skew group %s: %d members, %.1f ps at SS, %d within 30 ps of the floor" $::tag \
            [join $group :] [llength $list] [expr {$high - $low}] $near]
    }
    close $fh
    puts "$::tag $lines skew allowance lines written"
}

# The port budgets count from a reference register, the one nearest the mean clock arrival when the constraints
# are read (sign-off's at_mean_arrival). A swap of a clock cell above it moves every port budget of the session with
# it, while the next session and sign-off take the register nearest the new mean. On F12 the first setup session's
# clock swaps clocked its reference, u_row_setup.row_l0_1[110]_reg, 7.5 ps earlier while the mean moved 3.5 ps, so
# the session read +9.7 ps at the port path of gate _071673_'s enable where every later session read +5.0 ps. No
# session swaps a clock cell above its own reference registers
set reference_cells [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set reference [sta::get_full_name [$::clock_arrival::chosen($key) instance]]
    foreach name [clock_cells $reference] {
        dict set reference_cells $name $reference
    }
    puts "$tag port budgets from $reference, [llength [clock_cells $reference]] clock cells above it kept"
}
if {$step ne "guard" && ![dict size $reference_cells]} {
    utl::error FLW 27 "no reference register of the port budgets found in $::env(SDC_FILE)"
}

if {$step eq "setup"} {
    # Slew: the drivers of pins over their limit
    set slew_pins [slew_violators]
    puts "$tag [llength $slew_pins] pins over their slew limit"
    set drivers {}
    foreach pin $slew_pins {
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    foreach name [dict keys $drivers] {
        set inst [get_cells $name]
        set hold_before [worst_hold]
        set probe [skew_probe $name]
        set from [swap $inst SL 0]
        if {$from eq ""} {
            puts "$tag $name: no SLVT flavour of [get_property $inst ref_name] in use"
            continue
        }
        if {![skew_keeps $name $probe]} {
            undo $inst $from
            continue
        }
        if {[worst_hold] < min($hold_before, $hold_margin)} {
            undo $inst $from
            puts "$tag $name: kept $from, since SLVT cut hold to [format %.1f [worst_hold]] ps"
            continue
        }
        log_swap $inst $from "slew"
    }
    puts "$tag [llength [slew_violators]] pins over their slew limit after the swaps"

    # Setup, in rounds over the endpoints short of the margin
    for {set round 1} {$round <= 3 && [worst_setup] < $setup_margin} {incr round} {
        set mended 0
        foreach endpoint [short_endpoints max $setup_margin] {
            foreach stage [path_cells $endpoint max] {
                lassign $stage name delay
                set inst [get_cells $name]
                if {[flavour $inst] ne "L"} continue
                set before [endpoint_slack [endpoint_object $endpoint] max]
                if {$before >= $setup_margin} break
                set hold_before [worst_hold]
                set from [swap $inst SL]
                if {$from eq ""} continue
                set after [endpoint_slack [endpoint_object $endpoint] max]
                if {$after <= $before || ([slack_through $inst min] < $hold_margin && [worst_hold] < $hold_before)} {
                    undo $inst $from
                    continue
                }
                log_swap $inst $from [format "setup of %s %.1f -> %.1f ps (stage %.1f ps)" $endpoint $before $after $delay]
                incr mended
            }
            # Where every data cell is SLVT and the endpoint is still short, LVT clock cells that only the launching
            # register's branch holds become SLVT, nearest the register first, while the corner's setup misses in
            # all shrink and its hold stays within the margin
            set start [path_start $endpoint max]
            if {$start eq "" || [endpoint_slack [endpoint_object $endpoint] max] >= $setup_margin} continue
            set shared {}
            set register ""
            set candidates [clock_cells $start]
            if {[llength [get_pins -quiet $endpoint]]} {
                set register [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
                set shared [clock_cells $register]
                # The capturing cell first: an SLVT clock gate needs 17 ps less setup time on its enable at SS
                set candidates [linsert $candidates 0 $register]
            }
            foreach name $candidates {
                if {$name in $shared} break
                set inst [get_cells $name]
                if {[flavour $inst] ne "L"} continue
                set before [endpoint_slack [endpoint_object $endpoint] max]
                if {$before >= $setup_margin} break
                set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
                set hold_before [worst_hold]
                set probe [skew_probe $name]
                set from [swap $inst SL]
                if {$from eq ""} continue
                set after [endpoint_slack [endpoint_object $endpoint] max]
                if {$after <= $before || [sta::time_sta_ui [sta::total_negative_slack_cmd max]] < $tns_before || \
                        [worst_hold] < min($hold_before, $hold_margin)} {
                    undo $inst $from
                    continue
                }
                if {![skew_keeps $name $probe]} {
                    undo $inst $from
                    continue
                }
                set part [expr {$name eq $register ? "capturing cell" : "launch clock"}]
                log_swap $inst $from [format "setup of %s %.1f -> %.1f ps (%s)" $endpoint $before $after $part]
                incr mended
            }
        }
        if {!$mended} break
    }
} elseif {$step eq "hold"} {
    for {set round 1} {$round <= 3 && [worst_hold] < $hold_margin} {incr round} {
        set mended 0
        foreach endpoint [short_endpoints min $hold_margin] {
            # SLVT cells on the data path
            foreach stage [path_cells $endpoint min] {
                lassign $stage name delay
                set inst [get_cells $name]
                if {[flavour $inst] ne "SL"} continue
                set before [endpoint_slack [endpoint_object $endpoint] min]
                if {$before >= $hold_margin} break
                set setup_before [worst_setup]
                set from [swap $inst L]
                if {$from eq ""} continue
                set after [endpoint_slack [endpoint_object $endpoint] min]
                if {$after <= $before || [worst_setup] < min($setup_before, $setup_margin)} {
                    undo $inst $from
                    continue
                }
                log_swap $inst $from [format "hold of %s %.1f -> %.1f ps (data path)" $endpoint $before $after]
                incr mended
            }
            # LVT clock cells that only the capturing register's branch holds, nearest the register first
            if {![llength [get_pins -quiet $endpoint]]} continue
            set register [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
            set shared {}
            set start [path_start $endpoint min]
            if {$start ne ""} {
                set shared [clock_cells $start]
            }
            foreach name [clock_cells $register] {
                if {$name in $shared} break
                set inst [get_cells $name]
                if {[flavour $inst] ne "L"} continue
                set before [endpoint_slack [endpoint_object $endpoint] min]
                if {$before >= $hold_margin} break
                set setup_before [worst_setup]
                set tns_before [hold_tns]
                set probe [skew_probe $name]
                set from [swap $inst SL]
                if {$from eq ""} continue
                set after [endpoint_slack [endpoint_object $endpoint] min]
                if {$after <= $before || [hold_tns] < $tns_before || [worst_setup] < min($setup_before, $setup_margin)} {
                    undo $inst $from
                    continue
                }
                if {![skew_keeps $name $probe]} {
                    undo $inst $from
                    continue
                }
                log_swap $inst $from [format "hold of %s %.1f -> %.1f ps (capture clock)" $endpoint $before $after]
                incr mended
            }
        }
        if {!$mended} break
    }
} elseif {$step eq "guard"} {
    # Cells on the worst path of each endpoint within the band of its margin, by role
    set check $::env(VT_CHECK)
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set limit [expr {($check eq "setup" ? $setup_margin : $hold_margin) + [dict get $guard_band $check]}]
    set roles [dict create]
    set endpoints [short_endpoints $side $limit 20000]
    foreach endpoint $endpoints {
        foreach stage [path_cells $endpoint $side] {
            dict set roles "[lindex $stage 0] data" 1
        }
        set launch {}
        set start [path_start $endpoint $side]
        if {$start ne ""} {
            set launch [clock_cells $start]
        }
        set capture {}
        if {[llength [get_pins -quiet $endpoint]]} {
            set register [get_full_name [get_cells -of_objects [get_pins $endpoint]]]
            set capture [linsert [clock_cells $register] 0 $register]
        }
        foreach name $launch {
            if {$name ni $capture} {
                dict set roles "$name launch" 1
            }
        }
        foreach name $capture {
            if {$name ni $launch} {
                dict set roles "$name capture" 1
            }
        }
    }
    set fh [open $report_dir/5_3_vt_guard_${check}_${corner}_$mode.txt w]
    puts -nonewline $fh [join [lsort [dict keys $roles]] \n]\n
    close $fh
    if {$check eq "setup" && $corner eq "SS" && $mode eq "func"} {
        write_skew_allowances $report_dir/5_3_vt_skew.txt
        file delete $report_dir/5_3_vt_skew_used.txt
    }
    puts [format "%s %d endpoints within %.1f ps, %d cells and roles guarded" $tag [llength $endpoints] $limit [dict size $roles]]
    exit 0
} else {
    utl::error FLW 21 "VT_STEP is $step: setup, hold or guard"
}

# Append what this session's clock swaps took from the skew allowances, for the later sessions of the pass
set fh [open $skew_used_file a]
foreach entry $skew_taken {
    puts $fh [join $entry " "]
}
close $fh

# Append this session's swaps to the stage's list, and save
set fh [open $report_dir/5_3_vt_swaps.txt a]
foreach entry $swaps {
    puts $fh [join $entry "\t"]
}
close $fh
puts [format "%s after %d swaps: setup %.1f ps, hold %.1f ps (%.1f ps in all), %d pins over their slew limit" $tag \
    [llength $swaps] [worst_setup] [worst_hold] [hold_tns] [llength [slew_violators]]]
save_stage 5_3_vt
