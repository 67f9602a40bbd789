# CLOCK TREE
# The tree builder spends skew on data paths unless a limit bounds it. The bound keeps the register spread
# within its aim once the wires are extracted. Its leaves aim under the flow's clock slew aim, since it
# otherwise aims from the constraints' 0.30 ns and left register clock pins at 0.203 ns by the estimate.
set ::tool_options(clock_tree_synthesis) [list -max_skew 0.1 -max_sink_slew $::clock_slew_aim -no_gate_clones]

# WIRE ESTIMATES
# Estimates on placed cells follow the kit's extraction rules, so that the clock tree stage pads the trunk
# and the SRAM branch to latencies that hold once the layout is extracted.
proc hook_constraints {} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
