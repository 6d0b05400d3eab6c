# Detailed routing
source [file dirname [info script]]/corners.tcl
open_stage_corners 5_1_global_route
set ::clock_tree_built 1
read_constraints
set_parasitics
set_backend_layers
set_routing_adjustments

# Route globally again where the database holds no guides
if {![grt::have_routes]} {
    global_route -congestion_iterations 50 -critical_nets_percentage 10 -resistance_aware
}

# Fill every row gap before detailed routing, so the router sees the decap cells' M1; the placer needs fill of each implant
set fill_cells {}
foreach flavour {L SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${master}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route in detail, with a report of the violations left after each iteration to show where the router struggles.
# Stop after iteration 8: both clean builds before this one stalled in one spot by then (R3 at 77 violations after
# iteration 7, R4 at 48 after iteration 8, each later iteration 15 minutes without gain), and a route stopped only by
# the session's end leaves no database at all. What is left goes to the report, to the ECO's route and to sign-off
set start [clock seconds]
detailed_route -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 8
puts "routed in detail in [expr {[clock seconds] - $start}] s"
set violations 0
if {[file exists $report_dir/5_route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $report_dir/5_route_drc.rpt]]]
}
puts "router violations $violations"
report_design_area

save_stage 5_route
