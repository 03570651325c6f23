# STAGE SETTINGS
# Every stage starts here: the block's own settings, then the kit, then the tool's hooks.
set block $::env(BLOCK)
set build_dir $::env(BLOCK_BUILD)
source flow/$block/setup.tcl
# Routing layers: the signal range, and where the block names one, the range of the clock trunks
# (the clock nets that reach no clock pin of a register or macro).
set routing_layers [list -signal $signal_layers]
if {[info exists clock_trunk_layers]} { lappend routing_layers -clock $clock_trunk_layers }
source flow/common/kit.tcl
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
    source $::env(FLOW_TOOL_HOOKS)
}
