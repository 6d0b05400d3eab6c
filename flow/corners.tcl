# Slow and fast corners for the back-end stages
source [file dirname [info script]]/common.tcl

# Read SS for setup and hold, FF for hold; the macro has one typical view for both
proc read_corner_views {} {
    global macro_lib
    define_corners slow fast
    foreach {corner kit_corner} {slow SS fast FF} {
        foreach lib [corner_libs $kit_corner] {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $macro_lib
    }
}

# Open the database of an earlier stage at both corners
proc open_stage_corners {name} {
    global build_dir
    read_corner_views
    read_db $build_dir/$name.odb
}

# Keep signals on M2 to M7 and clocks on M4 to M7, with clock wires estimated on M4, where the leaves run
proc set_backend_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_wire_rc -clock -layer M4
}

# Leave M2 and M3 room for pin access and short wires, and send long nets up: with an even 25% on every layer,
# long nets stayed on M2 and M3 (M7 at 1.2% of its tracks) and the worst path lost 726 ps in one macro-output wire
proc set_routing_adjustments {} {
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.4
    set_global_routing_layer_adjustment M4-M7 0.15
}

# Return the rising clock arrival at a clock pin, midway between early and late, at one corner
proc clock_pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> scene clock]} continue
            if {$scene eq $corner && $clock eq "clk"} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Report setup and hold at each corner into a summary file and the log
proc report_corners {stage file_name} {
    set fh [open $file_name w]
    puts $fh "stage $stage"
    puts $fh [format "%-8s %12s %12s %12s %12s" corner setup_ps tns_ps hold_ps hold_tns_ps]
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $fh [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
    close $fh
    puts [exec cat $file_name]
}

# Write the worst setup and hold paths of each corner
proc report_corner_paths {file_name} {
    sta::redirect_file_begin $file_name
    foreach corner {slow fast} {
        puts "\n=== setup at $corner"
        report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
        puts "\n=== hold at $corner"
        report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    sta::redirect_file_end
}

# Drive a leaf's far clock pins from buffers among them, one buffer for each group of pins within limit (dbu) of
# the group's first pin, taken farthest from the leaf's driver first. One buffer for all far pins sat at their
# centroid and served registers on both sides of the lanes, 160 um apart (84.1 ps of clock slew at TT in run SO3)
proc split_clock_pins {pins driver_x driver_y limit prefix first} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set far {}
    foreach pin $pins {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend far [list $pin $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set far [lsort -integer -decreasing -index 3 $far]
    set index $first
    while {[llength $far]} {
        lassign [lindex $far 0] seed seed_x seed_y
        set group {}
        set rest {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $far {
            lassign $entry pin x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $limit} {
                lappend group $pin
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            } else {
                lappend rest $entry
            }
        }
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $group \
            -location [list [expr {$sum_x / [llength $group] / $dbu}] [expr {$sum_y / [llength $group] / $dbu}]] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_$index
        incr index
        set far $rest
    }
    return [expr {$index - $first}]
}

# Return the clock pins of the registers on core-clock port paths
proc port_register_clock_pins {} {
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set inputs [get_ports -filter "direction == input" {pix_* m_axi_* lens_*}]
    set outputs [get_ports -filter "direction == output" {pix_* m_axi_*}]
    set pins {}
    foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
        [get_fanin -to $outputs -flat -startpoints_only -only_cells]] {
        set name [get_full_name $cell]
        if {[dict exists $clock_pins $name]} {
            dict set pins $name [dict get $clock_pins $name]
        }
    }
    return [dict values $pins]
}

# Move port registers that a leaf split made late back to the leaf ahead of the split buffer, since sign-off
# holds them within 5% of the period of the mean arrival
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
        $iterm disconnect
        $iterm connect $leaf
        puts [format "moved %s from %s back to %s: %.1f ps after the mean %.1f ps" [get_full_name $pin] \
            [[$driver getInst] getName] [$leaf getName] [expr {$arrival - $mean}] $mean]
        incr moved
    }
    return $moved
}
