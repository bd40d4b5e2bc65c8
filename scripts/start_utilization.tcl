# Usage: DEF=layout.def MACRO_LEFS="..." TARGET_PCT=54 PLATFORM_DIR=... openroad -exit scripts/start_utilization.tcl
# Exits 1 when the utilization lies more than one point from the target.
source flow/common/kit.tcl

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
proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# CORE
# The rows' bounding box less the hard blockages that touch no macro: the
# top's notch. Keep-outs around the RAMs stay in the core, as their halos do.
set core [$block getCoreArea]
set core_area [area_um2 $core]
if {$core_area <= 0} {
    fail "the layout has no rows"
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set cut 0.0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width <= 0 || $height <= 0} continue
    set keep_out 0
    foreach macro $macro_boxes {
        if {[overlaps $box $macro]} { set keep_out 1 }
    }
    if {!$keep_out} {
        set cut [expr {$cut + double($width) * $height / $dbu / $dbu}]
    }
}

# USED AREA
# Every cell, tap and macro, placed or not. Fill is left out.
set used 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![$master isBlock]} { incr cells }
}
set utilization [expr {100.0 * $used / ($core_area - $cut)}]
puts [format "FIGURE core %.1f um2, %.1f um2 cut out, cells and taps %d, used %.1f um2" $core_area $cut $cells $used]
set target $::env(TARGET_PCT)
set text [format "utilization %.1f%% against %.1f%%" $utilization $target]
if {abs($utilization - $target) > 1.0} {
    fail "start $text"
}
puts "PASS start $text"
