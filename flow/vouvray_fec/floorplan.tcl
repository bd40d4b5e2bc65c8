source flow/common/setup.tcl
load_netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc to_dbu {value} { expr {int(round($value * $::dbu))} }

# Instances of one master, in dictionary order of their names
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
    }
    lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# Centre of a master's signal pins, relative to the middle of its outline
proc pin_offset {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set xs {}
    set ys {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        lappend xs [expr {[$box xMin] + [$box xMax]}]
        lappend ys [expr {[$box yMin] + [$box yMax]}]
    }
    set count [llength $xs]
    list [expr {[tcl::mathop::+ {*}$xs] / (2.0 * $count) - [$master getWidth] / 2.0}] \
         [expr {[tcl::mathop::+ {*}$ys] / (2.0 * $count) - [$master getHeight] / 2.0}]
}

# Orientation that turns the pin corner of a master towards the sides named by x_sign and y_sign
proc facing {master_name x_sign y_sign} {
    lassign [pin_offset $master_name] x_offset y_offset
    set flip_x [expr {$x_sign != 0 && $x_offset * $x_sign < 0}]
    set flip_y [expr {$y_sign != 0 && $y_offset * $y_sign < 0}]
    lindex {R0 MX MY R180} [expr {$flip_x * 2 + $flip_y}]
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# DIE AND CORE
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# NOTCH
# Rows that reach the notch are cut back to its west edge. The row just below it
# goes too, because its upper rail would lie on the notch's edge and could not
# reach a strap.
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    if {[microns [$box yMax]] < $notch_y - [microns [$site getHeight]] / 2} continue
    set site_width [$site getWidth]
    set sites [expr {([to_dbu $notch_x] - [$box xMin]) / $site_width}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}

set notch [list $notch_x $notch_y $die_width $die_height]
create_blockage -region $notch
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer {*}[lmap value $notch { to_dbu $value }]
}

# SLICE ARRAY
# Four slices in a 2x2 array, centred in the upper-left leg. Each is turned so
# that its pin corner, clock pin included, faces the array centre. place_macro
# rounds a position up to the slice's pin grid, so the northeast slice goes first
# and the others are set below and to the west of it, which can only narrow the
# channels.
lassign [master_size decoder_slice] slice_width slice_height
set array_centre_x [expr {$notch_x / 2}]
set array_centre_y [expr {($notch_y + $die_height) / 2}]
lassign [instances_of decoder_slice] southwest southeast northwest northeast

place_macro -macro_name [$northeast getName] \
    -location [list [expr {$array_centre_x + $slice_channel / 2}] [expr {$array_centre_y + $slice_channel / 2}]] \
    -orientation [facing decoder_slice -1 -1]
set east_x [microns [[$northeast getBBox] xMin]]
set north_y [microns [[$northeast getBBox] yMin]]
set west_x [expr {$east_x - $slice_channel - $slice_width}]
set south_y [expr {$north_y - $slice_channel - $slice_height}]

place_macro -macro_name [$northwest getName] -location [list $west_x $north_y] -orientation [facing decoder_slice 1 -1]
place_macro -macro_name [$southeast getName] -location [list $east_x $south_y] -orientation [facing decoder_slice -1 1]
place_macro -macro_name [$southwest getName] -location [list $west_x $south_y] -orientation [facing decoder_slice 1 1]

foreach {first second axis} [list $southwest $southeast x $northwest $northeast x $southwest $northwest y $southeast $northeast y] {
    set gap [expr {$axis eq "x" ? [[$second getBBox] xMin] - [[$first getBBox] xMax] : [[$second getBBox] yMin] - [[$first getBBox] yMax]}]
    if {[microns $gap] > $slice_channel} {
        error "channel between [$first getName] and [$second getName] is [microns $gap] um"
    }
}

# BUFFER RAMS
# Two rows of three facing pairs, centred on the die so that the middle pair
# channel lines up with the clock entry. Each pair's pins face a channel that
# holds its write buffers and read AND-OR. RAMs 2k and 2k+1 form pair k, and
# pairs 0 to 2 make the south row.
lassign [master_size fakeram7_256x256] ram_width ram_height
set pair_width [expr {2 * $ram_width + $pair_channel}]
set ram_left [expr {$die_width / 2 - 1.5 * $pair_width}]

