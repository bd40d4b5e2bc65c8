source flow/common/setup.tcl
load_stage 5_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/vouvray_fec/clock_procs.tcl
collect_fixed_boxes

# Buffers spaced evenly along a path of corner points, no farther apart than
# the longest trunk segment, the last at the path's end. Returns the net that
# leaves the last one.
proc run_trunk {prefix net points} {
    set lengths {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lappend lengths [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set total [tcl::mathop::+ {*}$lengths]
    set count [expr {max(1, int(ceil($total / $::trunk_segment)))}]
    for {set index 1} {$index <= $count} {incr index} {
        set distance [expr {$total * $index / $count}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] length $lengths {
            if {$distance <= $length + 1e-6} break
            set distance [expr {$distance - $length}]
        }
        set share [expr {$length > 0 ? $distance / $length : 1.0}]
        set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}]
        set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]
        set net [clock_buffer ${prefix}_$index $::trunk_buffer $net $x $y]
    }
    return $net
}

# FLOORPLAN POINTS
# The trunk rises through the middle pair channel from the clock pin, which
# lines up with it, to the row channel and then to the strip north of the RAM
# block, and runs west and north along the slice channels to the array centre.
set ram_bottom Inf
set ram_top 0
set slice_bottom Inf
set slice_pins {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 {
            set ram_bottom [expr {min($ram_bottom, [$box yMin])}]
            set ram_top [expr {max($ram_top, [$box yMax])}]
            lappend ram_rows [$box yMin] [$box yMax]
        }
        decoder_slice {
            set slice_bottom [expr {min($slice_bottom, [$box yMin])}]
            lappend slice_pins [$inst findITerm core_clk]
        }
    }
}
set row_edges [lsort -integer -unique $ram_rows]
if {[llength $row_edges] != 4} {
    error "the buffer RAMs do not stand in two rows"
}
set row_channel_y [expr {([lindex $row_edges 1] + [lindex $row_edges 2]) / 2.0 / $dbu}]
set north_strip_y [expr {($ram_top + $slice_bottom) / 2.0 / $dbu}]
set centre_x 0.0
set centre_y 0.0
foreach pin $slice_pins {
    lassign [centre [$pin getBBox]] x y
    set centre_x [expr {$centre_x + $x / [llength $slice_pins]}]
    set centre_y [expr {$centre_y + $y / [llength $slice_pins]}]
}
set core_y [um [[$block getCoreArea] yMin]]

# CORE_CLK TRUNK
# The pin drives one buffer beside it, which is also the port's buffer.
set port [$block findBTerm core_clk]
set port_net [$port getNet]
lassign [centre [$port getBBox]] pin_x pin_y
set sinks [lmap iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
}]
foreach iterm $sinks {
    $iterm disconnect
}
set port_buffer_net [clock_buffer core_clk_port $clock_port_buffer $port_net $pin_x $core_y]
set row_net [run_trunk core_clk_trunk $port_buffer_net [list [list $pin_x $core_y] [list $pin_x $row_channel_y]]]
set row_node [driver_of $row_net]
set centre_net [run_trunk core_clk_north $row_net [list [list $pin_x $row_channel_y] [list $pin_x $north_strip_y] \
    [list $centre_x $north_strip_y] [list $centre_x $centre_y]]]
foreach pin $slice_pins {
    $pin connect $centre_net
}

# The parity generator's gate takes a branch that leaves the trunk at the row
# channel and runs east along it.
set parity_gate [$block findInst u_tx_core.u_parity_gate.u_icg]
lassign [centre [$parity_gate getBBox]] gate_x gate_y
set parity_net [run_trunk core_clk_parity $row_net [list [list $pin_x $row_channel_y] [list $gate_x $row_channel_y] \
    [list $gate_x $gate_y]]]
[$parity_gate findITerm CLK] connect $parity_net

# The top's own registers and RAMs hang on one tree whose root leaves the trunk
# at the row channel.
set top_root [clock_buffer core_clk_top $trunk_buffer $row_net [expr {$pin_x + 4.0}] $row_channel_y]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {$inst eq $parity_gate || [[$inst getMaster] getName] eq "decoder_slice"} continue
    $iterm connect $top_root
}

