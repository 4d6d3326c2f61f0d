# Clock trees, port budgets on the built trees, setup and hold repair at both corners

source flow/settings.tcl
source flow/procs.tcl
source flow/clocks.tcl

read_kit {slow fast}
read_db $build/place/$design.odb
set ::flow_scan_timing 1
read_sdc $func_sdc
source $kit(rc)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use
pad_cells
set_wire_rc -clock -layer $cts(wire_layer)

# Macro clock pins

# The tree builder would put the SRAMs on a tree of their own, clocked well before their flops.
# Their clock pins come off before the tree, and each macro gets a buffer of its own on its
# register tree after it.
set clock_pins {}
foreach master_name $kit(macros) {
    foreach lib_pin [get_lib_pins $master_name/*] {
        if {[get_property $lib_pin is_clock]} { dict lappend clock_pins $master_name [get_name $lib_pin] }
    }
}
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $clock_pins $master_name]} continue
    set roots {}
    foreach pin_name [lsort -unique [dict get $clock_pins $master_name]] {
        set iterm [$inst findITerm $pin_name]
        if {[$iterm getNet] eq "NULL"} continue
        dict lappend roots [[$iterm getNet] getName] $iterm
        $iterm disconnect
    }
    dict for {root iterms} $roots { lappend macro_clocks [list $inst $iterms $root] }
}
puts "cts: [llength $macro_clocks] macros taken off their clock nets"

# Trees

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    -apply_ndr $cts(ndr) {*}$tool_options(cts)

foreach entry $macro_clocks {
    lassign $entry inst iterms root
    hang_macro_clocks $inst $iterms [$block findNet $root] $cts(macro_buffer)
}
estimate_parasitics -placement
set target [clock_mean $cts(reference_clock) [[lindex [sta::scenes] 0] name]]
foreach gate_name [macro_gates] { lift_macro_gate $gate_name $cts(macro_gate) $target }
move_scan_enables
detailed_placement
puts "cts: [llength $macro_clocks] macros on buffers of their register trees"
estimate_parasitics -placement

# Balance axi_clk

# axi_clk's tree is delayed behind its clock mux until its mean arrival, source window included,
# meets core_clk's. The crossings between the two are timed as synchronous, and scan_clk passes the
# same delay.
balance_clock $cts(balanced_clock) $cts(reference_clock) $cts(delay_buffer) $cts(balance_tolerance)

# Port budgets

set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Repair

repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -setup_margin $cts(setup_margin) \
    -max_buffer_percent $cts(max_hold_buffer_percent)
# Setup repair removes buffers, an input port's own among them, and every input port must keep
# one. Outputs are left alone: a second buffering adds a buffer to every output again.
buffer_ports -inputs
vt_guard
detailed_placement
check_placement -verbose
global_connect

# Reports

estimate_parasitics -placement
report_stage cts
write_vt_share $build/cts/vt_share.rpt
write_clock_report $build/cts/clock_tree.rpt

# Results

write_db $build/cts/func.odb
