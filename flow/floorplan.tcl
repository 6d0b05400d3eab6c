# Floorplan
source [file dirname [info script]]/common.tcl

# Read the netlist
read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join the test enable of every gate that synthesis inferred to scan_en
set scan_en [$block findNet scan_en]
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] eq $scan_en} continue
    $test_enable disconnect
    $test_enable connect $scan_en
    incr joined
}
puts "joined the test enable of $joined inferred clock gates to scan_en"

# Give each tie output a cell of its own
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Sum the areas, with each flop's scan twin counted in
proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}

# Size the core for the utilization and aspect targets, with a tap every 25 um in each row
set site_width 0.054
set row_height 0.27
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_L]]
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set rows [expr {sqrt($core_area / $aspect) / $row_height}]
set taps [expr {$rows * (sqrt($core_area * $aspect) / (2 * $tap_distance) + 12)}]
set taps_area [expr {$taps * $tap_area}]
set core_area [expr {($cell_area + $scan_area + $taps_area + $macro_area) / $utilization}]
puts [format "cells %.0f um2 + scan twins %.0f + taps %.0f + macros %.0f = %.0f um2" \
    $cell_area $scan_area $taps_area $macro_area [expr {$cell_area + $scan_area + $taps_area + $macro_area}]]
puts [format "at %.0f%% the core needs %.0f um2; the scan twins and taps add %.1f points" \
    [expr {100 * $utilization}] $core_area [expr {100 * ($scan_area + $taps_area) / $core_area}]]

# Round the core to whole tracks of M4 and M5 (2.16 um high, 0.432 um wide steps)
set width_step 0.432
set height_step 2.16
set core_width [expr {ceil(sqrt($core_area * $aspect) / $width_step) * $width_step}]
set core_height [expr {ceil($core_area / $core_width / $height_step) * $height_step}]

# The outline is fixed at RTL freeze (specification, RTL freeze: core 230.256 x 153.360 um, die 234.576 x
# 157.680 um), so a later change of the logic keeps it while its cells fit within a point of the utilization
# target; the sizing above gives this outline for the netlist of the freeze
set frozen_width 230.256
set frozen_height 153.360
if {abs($core_width - $frozen_width) > 1e-6 || abs($core_height - $frozen_height) > 1e-6} {
    set fill [expr {($cell_area + $scan_area + $taps_area + $macro_area) / ($frozen_width * $frozen_height)}]
    if {abs($fill - $utilization) > 0.01} {
        utl::error FLW 28 [format "the cells fill %.1f%% of the outline of RTL freeze, more than a point from %.0f%%" \
            [expr {100 * $fill}] [expr {100 * $utilization}]]
    }
    puts [format "sizing gives a core of %.3f x %.3f um; the outline of RTL freeze is kept" $core_width $core_height]
    set core_width $frozen_width
    set core_height $frozen_height
}

# Fit four macro pairs across: three corner pairs and the working pair
set macro_width 16.72
set macro_height 42.0
set min_gap [expr {14.0 + 2 * $halo_x}]
set spare [expr {$core_width - 4 * (2 * $macro_width + $min_channel)}]
if {$spare < 0} {
    set core_width [expr {ceil(4 * (2 * $macro_width + $min_channel) / $width_step) * $width_step}]
    set core_height [expr {ceil($core_area / $core_width / $height_step) * $height_step}]
    set spare 0.0
}
if {$spare >= $min_gap} {
    set channel $min_channel
    set gap $spare
} else {
    # Widen the channels instead, less ten sites that snapping each macro to the grid may take
    set channel [expr {$min_channel + max(0.0, $spare - 10 * $site_width) / 4}]
    set gap 0.0
}
set pair_width [expr {2 * $macro_width + $channel}]
puts [format "core %.3f x %.3f um (%.0f um2, aspect %.2f), channels %.2f um, gap before the working pair %.2f um" \
    $core_width $core_height [expr {$core_width * $core_height}] [expr {$core_width / $core_height}] $channel $gap]
set starting [expr {($cell_area + $scan_area + $taps_area + $macro_area) / $core_width / $core_height}]
puts [format "starting utilization %.1f%%" [expr {100 * $starting}]]

# Create the outline with a 2.16 um margin for the pins
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Record the starting utilization for the floorplan check
odb::dbDoubleProperty_create $block starting_utilization $starting

# Split the height: pixel lanes south, blend spine between the macro rows, AXI north
set free_height [expr {$core_height - 2 * $macro_height}]
set south_height [expr {round(0.36 * $free_height / $height_step) * $height_step}]
set spine_height [expr {round(0.44 * $free_height / $height_step) * $height_step}]
set south_row_y [expr {$margin + $south_height}]
set north_row_y [expr {$south_row_y + $macro_height + $spine_height}]
set spine_middle [expr {$south_row_y + $macro_height + $spine_height / 2}]
puts [format "south strip %.2f um, spine %.2f um, north strip %.2f um" \
    $south_height $spine_height [expr {$free_height - $south_height - $spine_height}]]