set index 0
foreach inst [instances_of fakeram7_256x256] {
    set row [expr {$index / 6}]
    set pair [expr {($index % 6) / 2}]
    set side [expr {$index % 2}]
    set x [expr {$ram_left + $pair * $pair_width + $side * ($ram_width + $pair_channel)}]
    set y [expr {$ram_bottom + $row * ($ram_height + $row_channel)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation [facing fakeram7_256x256 [expr {$side ? -1 : 1}] 0]
    incr index
}

# PARITY RAMS
# Two facing pairs in the east strip, at the height of the row channel where the
# clock branch to the parity generator arrives.
lassign [master_size fakeregfile_128x64] parity_width parity_height
set parity_left [expr {$ram_left + 3 * $pair_width + $parity_offset}]
set parity_bottom [expr {$ram_bottom + $ram_height + $row_channel / 2 - $parity_height - $parity_gap / 2}]

# The register file's pins sit one track from its M4 supply bars. Where a
# vertical M5 track crossed the mirrored pins, the router's access broke
# spacing rules against those bars on every pin (top-route-01), while the
# other side, whose pins lay between tracks, routed clean. Each register
# file is moved west until no M5 track comes within 6 nm of its pins.
proc clear_of_tracks {master_name x orient} {
    set master [[ord::get_db] findMaster $master_name]
    set low Inf
    set high -Inf
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
    }
    if {$orient in {MY R180}} {
        lassign [list [expr {[$master getWidth] - $high}] [expr {[$master getWidth] - $low}]] low high
    }
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    set tracks [$grid getGridX]
    set origin [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $origin}]
    set clearance [to_dbu 0.006]
    set left [to_dbu $x]
    for {set shift 0} {$shift < $pitch} {incr shift} {
        set from [expr {$left - $shift + $low - $clearance - $origin}]
        set to [expr {$left - $shift + $high + $clearance - $origin}]
        if {$from / $pitch == ($to - 1) / $pitch} {
            return [microns [expr {$left - $shift}]]
        }
    }
    error "no place for $master_name near x $x clear of the M5 tracks"
}

set index 0
foreach inst [instances_of fakeregfile_128x64] {
    set side [expr {$index % 2}]
    set level [expr {$index / 2}]
    set orient [facing fakeregfile_128x64 [expr {$side ? -1 : 1}] 0]
    set x [expr {$parity_left + $side * ($parity_width + $parity_channel)}]
    set x [clear_of_tracks fakeregfile_128x64 $x $orient]
    set y [expr {$parity_bottom + $level * ($parity_height + $parity_gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    incr index
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# MACRO KEEP-OUTS
# The core grid's straps stop a halo short of each RAM, so the rails of rows
# within it reach no strap, and a row right below a RAM row dropped 17 mV on
# VSS (top-route-09). No cell stands in the halo, nor in the row beyond it
# above and below, whose outer rail ends where the straps end.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach inst [concat [instances_of fakeram7_256x256] [instances_of fakeregfile_128x64]] {
    set box [$inst getBBox]
    create_blockage -region [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo - $row_height}] \
        [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo + $row_height}]]
}

# PINS
# SerDes on the west edge of the lower leg, pointer processor on its east edge,
# register port, resets and scan on the south edge. core_clk is fixed at the middle
# of the south edge, where the clock trunk starts.
place_pin -pin_name core_clk -layer $pin_vertical_layer -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

set leg_top [expr {$notch_y - $pin_corner_gap}]
set_io_pin_constraint -region left:$pin_corner_gap-$leg_top -pin_names [get_ports $pin_groups_west]
set_io_pin_constraint -region right:$pin_corner_gap-$leg_top -pin_names [get_ports $pin_groups_east]
set_io_pin_constraint -region bottom:* -pin_names [get_ports $pin_groups_south]

# Each chain's scan input and output stand side by side, so that a chain stitched
# after placement can leave and return to one place on the south edge.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set_io_pin_constraint -group -order -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}

# No pin goes on the notch's edges or on the edges of the upper leg.
place_pins -hor_layers $pin_horizontal_layer -ver_layers $pin_vertical_layer -corner_avoidance $pin_corner_gap \
    -exclude top:* -exclude left:$notch_y-$die_height -exclude right:$leg_top-$die_height

# TAPS
# Their halo is the RAMs' keep-out, or a tap would stand in it.
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + $row_height}]

require_legal_macros
save_stage 2_floorplan
