# Clock tree and post-tree repair, with the group balance of the record "Closure", section *Seventh pass*:
# split groups hung by their own leaf's arrival, every tree pin's slew repaired to 50 ps at SS, and each
# register group balanced to a window of 38 ps by buffers ahead of its early subtrees (flow/clock_balance.tcl).
# It is the flow's tree stage (CLOCK_BALANCE=1, the default in flow/backend.mk); CLOCK_BALANCE=0 runs
# flow/cts.tcl, the tree stage of release 1.0, in its place. Its seventh build (runs C7 to F8) met the budget in
# every group on extracted wires
source [file dirname [info script]]/corners.tcl

# A port register moved back off a split buffer goes to the leaf that the split group belongs to, which the
# group balance below records, rather than to the net ahead of the buffer
proc rehang_late_port_registers {limit} {
    set block [ord::get_db_block]
    set mean [mean_clock_arrival clk slow]
    set moved 0
    foreach pin [port_register_clock_pins] {
        set arrival [clock_pin_arrival $pin slow]
        if {$arrival eq "" || $arrival - $mean <= $limit} continue
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(leaf|clock)_split_} [[$driver getInst] getName]]} continue
        set leaf [[[$driver getInst] findITerm A] getNet]
        if {[info exists ::split_homes] && [dict exists $::split_homes [[$driver getInst] getName]]} {
            set leaf [dict get $::split_homes [[$driver getInst] getName]]
        }
        $iterm disconnect
        $iterm connect $leaf
        puts [format "moved %s from %s back to %s: %.1f ps after the mean %.1f ps" [get_full_name $pin] \
            [[$driver getInst] getName] [$leaf getName] [expr {$arrival - $mean}] $mean]
        incr moved
    }
    return $moved
}

# Port registers behind a buffer of the slew repair or a leaf split: on the tree trial of commit cfb210e the slew
# repair after the balance split the far pixel-stream port registers, which had been moved back off their leaf
# splits above, onto four BUFx8 (clock_slew_33 to 36) that each added 40 to 70 ps, and 19 of them ended 57 to 69
# ps after the mean arrival against sign-off's 47.2 ps. Each such buffer climbs its branch, one tap at a time and
# never past the branch's gate or delay chain, while a port register below it stays more than 4% of the period
# after the mean
proc hang_late_port_splits {limit} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set buffers {}
    foreach pin [port_register_clock_pins] {
        set arrival [clock_pin_arrival $pin slow]
        if {$arrival eq "" || $arrival - $mean <= $limit} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(clock_slew_|leaf_split_[0-9]|clock_split_)} [[$driver getInst] getName]]} {
            continue
        }
        dict lappend buffers [[$driver getInst] getName] $pin
    }
    set moves 0
    dict for {name pins} $buffers {
        set buffer [$block findInst $name]
        set tap [lindex [split_tap $buffer] 0]
        set best [list [tcl::mathfunc::max {*}[lmap pin $pins {clock_pin_arrival $pin slow}]] $tap]
        set worst [lindex $best 0]
        foreach up [lrange [branch_nets $tap] 1 end] {
            hang_split $buffer $up $::leaf_limit
            estimate_parasitics -placement
            set worst [tcl::mathfunc::max {*}[lmap pin $pins {clock_pin_arrival $pin slow}]]
            puts [format "port registers: %s with %d port registers hung on %s, latest %.1f ps after the mean %.1f ps" \
                $name [llength $pins] [$up getName] [expr {$worst - $mean}] $mean]
            incr moves
            if {$worst < [lindex $best 0]} {
                set best [list $worst $up]
            }
            if {$worst - $mean <= $limit} break
        }
        # A higher tap can be later, through a longer wire and a repeater: keep the earliest
        if {$worst > [lindex $best 0]} {
            hang_split $buffer [lindex $best 1] $::leaf_limit
            estimate_parasitics -placement
            puts [format "port registers: %s back on %s" $name [[lindex $best 1] getName]]
        }
    }
    return $moves
}

