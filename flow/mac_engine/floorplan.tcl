# DIE, ROWS AND TRACKS
# The core is the whole die, so that the SRAMs can stand flush with its edges.
lassign $die_size die_width die_height
initialize_floorplan -site $row_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set db [ord::get_db]
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }

# TILES
# Tile u_tile_R_C stands in row R from the north and column C from the west, unturned.
set tiles {}
set tile_side 0
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} continue
    regexp {u_tile_(\d+)_(\d+)$} [$inst getName] -> row column
    dict set tiles $row $column $inst
    set tile_side [expr {[[$inst getMaster] getWidth] / double($dbu)}]
}
set tile_rows [dict size $tiles]
lassign $array_origin array_x array_y
lassign $tile_pitch pitch_x pitch_y
dict for {row columns} $tiles {
    dict for {column inst} $columns {
        set x [expr {$array_x + $column * $pitch_x}]
        set y [expr {$array_y + ($tile_rows - 1 - $row) * $pitch_y}]
        $inst setOrient R0
        $inst setLocation [to_dbu $x] [to_dbu $y]
        $inst setPlacementStatus FIRM
    }
}
set array_east [expr {$array_x + ($tile_rows - 1) * $pitch_x + $tile_side}]
set array_north [expr {$array_y + ($tile_rows - 1) * $pitch_y + $tile_side}]

# SRAMS
# The three SRAMs stand on the south edge with the last one flush with the east edge. Their
# pins are all on one side edge, so the first two stand back to back on their pinless edges
# (the second mirrored), and the second and third face each other across a shared channel.
# None is turned, since the kit's SRAM has its pins on M4 along that edge.
set srams [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} \
    [lsearch -all -inline -not -exact [lmap inst [$db_block getInsts] {
        expr {[[$inst getMaster] getName] eq $sram_master ? $inst : ""}
    }] {}]]
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_west [expr {$die_width - 3 * $sram_width - $sram_channel_shared}]
set sram_places [list \
    [list $sram_west R0] \
    [list [expr {$sram_west + $sram_width}] MY] \
    [list [expr {$die_width - $sram_width}] R0]]
foreach inst $srams place $sram_places {
    lassign $place x orient
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] 0
    $inst setPlacementStatus FIRM
}

# VERTICAL CHANNELS
# Standard cells stay out of the vertical channels, whose M4 wires run straight from tile to
# tile, so the rows are cut there, crossings with the horizontal channels included.
set site_width [[[lindex [$db_block getRows] 0] getSite] getWidth]
set channels {}
for {set column 0} {$column < $tile_rows - 1} {incr column} {
    lappend channels [list [to_dbu [expr {$array_x + $column * $pitch_x + $tile_side}]] \
                           [to_dbu [expr {$array_x + ($column + 1) * $pitch_x}]]]
}
foreach row [$db_block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [to_dbu $array_y] || [$box yMin] >= [to_dbu $array_north]} continue
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach channel $channels {
        lassign $channel low high
        set pieces [concat {*}[lmap piece $pieces {
            lassign $piece start end
            if {$end <= $low || $start >= $high} { list $piece } else {
                lmap part [list [list $start $low] [list $high $end]] {
                    if {[lindex $part 1] - [lindex $part 0] < $site_width} continue
                    set part
                }
            }
        }]]
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece start end
        odb::dbRow_create $db_block ${name}_$index $site $start $y $orient HORIZONTAL \
            [expr {($end - $start) / $site_width}] $site_width
        incr index
    }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ROWS WITHOUT TAPS
# Cells may use the horizontal channels and the strips only in rows that hold a tap, so
# every row without one is blocked.
set tapped {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set untapped 0
foreach row [$db_block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
        }
    }
    if {!$covered} {
        odb::dbBlockage_create $db_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr untapped
    }
}
puts "floorplan: $untapped rows without a tap are blocked"

# POWER GRID
# Rails on M1 and M2 rise through M5 straps between the macros to a mesh of M6 to M9, with
# pins on M9. The tiles join the mesh from their M5 pins, the SRAMs from their M4 pins
# through M5 straps of their own. The cut pitches keep the stacked vias of M6 to M9 apart
# by the kit's spacing rules. Each pair of M6 straps keeps 0.47 um from the north and south
# edges of every tile row, where the tiles' M5 pins are. A pair across such an edge left the
# router spacing faults and shorts on the pins that it could not clear.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.63
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells $tile_master
add_pdn_connect -grid tiles -layers {M5 M6}

define_pdn_grid -name srams -macro -cells $sram_master -halo $macro_halo
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
pdngen

# The core is the whole die, so the grid also meets the die edge on the lower layers, where
# pdngen makes pins too. Only the M9 pins are meant for the parent.
foreach net [$db_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $grid_pin_layer} { odb::dbBox_destroy $box }
            }
        }
    }
}

