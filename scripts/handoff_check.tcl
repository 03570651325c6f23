set step $::env(HANDOFF_STEP)
set out_dir $::env(HANDOFF_DIR)
set handoff_sdc $::env(HANDOFF_SDC)
file mkdir $out_dir

# BOUNDARY
# Both sides see the same ramp on every input and the hand-off loads on the outputs. The
# ramp lies between the models' table points, so the comparison includes their interpolation.
set boundary_slew 15.0
set corners {slow fast typical}
set compared_corners {slow fast}

# INTERFACES
# Every bit of each interface, with the clock that times it: inputs, then outputs.
set interfaces {
    opa       clk  {opa_valid opa_data[*]} {opa_ready}
    opb       clk  {opb_valid opb_data[*]} {opb_ready}
    res       clk  {res_ready} {res_valid res_data[*] res_first res_last}
    apb       pclk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}
                   {apb_prdata[*] apb_pready apb_pslverr}
    op_replay clk  {} {op_replay}
    fault     clk  {} {fault}
}
set reset_ports {rst_n presetn}

# Each measured port as a list of port, clock, way and interface.
proc measured_ports {} {
    set measured {}
    foreach {interface clock inputs outputs} $::interfaces {
        foreach {way patterns} [list in $inputs out $outputs] {
            foreach pattern $patterns {
                set ports [lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]]
                if {![llength $ports]} { error "no port matches $pattern" }
                foreach port $ports { lappend measured [list $port $clock $way $interface] }
            }
        }
    }
    return $measured
}

proc checks_of {way} {
    return [expr {$way eq "in" ? {setup hold} : {late early}}]
}

# Setup and hold are timed from the input at zero delay, clock to output to the port at zero
# output delay. The clock uncertainty is zero on both sides, so a setup figure is the period
# less the worst slack, a hold figure the negated worst slack, and a clock-to-output figure
# the latest (late) or earliest (early) arrival at the port.
proc set_port_delays {measured} {
    foreach arc $measured {
        lassign $arc port clock way
        if {$way eq "in"} {
            set_input_delay 0 -clock $clock [get_ports $port]
        } else {
            set_output_delay 0 -clock $clock [get_ports $port]
        }
    }
}

proc arc_figures {measured args} {
    set figures {}
    foreach arc $measured {
        lassign $arc port clock way
        if {$way eq "in"} {
            set period [get_property [get_clocks $clock] period]
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay {*}$args]
                if {![llength $ends]} continue
                set slack [tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]]
                dict set figures "$port $check" [expr {$check eq "setup" ? $period - $slack : -$slack}]
            }
        } else {
            foreach {edge delay pick} {late max max early min min} {
                set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay {*}$args]
                if {![llength $ends]} continue
                dict set figures "$port $edge" [tcl::mathfunc::$pick {*}[lmap end $ends { get_property $end arrival }]]
            }
        }
    }
    return $figures
}

# The hand-off constraints, one whole command a line.
proc sdc_commands {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [lsearch -all -inline -not -regexp [split [string map [list "\\\n" " "] $text] \n] {^\s*(#|$)}]
}

proc write_results {file results} {
    set channel [open $file.part w]
    puts $channel $results
    close $channel
    file rename -force $file.part $file
}

# Each pin of a macro with its direction and its shapes, a layer and a box in um each.
proc pin_records {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set records {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
                    {*}[lmap coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                        expr {$coordinate / double($dbu)}
                    }]]
            }
        }
        dict set records [$mterm getName] [list [string tolower [$mterm getIoType]] [lsort $shapes]]
    }
    return $records
}