# Where a gate's whole subtree is late, no tap below the gate brings its port registers in: on the same trial the
# far pixel-stream port registers under gate _117527_ still ended 53 to 54 ps after the mean on the gate's first
# net. Such a gate moves its clock pin up the tree builder's delay chain ahead of it, one buffer at a time (about
# 20 ps each at SS), while a port register below it stays more than 4% of the period after the mean; the chain
# keeps its other loads, and a chain buffer left with none is removed
proc gate_of {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 12} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}
proc lift_late_port_gates {limit steps} {
    set lifted 0
    for {set step 1} {$step <= $steps} {incr step} {
        estimate_parasitics -placement
        set mean [mean_clock_arrival clk slow]
        set gates {}
        foreach pin [port_register_clock_pins] {
            set arrival [clock_pin_arrival $pin slow]
            if {$arrival eq "" || $arrival - $mean <= $limit} continue
            set gate [gate_of $pin]
            if {$gate eq "" || [regexp {^u_cg_} [$gate getName]]} continue
            dict set gates [$gate getName] $gate
        }
        if {![dict size $gates]} break
        set moved 0
        dict for {name gate} $gates {
            set clock_pin [$gate findITerm CLK]
            set net [$clock_pin getNet]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} continue
            set chain [$driver getInst]
            set chain_name [$chain getName]
            set above [[$chain findITerm A] getNet]
            $clock_pin disconnect
            $clock_pin connect $above
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} {
                    incr loads
                }
            }
            if {!$loads} {
                odb::dbInst_destroy $chain
                odb::dbNet_destroy $net
            }
            puts [format "port registers: gate %s moved above %s, step %d" $name $chain_name $step]
            incr moved
        }
        if {!$moved} break
        incr lifted $moved
    }
    estimate_parasitics -placement
    return $lifted
}

open_stage_corners 3_place
read_constraints
set_parasitics
set_dont_use $dont_use
set_backend_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Space the clock cells: the 27 word gates of the row-setup unit all sit at one centroid, since each gates 32
# registers spread over the same 60 x 50 um, and each gets a BUFx16f root beside it. In the clean build's route
# (run R3) that pile reached a cell density of 1.03 over 7 x 8 um, and all 77 violations left after eight
# iterations lay in it, between the gates' clock nets. Six sites each side give every clock pin room for access
proc pad_clock_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]
            || [regexp {^(clkbuf_|clkload|delaybuf_|leaf_split|macro_clock_buffer_|clock_pad_|clock_slew_)} [$inst getName]]} {
            lappend cells [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $cells] -left 6 -right 6
    puts "padded [llength $cells] clock cells by six sites each side"
}

# Gather the unit and macro-group gates at the centre of the core, each enable register beside its gate
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set step_x [expr {round(2.16 * $dbu)}]
set step_y [expr {round(0.54 * $dbu)}]
set gates {}
foreach inst [$block getInsts] {
    if {[string match u_cg_*.u_icg [$inst getName]]} {
        dict set gates [$inst getName] $inst
    }
}
set index 0
foreach name [lsort [dict keys $gates]] {
    set inst [dict get $gates $name]
    set x [expr {$centre_x + ($index % 4 - 2) * 2 * $step_x}]
    set y [expr {$centre_y + ($index / 4 - 1) * 2 * $step_y}]
    $inst setLocation $x $y
    set enable [[[$inst findITerm ENA] getNet] getFirstOutput]
    if {$enable ne "NULL" && [[$enable getInst] isPlaced]} {
        [$enable getInst] setLocation [expr {$x + $step_x}] $y
    }
    puts [format "moved %-24s to %.2f %.2f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr index
}

# Place each register-level gate among the registers that it clocks, so that its branch of the tree is short
# and its clock edge comes close to theirs; the placer left many of them near their enable logic, up to 90 um away
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_cg_* [$inst getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach iterm [$gated getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
    }
    if {!$sinks} continue
    $inst setLocation [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]
    incr moved
}
puts "placed $moved register-level gates at the centre of their registers"
pad_clock_cells
detailed_placement

# Note which gate clocks each macro group
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "lib_pin_name == clk"]
set macro_groups {}
foreach pin $macro_pins {
    set gate [[[$block findNet [get_full_name [get_nets -of_objects $pin]]] getFirstOutput] getInst]
    dict lappend macro_groups [$gate getName] $pin
}

