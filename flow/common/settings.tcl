# STAGE SETTINGS
# Every stage starts here: the block's own settings, then the kit, then the tool's hooks.
set block $::env(BLOCK)
set build_dir $::env(BLOCK_BUILD)
source flow/$block/setup.tcl
source flow/common/kit.tcl
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
    source $::env(FLOW_TOOL_HOOKS)
}