# RAM CLOCK PINS
# The tree builder would give the RAMs a tree of their own, clocked well ahead
# of the registers around them, so their clock pins are taken off until the
# register trees stand and then join the leaf nearest to each pin.
set parity_tree [[$parity_gate findITerm GCLK] getNet]
set ram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_256x256 fakeregfile_128x64}} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend ram_pins $iterm [expr {$net eq $parity_tree ? "parity" : "top"}]
        $iterm disconnect
    }
}
puts "core_clk trunk: row channel at y [format %.2f $row_channel_y] um, north strip at y [format %.2f $north_strip_y] um, array centre ([format %.2f $centre_x], [format %.2f $centre_y]) um; [expr {[llength $ram_pins] / 2}] RAM clock pins held back"

# OTHER CLOCK PORTS
set port_roots {}
foreach clock {rx_clk tx_clk reg_clk} {
    set port [$block findBTerm $clock]
    set net [$port getNet]
    lassign [centre [$port getBBox]] x y
    set x [expr {min(max($x, [um [[$block getCoreArea] xMin]] + 1.0), [um [[$block getCoreArea] xMax]] - 1.0)}]
    set y [expr {min(max($y, [um [[$block getCoreArea] yMin]]), [um [[$block getCoreArea] yMax]] - 1.0)}]
    lappend port_roots [insert_below $net ${clock}_port $clock_port_buffer $x $y]
}

# GATE ENABLE
# The parity gate's enable register stays beside the gate, and repair leaves
# that short net alone.
set_dont_touch [get_nets -of_objects [get_pins u_tx_core.u_parity_gate.u_icg/ENA]]

detailed_placement

# LOCAL TREES
# Trees are built below the top's root, the parity gate and the other clock
# ports alone. The trunk above them stays as placed.
set_dont_touch [get_cells [concat $trunk_cells core_clk_top *_clk_port]]
set tree_nets [concat [list $top_root $parity_tree] $port_roots]
# A router's hooks may give its tree builder further options. Without them
# the builder's defaults stand.
if {[info procs tree_builder_options] eq ""} {
    proc tree_builder_options {} { return {} }
}
clock_tree_synthesis -buf_list $cts_buffers -max_skew $cts_max_skew -no_gate_clones \
    -clk_nets [lmap net $tree_nets { $net getName }] {*}[tree_builder_options]

# Each RAM clock pin takes 25 fF, some fifty register pins' worth, so it gets
# a buffer of its own beside it, driven by the net that feeds the nearest leaf
# buffer. It then sits one level below the same node as those registers, and
# leaves no leaf slower than the rest.
set leaves(top) [leaf_nets $top_root]
set leaves(parity) [leaf_nets $parity_tree]
set ram_buffers 0
foreach {iterm tree} $ram_pins {
    lassign [centre [$iterm getBBox]] x y
    set best ""
    set best_distance Inf
    foreach net $leaves($tree) {
        set driver [driver_of $net]
        lassign [centre [$driver getBBox]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    $iterm connect [clock_buffer core_clk_ram_[incr ram_buffers] $ram_clock_buffer $feed $x $y PLACED]
}
detailed_placement

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# BALANCE
# The slices bring their own latency: the regional gates sit a fixed time
# behind the slice's clock pin, and the registers a fixed time behind that.
# Both are read from the slice's clock tree report. The parity gate is
# padded to the slices' gates, and the top's registers and the parity
# generator's to the slices' registers.
set slice_report [open build/decoder_slice/reports/cts_gates.txt]
set gate_offsets {}
set leaf_offsets {}
set leaf_weights {}
foreach line [split [read $slice_report] \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9]+)\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+} $line -> gate input output count first last]} {
        lappend gate_offsets $input
        lappend leaf_offsets [expr {$count * ($output + ($first + $last) / 2.0)}]
        lappend leaf_weights $count
    }
}
close $slice_report
if {[llength $gate_offsets] != 2} {
    error "the slice's clock tree report does not give its two gates"
}
set slice_gate_offset [expr {([tcl::mathop::+ {*}$gate_offsets]) / 2.0}]
set slice_leaf_offset [expr {[tcl::mathop::+ {*}$leaf_offsets] / [tcl::mathop::+ {*}$leaf_weights]}]