# Build the tree from BUFx12f buffers, the macro groups behind their gates
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
estimate_parasitics -placement
set start [clock seconds]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $tree_buffers \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -repair_clock_nets
puts "built the tree in [expr {[clock seconds] - $start}] s"

# Drive each macro's clock pin from a buffer beside it, since the pin loads 25 fF and a shared wire delays the far macros at FF
set added 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set box [$clock_pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L \
        -load_pins [get_pins [$inst getName]/clk] -location [list $x $y] \
        -buffer_name macro_clock_buffer_$added -net_name macro_clock_$added
    incr added
}
pad_clock_cells
detailed_placement
puts "added $added macro clock buffers"

# Split each leaf whose far registers stand more than 35 um from its driver: a lone register 67 um from its
# cluster saw a 183 ps clock edge at TT after routing, against the 60 ps limit. The far registers are grouped,
# each group within 35 um of its farthest register, and each group gets its own buffer
set leaf_limit [expr {round(35.0 * $dbu)}]
set clock_nets {}
set nets [list [$block findNet clk] [$block findNet pclk]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
set split 0
set split_leaves 0
foreach net $clock_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || !([$iterm isClocked] || [[[$iterm getInst] getMaster] isBlock])} continue
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_limit} {
            lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {![llength $far]} continue
    set added [split_clock_pins $far $driver_x $driver_y $leaf_limit leaf_split $split]
    puts [format "split %d far registers of %s onto %d buffers" [llength $far] [$net getName] $added]
    incr split $added
    incr split_leaves
}
puts "split $split_leaves clock leaves onto $split buffers"

# Return the mean SS arrival at the registers and macros below a net, through its buffers and clock gates but
# not through split buffers, with each pin read once a round
proc register_arrival {net} {
    set arrivals {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                if {![string match leaf_split* [$inst getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            } elseif {[string match ICG* $master]} {
                if {[[$inst findITerm GCLK] getNet] ne "NULL"} {
                    lappend nets [[$inst findITerm GCLK] getNet]
                }
            } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
                set name [$inst getName]/[[$iterm getMTerm] getName]
                if {![dict exists $::pin_arrivals $name]} {
                    dict set ::pin_arrivals $name [clock_pin_arrival [get_pins $name] slow]
                }
                set arrival [dict get $::pin_arrivals $name]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
        }
    }
    if {![llength $arrivals]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set pin_arrivals {}

# Return the nets from a leaf up its branch, as far as the first buffer below the gate, delay chain or port
# that starts the branch; a gate's own output is left out, since an ICGx1 drives a far wire slowly
proc branch_nets {net} {
    set nets {}
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]
            || [regexp {^(delaybuf_|leaf_split|macro_clock_buffer_)} [$inst getName]]} break
        lappend nets $net
        set net [[$inst findITerm A] getNet]
    }
    return $nets
}

