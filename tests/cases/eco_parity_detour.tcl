# The data input of u_comparator.row_parity[0] goes out to two free spare inverters of the
# nearest group at least 60 um away and back. The function stays, and the path grows by the
# two inverters and about twice that distance of wire. The register has 152 ps of setup at
# 909 ps on release 1.3's layout. Detours of 41 and 83 um cost it 109 and 272 ps, so one of 60
# to 75 um misses 909 ps and still meets 1000 ps.
set register {u_comparator.row_parity\[0\]$_DFF_P_}
set detour_um 60

set register_inst [spare_find_inst $register]
lassign [$register_inst getLocation] x y
set data [[[$register_inst findITerm D] getNet] getName]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FREE INVERTERS BY GROUP
set groups [dict create]
foreach inst [$db_block getInsts] {
    if {![regexp {^spare_(\d+)_inv_\d+$} [$inst getName] -> group]} continue
    if {[[$inst findITerm Y] getNet] ne "NULL"} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $detour_um * $dbu} continue
    dict lappend groups $group [list $distance [$inst getName]]
}
set nearest {}
dict for {group members} $groups {
    if {[llength $members] < 2} continue
    set members [lsort -integer -index 0 $members]
    if {![llength $nearest] || [lindex $members 0 0] < [lindex $nearest 0 0]} { set nearest $members }
}
if {![llength $nearest]} { error "eco case: no two free spare inverters $detour_um um or more from $register" }
set first [lindex $nearest 0 1]
set second [lindex $nearest 1 1]
puts [format "eco case: %s detours through %s and %s, %.1f um away" $register $first $second \
    [expr {[lindex $nearest 0 0] / double($dbu)}]]

# DETOUR
spare_new_net eco_detour_0
spare_new_net eco_detour_1
spare_connect $first A $data
spare_connect $first Y eco_detour_0
spare_connect $second A eco_detour_0
spare_connect $second Y eco_detour_1
spare_connect $register D eco_detour_1
