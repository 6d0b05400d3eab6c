# Clock tree and post-tree repair
source [file dirname [info script]]/corners.tcl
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
            || [regexp {^(clkbuf_|clkload|delaybuf_|leaf_split|macro_clock_buffer_)} [$inst getName]]} {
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
pad_clock_cells
detailed_placement
puts "split $split_leaves clock leaves onto $split buffers"

# Trim the delay chains that the tree builder added where the registers behind a chain arrive late
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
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
    if {$driver ne "NULL" && [delay_buffer [$driver getInst]]} continue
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