# Return the centre of a net's driver in dbu
proc driver_centre {net} {
    set box [[[$net getFirstOutput] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the SS arrival at the output of a net's driver
proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    return [clock_pin_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
}

# Return the tap above a split buffer, past its repeater if it has one
proc split_tap {buffer} {
    set net [[$buffer findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match leaf_split_feed* [[$driver getInst] getName]]} {
        return [list [[[$driver getInst] findITerm A] getNet] 1]
    }
    return [list $net 0]
}

# Hang a split buffer on a tap net. A buffer more than twice the leaf limit from the tap gets a repeater 12 um
# from the tap's driver towards it, so that the branch above carries one input and a short wire, and no repeater
# lands in a pile of clock cells
proc hang_split {buffer tap limit} {
    set input [$buffer findITerm A]
    set feed [[$input getNet] getFirstOutput]
    if {$feed ne "NULL" && [string match leaf_split_feed* [[$feed getInst] getName]]} {
        set repeater [$feed getInst]
        set feed_net [$input getNet]
        $input disconnect
        $input connect [[$repeater findITerm A] getNet]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $feed_net
    }
    $input disconnect
    $input connect $tap
    lassign [driver_centre $tap] tap_x tap_y
    lassign [$buffer getLocation] x y
    set length [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$length <= 2 * $limit} {
        return 0
    }
    set block [ord::get_db_block]
    set share [expr {12.0 * [$block getDbUnitsPerMicron] / $length}]
    set name leaf_split_feed_[incr ::feed_index]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
    set feed_net [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm A] connect $tap
    [$repeater findITerm Y] connect $feed_net
    $input disconnect
    $input connect $feed_net
    $repeater setLocation [expr {round($tap_x + $share * ($x - $tap_x))}] [expr {round($tap_y + $share * ($y - $tap_y))}]
    $repeater setPlacementStatus PLACED
    return 1
}
set feed_index 0

# Balance each split group against its own leaf: a split buffer on the leaf adds its delay and the far wire's,
# 30 to 90 ps at SS, so each group moves up its branch to the tap whose arrival, with the wire and buffers to
# the group, meets the leaf's own registers, or those of its branch where the leaf has none left. Both are read
# at the registers, through any clock gate in the group or on the leaf, since gates on one leaf head trees of
# different depth. Taps stay below the branch's gate or delay chain, so trimming the chains later moves a group
# with its leaf
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
set homes {}
set split_homes {}
foreach inst [$block getInsts] {
    if {[regexp {^leaf_split_[0-9]} [$inst getName]]} {
        set leaf [[$inst findITerm A] getNet]
        dict set homes [$inst getName] [list $leaf [branch_nets $leaf]]
        dict set ::split_homes [$inst getName] $leaf
    }
}

# Fit the delay from tap to group against distance, over the groups of registers alone as split
estimate_parasitics -placement
set pin_arrivals {}
set sum_l 0.0
set sum_d 0.0
set sum_ll 0.0
set sum_ld 0.0
set count 0
dict for {name home} $homes {
    set buffer [$block findInst $name]
    set tap [lindex $home 0]
    set gated 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {$gated} continue
    set arrival [register_arrival [[$buffer findITerm Y] getNet]]
    set tap_arrival [driver_arrival $tap]
    if {$arrival eq "" || $tap_arrival eq ""} continue
    lassign [driver_centre $tap] tap_x tap_y
    lassign [$buffer getLocation] x y
    set length [expr {double(abs($x - $tap_x) + abs($y - $tap_y)) / $dbu}]
    set delay [expr {$arrival - $tap_arrival}]
    set sum_l [expr {$sum_l + $length}]
    set sum_d [expr {$sum_d + $delay}]
    set sum_ll [expr {$sum_ll + $length * $length}]
    set sum_ld [expr {$sum_ld + $length * $delay}]
    incr count
}
set slope [expr {($count * $sum_ld - $sum_l * $sum_d) / ($count * $sum_ll - $sum_l * $sum_l)}]
set slope [expr {max(0.1, min(0.6, $slope))}]
set repeater_delay 25.0
puts [format "split groups: delay from tap %.2f ps/um over %d groups" $slope $count]

# Read every group at once, then move those that miss their leaf by more than 8 ps; read again after each round.
# The fourth round puts each group back on the best tap that it has seen, and the fifth only reads
set best_taps {}
for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    set pin_arrivals {}
    set moves {}
    set worst 0.0
    set worst_name ""
    dict for {name home} $homes {
        lassign $home leaf taps
        set buffer [$block findInst $name]
        set target ""
        foreach net $taps {
            set target [register_arrival $net]
            if {$target ne ""} break
        }
        set arrival [register_arrival [[$buffer findITerm Y] getNet]]
        if {$target eq "" || $arrival eq "" || ![llength $taps]} continue
        set error [expr {$arrival - $target}]
        if {abs($error) > abs($worst)} {
            set worst $error
            set worst_name $name
        }
        lassign [split_tap $buffer] current fed
        if {![dict exists $best_taps $name] || abs($error) < [lindex [dict get $best_taps $name] 0]} {
            dict set best_taps $name [list [expr {abs($error)}] $current]
        }
        if {$round == 4} {
            lassign [dict get $best_taps $name] best_miss best_tap
            if {$best_tap ne $current && abs($error) > $best_miss + 2.0} {
                lappend moves $buffer $best_tap
            }
            continue
        }
        if {abs($error) <= 8.0 || $round == 5} continue
        lassign [$buffer getLocation] x y
        lassign [driver_centre $current] tap_x tap_y
        set length [expr {double(abs($x - $tap_x) + abs($y - $tap_y)) / $dbu}]
        set delay [expr {$arrival - [driver_arrival $current]}]
        set best ""
        foreach tap $taps {
            set tap_arrival [driver_arrival $tap]
            if {$tap_arrival eq ""} continue
            lassign [driver_centre $tap] tap_x tap_y
            set new_length [expr {double(abs($x - $tap_x) + abs($y - $tap_y)) / $dbu}]
            set new_fed [expr {$new_length * $dbu > 2 * $leaf_limit}]
            set predicted [expr {$tap_arrival + $delay + $slope * ($new_length - $length) + $repeater_delay * ($new_fed - $fed)}]
            if {$best eq "" || abs($predicted - $target) < [lindex $best 0]} {
                set best [list [expr {abs($predicted - $target)}] $tap $predicted]
            }
        }
        lassign $best miss tap predicted
        if {$tap ne $current && $miss < abs($error)} {
            lappend moves $buffer $tap
            puts [format "  round %d %s: %.1f ps against %.1f ps at %s, to %s for %.1f ps" $round $name $arrival $target \
                [$current getName] [$tap getName] $predicted]
        }
    }
    set repeaters 0
    foreach {buffer tap} $moves {
        incr repeaters [hang_split $buffer $tap $leaf_limit]
    }
    puts [format "split groups, round %d: worst miss %+.1f ps at %s, %d moved, %d through repeaters" $round $worst $worst_name \
        [expr {[llength $moves] / 2}] $repeaters]
    if {![llength $moves] && $round < 4} {
        set round 3
    }
}
pad_clock_cells
detailed_placement

# Trim the delay chains that the tree builder added where the registers behind a chain arrive late. A chain is
# a run of delay buffers that each drive one load; it starts below a buffer that is not a delay buffer or that
# drives several loads, since the tree builder also branches its chains: on C15 a 9-buffer chain
# (delaybuf_85 to 93) below the branching delaybuf_94, ahead of the pixel-stream gate and the shadow registers,
# was never trimmed, and the free-running group entered the balance 119 ps wide with its latest registers 110
# ps after the mean arrival (trial P1 on C16's tree: 67 ps wide, port registers 0 over the limit at the tree)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# Repair the tree's slew first, so that the trimming and the macro-group gates' taps below count its buffers. The
# limit is 50 ps at SS on placement estimates: on F4's routed tree, every tree pin so estimated at 55 ps or less
# read at most 42.3 ps at TT, while a lone far load estimated at 57.3 ps read 60.4 ps, but on F9's tree, repaired
# to 55 ps, leaf_split_1006160/A read 60.1 ps at TT against sign-off's 60 ps
source [file dirname [info script]]/clock_balance.tcl
set clock_slew_limit 50.0
lassign [repair_clock_slew $clock_slew_limit 5] sized split_nets
puts "clock slew: $sized drivers sized up, $split_nets nets split"
estimate_parasitics -placement
puts "moved [rehang_late_port_registers [expr {0.04 * $clock_period}]] late port registers off their leaf splits"
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]
proc delay_buffer {inst} {
    return [string match delaybuf_* [$inst getName]]
}
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$iterm isClocked] || [[$inst getMaster] isBlock]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}
set chains {}
foreach inst [$block getInsts] {
    if {![delay_buffer $inst]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [delay_buffer [$driver getInst]]} {
        set fanout 0
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                incr fanout
            }
        }
        if {$fanout == 1} continue
    }
    set chain [list $inst]
    while {1} {
        set loads {}
        foreach iterm [[[[lindex $chain end] findITerm Y] getNet] getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![delay_buffer [lindex $loads 0]]} break
        lappend chain [lindex $loads 0]
    }
    set sinks [clock_sinks [[[lindex $chain end] findITerm Y] getNet]]
    lappend chains [list [llength $sinks] $chain]
}
set arrivals {}
set steps {}
foreach entry $chains {
    lassign $entry count chain
    foreach pin [clock_sinks [[[lindex $chain end] findITerm Y] getNet]] {
        set arrival [clock_pin_arrival $pin slow]
        if {$arrival ne ""} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    set chain_out [clock_pin_arrival [get_pins [[lindex $chain end] getName]/Y] slow]
    set chain_in [clock_pin_arrival [get_pins [[lindex $chain 0] getName]/A] slow]
    if {$chain_in ne "" && $chain_out ne ""} {
        dict set steps [lindex $chain 0] [expr {($chain_out - $chain_in) / [llength $chain]}]
    }
}

# Decide the outer chains first, since trimming one moves every chain behind it
set doomed {}
foreach entry [lsort -integer -decreasing -index 0 $chains] {
    lassign $entry count chain
    set names {}
    foreach pin [clock_sinks [[[lindex $chain end] findITerm Y] getNet]] {
        if {[dict exists $arrivals [get_full_name $pin]]} {
            lappend names [get_full_name $pin]
        }
    }
    if {![llength $names] || ![dict exists $steps [lindex $chain 0]]} continue
    set mean [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $arrivals $name}]] / [llength $names]}]
    set step [dict get $steps [lindex $chain 0]]
    set cut [expr {min([llength $chain], int(floor(($mean - $target) / $step + 0.5)))}]
    if {$cut < 1} continue
    foreach name $names {
        dict set arrivals $name [expr {[dict get $arrivals $name] - $cut * $step}]
    }
    lappend doomed {*}[lrange $chain end-[expr {$cut - 1}] end]
    puts [format "trimming %d of %d delay buffers ahead of %d sinks arriving at %.1f ps against %.1f ps" \
        $cut [llength $chain] [llength $names] $mean $target]
}

