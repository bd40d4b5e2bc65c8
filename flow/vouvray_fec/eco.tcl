set ::clock_tree_built 1
source flow/common/setup.tcl

read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set db [ord::get_db]
set start_instances [llength [$block getInsts]]
# The names of the released layout's cells
foreach inst [$block getInsts] {
    set released_name([$inst getName]) 1
}

# The cones of the changed registers, from the changed netlist
source $::env(ECO_CONES)

# Names of the new gates, nets and fillers, which must differ from those
# of an earlier ECO on the same layout
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
set filler_prefix "[string toupper $eco_prefix]_FILLER_"

# Placement and routing follow the edits below from here on.
start_edits

# DATABASE NETS OF THE CONE INPUTS
# A cone starts at a register's output, a macro pin or a port. A port with
# an input buffer gives the buffer's output, so that the port keeps one load.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

foreach leaf $eco_leaves {
    lassign $leaf local kind reference pin
    if {$kind eq "port"} {
        set eco_net($local) [port_net $reference]
        continue
    }
    set inst [$block findInst $reference]
    if {$inst eq "NULL"} {
        error "cone input $reference is not in the released layout"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $local]
        [$inst findITerm $pin] connect $net
    }
    set eco_net($local) $net
}

proc eco_net {local} {
    if {![info exists ::eco_net($local)]} {
        set ::eco_net($local) [odb::dbNet_create $::block $local]
    }
    return $::eco_net($local)
}

# NEW REGISTERS
# Each new flop is the scan twin of its synthesized flop, as in the scan
# swap. It shares its sibling's clock leaf and scan enable, and takes the
# sibling's place in its scan chain, just ahead of it, so that one scan
# input pin is rewired.
set new_cells {}
set clock_sinks {}
foreach entry $eco_new_registers {
    lassign $entry name master sibling_name output
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> edge size flavor]} {
        error "no scan twin for $master"
    }
    set sibling [$block findInst $sibling_name]

    # The netlist reader keeps the brackets of an escaped name as \[ and
    # \], and the DEF and the parasitics are written from that name, so
    # the new flop takes the same form as its neighbours.
    set name [string map {[ \\[ ] \\]} $name]
    set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor] $name]
    foreach pin {CLK SE} {
        [$flop findITerm $pin] connect [[$sibling findITerm $pin] getNet]
    }
    set chain [[$sibling findITerm SI] getNet]
    set touched_nets([$chain getName]) 1
    [$sibling findITerm SI] disconnect
    [$flop findITerm SI] connect $chain
    [$flop findITerm QN] connect [eco_net $output]
    [$sibling findITerm SI] connect [eco_net $output]
    lassign [$sibling getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    lappend new_cells $flop
    lappend clock_sinks "$name -> [[[$flop findITerm CLK] getNet] getName] beside $sibling_name"
}

# CHANGED REGISTERS
# The old data input of each changed register is cut, and logic left
# without a load is swept afterwards.
set cut_nets {}
set changed_registers {}
foreach entry $eco_registers {
    lassign $entry name data
    set flop [$block findInst $name]
    set pin [$flop findITerm D]
    set old [$pin getNet]
    $pin disconnect
    if {$old ne "NULL"} {
        lappend cut_nets $old
        set touched_nets([$old getName]) 1
    }
    lappend changed_registers [list $pin $data]
}

# CONE GATES
foreach gate $eco_gates {
    lassign $gate name master connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin local} $connections {
        [$inst findITerm $pin] connect [eco_net $local]
    }
    lappend new_cells $inst
}
foreach entry $changed_registers {
    lassign $entry pin data
    $pin connect [eco_net $data]
}

# SWEEP
# A net with no load left loses its driver, unless that is a register, a
# macro or a port, and the driver's inputs are looked at in turn.
set removed {}
set queue $cut_nets
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]

    # A net can be queued twice, by two cut registers or two pins of one
    # swept gate, and is gone the second time.
    if {[info exists swept_nets($net)]} continue
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} continue
    if {$driver ne ""} {
        set master [$driver getMaster]
        if {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} continue
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
                lappend queue $input
            }
        }
        lappend removed "[$driver getName] ([$master getName])"
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
                set touched_nets([$input getName]) 1
            }
        }
        odb::dbInst_destroy $driver
    }
    set swept_nets($net) 1
    odb::dbNet_destroy $net
}

