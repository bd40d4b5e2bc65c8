source scripts/flat/session.tcl

set trunk_limit 250.0
set trunk_spread_limit 30.0
set insertion_limit 595.0
set slice_skew_limit 80.0
set block_skew_limit 100.0

# CLOCK NETWORK
# Each clock is followed from its port through wires, buffers, inverters and
# clock gates to the register clock pins. Every pin keeps the pin it was
# reached from, which gives the point where two registers' clock paths part,
# and every register the last gate above it.
proc trace_clock {clock} {
    set parents [dict create]
    set order {}
    set gates {}
    set sinks [dict create]
    set start [sta::get_port_pin [get_ports $clock]]
    set queue [list [list $start ungated]]
    dict set parents $start ""
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry pin region
        lappend order $pin
        set edges [[lindex [$pin vertices] end] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni {wire combinational}} continue
            set next [$edge to_pin]
            if {[dict exists $parents $next]} continue
            dict set parents $next $pin
            set next_region $region
            if {[$edge role] eq "wire" && ![get_property $next is_hierarchical]} {
                set cell [get_property $next instance]
                if {[get_property $cell is_clock_gate]} {
                    lappend gates $next
                    set next_region [get_full_name $cell]
                } elseif {[get_property $next is_register_clock]} {
                    dict set sinks $next [list $region [expr {![string match *_ASAP7_75t_* [get_property $cell ref_name]]}]]
                    lappend order $next
                    continue
                }
            }
            lappend queue [list $next $next_region]
        }
        $edges finish
    }
    return [list $parents [lreverse $order] $gates $sinks]
}

# The arrival of the rising source edge at a pin, late or early.
proc arrival {pin side} {
    return [get_property $pin arrival_${side}_rise]
}

# Skew among registers: the latest late arrival less the earliest early one,
# less the pessimism of the derates on the clock path that both share, which
# ends at the pin where their paths part. The network is walked from the
# registers up, and at each pin the latest and earliest registers of
# different branches are paired.
proc skew {network pins} {
    lassign $network parents upward
    set late [dict create]
    set early [dict create]
    foreach pin $pins {
        set time [arrival $pin max]
        dict set late $pin [list $time $pin]
        set time [arrival $pin min]
        dict set early $pin [list $time $pin]
    }
    set worst [list -Inf {}]
    set raw_late -Inf
    set raw_early Inf
    foreach pin $upward {
        if {![dict exists $late $pin]} continue
        lassign [dict get $late $pin] late_time late_pin
        lassign [dict get $early $pin] early_time early_pin
        set parent [dict get $parents $pin]
        if {$parent eq ""} continue
        if {![dict exists $late $parent]} {
            dict set late $parent [list $late_time $late_pin]
            dict set early $parent [list $early_time $early_pin]
            continue
        }
        # A second branch meets the first at the parent.
        lassign [dict get $late $parent] parent_late parent_late_pin
        lassign [dict get $early $parent] parent_early parent_early_pin
        set credit [expr {[arrival $parent max] - [arrival $parent min]}]
        foreach {launch capture} [list $late_time $parent_early $parent_late $early_time] \
                {launch_pin capture_pin} [list $late_pin $parent_early_pin $parent_late_pin $early_pin] {
            set value [expr {$launch - $capture - $credit}]
            if {$value > [lindex $worst 0]} {
                set worst [list $value [list [get_full_name $launch_pin] [get_full_name $capture_pin]]]
            }
        }
        if {$late_time > $parent_late} {
            dict set late $parent [list $late_time $late_pin]
        }
        if {$early_time < $parent_early} {
            dict set early $parent [list $early_time $early_pin]
        }
    }
    foreach pin $pins {
        set raw_late [expr {max($raw_late, [arrival $pin max])}]
        set raw_early [expr {min($raw_early, [arrival $pin min])}]
    }
    if {[llength $pins] < 2} {
        set worst [list 0.0 {}]
    }
    return [list [lindex $worst 0] [expr {$raw_late - $raw_early}] [lindex $worst 1]]
}

proc region_name {gate slices} {
    foreach slice $slices {
        if {$gate eq "$slice/u_bank_gate.u_icg"} { return "$slice bank" }
        if {$gate eq "$slice/u_engine_gate.u_icg"} { return "$slice engine" }
    }
    if {$gate eq "u_tx_core.u_parity_gate.u_icg"} { return "parity" }
    return $gate
}

# The parity generator's region and the top's own leaves lie within the
# block, so the block's limit is theirs.
proc skew_limit {scope} {
    global slices slice_skew_limit block_skew_limit
    return [expr {$scope in $slices ? $slice_skew_limit : $block_skew_limit}]
}

proc skew_scope {scope} {
    set names {parity "parity region" top "top ungated"}
    return [expr {[dict exists $names $scope] ? [dict get $names $scope] : $scope}]
}