# Remove the chosen buffers, joining each one's loads to its input
foreach inst $doomed {
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
}
set removed [llength $doomed]
puts "removed $removed delay buffers"
estimate_parasitics -placement

# Lift the gates of late port registers before the balance too, so that the balance does not raise the rest of
# their group to meet them: on C13 the free-running group's balance met the pixel-stream subtree behind gate
# _117527_, and its registers on clk_regs ended 42 to 48 ps after the mean
puts "port registers: [lift_late_port_gates [expr {0.04 * $clock_period}] 3] gate moves up their delay chains before the balance"

# Find the buffers of the free-running register tree
set tree_outputs {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {[$output getNet] eq "NULL"} continue
        lappend tree_outputs $output
        lappend nets [$output getNet]
    }
}

# Hang each macro-group gate on the tree at the depth where its macros meet the mean register arrival at SS
set target [mean_clock_arrival clk slow]
if {[catch {
    dict for {gate_name pins} $macro_groups {
        set gate [$block findInst $gate_name]
        set gate_clock [$gate findITerm CLK]
        set gate_arrival [clock_pin_arrival [get_pins $gate_name/CLK] slow]
        set arrivals {}
        foreach pin $pins {
            lappend arrivals [clock_pin_arrival $pin slow]
        }
        set delay [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $gate_arrival}]
        lassign [$gate getLocation] gate_x gate_y
        set best ""
        foreach output $tree_outputs {
            set buffer [$output getInst]
            lassign [$buffer getLocation] x y
            set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
            set arrival [clock_pin_arrival [get_pins [$buffer getName]/Y] slow]
            if {$arrival eq ""} continue
            set score [expr {abs($arrival + $delay - $target) + 0.5 * $distance}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $output $arrival $distance]
            }
        }
        lassign $best score output arrival distance
        set old_net [$gate_clock getNet]
        $gate_clock disconnect
        $gate_clock connect [$output getNet]
        puts [format "hung %s on %s: tap %.1f ps, gate to macros %.1f ps, mean register arrival %.1f ps, %.1f um away (was %.1f ps on %s)" \
            [$gate getName] [[$output getNet] getName] $arrival $delay $target $distance $gate_arrival [$old_net getName]]
    }
} message]} {
    utl::warn FLW 21 "macro-group gates left where the tree builder put them: $message"
}
estimate_parasitics -placement
foreach pin $macro_pins {
    puts [format "macro clock %-48s %.1f ps at SS" [get_full_name $pin] [clock_pin_arrival $pin slow]]
}

