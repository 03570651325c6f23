# DIE, ROWS AND TRACKS
set core_top [expr {$core_margin + $core_side}]
set die_side [expr {$core_top + $core_margin}]
initialize_floorplan -site $row_site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_margin $core_margin $core_top $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_strap_pitch -offset 0.3
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
pdngen

# PINS
# Pins of opposite edges share one list of slots, sorted by where each pin's lane lies, so
# that a neighbour's pin stands straight across the channel. Lane l of a field of width w is
# bits [w*l+w-1 : w*l], and the fields of one lane sit together in the order given here.
set lane_fields {
    west  {a 8 control 4 drain 35}
    north {b 8 drain 35}
}
set twin_edges {west east north south}
set edge_layers [list west $horizontal_pin_layer east $horizontal_pin_layer \
                      north $vertical_pin_layer south $vertical_pin_layer]

source flow/common/pins.tcl
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Keys name a pin apart from its edge: the chain ports differ in name across the tile.
proc pin_key {edge name} {
    regexp {^[a-z]+_([a-z_]+?)(?:\[(\d+)\])?$} $name -> field index
    set field [string map {scan_in scan scan_out scan} $field]
    if {$index eq ""} { return $field }
    return "$field $index"
}

# Fraction of the edge, from its north or west end, at which a pin's lane lies.
proc key_position {key fields} {
    lassign $key field index
    if {$field eq "clk"} { return 0.5 }
    if {$field eq "clock_enable"} { return [expr {-0.01 + 0.001 * $index}] }
    if {$field eq "scan_enable"} { return -0.005 }
    if {$field eq "scan"} { return [expr {($index + 0.5) / double($::chain_count)}] }
    set group 0
    dict for {name width} $fields { incr group $width }
    set offset 0
    dict for {name width} $fields {
        if {$name eq $field} break
        incr offset $width
    }
    set width [dict get $fields $field]
    set lane [expr {$index / $width}]
    set order [expr {$offset + $index % $width}]
    return [expr {($lane + ($order + 0.5) / $group) / double($::lane_count)}]
}

set lane_count [expr {[llength [lsearch -all [lmap bterm [$db_block getBTerms] { $bterm getName }] {west_a\[*}]] / [dict get $lane_fields west a]}]
set chain_count [llength [lsearch -all [lmap bterm [$db_block getBTerms] { $bterm getName }] {west_scan_in\[*}]]
set core_low [expr {round($core_margin * $dbu)}]
set core_high [expr {round($core_top * $dbu)}]

foreach {edge twin} $twin_edges {
    set fields [dict get $lane_fields $edge]
    set layer [dict get $edge_layers $edge]
    set axis [expr {$edge eq "west" ? "y" : "x"}]

    set keys {}
    set names {}
    foreach side [list $edge $twin] {
        foreach bterm [$db_block getBTerms] {
            set name [$bterm getName]
            if {![string match ${side}_* $name]} continue
            set key [pin_key $side $name]
            dict set names $side $key $name
            if {$key ni $keys} { lappend keys $key }
        }
    }
    if {$edge eq "north"} { lappend keys clk; dict set names north clk clk }
    set ranked [lsort -real -index 0 [lmap key $keys { list [key_position $key $fields] $key }]]

    set tracks [free_tracks $layer $axis $core_low $core_high]
    if {$axis eq "y"} { set tracks [lreverse $tracks] }
    set slot_count [llength $ranked]
    if {[llength $tracks] < $slot_count} {
        error "$edge edge: $slot_count pins need more than the [llength $tracks] free tracks of $layer"
    }

    set slot 0
    foreach entry $ranked {
        set key [lindex $entry 1]
        set track [lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / $slot_count)}]]
        set along [expr {double($track) / $dbu}]
        foreach side [list $edge $twin] {
            if {![dict exists $names $side $key]} continue
            set name [dict get $names $side $key]
            switch $side {
                west  { set location [list 0 $along] }
                east  { set location [list $die_side $along] }
                north { set location [list $along $die_side] }
                south { set location [list $along 0] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        }
        incr slot
    }
}
