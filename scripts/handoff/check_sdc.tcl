source flow/common/setup.tcl
set corner [lindex $flow_corners 0]
set checked $::env(HANDOFF_SDC)
set stage $::env(HANDOFF_STAGE)
set reference_slacks $::env(HANDOFF_SLACKS)
set failures 0

proc verdict {passed name text} {
    if {$passed} {
        puts "PASS $name $text"
    } else {
        puts "FAIL $name $text"
        incr ::failures
    }
}

proc stop_on_failures {} {
    if {$::failures > 0} {
        puts "$::failures checks failed"
        exit 1
    }
}

foreach file [list $checked $reference_slacks $build/$stage.odb $build/$stage.spef] {
    if {![file readable $file]} {
        verdict 0 input "$file is missing"
    }
}
stop_on_failures

# TEXT
# The file must stand alone: nothing sourced, and no delay left against a
# clock pin's arrival, which only the sign-off command's procedures resolve.
set in [open $checked]
set text [read $in]
close $in
set number 0
set leaning 0
foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*(source|at_mean_arrival|mean_clock_arrival)\M|-reference_pin|/opt/} $line]} {
        verdict 0 standalone "line $number: $line"
        incr leaning
    }
}
verdict [expr {$leaning == 0}] standalone "$checked, lines that source a file or count from a reference pin: $leaning"

# DESIGN
read_db $build/$stage.odb
with_output_to_variable spef_text { read_spef $build/$stage.spef }

# READING
# A query that matches nothing and any warning or error while reading fail
# the check. Sourcing is refused, so a file that still leans on outside
# procedures stops here too.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            error "query 'QUERY $args' matches nothing"
        }
        return $found
    }]
}
rename ::source ::unchecked_source
proc ::source {args} {
    error "source $args refused"
}
set failed [catch { with_output_to_variable sdc_text { read_sdc $checked } } message]
rename ::source {}
rename ::unchecked_source ::source
foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
}
puts $sdc_text
verdict [expr {!$failed}] read "$checked[expr {$failed ? ": $message" : " read"}]"
stop_on_failures
set lines [lsearch -all -inline -regexp [split $sdc_text \n] {WARNING|ERROR|Error}]
verdict [expr {[llength $lines] == 0}] read "[llength $lines] warnings or errors[expr {[llength $lines] ? ", such as [lindex $lines 0]" : ""}]"
stop_on_failures

# PORT SLACKS
# Each port's worst slack under the written file against the one under the
# project's constraints. The written delays must never be more optimistic.
# They can be more pessimistic by the clock reconvergence credit between a
# launching register and the reference pin, which a plain delay cannot carry.
set in [open $reference_slacks]
set compared 0
set worst_pessimism 0.0
set worst_port ""
foreach line [split [string trim [read $in]] \n] {
    if {[scan $line "%s %s %f" port side expected] != 3} {
        verdict 0 slacks "unparsed line: $line"
        continue
    }
    set option [expr {[get_property [get_ports $port] direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option [get_ports $port] -path_delay $side]
    if {[llength $paths] == 0} {
        verdict 0 slacks "$port $side: no path under the written file"
        continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack > $expected + 0.01} {
        verdict 0 slacks [format "%s %s: %.2f ps against %.2f ps under the project's constraints" $port $side $slack $expected]
    }
    if {$expected - $slack > $worst_pessimism} {
        set worst_pessimism [expr {$expected - $slack}]
        set worst_port "$port $side"
    }
    incr compared
}
close $in
verdict [expr {$compared > 0}] slacks "$compared port slacks compared"
puts [format "FIGURE most pessimistic port %.2f ps (%s)" $worst_pessimism $worst_port]
stop_on_failures
puts "SDC $checked stands alone"
