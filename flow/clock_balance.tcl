# Clock-tree slew repair and skew balance, run by the tree stage once the tree is built, split and hung.
# Both read the slow corner on placement estimates. The groups are those of the specification's section "Skew
# budget": the registers behind each unit clock gate (u_cg_*.u_icg), the free-running registers, and the macros
# behind each macro-group gate, each with its own budget.

# Walk the clock trees from the clock ports through buffers and clock gates. Returns a list of records
# {net group children sinks}, parents before children: group is the unit or macro-group gate above the net, or
# free or pclk; children the nets that the net's buffers and gates drive; sinks the register and macro clock
# pins on the net, each as {pin group}
proc balance_walk {} {
    set block [ord::get_db_block]
    set queue {}
    foreach name {clk pclk} {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            lappend queue [list $net [expr {$name eq "pclk" ? "pclk" : "free"}]]
        }
    }
    set records {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net group
        set children {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            set child_group $group
            if {[regexp {^(BUF|HB)} $master]} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
                if {$group eq "free" && [string match u_cg_*.u_icg [$inst getName]]} {
                    set child_group [$inst getName]
                }
            } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
                set kind [expr {[[$inst getMaster] isBlock] ? "macro:" : ""}]
                lappend sinks [list [$inst getName]/[[$iterm getMTerm] getName] $kind$group]
                continue
            } else {
                continue
            }
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend children [$output getNet]
                lappend queue [list [$output getNet] $child_group]
            }
        }
        lappend records [list $net $group $children $sinks]
    }
    return $records
}

