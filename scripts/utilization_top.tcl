# Usage: DEF=layout.def MACRO_LEFS="..." PLATFORM_DIR=... openroad -exit scripts/utilization_top.tcl
# Prints the top's utilization over its L-shaped core and the channels of the
# slice array, and exits 1 when a channel is wider than the plan allows or the
# layout lacks what the figures need.
source flow/common/kit.tcl

set channel_limit 12.0
set slice_master decoder_slice

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# VIEWS
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_um2 {box} { expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::dbu / $::dbu} }

# CORE
# The core is the rows' bounding box less the hard placement blockages in it
# that touch no macro, which leaves the L shape once the notch is cut out.
# Keep-outs around the RAMs stay in the core, as their halos do.
set core [$block getCoreArea]
set core_area [area_um2 $core]
if {$core_area <= 0} {
    fail "the layout has no rows"
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set blocked_area 0.0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set keep_out 0
    foreach macro $macro_boxes {
        if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
            set keep_out 1
        }
    }
    if {$keep_out} continue
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
        set blocked_area [expr {$blocked_area + double($width) * $height / $dbu / $dbu}]
    }
}
if {$blocked_area <= 0} {
    fail "no hard placement blockage cuts the notch out of the core"
}
set l_core_area [expr {$core_area - $blocked_area}]

# USED AREA
# Top cells and taps count with their outlines, RAMs and slices with theirs.
# Fill cells are left out.
array set used {cells 0.0 rams 0.0 slices 0.0}
array set count {cells 0 rams 0 slices 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        fail "instance [$inst getName] is not placed"
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master getName] eq $slice_master} {
        set kind slices
    } elseif {[$master isBlock]} {
        set kind rams
    } else {
        set kind cells
    }
    set used($kind) [expr {$used($kind) + [area_um2 [$inst getBBox]]}]
    incr count($kind)
}
if {$count(slices) != 4} {
    fail "found $count(slices) slices, not 4"
}
set used_area [expr {$used(cells) + $used(rams) + $used(slices)}]

puts [format "%-28s %12s" "figure" "value"]
puts [format "%-28s %12.1f" "core box (um2)" $core_area]
puts [format "%-28s %12.1f" "notch in core (um2)" $blocked_area]
puts [format "%-28s %12.1f" "L-shaped core (um2)" $l_core_area]
puts [format "%-28s %12.1f" "top cells and taps (um2)" $used(cells)]
puts [format "%-28s %12d" "top cells and taps" $count(cells)]
puts [format "%-28s %12.1f" "RAMs (um2)" $used(rams)]
puts [format "%-28s %12.1f" "slice outlines (um2)" $used(slices)]
puts [format "%-28s %12.1f" "utilization (%)" [expr {100.0 * $used_area / $l_core_area}]]

# SLICE CHANNELS
# Each slice has a neighbour across a vertical channel and one across a
# horizontal channel. A gap counts where two outlines face each other.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices $inst
    }
}
set channels 0
set too_wide 0
foreach first $slices {
    foreach second $slices {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
            set gap [expr {double([$b xMin] - [$a xMax]) / $dbu}]
            set direction vertical
        } elseif {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
            set gap [expr {double([$b yMin] - [$a yMax]) / $dbu}]
            set direction horizontal
        } else {
            continue
        }
        incr channels
        puts [format "%-28s %12.3f" "$direction channel (um)" $gap]
        puts "  between [$first getName] and [$second getName]"
        if {$gap > $channel_limit} {
            incr too_wide
        }
    }
}
if {$channels != 4} {
    fail "found $channels channels between slices, not the 4 of a 2x2 array"
}
if {$too_wide > 0} {
    fail "$too_wide channels between slices are wider than $channel_limit um"
}
puts "PASS"