# REFERENCE
# The pins of the abstract that the NPU holds from the last release, read in a session of
# their own, since both abstracts name their macro mac_engine.
if {$step eq "reference"} {
    set reference_lef $::env(HANDOFF_REFERENCE_LEF)
    read_lef $::env(TECH_LEF)
    read_lef $reference_lef
    set master [[ord::get_db] findMaster mac_engine]
    if {$master eq "NULL" || $master eq ""} { error "$reference_lef holds no macro mac_engine" }
    set pins [pin_records $master]
    puts "reference: [dict size $pins] pins in $reference_lef"
    write_results $out_dir/reference.results [list lef $reference_lef pins $pins]
    exit 0
}

# PARENT
# A parent of one engine, placed as the NPU places it and timed with the three models.
if {$step eq "parent"} {
    set faults {}
    set notes {}
    set lef $::env(HANDOFF_LEF)

    # MODELS
    define_corners {*}$corners
    foreach corner $corners model $::env(HANDOFF_LIBS) {
        if {$model eq "" || ![file exists $model]} { error "no timing model for the $corner corner" }
        read_liberty -corner $corner $model
    }
    set library_names [lmap library [get_libs *] { get_name $library }]
    foreach corner $corners {
        if {[llength [lsearch -all -exact $library_names mac_engine_$corner]] != 1} {
            lappend faults "the $corner model must be the one library mac_engine_$corner, found libraries: $library_names"
        }
    }
    if {[llength $library_names] != [llength $corners]} {
        lappend faults "[llength $library_names] libraries read for [llength $corners] corners: $library_names"
    }

    # ABSTRACT
    read_lef $::env(TECH_LEF)
    read_lef [lindex $::env(CELL_LEFS) 0]
    read_lef $lef
    set tech [ord::get_db_tech]
    set dbu [$tech getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster mac_engine]
    if {$master eq "NULL" || $master eq ""} { error "$lef holds no macro mac_engine" }

    # PARENT NETLIST
    set buses {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            set base $name
            dict set buses $base {}
        }
        dict set directions $base [string tolower [$mterm getIoType]]
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "  [dict get $directions $base] $range$base;"
        lappend connections "    .$base\($base\)"
    }
    set parent_netlist $out_dir/npu_slot.v
    set channel [open $parent_netlist w]
    puts $channel "module npu_slot ([join [dict keys $buses] {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  mac_engine u_engine (\n[join $connections ",\n"]\n  );\nendmodule"
    close $channel
    read_verilog $parent_netlist
    link_design npu_slot

    # FLOORPLAN
    # The engine stands 21.6 um in from the parent's corner. That is a whole number of sites,
    # rows, M4 and M5 tracks and M9 strap pitches, so its pins meet the parent's tracks.
    set outline {411.696 421.2}
    set margin 21.6
    lassign $outline width height
    set die [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
    initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $die
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
    set block [ord::get_db_block]
    set engine [$block findInst u_engine]
    $engine setOrient R0
    $engine setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
    $engine setPlacementStatus FIRM
    set master_width [$master getWidth]
    set master_height [$master getHeight]
    if {$master_width != round($width * $dbu) || $master_height != round($height * $dbu)} {
        lappend faults [format "outline %.3f x %.3f um, not %s x %s um" \
            [expr {$master_width / double($dbu)}] [expr {$master_height / double($dbu)}] $width $height]
    }

    # PLACEMENT
    set grid [$tech getManufacturingGrid]
    set die_box [$block getDieArea]
    set engine_box [$engine getBBox]
    lassign [$engine getLocation] engine_x engine_y
    if {$engine_x % $grid || $engine_y % $grid} {
        lappend faults "the engine's origin is off the manufacturing grid of $grid dbu"
    }
    if {[$engine getOrient] ne "R0" || ![$engine isFixed]} {
        lappend faults "the engine is [$engine getOrient] and [$engine getPlacementStatus], not R0 and fixed"
    }
    if {[$engine_box xMin] < [$die_box xMin] || [$engine_box yMin] < [$die_box yMin] \
            || [$engine_box xMax] > [$die_box xMax] || [$engine_box yMax] > [$die_box yMax]} {
        lappend faults "the engine's outline leaves the parent's die"
    }
    foreach other [$block getInsts] {
        if {$other eq $engine} continue
        set box [$other getBBox]
        if {[$box xMin] < [$engine_box xMax] && [$box xMax] > [$engine_box xMin] \
                && [$box yMin] < [$engine_box yMax] && [$box yMax] > [$engine_box yMin]} {
            lappend faults "the engine overlaps [$other getName]"
        }
    }

    # PIN RULE
    # From the pin tables of the specification's floorplan and the integration notes.
    set pin_rule "west on M4: opa_*, opb_*, op_replay, scan_in 0 to 15;\
east on M4: res_*, scan_out 0 to 15; south on M5: apb_*, pclk, presetn, clk, rst_n, fault,\
scan_en, test_mode, scan_in and scan_out 16 to 20; north: none"
    proc expected_side {name} {
        if {[regexp {^(opa_|opb_|op_replay$)} $name]} { return west }
        if {[regexp {^res_} $name]} { return east }
        if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain] && $chain < 16} {
            return [expr {$kind eq "in" ? "west" : "east"}]
        }
        if {[regexp {^(apb_\w+|pclk|presetn|clk|rst_n|fault|scan_en|test_mode)(\[\d+\])?$} $name]
            || [regexp {^scan_(in|out)\[(1[6-9]|20)\]$} $name]} {
            return south
        }
        return ""
    }
    set side_layers {west M4 east M4 south M5}

    # The array chains 4r to 4r + 3 sit beside tile row r, counted from the north. The south
    # strip is 54.00 um, the rows are 88.56 um apart and the tiles are 80.46 um high.
    proc chain_row_span {chain} {
        set bottom [expr {54.00 + (3 - $chain / 4) * 88.56}]
        return [list $bottom [expr {$bottom + 80.46}]]
    }

    # SIGNAL PINS
    set tracks {}
    foreach layer {M4 M5} {
        set track_grid [$block findTrackGrid [$tech findLayer $layer]]
        foreach coordinate [expr {$layer eq "M4" ? [$track_grid getGridY] : [$track_grid getGridX]}] {
            dict set tracks $layer $coordinate 1
        }
    }
    set side_count {west 0 east 0 south 0 north 0}
    set signal_count 0
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend boxes $box }
        }
        if {![llength $boxes]} {
            lappend faults "pin $name has no shape"
            continue
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies $name [list [$mterm getSigType] $boxes]
            continue
        }
        incr signal_count
        set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
        set x_min [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set y_min [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
        set x_max [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        set y_max [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
        set sides {}
        if {$x_min <= 0} { lappend sides west }
        if {$x_max >= $master_width} { lappend sides east }
        if {$y_min <= 0} { lappend sides south }
        if {$y_max >= $master_height} { lappend sides north }
        if {[llength $sides] != 1} {
            lappend faults "port $name touches [expr {[llength $sides] ? [join $sides { and }] : {no edge}}]"
            continue
        }
        set side [lindex $sides 0]
        dict incr side_count $side
        set expected [expected_side $name]
        if {$expected eq ""} {
            lappend faults "port $name is on the $side edge and in no line of the pin rule"
        } elseif {$side ne $expected} {
            lappend faults "port $name is on the $side edge, not the $expected edge"
        }
        if {$side eq "north"} continue
        set layer [dict get $side_layers $side]
        if {$layers ne $layer} {
            lappend faults "port $name on the $side edge is on [join $layers {, }], not $layer"
            continue
        }
        set centre [expr {$layer eq "M4" ? ($y_min + $y_max) / 2 + $engine_y : ($x_min + $x_max) / 2 + $engine_x}]
        if {![dict exists $tracks $layer $centre]} {
            lappend faults [format "port %s is off the parent's %s tracks at %.3f um" \
                $name $layer [expr {$centre / double($dbu)}]]
        }
        if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain] && $chain < 16} {
            lassign [chain_row_span $chain] bottom top
            set y [expr {($y_min + $y_max) / 2.0 / $dbu}]
            if {$y < $bottom || $y > $top} {
                lappend faults [format "port %s at y %.3f um is not beside tile row %d (%.2f to %.2f um)" \
                    $name $y [expr {$chain / 4}] $bottom $top]
            }
        }
    }
    lappend notes "pin rule, $pin_rule"
    lappend notes "signal pins $signal_count, west [dict get $side_count west], east [dict get $side_count east],\
south [dict get $side_count south], north [dict get $side_count north]"

    # SUPPLY PINS
    # VDD and VSS are full-height M9 straps, 1.6 um wide, each net at a 21.6 um pitch.
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $supplies $name]} {
            lappend faults "no $name pin"
            continue
        }
        lassign [dict get $supplies $name] kind boxes
        if {$kind ne $use} { lappend faults "pin $name is $kind, not $use" }
        set layers [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]]
        if {$layers ne "M9"} { lappend faults "pin $name is on [join $layers {, }], not M9 alone" }
        set lefts {}
        foreach box $boxes {
            if {[$box yMin] > 0 || [$box yMax] < $master_height} {
                lappend faults "a $name strap at x [expr {[$box xMin] / double($dbu)}] um does not span the height"
            }
            if {[$box getDX] != round(1.6 * $dbu)} {
                lappend faults "a $name strap is [expr {[$box getDX] / double($dbu)}] um wide, not 1.6 um"
            }
            lappend lefts [$box xMin]
        }
        set lefts [lsort -integer $lefts]
        foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
            if {$right - $left != round(21.6 * $dbu)} {
                lappend faults [format "%s straps at %.3f and %.3f um are not 21.6 um apart" \
                    $name [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
            }
        }
        lappend notes "$name [llength $boxes] straps on $layers"
    }

    # OBSTRUCTIONS
    # The union of the boxes inside the outline, summed over the grid of their own edges.
    proc covered_area {boxes width height} {
        set xs [list 0 $width]
        set ys [list 0 $height]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            lappend xs [expr {max(0, min($width, $x0))}] [expr {max(0, min($width, $x1))}]
            lappend ys [expr {max(0, min($height, $y0))}] [expr {max(0, min($height, $y1))}]
        }
        set xs [lsort -integer -unique $xs]
        set ys [lsort -integer -unique $ys]
        set area 0.0
        foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
            foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
                foreach box $boxes {
                    lassign $box bx0 by0 bx1 by1
                    if {$bx0 <= $x0 && $bx1 >= $x1 && $by0 <= $y0 && $by1 >= $y1} {
                        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
                        break
                    }
                }
            }
        }
        return $area
    }
    set obstructions {}
    set reach 0
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set reach [tcl::mathfunc::max $reach [expr {-[$box xMin]}] [expr {-[$box yMin]}] \
            [expr {[$box xMax] - $master_width}] [expr {[$box yMax] - $master_height}]]
    }
    set outline_area [expr {double($master_width) * $master_height}]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
        set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
        set share [expr {[covered_area $boxes $master_width $master_height] / $outline_area}]
        if {$share < 1.0} {
            lappend faults [format "obstructions on %s cover %.2f%% of the outline, not all of it" $layer [expr {100 * $share}]]
        }
    }
    lappend notes "obstructions on M1 to M9 checked over the whole outline"
    if {$reach > 0} {
        lappend notes [format "obstructions reach %.3f um beyond the outline" [expr {$reach / double($dbu)}]]
    }
    if {$reach >= round($margin * $dbu)} {
        lappend faults "obstructions reach beyond the parent's die"
    }

    # PORTS OF THE MODELS
    foreach corner $corners {
        set cell [get_lib_cells -quiet mac_engine_$corner/mac_engine]
        if {$cell eq ""} {
            lappend faults "no cell mac_engine in the $corner model"
            continue
        }
        set missing {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set port [$cell find_liberty_port [$mterm getName]]
            if {$port eq "NULL" || $port eq ""} {
                lappend missing [$mterm getName]
            } elseif {[get_property $port direction] ne [string tolower [$mterm getIoType]]} {
                lappend faults "port [$mterm getName] is [get_property $port direction] in the $corner model"
            }
        }
        if {[llength $missing]} {
            lappend faults "the $corner model lacks [llength $missing] ports of the abstract: [lrange $missing 0 9]"
        }
    }

    # MODEL TIMING
    # The parent takes the hand-off constraints' clocks, output loads and global derates, as the
    # integration notes tell the NPU to set them. The derates scale the models' clock-to-output
    # arcs. The check arcs hold the block's derated paths already, and a derate without
    # -cell_check leaves them alone.
    set derates {}
    foreach command [sdc_commands $handoff_sdc] {
        if {[regexp {^(create_clock|set_load)\M} $command]} {
            eval $command
        }
        if {[regexp {^set_timing_derate\M} $command] && ![string match {*\[*} $command]} {
            lappend derates $command
        }
    }
    foreach way {early late} {
        if {![llength [lsearch -all -regexp $derates "^set_timing_derate -$way \[0-9.\]+\$"]]} {
            lappend faults "the hand-off constraints hold no global $way derate for the parent"
        }
    }
    foreach command $derates {
        eval $command
        lappend notes "parent derate: $command"
    }
    set_propagated_clock [all_clocks]
    set_input_transition $boundary_slew [all_inputs]
    set measured [measured_ports]
    set_port_delays $measured
    set model_figures {}
    foreach corner $corners {
        dict set model_figures $corner [arc_figures $measured -corner $corner]
    }

    foreach note $notes { puts "parent: $note" }
    foreach fault $faults { puts "parent: FAULT: $fault" }
    write_results $out_dir/parent.results [list faults $faults notes $notes measured $measured \
        model $model_figures pins [pin_records $master]]
    exit 0
}

