source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
foreach lib $kit_libs(typical) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS_TYPICAL) {
    read_liberty $lib
}
read_def $::env(DEF)

# SHEET RESISTANCE
# Ohms a square for each metal and ohms a cut for each via, as sign-off
# takes them: the platform's wire resistance at minimum width, and M7's
# figure on M8 and M9, which the platform leaves at zero.
set tech [ord::get_db_tech]
foreach {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}

# ACTIVITY
# Every instance gets its power below, so the analysis must see no switching
# of its own.
create_clock -name core_clk -period 1e9 [get_ports core_clk]
set_power_activity -global -activity 0
set_power_activity -input -activity 0

# POWER BY INSTANCE
# INSTANCE_POWER is the instances table of a sign-off power run. An instance
# found there takes its figure; any other takes the mean of its cell in the
# table, which covers buffers that a later layout added or renamed. Each
# macro of MACRO_MW gets that figure on top, as sign-off adds it, and each
# slice takes SLICE_MW.
set block [ord::get_db_block]
set by_name [dict create]
set cell_sum [dict create]
set cell_count [dict create]
set table [open $::env(INSTANCE_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set by_name $name $total
    dict incr cell_count $cell
    if {![dict exists $cell_sum $cell]} { dict set cell_sum $cell 0.0 }
    dict set cell_sum $cell [expr {[dict get $cell_sum $cell] + $total}]
}
close $table

set macro_mw [dict create {*}$::env(MACRO_MW)]
set found 0
set by_cell 0
set total 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master eq "decoder_slice"} {
        set watts [expr {$::env(SLICE_MW) * 1e-3}]
    } elseif {[dict exists $by_name $name]} {
        set watts [dict get $by_name $name]
        incr found
    } elseif {[dict exists $cell_count $master]} {
        set watts [expr {[dict get $cell_sum $master] / [dict get $cell_count $master]}]
        incr by_cell
    } else {
        continue
    }
    if {[dict exists $macro_mw $master]} {
        set watts [expr {$watts + [dict get $macro_mw $master] * 1e-3}]
    }
    if {$watts > 0} {
        set_pdnsim_inst_power -inst [$inst getName] -power $watts
        set total [expr {$total + $watts}]
    }
}
puts "power: [format %.2f [expr {$total * 1e3}]] mW, $found instances by name, $by_cell by their cell's mean"

# DROP
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(SOURCES)_$net.loc -voltage_file $::env(OUT)_$net.csv
}
