# Global routing
source [file dirname [info script]]/corners.tcl
open_stage_corners 4_cts
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use $dont_use
set_backend_layers
set_routing_adjustments

# Route the trees below the register-level gates with the default rule. The tree builder gives every root net of
# every tree double spacing, the nets from each gate to its root buffer included: 555 nets on run C5, 87 of them
# driven from the 13 x 15 um of the row-setup channel where the word gates and their roots stand. Every violation
# left after the clean build's ninth iteration (run R4, 48) lay there, 19 of them on those nets and the rest between
# the signal nets squeezed beside them. The trunk from the clock ports through the unit and macro-group gates keeps
# the rule (105 nets on C5): it carries the whole block's edge over the longest wires, while the 450 nets below the
# register-level gates span at most 62 um
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_cg_* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
set cleared 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
}
set kept 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr kept
    }
}
puts "cleared the non-default rule on $cleared nets below register-level gates, kept it on $kept trunk nets"

# Route globally on M2 to M7, timing-critical nets first and long nets on the less resistive layers; stop on any overflow
set congestion_report $report_dir/5_congestion.rpt
set start [clock seconds]
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $congestion_report \
    -critical_nets_percentage 10 -resistance_aware -verbose} message]} {
    write_db $build_dir/5_1_global_route_failed.odb
    utl::error FLW 11 "global routing left overflow ($message); the congested regions are in $congestion_report"
}
puts "routed globally in [expr {[clock seconds] - $start}] s"

# Time on the global routes, with the constraints read again on them: the port budgets take their reference
# register from the clock arrivals when the constraints are read, and read before the wires they cost G9's repair
# 4.4 ps at gate _071673_'s enable against the figure that sign-off's order gives
estimate_parasitics -global_routing
read_sdc $::env(SDC_FILE)
set stage_name 5_1_global_route
report_corners $stage_name $report_dir/${stage_name}_summary.txt

# Repair slew, capacitance and long wires, then setup and hold, legalize and route the changed nets again. Hold is
# repaired to 15 ps, since detailed routing took 7 to 16 ps of hold at FF from global route's estimate on the 20
# worst hold endpoints of run R7 (G9 against R7's extraction, the corner-bank 5 write data and scan inputs). Repair
# meets its margin on the session's wires, but legalizing its cells and routing their nets again took 33 ps of it
# (run G4: +10.1 ps after repair, -22.7 ps after the reroute), so repeat the round on the new routes until setup at SS
# is met with 8 ps to spare and hold at both corners is met, at most three rounds. The spare covers what
# detailed routing changes: global route read setup within 1 ps of the extracted route in R2, but one round
# ending at +3.2 ps leaves an ECO and a second detailed route to any endpoint that the router makes 4 ps slower
# Hold every signal net to 32 loads while repairing. The nets that extraction reads slower than this stage's
# estimate are long nets of many loads spread over a unit: on F10 the row select broadcast net5697 (68 loads,
# 212 um on global routes, 171 um routed with 97 um of it on M2 to M5) read 57.3 ps to its far buffer against
# 25.8 ps estimated, and net5695 (47 loads) 39.5 ps against 19.3 ps, which took u_lane1.diff13[15]_reg/D from
# +14.9 ps to -64.6 ps; R7's net5538 (52 loads) read 64.0 ps against 38.0 ps. The limit is the flow's, set in
# this session only: the stage database keeps no constraint, and sign-off reads the modes' constraints alone
set_max_fanout 32 [current_design]
set slow_scene [sta::find_scene slow]
set fast_scene [sta::find_scene fast]
set start [clock seconds]
# Slew is repaired to 75% of its limit: on F9 the extracted route read 18 to 24% more slew than this stage's
# estimate at the pins that ended over the 320 ps limit (output406/A 281.7 -> 350.4 ps at SS behind an INVx1 with
# 30 fF of wire to its output buffer, _105869_/B 282.4 -> 333.1 ps at FF on the 83 loads of net5076), while the
# stage's own limit report read none
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin 25
    repair_timing -setup -setup_margin 10 -repair_tns 100
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
    repair_timing -hold -hold_margin 15
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
    detailed_placement
    # Route every net again where the incremental reroute leaves overflow: the first global route needed two of
    # its extra iterations to clear overflow, and on the tree with 38 ps windows the first round's reroute after
    # 70 buffers and 9 clones stopped on GRT-0116
    if {[catch {global_route -end_incremental -congestion_report_file $report_dir/5_congestion_repair.rpt} message]} {
        puts "repair round $round: the incremental reroute left congestion ($message), so every net is routed again"
        if {[catch {global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_congestion_repair.rpt \
            -critical_nets_percentage 10 -resistance_aware} message]} {
            write_db $build_dir/5_1_global_route_failed.odb
            utl::error FLW 12 "global routing after repair round $round left overflow ($message)"
        }
    }
    estimate_parasitics -global_routing
    set setup [sta::time_sta_ui [sta::worst_slack_scene $slow_scene max]]
    set hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene $slow_scene min]], \
        [sta::time_sta_ui [sta::worst_slack_scene $fast_scene min]])}]
    puts [format "repair round %d: setup %.1f ps at SS, hold %.1f ps, after %d s" $round $setup $hold \
        [expr {[clock seconds] - $start}]]
    if {$setup >= 8.0 && $hold >= 0.0} break
}
puts "repaired on the global routes in [expr {[clock seconds] - $start}] s"
set stage_name 5_1_global_route_repaired
report_corners $stage_name $report_dir/${stage_name}_summary.txt
report_corner_paths $report_dir/${stage_name}_paths.txt

# Report what is left over a slew, capacitance or fanout limit
sta::redirect_file_begin $report_dir/${stage_name}_limits.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
sta::redirect_file_end
puts "limit violations: [llength [regexp -all -inline {VIOLATED} [exec cat $report_dir/${stage_name}_limits.txt]]]"

save_stage 5_1_global_route