# PINS
# Each pin takes the free track nearest its aim, and the tracks within one pin pitch of it
# are taken with it. Top pins wired straight to a tile pin are aimed across the strip at that
# pin. The streams then fill the tracks from their corners, and the south edge keeps west of
# the SRAMs' channel.
source flow/common/pins.tcl
set pitch [to_dbu $pin_pitch]
set placed {}
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set free_on [dict create \
    west [free_tracks $horizontal_pin_layer y 0 [to_dbu $die_height]] \
    east [free_tracks $horizontal_pin_layer y [to_dbu [expr {$sram_height + 2 * $macro_halo}]] [to_dbu $die_height]] \
    south [free_tracks $vertical_pin_layer x 0 [to_dbu [expr {$sram_west - $sram_channel_single}]]]]

proc take_track {edge aim} {
    set tracks [dict get $::free_on $edge]
    if {![llength $tracks]} { error "no free track left on the $edge edge" }
    set track [lindex [lsort -integer -index 1 [lmap t $tracks { list $t [expr {abs($t - $aim)}] }]] 0 0]
    dict set ::free_on $edge [lmap t $tracks { if {abs($t - $track) < $::pitch} continue; set t }]
    return $track
}

proc place_edge_pin {name edge track} {
    set along [expr {double($track) / $::dbu}]
    switch $edge {
        west  { set layer $::horizontal_pin_layer; set location [list 0 $along] }
        east  { set layer $::horizontal_pin_layer; set location [list $::die_width $along] }
        south { set layer $::vertical_pin_layer; set location [list $along 0] }
        north { set layer $::vertical_pin_layer; set location [list $along $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    dict set ::placed $name $edge
}

# Bus bits in the order given by the list of names, then by index.
proc ordered_pins {names} {
    set found {}
    foreach bterm [$::db_block getBTerms] {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base index
        set rank [lsearch -exact $names $base]
        if {$rank < 0} continue
        lappend found [list [$bterm getName] $rank [expr {$index eq "" ? 0 : $index}]]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $found]] { lindex $entry 0 }]
}

# Straight across from the tiles
foreach bterm [$db_block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $tile_master} continue
        set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
        lassign [$inst getLocation] x y
        set aim [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        set edge [expr {[$box xMin] == 0 ? "west" : "east"}]
        place_edge_pin [$bterm getName] $edge [take_track $edge $aim]
    }
}

# Operand streams from the northwest corner down the west edge
set aim [to_dbu [expr {$die_height - 2.0}]]
foreach name [ordered_pins {opa_valid opa_ready opa_data opb_valid opb_ready opb_data op_replay}] {
    set track [take_track west $aim]
    place_edge_pin $name west $track
    set aim [expr {$track - $pitch}]
}

# Result stream from the southeast corner up the east edge, above the SRAM
set aim [to_dbu [expr {$sram_height + 2 * $macro_halo}]]
foreach name [ordered_pins {res_valid res_first res_last res_ready res_data}] {
    set track [take_track east $aim]
    place_edge_pin $name east $track
    set aim [expr {$track + $pitch}]
}

# South edge: the clock under the middle of the array, then from the west end the core
# reset, whose assertion reaches the handshake outputs at the northwest and southeast
# corners alike, the APB group and the test controls, with room between the pins
set south_step [expr {5 * $pitch}]
place_edge_pin clk south [take_track south [to_dbu [expr {($array_x + $array_east) / 2}]]]
set aim [to_dbu [expr {$array_x + 10.0}]]
foreach name [ordered_pins {rst_n fault pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
                           apb_pstrb apb_pprot apb_prdata apb_pready apb_pslverr test_mode scan_en}] {
    set track [take_track south $aim]
    place_edge_pin $name south $track
    set aim [expr {$track + $south_step}]
}
# The top's own clk chains run out and back from the south edge in bands by width, west
# first, so each chain's ports stand under the middle of its share of the array, as near as
# the free tracks west of the SRAMs allow. Its last flop is then no die width from its output.
set clk_chains [dict get $scan_chains clk]
set band_width [expr {($array_east - $array_x) / [llength $clk_chains]}]
set band 0
foreach chain $clk_chains {
    set band_aim [to_dbu [expr {$array_x + ($band + 0.5) * $band_width}]]
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set track [take_track south $band_aim]
        place_edge_pin $name south $track
        set band_aim [expr {$track + $south_step}]
    }
    incr band
}
foreach name [ordered_pins {scan_in scan_out}] {
    if {[dict exists $placed $name]} continue
    set track [take_track south $aim]
    place_edge_pin $name south $track
    set aim [expr {$track + $south_step}]
}