# PLACEMENT OF THE NEW GATES
# Each gate starts at the mean place of the placed cells that it connects
# to, repeated so that gates between new gates settle between them too.
set start [[$block findInst u_register_block.u_irq.reg_irq\$_DFF_P_] getLocation]
foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        $inst setLocation {*}$start
        $inst setPlacementStatus PLACED
    }
}
set eco_repair [expr {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR)}]

# The mean place of the neighbours of $inst over nets of at most
# $most_pins pins, counting only the cells that have a place: those of the
# released layout and the new gates in $settled. Empty if there are none.
proc neighbour_mean {inst most_pins settled} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set others [$net getITerms]
        if {[llength $others] > $most_pins} continue
        foreach other $others {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
            if {[info exists ::released_name([$neighbour getName])] || [dict exists $settled [$neighbour getName]]} {
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

if {!$eco_repair} {
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $new_cells {
            if {[string match SDF* [[$inst getMaster] getName]]} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] == 0} continue
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
        }
    }
} else {
    # With ECO_REPAIR set, a gate counts only neighbours that already have
    # a place, and nets of more than eight pins do not pull it. Otherwise
    # the gates still at the start pull every gate of a wide decode towards
    # it: release 1.2's position_data gates landed 250 um from their
    # registers. A gate whose nets are all wide is placed by them at the
    # end, from its placed neighbours.
    set settled {}
    for {set round 0} {$round < 6} {incr round} {
        foreach inst $new_cells {
            if {[string match SDF* [[$inst getMaster] getName]]} continue
            set place [neighbour_mean $inst 8 $settled]
            if {$place eq {}} continue
            $inst setLocation {*}$place
            dict set settled [$inst getName] 1
        }
    }
    foreach inst $new_cells {
        if {[string match SDF* [[$inst getMaster] getName]] || [dict exists $settled [$inst getName]]} continue
        set place [neighbour_mean $inst 1000000 $settled]
        if {$place ne {}} {
            $inst setLocation {*}$place
        }
    }
}