# Find each bank by its instance path
proc bank_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {corner[^0-9]*(\d+)} $name -> index]} {
        return [list corner $index]
    }
    if {[regexp {work[^0-9]*(\d+)} $name -> index]} {
        return [list working $index]
    }
    if {[regexp {g_bank\[(\d+)\]} $name -> index]} {
        if {$index < 12} {
            return [list corner $index]
        }
        return [list working [expr {$index - 12}]]
    }
    utl::error FLW 2 "no bank number in macro $name"
}

# Place a macro on the placement grid at or east of x (west with floor), near y with its pins on M4 tracks
proc place_bank {inst x y orient {rounding ceil}} {
    global dbu margin site_width row_height
    set site [expr {$rounding eq "ceil" ? ceil(($x - $margin) / $site_width - 1e-6) : floor(($x - $margin) / $site_width + 1e-6)}]
    set xs [expr {round(($margin + $site * $site_width) * $dbu)}]
    set row [expr {round(($y - $margin) / $row_height)}]
    $inst setOrient $orient
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8} {
        set ys [expr {round(($margin + ($row + $step) * $row_height) * $dbu)}]
        $inst setLocation $xs $ys
        set box [[$inst findITerm addr_in[0]] getBBox]
        if {(([$box yMin] + [$box yMax]) / 2 - 12) % 48 == 0} break
    }
    $inst setPlacementStatus FIRM
    puts [format "%-32s %-5s at %8.3f %8.3f" [$inst getName] $orient [expr {double($xs) / $dbu}] [expr {double($ys) / $dbu}]]
    return [expr {double([[$inst getBBox] xMax]) / $dbu}]
}

# Sort the banks
foreach inst $macros {
    lassign [bank_of $inst] kind index
    set bank($kind,$index) $inst
}

# Place corner banks as facing pairs, the west one mirrored so both pin columns face the channel
set pair_x {}
foreach pair {0 1 2} {
    set x [expr {$margin + $pair * $pair_width}]
    if {$pair > 0} {
        set x [lindex $edges 1]
    }
    lappend pair_x $x
    set north_west [place_bank $bank(corner,[expr {2 * $pair}]) $x $north_row_y MY]
    # Mirror the south row about x so its read data pins face the spine
    set south_west [place_bank $bank(corner,[expr {2 * $pair + 6}]) $x $south_row_y R180]
    set x [expr {max($north_west, $south_west) + $channel}]
    set edges [list \
        [place_bank $bank(corner,[expr {2 * $pair + 1}]) $x $north_row_y R0] \
        [place_bank $bank(corner,[expr {2 * $pair + 7}]) $x $south_row_y MX]]
    set edges [list 0 [tcl::mathfunc::max {*}$edges]]
}

# Place the working pair flush with the east edge at the end of the spine, its read data pins facing south
set core_right [expr {$margin + $core_width}]
set working_y [expr {$spine_middle - $macro_height / 2}]
place_bank $bank(working,1) [expr {$core_right - $macro_width}] $working_y R0 floor
set east_x [expr {double([[$bank(working,1) getBBox] xMin]) / $dbu}]
place_bank $bank(working,0) [expr {$east_x - $channel - $macro_width}] $working_y MY floor
set working_x [expr {double([[$bank(working,0) getBBox] xMin]) / $dbu}]
lappend pair_x $working_x

# Keep the placer out of the channel mouths so the read buses can leave
set mouth 5.4
proc soft_blockage {x1 y1 x2 y2} {
    global block dbu
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}
foreach x [lrange $pair_x 0 2] {
    set x1 [expr {$x + $macro_width}]
    set x2 [expr {$x1 + $channel}]
    foreach row_y [list $south_row_y $north_row_y] {
        soft_blockage $x1 $row_y $x2 [expr {$row_y + $mouth}]
        soft_blockage $x1 [expr {$row_y + $macro_height - $mouth}] $x2 [expr {$row_y + $macro_height}]
    }
}
set x1 [expr {$working_x + $macro_width}]
set x2 [expr {$x1 + $channel}]
soft_blockage $x1 $working_y $x2 [expr {$working_y + $mouth}]
soft_blockage $x1 [expr {$working_y + $macro_height - $mouth}] $x2 [expr {$working_y + $macro_height}]

# Place pins by interface
source [file dirname [info script]]/pins.tcl

save_stage 2_1_floorplan