# Pads a branch with buffers ahead of a pin until the arrival that the
# measure gives reaches the target, less half a buffer. Each pad is
# legalized and routed as an ECO.
proc pad {name iterm target measure} {
    set pads 0
    set step 0.0
    set late [{*}$measure]
    while {$late < $target - $step / 2} {
        if {[incr pads] > $::pad_limit} {
            error "$name needs more than $::pad_limit pad buffers to reach [format %.1f $target] ps"
        }
        global_route -start_incremental
        insert_above $iterm ${name}_$pads $::pad_buffer
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        set earlier $late
        set late [{*}$measure]
        set step [expr {$late - $earlier}]
    }
    puts [format "%s: %d pad buffers, %.1f ps against %.1f ps" $name $pads $late $target]
}

# The trunk is timed on its global routes, on its own layers, because an
# estimate from placement gives it the wire of the lower layers.
route_trunk [trunk_nets core_clk $trunk_cells] $trunk_layers
global_route -congestion_report_file $build/reports/cts_congestion.rpt
estimate_parasitics -global_routing

set slice_arrival [slice_pin_arrival]
set gate_target [expr {$slice_arrival + $slice_gate_offset}]
set leaf_target [expr {$slice_arrival + $slice_leaf_offset}]
puts [format "slice pins at %.1f ps, so gates at %.1f ps and registers at %.1f ps" $slice_arrival $gate_target $leaf_target]

# The parity gate is padded ahead of its clock pin, its tree between the gate
# and the tree's root, and the top's tree ahead of its root buffer, which
# keeps driving the tree.
set parity_clock [$parity_gate findITerm CLK]
pad core_clk_pad_parity $parity_clock $gate_target [list arrival $parity_clock]
set parity_roots [lmap iterm [$parity_tree getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
if {[llength $parity_roots] != 1} {
    error "the parity gate drives [llength $parity_roots] tree roots, not one"
}
pad core_clk_pad_parity_tree [lindex $parity_roots 0] $leaf_target [list register_arrival $parity_tree]
pad core_clk_pad_top [[$block findInst core_clk_top] findITerm A] $leaf_target [list register_arrival $top_root]
set_dont_touch [get_cells -quiet core_clk_pad_*]

# TIMING REPAIR
# Port budgets count from the mean arrival at the registers once the tree
# stands, so the SDC is read again. Hold is repaired with the scan enable
# free, so that the shift paths get their delay cells too.
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

global_connect
require_supplies
require_constrained

# REPORTS
global_route -congestion_report_file $build/reports/cts_congestion.rpt
estimate_parasitics -global_routing
set report [open $build/reports/cts_balance.txt w]
puts $report [format "%-34s %9s" point "ps (SS)"]
puts $report [format "%-34s %9.1f" "slice clock pins (mean)" [slice_pin_arrival]]
foreach pin $slice_pins {
    puts $report [format "%-34s %9.1f" "[[$pin getInst] getName]/core_clk" [arrival $pin]]
}
puts $report [format "%-34s %9.1f" [format "slice gates (pin + %.1f)" $slice_gate_offset] [expr {[slice_pin_arrival] + $slice_gate_offset}]]
puts $report [format "%-34s %9.1f" "parity gate" [arrival $parity_clock]]
puts $report [format "%-34s %9.1f" [format "slice registers (pin + %.1f)" $slice_leaf_offset] [expr {[slice_pin_arrival] + $slice_leaf_offset}]]
puts $report [format "%-34s %9.1f" "parity registers (mean)" [register_arrival $parity_tree]]
puts $report [format "%-34s %9.1f" "top registers (mean)" [register_arrival $top_root]]
close $report
report_clock_latency -digits 1 > $build/reports/cts_tree.txt
report_clock_skew -digits 1 >> $build/reports/cts_tree.txt
report_worst_slack -max -digits 1 > $build/reports/cts_slack.txt
report_tns -digits 1 >> $build/reports/cts_slack.txt
report_worst_slack -min -digits 1 >> $build/reports/cts_slack.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $build/reports/cts_paths.txt
report_design_area > $build/reports/cts_area.txt

save_stage 6_cts
