set ::clock_tree_built 1
source flow/common/setup.tcl
set stage $::env(HANDOFF_STAGE)
load_stage $stage
set corner [lindex $flow_corners 0]
set mode $::env(HANDOFF_MODE)
set written $::env(HANDOFF_SDC)

# TIMING
read_spef $build/$stage.spef
set_propagated_clock [all_clocks]

# TIMER'S SDC
set timer_sdc $written.timer
write_sdc -digits 4 $timer_sdc

# REFERENCE PINS
# A port delay written against a register's clock pin counts from the clock's
# arrival at that pin, so it is replaced by a delay from the clock edge with
# the arrival of this corner added. An input delay launches at the pin, late
# for max and early for min. An output delay is required at the pin, early
# for max and late for min, so its arrival is taken off.
proc resolve {line} {
    if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
            $line -> command delay options reference ports]} {
        error "unexpected reference pin line: $line"
    }
    if {[regexp -- {-clock_fall|-rise|-fall|-network_latency_included|-source_latency_included} $options]} {
        error "reference pin line with an option that is not resolved: $line"
    }
    set pin [get_pins $reference]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set sides [expr {[regexp -- {-max} $options] ? "max" : [regexp -- {-min} $options] ? "min" : "min max"}]
    set options [string trim [regsub -all -- { ?-(min|max)} $options ""]]
    set lines {}
    foreach side $sides {
        if {$command eq "set_input_delay"} {
            set arrival [expr {$side eq "max" ? $late : $early}]
            set value [expr {$delay + $arrival}]
        } else {
            set arrival [expr {$side eq "max" ? $early : $late}]
            set value [expr {$delay - $arrival}]
        }
        lappend lines [format "%s %.4f %s -%s %s" $command $value $options $side $ports]
    }
    return $lines
}

set in [open $timer_sdc]
set text [read $in]
close $in
set resolved 0
set out [open $written w]
puts $out "# $level, $mode mode, $corner corner, written by scripts/handoff/write_sdc.tcl from $build/$stage.odb"
puts $out "# with $build/$stage.spef. Port delays against a register's clock arrival are resolved"
puts $out "# to delays from the clock edge at this corner."
foreach line [split [string trimright $text \n] \n] {
    if {[string first "-reference_pin" $line] < 0} {
        puts $out $line
        continue
    }
    foreach new [resolve $line] {
        puts $out $new
    }
    incr resolved
}
close $out
file delete $timer_sdc
puts "SDC $written: $resolved port delays resolved"

# PORT SLACKS
# The worst setup and hold slack through each constrained port under the
# project's constraints, against which the reading check compares the
# written file.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set slacks [open $written.slacks w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set paths [find_timing_paths $option $port -path_delay $side]
        if {[llength $paths] == 0} continue
        puts $slacks [format "%s %s %.4f" $name $side [get_property [lindex $paths 0] slack]]
    }
}
close $slacks
