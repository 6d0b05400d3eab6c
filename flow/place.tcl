# Placement repair and legalization
source [file dirname [info script]]/common.tcl
open_stage 3_2_scan_stitch
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Put each output port's buffer at the core's edge beside its pin, so that the port's own wire stays short: with
# drivers 12 to 20 fF of wire from their pins, the timing model read the AXI address outputs 16 ps early at FF,
# since a model counts an output's wire as a capacitance at its driver (run F2)
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
}
puts "moved $moved output buffers beside their pins"

# Put each input port's buffer beside its pin as well. The placer left them among their loads: on F12
# pix_in_sof's buffer input346 stood 29.3 fF of wire from its pin, which the port's driving cell took 55.8 ps
# to charge at SS, on the path to clock gate _071673_'s enable that set F12's setup at +5.0 ps. A buffer at the
# pin drives that wire instead, and the timing model's input pin reads the buffer's own capacitance
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk pclk}} continue
    set loads [$net getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set box [$bterm getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max(([$box xMin] + [$box xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    incr moved
}
puts "moved $moved input buffers beside their pins"

# Repair slew, capacitance and fanout; lift the case analysis on scan_en meanwhile, since
# repair skips a constant net and scan_en reaches every scan flop and clock gate
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_design_area

# Report timing at the slow corner
set stage_name 3_place
source [file dirname [info script]]/report_timing.tcl

save_stage 3_place
write_def $build_dir/3_place.def
