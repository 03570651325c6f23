proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' Liberty in ns comes last.
foreach lib [concat [env_list SLOW_LIBS] [env_list MACRO_LIBS]] {
    read_liberty $lib
}
foreach lef [env_list LEF_FILES] {
    read_lef $lef
}

# CELLS
# Flops with a true output have no scan twin in the kit, and scan flops go in after the
# floorplan. The x1p and xp sizes are left out to ease congestion.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

# REGISTERS
# Registers keep their names, polarity and count, so that the RTL check pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4

# SOURCES
set blackboxes [env_list BLACKBOXES]
# Bits of unpacked arrays are named as the sign-off's reader of the RTL names them, so that
# its check pairs the registers that drive them.
set read_options [list -top $top -arrays bits]
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}[env_list RTL_FILES]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Port delays count from the mean arrival at the registers, so the registers are taken as
# clocked at the edge itself. Without this the estimate moves every port by its clock tree.
set_clock_latency 0 [all_clocks]

# ESTIMATE
# The flow closes at the faster grade's period. Synthesis aims at 95% of it, since the layout's
# clock skew and derates take some of the margin that its estimate leaves, and prices the low
# threshold cells by area alone, since the kit's flavours share footprints.
set_layout_estimate -figures {aim 0.95 leak_price 0}

# BUILD
synthesize -stages $out/stages
write_hints $out/hints

# RESULTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 4 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
