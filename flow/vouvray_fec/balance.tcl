set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/vouvray_fec/clock_procs.tcl

# TARGET
# The slices' latest registers: their clock pins as extracted here, plus the
# slice's own latest insertion behind its clock pin from its finish report.
# Each tree's latest register is padded to that time. Padding to the mean
# (top-route-09) left the top's tree, whose registers spread over 40 ps
# against the slices' 30, 11 ps late at its upper end, and the skew across
# the block is set by the latest registers against the earliest.
set slice_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "decoder_slice"} {
        lappend slice_pins [$inst findITerm core_clk]
    }
}
set slice_report [open build/decoder_slice/reports/finish_clocks.txt]
set slice_offset ""
foreach line [split [read $slice_report] \n] {
    regexp {^registers core_clk [0-9]+ mean [0-9.]+ first [0-9.]+ last ([0-9.]+)} $line -> slice_offset
}
close $slice_report
if {$slice_offset eq ""} {
    error "the slice's finish report gives no latest insertion of core_clk"
}

# The extraction annotates one corner only, so every corner reads it back.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/balance.spef
read_spef $build/balance.spef
foreach type {-early -late} {
    set_timing_derate $type -cell_delay 1.0
    set_timing_derate $type -net_delay 1.0
}
set target [expr {[slice_pin_arrival] + $slice_offset}]

# TREES
# Each tree's root pin, ahead of which pads go, and the net whose registers
# it measures. The parity tree's pads stand between the gate and the tree.
set top_root [[$block findInst core_clk_top] findITerm A]
set top_net [output_net [$block findInst core_clk_top]]
set parity_net [[[$block findInst u_tx_core.u_parity_gate.u_icg] findITerm GCLK] getNet]
set parity_loads [lmap iterm [$parity_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
if {[llength $parity_loads] != 1} {
    error "the parity gate drives [llength $parity_loads] cells, not one tree root"
}
set trees [list top $top_root $top_net parity_tree [lindex $parity_loads 0] $parity_net]

# One pad's delay, as extracted, from a pad that the clock stage put in
proc pad_delay {} {
    foreach inst [$::block getInsts] {
        if {[string match core_clk_pad_*_1 [$inst getName]]} {
            return [expr {[arrival [$inst findITerm Y]] - [arrival [$inst findITerm A]]}]
        }
    }
    error "the clock stage left no pad buffer to measure"
}
set step [pad_delay]

# Pads of one tree, in chain order from the tree's root upwards
proc tree_pads {name} {
    set pads {}
    foreach inst [$::block getInsts] {
        if {[regexp "^core_clk_pad_${name}_(\[0-9\]+)\$" [$inst getName]]} {
            lappend pads $inst
        }
    }
    return $pads
}

# A pad taken out: its loads move to the net that feeds it.
proc remove_pad {inst} {
    set feed [[$inst findITerm A] getNet]
    set output [output_net $inst]
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            set held [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $feed
            $load setDoNotTouch $held
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set report [open $build/reports/route_balance.txt w]
puts $report [format "target %.1f ps: slice clock pins %.1f ps and the slice's latest insertion %.1f ps; one pad %.1f ps" \
    $target [slice_pin_arrival] $slice_offset $step]
global_route -start_incremental
set changed 0
foreach {name root net} $trees {
    set late [latest_arrival [clock_sinks $net]]
    set count [expr {int(round(($target - $late) / $step))}]
    set pads [tree_pads $name]
    if {$count < -[llength $pads]} {
        set count [expr {-[llength $pads]}]
    }
    if {$count > 0} {
        set next [expr {[llength $pads] + 1}]
        for {set index 0} {$index < $count} {incr index} {
            insert_above $root core_clk_pad_${name}_[expr {$next + $index}] $pad_buffer
        }
    } else {
        foreach inst [lrange [lsort -decreasing -dictionary [lmap inst $pads { $inst getName }]] 0 [expr {-$count - 1}]] {
            remove_pad [$block findInst $inst]
        }
    }
    incr changed [expr {abs($count)}]
    puts $report [format "%-7s latest register at %.1f ps, %+d pads" $name $late $count]
}
close $report
detailed_placement
global_route -end_incremental
if {$changed > 0} {
    detailed_route -output_drc $build/reports/balance_drc.rpt -droute_stop_file $build/route.stop -verbose 1
}
read_constraints