# Put a buffer of the given master ahead of some loads (db pins) of one clock net, at x y in dbu; its output net
# is named after it with _net, since a Verilog netlist can't hold a wire and an instance of one name. This edits
# the database directly, as the tree stage's other clock edits do: insert_buffer after a resize in the same
# round stopped with EST-0104 (inconsistent parasitics state). The caller estimates the parasitics again
proc clock_insert_buffer {master loads x y name} {
    set block [ord::get_db_block]
    set net [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $new_net
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# The next larger clock buffer or clock gate, or "" at the largest
proc balance_upsize {master} {
    set ladders {
        {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
        {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    }
    foreach ladder $ladders {
        set at [lsearch -exact $ladder $master]
        if {$at >= 0 && $at < [llength $ladder] - 1} {
            return [lindex $ladder [expr {$at + 1}]]
        }
    }
    return ""
}

# The worst slow-corner slew at the input pins of a clock net
proc balance_net_slew {net} {
    set worst 0.0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        foreach edge {rise fall} {
            set slew [get_property $pin slew_max_$edge]
            if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    return [list $worst $worst_pin]
}

# Repair the slew at every pin of the clock trees to limit (ps at SS on placement estimates): a driver below the
# largest size of its kind grows one size; at the largest, the loads beyond half its reach move onto a BUFx8 at
# their centre. The clock check judges every tree pin against 60 ps at TT, and F4 left 30 over, on long wires from
# leaf splits and macro clock buffers
proc repair_clock_slew {limit rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total_sized 0
    set total_split 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set sized 0
        set split 0
        set over 0
        set worst 0.0
        set worst_pin ""
        foreach record [balance_walk] {
            set net [lindex $record 0]
            lassign [balance_net_slew $net] slew pin
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
            if {$slew <= $limit} continue
            incr over
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            set bigger [balance_upsize [[$inst getMaster] getName]]
            if {$bigger ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $bigger]
                incr sized
                continue
            }
            set box [$inst getBBox]
            set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set loads {}
            set reach 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set load_box [[$iterm getInst] getBBox]
                set x [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
                set y [expr {([$load_box yMin] + [$load_box yMax]) / 2}]
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                set reach [expr {max($reach, $distance)}]
                lappend loads [list $iterm $x $y $distance]
            }
            set far {}
            foreach load $loads {
                lassign $load iterm x y distance
                if {$distance > $reach / 2} {
                    lappend far $iterm
                }
            }
            if {![llength $far]} continue
            set parts [list $far]
            if {[llength $far] == [llength $loads] && [llength $loads] > 1} {
                # Every load is far, as on a leaf of macro clock buffers: halve the loads along their longer
                # spread, each half behind a buffer at its centre
                set xs [lmap load $loads {lindex $load 1}]
                set ys [lmap load $loads {lindex $load 2}]
                set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
                set sorted [lsort -integer -index $axis $loads]
                set half [expr {[llength $sorted] / 2}]
                set parts {}
                foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
                    lappend parts [lmap load $group {lindex $load 0}]
                }
            }
            foreach part $parts {
                set sum_x 0.0
                set sum_y 0.0
                foreach iterm $part {
                    set load_box [[$iterm getInst] getBBox]
                    set sum_x [expr {$sum_x + ([$load_box xMin] + [$load_box xMax]) / 2.0}]
                    set sum_y [expr {$sum_y + ([$load_box yMin] + [$load_box yMax]) / 2.0}]
                }
                set x [expr {$sum_x / [llength $part]}]
                set y [expr {$sum_y / [llength $part]}]
                if {[llength $loads] == 1} {
                    # A lone far load: a repeater halfway along the wire
                    set x [expr {($x + $driver_x) / 2.0}]
                    set y [expr {($y + $driver_y) / 2.0}]
                }
                set name clock_slew_[incr ::clock_slew_index]
                clock_insert_buffer BUFx8_ASAP7_75t_L $part $x $y $name
                puts [format "  split %s (%.1f ps at %s): %d of %d loads onto %s" [$net getName] $slew $pin [llength $part] [llength $loads] $name]
            }
            incr split
        }
        puts [format "clock slew, round %d: worst %.1f ps at %s, %d nets over %.1f ps, %d drivers sized up, %d nets split" \
            $round $worst $worst_pin $over $limit $sized $split]
        incr total_sized $sized
        incr total_split $split
        if {!$sized && !$split} break
    }
    return [list $total_sized $total_split]
}
set clock_slew_index 0

# Insert count buffers ahead of the given load pins of one net, the last (nearest the loads) of the driver's own
# size where the driver is a buffer, else a BUFx8, and the others BUFx4, all at the given location
proc balance_pad {loads count master x y} {
    set cell $master
    for {set i 0} {$i < $count} {incr i} {
        set name clock_pad_[incr ::clock_pad_index]
        set inst [clock_insert_buffer $cell $loads $x $y $name]
        set loads [list [$inst findITerm A]]
        set cell BUFx4_ASAP7_75t_L
    }
    return $count
}
set clock_pad_index 0

# Balance each group to within its window at SS: a subtree (a clock net and all below it) whose registers all lie
# below the window gets buffers ahead of it, as many as bring its earliest register up to the window without
# taking its latest past the group's latest less top margin; where a whole subtree can't move, its early
# registers on the net itself get a buffer of their own and the nets below are looked at in turn. Padding
# moves only early registers later, so no group's latest arrival and no insertion delay grows. budgets is a
# dict of group kind (unit, free, macro) to window in ps, and optionally all to a common window over every
# group (trial CT15); step is the delay planned for one buffer
proc balance_clock_groups {budgets rounds step top_margin} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set records [balance_walk]

        # Arrivals, and the span of each group
        set arrival {}
        set span {}
        foreach record $records {
            foreach sink [lindex $record 3] {
                lassign $sink pin group
                set value [clock_pin_arrival [get_pins $pin] slow]
                if {$value eq ""} continue
                dict set arrival $pin $value
                if {![dict exists $span $group]} {
                    dict set span $group [list $value $value]
                }
                lassign [dict get $span $group] low high
                dict set span $group [list [expr {min($low, $value)}] [expr {max($high, $value)}]]
            }
        }
        set window {}
        set report {}
        set top ""
        dict for {group range} $span {
            if {$group ne "pclk"} {
                set top [expr {$top eq "" ? [lindex $range 1] : max($top, [lindex $range 1])}]
            }
        }
        set aligned [dict exists $budgets all]
        dict for {group range} $span {
            lassign $range low high
            set kind [expr {[string match macro:* $group] ? "macro" : [string match u_cg_* $group] ? "unit" : "free"}]
            if {$group eq "pclk" || ![dict exists $budgets $kind]} continue
            lappend report [format "%s %.1f" $group [expr {$high - $low}]]
            if {$aligned} {
                # Every group within its own window and all of them within the common one under the latest register
                set floor [expr {max($high - [dict get $budgets $kind], $top - [dict get $budgets all])}]
                if {$low < $floor} {
                    dict set window $group [list $floor $top]
                }
            } elseif {$high - $low > [dict get $budgets $kind]} {
                dict set window $group [list [expr {$high - [dict get $budgets $kind]}] $high]
            }
        }
        if {$aligned} {
            set bottom [tcl::mathfunc::min {*}[lmap {group range} $span {if {$group eq "pclk"} continue; lindex $range 0}]]
            lappend report [format "every clk pin %.1f" [expr {$top - $bottom}]]
        }
        puts "clock balance, round $round: [join $report {, }]"
        if {![dict size $window]} break

        # Each net's group (or mixed) and the span of the registers below it, children first
        set below {}
        foreach record [lreverse $records] {
            lassign $record net group children sinks
            set groups {}
            set low ""
            set high ""
            foreach sink $sinks {
                lassign $sink pin sink_group
                dict set groups $sink_group 1
                if {![dict exists $arrival $pin]} continue
                set value [dict get $arrival $pin]
                set low [expr {$low eq "" ? $value : min($low, $value)}]
                set high [expr {$high eq "" ? $value : max($high, $value)}]
            }
            foreach child $children {
                if {![dict exists $below [$child getName]]} continue
                lassign [dict get $below [$child getName]] child_groups child_low child_high
                foreach child_group $child_groups {
                    dict set groups $child_group 1
                }
                if {$child_low ne ""} {
                    set low [expr {$low eq "" ? $child_low : min($low, $child_low)}]
                    set high [expr {$high eq "" ? $child_high : max($high, $child_high)}]
                }
            }
            dict set below [$net getName] [list [dict keys $groups] $low $high]
        }

        # Visit the nets from the roots down
        set padded 0
        set buffers 0
        set queue [lmap record $records {if {[lindex $record 0] in [list [$block findNet clk] [$block findNet pclk]]} {set record} else continue}]
        set by_name {}
        foreach record $records {
            dict set by_name [[lindex $record 0] getName] $record
        }
        while {[llength $queue]} {
            set queue [lassign $queue record]
            lassign $record net group children sinks
            lassign [dict get $below [$net getName]] groups low high
            set driver [$net getFirstOutput]
            set driver_master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
            set master [expr {[string match BUF* $driver_master] ? $driver_master : "BUFx8_ASAP7_75t_L"}]

            # The whole subtree, when each of its groups lies early; a subtree of one group within its window is
            # left alone
            if {[llength $groups] == 1 && ![dict exists $window [lindex $groups 0]]} continue
            set windowed [expr {[llength $groups] > 0}]
            set floor ""
            set ceiling ""
            foreach member $groups {
                if {![dict exists $window $member]} {
                    set windowed 0
                    break
                }
                lassign [dict get $window $member] member_floor member_ceiling
                set floor [expr {$floor eq "" ? $member_floor : min($floor, $member_floor)}]
                set ceiling [expr {$ceiling eq "" ? $member_ceiling : min($ceiling, $member_ceiling)}]
            }
            if {$windowed && $low ne "" && $driver ne "NULL"} {
                set need [expr {$floor - $low}]
                set room [expr {$ceiling - $top_margin - $high}]
                if {$need <= 0 && [llength $groups] == 1} continue
                set count [expr {min(int(floor($room / ($step * 1.5))), max(1, int(round($need / $step))), 3)}]
                if {$need > 0 && $count >= 1} {
                    set loads {}
                    foreach iterm [$net getITerms] {
                        if {[$iterm getIoType] eq "INPUT"} {
                            lappend loads $iterm
                        }
                    }
                    set box [[$driver getInst] getBBox]
                    incr buffers [balance_pad $loads $count $master [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                    incr padded
                    continue
                }
            }

            # The net's own early registers, then the nets below
            set early {}
            set early_high ""
            set early_low ""
            set sum_x 0.0
            set sum_y 0.0
            set ceiling ""
            foreach sink $sinks {
                lassign $sink pin sink_group
                if {![dict exists $window $sink_group] || ![dict exists $arrival $pin]} continue
                lassign [dict get $window $sink_group] floor group_ceiling
                set value [dict get $arrival $pin]
                if {$value >= $floor} continue
                if {[llength $early] && $sink_group ne $early_group} continue
                set early_group $sink_group
                set ceiling $group_ceiling
                lappend early [sta::sta_to_db_pin [get_pins $pin]]
                set early_low [expr {$early_low eq "" ? $value : min($early_low, $value)}]
                set early_high [expr {$early_high eq "" ? $value : max($early_high, $value)}]
                set box [[[lindex $early end] getInst] getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            }
            if {[llength $early] && $driver ne "NULL"} {
                lassign [dict get $window $early_group] floor ceiling
                set need [expr {$floor - $early_low}]
                set room [expr {$ceiling - $top_margin - $early_high}]
                set count [expr {min(int(floor($room / ($step * 1.5))), max(1, int(round($need / $step))), 3)}]
                if {$count >= 1} {
                    incr buffers [balance_pad $early $count $master [expr {$sum_x / [llength $early]}] [expr {$sum_y / [llength $early]}]]
                    incr padded
                }
            }
            foreach child $children {
                if {[dict exists $by_name [$child getName]]} {
                    lappend queue [dict get $by_name [$child getName]]
                }
            }
        }
        puts "clock balance, round $round: $buffers buffers ahead of $padded subtrees or register sets"
        incr total $buffers
        if {!$buffers} break
    }
    return $total
}