# REPAIR OF THE NEW CONES
# With ECO_REPAIR set, the new gates are sized and buffered before they are
# placed. The cones come at the sizes that synthesis chose for its own
# placement, and here they drive wires across a finished layout: release
# 1.2's position_data cone, one decode gate to 32 registers spread over the
# transmit core, missed setup by 603 ps at minimum size. Every cell of the
# released layout, and every net that no new gate touches, is held by
# dont_touch and every placed cell made firm meanwhile, so that repair
# changes only the new gates and their nets; both holds are lifted again
# afterwards. Cells that repair adds join the new cells.
set repaired {}
if {$eco_repair} {
    set new_names {}
    foreach inst $new_cells {
        dict set new_names [$inst getName] 1
    }
    # Every signal net with a pin on a new gate is left free, those that a
    # released cell drives too: release 1.2's reg_rdata gates took ten more
    # loads on an address flop's net, whose slew then reached 553 ps.
    set new_nets {}
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set new_nets [$net getName] 1
            }
        }
    }
    set held_by_repair {}
    set placed_by_repair {}
    foreach inst [$block getInsts] {
        if {[dict exists $new_names [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend placed_by_repair $inst
        }
        if {[$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        lappend held_by_repair $inst
    }
    foreach net [$block getNets] {
        if {[dict exists $new_nets [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held_by_repair $net
    }
    estimate_parasitics -placement
    report_worst_slack -max -digits 1 > $build/reports/eco_repair.txt
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
    set_case_analysis 0 [get_ports scan_en]
    report_worst_slack -max -digits 1 >> $build/reports/eco_repair.txt
    report_worst_slack -min -digits 1 >> $build/reports/eco_repair.txt
    foreach object $held_by_repair {
        $object setDoNotTouch 0
    }
    foreach inst $placed_by_repair {
        $inst setPlacementStatus PLACED
    }
    # Repair may remove or rebuild cone gates, so the new cells are taken
    # again from the names that the released layout did not have.
    set new_cells {}
    foreach inst [$block getInsts] {
        if {[info exists released_name([$inst getName])]} continue
        lappend new_cells $inst
        if {![dict exists $new_names [$inst getName]]} {
            lappend repaired $inst
        }
    }
}

# ROOM FOR THE NEW CELLS
# The rows are full of fillers. Those within a few sites and rows of each
# new cell's start make room for it. Every other cell and filler is held
# fixed while the edit is placed and routed, so that none of them moves.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {20 * $site_width}]
set reach_y [expr {3 * $row_height}]
set windows {}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lappend windows [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
}
set cleared {}
set held {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || $inst in $new_cells} continue
    if {![string match FILLER* [$master getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
        continue
    }
    lassign [$inst getLocation] x y
    set inside 0
    foreach window $windows {
        lassign $window left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set inside 1
            break
        }
    }
    if {$inside} {
        lappend cleared [list [$inst getName] [$master getName] $x $y [$inst getOrient]]
        odb::dbInst_destroy $inst
    } else {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}

# PLACE AND ROUTE THE EDIT
# Only the new cells are placed, and only nets whose pins changed are
# routed. Their global routes keep off M6 and M7 where they can, so that
# the trunk and the upper layers keep most of their wires.
set_global_routing_layer_adjustment M6 1.0
set_global_routing_layer_adjustment M7 1.0
set result [place_and_route_edits]
global_route -end_incremental
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# FILL
# Cleared fillers that no new cell covers go back under their own names,
# and the gaps left beside the new cells get fillers named ECO_FILLER_.
foreach inst $new_cells {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $cleared {
    lassign $filler name master_name x y orient
    set master [$db findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set covered 0
    if {[info exists taken($y)]} {
        foreach span $taken($y) {
            lassign $span left_edge right_edge
            if {$x < $right_edge && $right > $left_edge} {
                set covered 1
                break
            }
        }
    }
    if {$covered} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix $filler_prefix [concat {*}[lmap flavor $kit_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose
require_supplies

# CHECKS
check_wiring
detailed_route -check_only -output_drc $build/reports/eco_drc.rpt

# RECORD
# Nets whose pins changed: those of the new cells, the cut data inputs and
# the nets that lost a swept gate.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            set touched_nets([$net getName]) 1
        }
    }
}
set changed_nets [lsort [lmap name [array names touched_nets] {
    if {[$block findNet $name] eq "NULL"} continue
    set name
}]]
set report [open $build/reports/eco.txt w]
puts $report "start: $::env(ECO_START)"
puts $report "instances before: $start_instances, after: [llength [$block getInsts]]"
puts $report "cells added by the cones and new flops: [expr {[llength $new_cells] - [llength $repaired]}]"
if {[llength $repaired] > 0} {
    puts $report "cells added by repair of the cones: [llength $repaired]"
}
puts $report "cells swept: [llength $removed]"
foreach cell $removed {
    puts $report "  swept $cell"
}
foreach sink $clock_sinks {
    puts $report "clock sink $sink"
}
puts $report "nets whose pins changed: [llength $changed_nets]"
puts $report "fillers cleared around the new cells: [llength $cleared], put back: $restored"
puts $report "placed and routed: $result"
close $report

save_stage 9_eco
write_verilog $build/9_eco.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
report_worst_slack -max -digits 1 > $build/reports/eco_slack.txt
report_tns -digits 1 >> $build/reports/eco_slack.txt
report_worst_slack -min -digits 1 >> $build/reports/eco_slack.txt
report_checks -path_delay max -group_path_count 4 -digits 1 > $build/reports/eco_paths.txt
report_checks -path_delay min -group_path_count 4 -digits 1 >> $build/reports/eco_paths.txt
report_checks -path_delay min_max -through [get_pins -of_objects [get_cells ${eco_prefix}_cell_*]] -digits 1 > $build/reports/eco_cone_paths.txt
