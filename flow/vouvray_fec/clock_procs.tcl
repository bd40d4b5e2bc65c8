proc um {value} {
    expr {double($value) / $::dbu}
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}


# Cells that the legalizer cannot move, taps among them, as boxes
proc collect_fixed_boxes {} {
    set ::fixed_boxes {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

proc overlaps_fixed {inst} {
    set box [$inst getBBox]
    foreach fixed $::fixed_boxes {
        lassign $fixed x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# A new cell on the row nearest to (x, y), on the site grid. The trunk's
# cells are moved along the row clear of fixed cells and held there while the
# others are legalized around them.
proc place_near {inst x y status} {
    set best ""
    set best_distance Inf
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$x * $::dbu < [$box xMin] || $x * $::dbu > [$box xMax]} continue
        set distance [expr {abs([$box yMin] - $y * $::dbu)}]
        if {$distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no row at x [format %.2f $x] um for [$inst getName]"
    }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set left [expr {round($x * $::dbu) - [[$inst getMaster] getWidth] / 2}]
    set left [expr {[$box xMin] + ($left - [$box xMin]) / $site * $site}]
    $inst setOrient [$best getOrient]
    $inst setLocation $left [$box yMin]
    if {$status ne "FIRM"} {
        $inst setPlacementStatus $status
        return
    }
    # Up to 40 sites either way, nearest first, since two trunks can ask for
    # one place.
    for {set shift 0} {$shift <= 40} {incr shift} {
        $inst setLocation [expr {$left + $shift * $site}] [$box yMin]
        if {![overlaps_fixed $inst]} break
        $inst setLocation [expr {$left - $shift * $site}] [$box yMin]
        if {![overlaps_fixed $inst]} break
    }
    if {[overlaps_fixed $inst]} {
        error "no free place near ([format %.2f $x], [format %.2f $y]) um for [$inst getName]"
    }
    $inst setPlacementStatus FIRM
    set placed [$inst getBBox]
    lappend ::fixed_boxes [list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]]
}


# A buffer at (x, y) driven by a net. Its output net takes the buffer's name
# with a suffix, because a netlist reader refuses a net and an instance of one
# name, and the timer then leaves the net without parasitics (top-route-06).
proc clock_buffer {name master input x y {status FIRM}} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    place_near $inst $x $y $status
    return $net
}

# Moves every load of a net behind a new buffer placed beside the driver.
proc insert_below {net name master x y} {
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    set output [clock_buffer $name $master $net $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}


# Registers behind a clock net, through the tree's buffers and inverters.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend sinks {*}[clock_sinks [output_net $inst]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Nets that drive registers, below a root net
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend leaves {*}[leaf_nets [output_net $inst]]
        } else {
            incr registers
        }
    }
    if {$registers > 0} {
        lappend leaves $net
    }
    return $leaves
}


proc arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival $iterm]}]
    }
    expr {$sum / [llength $iterms]}
}

# The latest register clock pin. RAM clock pins count in no skew limit, so
# they are left out.
proc latest_arrival {iterms} {
    set times {}
    foreach iterm $iterms {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend times [arrival $iterm]
        }
    }
    tcl::mathfunc::max {*}$times
}

proc slice_pin_arrival {} {
    mean_arrival $::slice_pins
}

proc register_arrival {net} {
    mean_arrival [clock_sinks $net]
}

# A new buffer right ahead of a pin, beside its cell
proc insert_above {iterm name master} {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    lassign [centre [$inst getBBox]] x y
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    set output [clock_buffer $name $master $net $x $y PLACED]
    $iterm connect $output
    $inst setDoNotTouch $held
}