# REGIONAL GATES
set regional_gates [list u_tx_core.u_parity_gate.u_icg]
foreach slice $slices {
    lappend regional_gates $slice/u_bank_gate.u_icg $slice/u_engine_gate.u_icg
}
foreach gate $regional_gates {
    if {[llength [get_cells -quiet $gate]] == 0} {
        verdict 0 gates "regional gate $gate not found"
    }
}
stop_on_failures

# MEASUREMENT
# Each figure is taken twice, with the sign-off's derates and without any.
set core [trace_clock core_clk]
lassign $core core_parents core_upward core_gates core_sinks
set others {}
foreach clock {rx_clk tx_clk reg_clk} {
    dict set others $clock [trace_clock $clock]
}

proc flops {sinks {filter *} {gate *}} {
    set found {}
    dict for {pin entry} $sinks {
        lassign $entry region macro
        if {!$macro && [string match $filter [get_full_name $pin]] && [string match $gate $region]} {
            lappend found $pin
        }
    }
    return $found
}

# The top's own leaves are its ungated registers outside the slices.
proc top_leaves {sinks slices} {
    set found {}
    foreach pin [flops $sinks * ungated] {
        set name [get_full_name $pin]
        if {[lsearch -exact $slices [lindex [split $name /] 0]] < 0} {
            lappend found $pin
        }
    }
    return $found
}