# FLAT
# The engine's final netlist with its sixteen tiles and each copy's parasitics, under the
# hand-off constraints with sign-off's derates. Driving cells are left out, since the models
# were written without them. The measured ports and the resets lose their port delays, so
# that only the zero delays below time the ports and no reset path reaches an output. The
# ports are timed without the derates as well, to show what the derates add.
if {$step eq "flat"} {
    set corner $::env(HANDOFF_CORNER)
    set top_build $::env(HANDOFF_TOP_BUILD)
    set tile_build $::env(HANDOFF_TILE_BUILD)

    # LIBRARIES AND NETLISTS
    foreach library $::env(FLAT_LIBS) { read_liberty $library }
    read_verilog $tile_build/final/mac_tile.v
    read_verilog $top_build/final/mac_engine.v
    link_design mac_engine
    set tiles [get_cells -filter "ref_name == mac_tile"]
    if {[llength $tiles] != 16} { error "[llength $tiles] tiles linked, not 16" }

    # CONSTRAINTS
    set measured [measured_ports]
    set freed [dict create]
    foreach port [concat [lmap arc $measured { lindex $arc 0 }] $reset_ports] { dict set freed $port 1 }
    set kept {}
    foreach command [sdc_commands $handoff_sdc] {
        if {[regexp {^set_driving_cell\M} $command]} continue
        if {[regexp {^set_(?:input|output)_delay\M.*\[get_ports (?:\{([^\}]+)\}|([^\]\s]+))\]\s*$} $command \
                -> braced bare] && [dict exists $freed "$braced$bare"]} continue
        lappend kept $command
    }
    set flat_sdc $out_dir/flat_$corner.sdc
    set channel [open $flat_sdc w]
    puts $channel [join $kept \n]
    close $channel
    read_sdc $flat_sdc

    # PARASITICS
    read_spef $top_build/final/mac_engine.spef
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $tile_build/final/mac_tile.spef
    }
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "no count of unannotated drivers in:\n$annotation"
    }

    # TIMING
    set_clock_uncertainty 0 [all_clocks]
    set_input_transition $boundary_slew [all_inputs]
    set_port_delays $measured
    set figures [arc_figures $measured]
    unset_timing_derate
    set nominal [arc_figures $measured]

    puts "flat $corner: [llength $tiles] tiles with parasitics read for each, $unannotated drivers without parasitics,\
[llength $measured] ports measured"
    write_results $out_dir/flat_$corner.results [list measured $measured figures $figures nominal $nominal \
        tiles [llength $tiles] unannotated $unannotated]
    exit 0
}