# Balance each group within its window, then repair the slew of what the balance added. The route and the
# repairs widened a group by up to 15 ps in run F8, and every group must end 5 ps inside its budget, so the
# windows leave 22 ps of each 60 ps budget and 20 ps of the macros' 30 ps
set clock_windows {unit 38 free 38 macro 10}
set padded [balance_clock_groups $clock_windows 8 15.0 3.0]
puts "clock balance: $padded buffers"
lassign [repair_clock_slew $clock_slew_limit 2] sized split_nets
puts "clock slew after the balance: $sized drivers sized up, $split_nets nets split"

# Late port registers after the balance and its slew repair: split buffers climb their branch, then gates their
# delay chain (procedures at the top of this script), while a port register stays more than 3% of the period
# after the mean arrival, which leaves the route 2% below sign-off's 5%. On C17 the slew repair after the
# balance put the pixel-stream port registers behind clock_slew_16 and 17 at +32.6 ps, and global route read
# them at +44.0 ps against 47.2 ps; at 3% both buffers climb one tap and those registers come to +7.5 ps at
# most, with no tree pin newly over 50 ps of slew (trial CT30)
set port_aim [expr {0.03 * $clock_period}]
puts "port registers: [hang_late_port_splits $port_aim] taps climbed"
puts "port registers: [lift_late_port_gates $port_aim 3] gate moves up their delay chains"