proc measure {} {
    global core_parents core_upward core_sinks regional_gates slices others
    set figures [dict create]
    foreach gate $regional_gates {
        set pin [get_pins $gate/CLK]
        dict set figures gate $gate [list [arrival $pin max] [arrival $pin min]]
        set ends [find_timing_paths -path_delay max -to [get_pins $gate/ENA]]
        dict set figures enable $gate [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
    }
    set regions [dict create]
    dict for {pin entry} $core_sinks {
        lassign $entry gate macro
        set name [expr {$gate eq "ungated" ? "top ungated" : [region_name $gate $slices]}]
        if {$gate eq "ungated"} {
            foreach slice $slices {
                if {[string match $slice/* [get_full_name $pin]]} {
                    set name "$slice ungated"
                }
            }
        }
        if {$macro} {
            set name "$name (macros)"
        }
        dict lappend regions $name $pin
    }
    foreach name [lsort [dict keys $regions]] {
        set pins [dict get $regions $name]
        set late [lmap pin $pins { arrival $pin max }]
        set early [lmap pin $pins { arrival $pin min }]
        dict set figures region $name [list [llength $pins] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
    set all [flops $core_sinks]
    dict set figures insertion [tcl::mathfunc::max {*}[lmap pin $all { arrival $pin max }]]
    dict set figures first [tcl::mathfunc::min {*}[lmap pin $all { arrival $pin min }]]
    dict set figures skew block [skew [list $core_parents $core_upward] $all]
    foreach slice $slices {
        dict set figures skew $slice [skew [list $core_parents $core_upward] [flops $core_sinks $slice/*]]
    }
    dict set figures skew parity [skew [list $core_parents $core_upward] [flops $core_sinks * u_tx_core.u_parity_gate.u_icg]]
    dict set figures skew top [skew [list $core_parents $core_upward] [top_leaves $core_sinks $slices]]
    dict for {clock traced} $others {
        lassign $traced parents upward gates sinks
        set pins [flops $sinks]
        if {[llength $pins] == 0} {
            dict set figures other $clock none
            continue
        }
        dict set figures other $clock [list [llength $pins] [tcl::mathfunc::max {*}[lmap pin $pins { arrival $pin max }]] [skew [list $parents $upward] $pins]]
    }
    return $figures
}

# A region without registers would give a skew of zero.
foreach {scope pins} [list parity [flops $core_sinks * u_tx_core.u_parity_gate.u_icg] top [top_leaves $core_sinks $slices]] {
    if {[llength $pins] < 2} {
        verdict 0 region "[skew_scope $scope] has [llength $pins] registers"
    }
}
stop_on_failures

set derated [measure]
unset_timing_derate
set nominal [measure]

# CLOCK REPORT
# The limits are judged at the slow corner, whose report keeps its plain
# name. Any other corner's report carries figures only.
set judged [expr {$corner eq "slow"}]
set file $reports/[expr {$judged ? "clock_report.txt" : "clock_report_$corner.txt"}]
set out [open $file w]
puts $out "Clock report of vouvray_fec, $corner corner, $mode mode, written by scripts/flat/clocks.tcl"
puts $out "  top     $top_netlist"
puts $out "          $top_spef ($top_parasitics)"
puts $out "  slices  $slice_netlist"
puts $out "          $slice_spef"
if {$top_parasitics ne "extracted"} {
    puts $out "The top's parasitics are estimated, so every figure is an estimate."
}
puts $out ""
puts $out "Times are in ps from the rising edge at the clock port, taken at a gate's CLK pin or a"
puts $out "register's clock pin. Late and early carry the sign-off's 5% derates, nominal has none."
puts $out "Skew is the latest late arrival less the earliest early arrival among the registers,"
puts $out "less the derate pessimism on the clock path that the two share. Raw leaves that credit"
puts $out "out. Macro clock pins are listed apart and count in no limit."
if {!$judged} {
    puts $out "The limits are judged at the slow corner. At this corner they are shown for comparison only."
}
puts $out ""
puts $out [format "%-32s %8s %8s %8s %8s %12s" "Regional gate (core_clk)" late early nominal limit "enable setup"]
foreach gate $regional_gates {
    lassign [dict get $derated gate $gate] late early
    set slack [dict get $derated enable $gate]
    puts $out [format "%-32s %8.1f %8.1f %8.1f %8.1f %12s" $gate $late $early [lindex [dict get $nominal gate $gate] 0] $trunk_limit \
        [expr {$slack eq "none" ? "none" : [format %.1f $slack]}]]
}
set gate_late [lmap gate $regional_gates { lindex [dict get $derated gate $gate] 0 }]
set gate_nominal [lmap gate $regional_gates { lindex [dict get $nominal gate $gate] 0 }]
set spread [expr {[tcl::mathfunc::max {*}$gate_late] - [tcl::mathfunc::min {*}$gate_late]}]
set spread_nominal [expr {[tcl::mathfunc::max {*}$gate_nominal] - [tcl::mathfunc::min {*}$gate_nominal]}]
puts $out [format "%-32s %8.1f %8s %8.1f %8.1f" "spread of the nine (late)" $spread "" $spread_nominal $trunk_spread_limit]
puts $out ""
puts $out [format "%-28s %9s %8s %8s %10s %10s" "Region (core_clk)" registers early late "nominal lo" "nominal hi"]
dict for {name entry} [dict get $derated region] {
    lassign $entry count early late
    lassign [dict get $nominal region $name] - nominal_early nominal_late
    puts $out [format "%-28s %9d %8.1f %8.1f %10.1f %10.1f" $name $count $early $late $nominal_early $nominal_late]
}
puts $out ""
puts $out [format "%-28s %8s %8s %8s %8s %s" "Limit (core_clk registers)" figure raw nominal limit pair]
puts $out [format "%-28s %8.1f %8s %8.1f %8.1f" "insertion (latest late)" [dict get $derated insertion] "" [dict get $nominal insertion] $insertion_limit]
puts $out [format "%-28s %8.1f %8s %8.1f %8s" "insertion (earliest early)" [dict get $derated first] "" [dict get $nominal first] ""]
foreach scope [concat $slices parity top block] {
    lassign [dict get $derated skew $scope] value raw pair
    set limit [skew_limit $scope]
    puts $out [format "%-28s %8.1f %8.1f %8.1f %8.1f %s" "skew [skew_scope $scope]" $value $raw \
        [lindex [dict get $nominal skew $scope] 0] $limit [join $pair " to "]]
}
puts $out ""
puts $out [format "%-28s %9s %10s %8s %8s" "Other clocks" registers insertion skew nominal]
foreach clock [dict keys $others] {
    set entry [dict get $derated other $clock]
    if {$entry eq "none"} {
        puts $out [format "%-28s %9s" $clock none]
        continue
    }
    lassign $entry count insertion skew_entry
    puts $out [format "%-28s %9d %10.1f %8.1f %8.1f" $clock $count $insertion [lindex $skew_entry 0] [lindex [dict get $nominal other $clock] 2 0]]
}
close $out
puts "REPORT $file"

# VERDICTS
# Judged with the derates at the slow corner. At any other corner the same
# lines are printed as figures.
proc judge {passed name text} {
    if {$::judged} {
        verdict $passed $name $text
    } else {
        puts "FIGURE $name $text"
    }
}

foreach gate $regional_gates {
    set late [lindex [dict get $derated gate $gate] 0]
    judge [expr {$late <= $trunk_limit}] trunk "$gate [format %.1f $late] ps, limit $trunk_limit"
    set slack [dict get $derated enable $gate]
    judge [expr {$slack ne "none" && $slack >= 0}] enable "$gate setup slack [expr {$slack eq "none" ? "not found" : [format "%.1f ps" $slack]}]"
}
judge [expr {$spread <= $trunk_spread_limit}] trunk_spread "[format %.1f $spread] ps among the nine gates, limit $trunk_spread_limit"
set insertion [dict get $derated insertion]
judge [expr {$insertion <= $insertion_limit}] insertion "[format %.1f $insertion] ps, limit $insertion_limit"
puts "FIGURE insertion earliest early [format %.1f [dict get $derated first]] ps"
foreach scope [concat $slices parity top block] {
    lassign [dict get $derated skew $scope] value raw pair
    set limit [skew_limit $scope]
    judge [expr {$value <= $limit}] skew "[skew_scope $scope] [format %.1f $value] ps, limit $limit"
}
dict for {clock entry} [dict get $derated other] {
    if {$entry eq "none"} {
        verdict 0 other_clock "$clock reaches no register"
        continue
    }
    lassign $entry count insertion skew_entry
    puts "FIGURE $clock: $count registers, insertion [format %.1f $insertion] ps, skew [format %.1f [lindex $skew_entry 0]] ps"
}

stop_on_failures
puts "clock report passed"