# VERDICT
# A parent that times with the models and sign-off's derates must be nowhere more optimistic
# than the flat netlists with those derates. The margin of an arc is the parent's figure less
# the flat one for setup, hold and late arrival, and the flat one less the parent's for early
# arrival, so a negative margin is optimistic. Both sides come from the same timer, netlists
# and parasitics and differ by the models' table interpolation, up to 1.5 ps here at the
# 15 ps ramp, so the limit is -2 ps.
if {$step eq "verdict"} {
    set label handoff-check
    if {[info exists ::env(HANDOFF_LABEL)] && $::env(HANDOFF_LABEL) ne ""} { set label $::env(HANDOFF_LABEL) }
    set tolerance_ps 2.0
    set failed 0

    proc read_results {file} {
        if {![file exists $file]} { return "" }
        set channel [open $file]
        set results [read $channel]
        close $channel
        if {[catch {dict size $results}]} { return "" }
        return $results
    }

    # PARENT
    set parent [read_results $out_dir/parent.results]
    set model {}
    if {$parent eq ""} {
        puts "$label: the parent run left no results: FAIL"
        set failed 1
    } else {
        foreach note [dict get $parent notes] { puts "$label: $note" }
        foreach fault [dict get $parent faults] {
            puts "$label: FAULT: $fault"
            set failed 1
        }
        if {![llength [dict get $parent faults]]} {
            puts "$label: outline, pins, supplies, obstructions, placement and model ports in the parent: PASS"
        }
        set model [dict get $parent model]
    }

    # PINS AGAINST THE REFERENCE
    # Names, directions, layers, shapes and the order of the pins must equal those of the last
    # release's abstract.
    set reference [read_results $out_dir/reference.results]
    if {$reference eq ""} {
        puts "$label: the reference run left no results: FAIL"
        set failed 1
    } elseif {$parent ne ""} {
        set pins [dict get $parent pins]
        set reference_pins [dict get $reference pins]
        set differences {}
        foreach name [lsort -dictionary [dict keys $reference_pins]] {
            if {![dict exists $pins $name]} {
                lappend differences "pin $name of the reference abstract is missing"
                continue
            }
            lassign [dict get $reference_pins $name] reference_direction reference_shapes
            lassign [dict get $pins $name] direction shapes
            if {$direction ne $reference_direction} {
                lappend differences "pin $name differs from the reference abstract in its direction:\
$direction, not $reference_direction"
            }
            if {$shapes ne $reference_shapes} {
                lappend differences "pin $name differs from the reference abstract in its shapes:\
[join $shapes {, }], not [join $reference_shapes {, }]"
            }
        }
        foreach name [lsort -dictionary [dict keys $pins]] {
            if {![dict exists $reference_pins $name]} {
                lappend differences "pin $name is not in the reference abstract"
            }
        }
        if {![llength $differences] && [dict keys $pins] ne [dict keys $reference_pins]} {
            set position 0
            foreach name [dict keys $pins] reference_name [dict keys $reference_pins] {
                if {$name ne $reference_name} break
                incr position
            }
            lappend differences "the pins are in another order than in the reference abstract,\
pin [incr position] is $name, not $reference_name"
        }
        foreach difference [lrange $differences 0 19] { puts "$label: FAULT: $difference" }
        if {[llength $differences] > 20} {
            puts "$label: FAULT: and [expr {[llength $differences] - 20}] more differences from the reference abstract"
        }
        if {[llength $differences]} {
            set failed 1
        } else {
            puts "$label: [dict size $pins] pins with the names, directions, layers, shapes and order of\
[dict get $reference lef]: PASS"
        }
    }

    # TIMING
    proc margin_of {check parent flat} {
        return [expr {$check eq "early" ? $flat - $parent : $parent - $flat}]
    }
    proc shown {value} {
        if {$value eq ""} { return - }
        return [format %.2f $value]
    }

    set report $out_dir/timing.rpt
    set channel [open $report w]
    puts $channel "Parent: the parent netlist with the three models in one session and the hand-off constraints'\
global derates. Flat: the final netlists of both levels with each copy's parasitics and the hand-off\
constraints' derates, one session a corner (nominal: the same without derates). Both sides take a\
$boundary_slew ps ramp on every input and the hand-off loads, and no clock uncertainty."
    puts $channel "setup: the period less the worst setup slack from the port at zero input delay."
    puts $channel "hold: the negated worst hold slack from the port at zero input delay."
    puts $channel "late, early: the latest and earliest arrival at the port from the clock's edge at its pin."
    puts $channel "margin: parent - flat for setup, hold and late, flat - parent for early; negative is optimistic."
    puts $channel "All figures in ps."
    puts $channel [format "%-10s %-16s %-6s %-7s %10s %10s %10s %8s  %s" interface port check corner \
        parent flat nominal margin verdict]

    puts ""
    puts "Parent: the views with the hand-off constraints' global derates. Flat: the final netlists with the\
constraints' derates. margin: parent - flat for setup, hold and late, flat - parent for early, in ps;"
    puts "negative is optimistic. added: what the derates add to the flat figure. Every arc is in $report."
    set measured {}
    if {$parent ne ""} { set measured [dict get $parent measured] }
    if {![llength $measured]} {
        puts "$label: the parent measured no ports: FAIL"
        set failed 1
    }
    foreach corner $compared_corners {
        set flat [read_results $out_dir/flat_$corner.results]
        if {$flat eq ""} {
            puts "$label: the flat run at the $corner corner left no results: FAIL"
            set failed 1
            continue
        }
        if {[dict get $flat measured] ne $measured} {
            puts "$label: the flat run at the $corner corner measured other ports than the parent: FAIL"
            set failed 1
            continue
        }
        set summary {}
        foreach arc $measured {
            lassign $arc port clock way interface
            foreach check [checks_of $way] {
                set key "$port $check"
                set values [lmap side [list [dict get $model $corner] [dict get $flat figures] [dict get $flat nominal]] {
                    expr {[dict exists $side $key] ? [dict get $side $key] : ""}
                }]
                lassign $values parent_value flat_value nominal_value
                set group "$interface $check"
                dict incr summary "$group ports"
                if {$parent_value eq "" && $flat_value eq ""} {
                    set verdict "no path"
                    dict incr summary "$group unpathed"
                    set margin ""
                } elseif {$parent_value eq "" || $flat_value eq ""} {
                    set verdict FAIL
                    set margin ""
                    dict lappend summary "$group missing" $port
                } else {
                    set margin [margin_of $check $parent_value $flat_value]
                    set added [margin_of $check $flat_value $nominal_value]
                    set verdict [expr {$margin >= -$tolerance_ps ? "PASS" : "FAIL"}]
                    if {![dict exists $summary "$group least"] || $margin < [lindex [dict get $summary "$group least"] 0]} {
                        dict set summary "$group least" [list $margin $port]
                    }
                    if {![dict exists $summary "$group most"] || $margin > [dict get $summary "$group most"]} {
                        dict set summary "$group most" $margin
                    }
                    foreach {bound pick} {low min high max} {
                        set previous [expr {[dict exists $summary "$group added $bound"] ? [dict get $summary "$group added $bound"] : $added}]
                        dict set summary "$group added $bound" [tcl::mathfunc::$pick $previous $added]
                    }
                }
                puts $channel [format "%-10s %-16s %-6s %-7s %10s %10s %10s %8s  %s" $interface $port $check $corner \
                    [shown $parent_value] [shown $flat_value] [shown $nominal_value] [shown $margin] $verdict]
            }
        }

        # One line for each interface, check and corner.
        foreach {interface clock inputs outputs} $interfaces {
            foreach way {in out} {
                if {![llength [expr {$way eq "in" ? $inputs : $outputs}]]} continue
                foreach check [checks_of $way] {
                    set group "$interface $check"
                    set count [dict get $summary "$group ports"]
                    set unpathed [expr {[dict exists $summary "$group unpathed"] ? [dict get $summary "$group unpathed"] : 0}]
                    set head [format "%-10s %-6s %-5s %4d %s" $interface $check $corner $count [expr {$count == 1 ? "port" : "ports"}]]
                    if {$unpathed} { append head ", $unpathed without paths" }
                    if {[dict exists $summary "$group missing"]} {
                        set missing [dict get $summary "$group missing"]
                        puts "$label: $head, [llength $missing] timed on one side only: [lrange $missing 0 4]: FAIL"
                        set failed 1
                        continue
                    }
                    if {![dict exists $summary "$group least"]} {
                        puts "$label: $head, none timed: FAIL"
                        set failed 1
                        continue
                    }
                    lassign [dict get $summary "$group least"] least at
                    set line [format "%s, added %+.1f to %+.1f, margin %+.2f (%s) to %+.2f" $head \
                        [dict get $summary "$group added low"] [dict get $summary "$group added high"] \
                        $least $at [dict get $summary "$group most"]]
                    if {$least < -$tolerance_ps} {
                        puts "$label: $line, optimistic by [format %.2f [expr {-$least}]] ps at $at: FAIL"
                        set failed 1
                    } else {
                        puts "$label: $line: PASS"
                    }
                }
            }
        }
    }

    # TYPICAL MODEL
    # No flat run is made at TT. Each clock-to-output figure of its model must lie between those
    # of FF and SS. A setup or hold figure is the difference of a data path and a clock tree, which
    # need not move together between corners, so it only has to be there.
    set typical_count 0
    set outside {}
    foreach arc $measured {
        lassign $arc port clock way
        foreach check [checks_of $way] {
            set key "$port $check"
            set values [lmap corner {fast typical slow} {
                expr {[dict exists $model $corner $key] ? [dict get $model $corner $key] : ""}
            }]
            if {[lsearch -exact $values ""] >= 0} {
                if {[join $values ""] ne ""} { lappend outside "$key missing at some corners" }
                continue
            }
            lassign $values fast typical slow
            incr typical_count
            if {$way eq "out" && ($typical < min($fast, $slow) || $typical > max($fast, $slow))} {
                lappend outside [format "%s %.2f not between %.2f and %.2f" $key $typical $fast $slow]
            }
        }
    }
    if {[llength $outside]} {
        puts "$label: typical model, [llength $outside] arcs amiss: [join [lrange $outside 0 4] {; }]: FAIL"
        set failed 1
    } else {
        puts "$label: typical model, $typical_count arcs at every corner, clock to output between FF and SS: PASS"
    }
    close $channel

    puts ""
    set rule [format "no arc more than %g ps optimistic" $tolerance_ps]
    if {$failed} {
        puts "$label: the abstract in a parent and against the reference, and the models with the derates against\
the flat netlists with the derates, $rule: FAIL"
        exit 1
    }
    puts "$label: the abstract in a parent and against the reference, and the models with the derates against\
the flat netlists with the derates, $rule: PASS"
    exit 0
}

error "unknown step $step"