# Clock the lane group later, as a whole, by a buffer on its gate's output. The lane registers capture the row
# select and position broadcasts from the free-running pixel-stream registers, which launch behind the tree's
# delay chain: on F11 the three endpoints under the setup margin at SS were all such captures
# (u_lane1.diff21[15]_reg/D +6.1 ps, launched at 462.9 ps and captured at 411.1 ps on the early clock), while
# every path out of the group had 173 ps or more at SS (the pixel outputs; the rest go to the group's own
# registers, which move with it). Paths into the group lose the same amount of hold, which the repairs below and
# at global route mend like any other. The whole group moves, so its skew stays as balanced. The shift is held to
# 15 to 22 ps at SS, since the group holds the pixel output's port registers, which F11 clocked up to 17.9 ps
# after the mean arrival against sign-off's 47.2 ps (5% of the period); two BUFx8 moved the group 35.3 ps
# (trial C11t), one 10.1 ps. Tried in turn: one buffer of each size, then a BUFx8 ahead of one of each size; the
# first in the window stays, else the one nearest 18.5 ps below 22 ps. No shift may take the group's port
# registers more than 3% of the period after the mean arrival, which leaves the route 2% below sign-off's 5%
# (F15's route read its port registers about 10 ps later than its tree did). With the chains behind branches
# trimmed, the pixel-stream registers launch within 30 ps of the mean and the group's port registers stand 27
# ps after it before any shift (trial P1), so the group may keep no shift at all
set lane_gate [$block findInst u_cg_lane.u_icg]
if {$lane_gate eq "NULL"} {
    utl::error FLW 25 "clock gate u_cg_lane.u_icg is missing"
}
proc lane_group_arrival {gate} {
    estimate_parasitics -placement
    set ::pin_arrivals {}
    return [register_arrival [[$gate findITerm GCLK] getNet]]
}
# Put a buffer between the gate and every load of its output, or take the one next to the gate out again
proc lane_buffer_add {gate master name} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    set box [$gate getBBox]
    return [clock_insert_buffer $master $loads [expr {[$box xMax] + $::step_x}] [$box yMin] $name]
}
proc lane_buffer_remove {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
# Return 1 where a clock pin's path from the root passes a given gate
proc behind_gate {pin gate_name} {
    set iterm [sta::sta_to_db_pin $pin]
    for {set depth 0} {$depth < 80} {incr depth} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[$inst getName] eq $gate_name} {
            return 1
        }
        set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$iterm eq "NULL"} {
            return 0
        }
    }
    return 0
}
# The latest of some clock pins after the mean arrival at SS
proc latest_after_mean {pins} {
    set mean [mean_clock_arrival clk slow]
    return [expr {[tcl::mathfunc::max {*}[lmap pin $pins {clock_pin_arrival $pin slow}]] - $mean}]
}
set lane_ports [lmap pin [port_register_clock_pins] {
    if {[behind_gate $pin [$lane_gate getName]]} {set pin} else continue
}]
set lane_sizes {BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set lane_before [lane_group_arrival $lane_gate]
set lane_port_limit [expr {0.03 * $clock_period}]
set lane_port_before [expr {[llength $lane_ports] ? [latest_after_mean $lane_ports] : 0.0}]
puts [format "lane group: %d port registers, the latest %.1f ps after the mean arrival at SS, limit %.1f ps" \
    [llength $lane_ports] $lane_port_before $lane_port_limit]
set lane_best ""
set lane_chosen ""
foreach plan [concat [lmap size $lane_sizes {list $size}] [lmap size $lane_sizes {list BUFx8_ASAP7_75t_L $size}]] {
    set added {}
    set index 0
    foreach master [lreverse $plan] {
        lappend added [lane_buffer_add $lane_gate $master lane_shift_[incr index]]
    }
    set shift [expr {[lane_group_arrival $lane_gate] - $lane_before}]
    set port_after [expr {[llength $lane_ports] ? [latest_after_mean $lane_ports] : 0.0}]
    puts [format "lane group: %s moves its mean arrival at SS by %.1f ps from %.1f ps, port registers to %.1f ps after the mean" \
        [join $plan " then "] $shift $lane_before $port_after]
    foreach inst [lreverse $added] {
        lane_buffer_remove $inst
    }
    if {$port_after > $lane_port_limit} continue
    if {$shift >= 15.0 && $shift <= 22.0} {
        set lane_chosen $plan
        break
    }
    if {$shift <= 22.0 && ($lane_best eq "" || abs($shift - 18.5) < abs([lindex $lane_best 1] - 18.5))} {
        set lane_best [list $plan $shift]
    }
}
if {$lane_chosen eq "" && $lane_best ne ""} {
    set lane_chosen [lindex $lane_best 0]
}
if {$lane_chosen eq ""} {
    puts "lane group: no shift keeps its port registers within the limit, so the group keeps its balanced arrival"
}
set index 0
foreach master [lreverse $lane_chosen] {
    lane_buffer_add $lane_gate $master lane_shift_[incr index]
}
puts [format "lane group: kept %s, %.1f ps at SS" [expr {[llength $lane_chosen] ? [join $lane_chosen " then "] : "no buffer"}] \
    [expr {[lane_group_arrival $lane_gate] - $lane_before}]]
pad_clock_cells
detailed_placement

# Time with the built tree: read the constraints again so port budgets follow the mean clock arrival
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
pad_clock_cells
detailed_placement
estimate_parasitics -placement
set stage_name 4_cts_pre_repair
report_corners $stage_name $report_dir/${stage_name}_summary.txt

# Repair setup at SS, then hold at SS and FF with margin for the macro inputs, the kit's delay cells allowed for hold
set start [clock seconds]
repair_timing -setup -setup_margin 0 -repair_tns 100
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
puts "repaired timing in [expr {[clock seconds] - $start}] s"
pad_clock_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_design_area

# Save, then report timing, skew and the port registers
save_stage 4_cts
set stage_name 4_cts
report_corners $stage_name $report_dir/${stage_name}_summary.txt
report_corner_paths $report_dir/${stage_name}_paths.txt
source [file dirname [info script]]/clock_report.tcl
