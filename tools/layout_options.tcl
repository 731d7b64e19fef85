# The layout tool's own repair options, by the flow's names for what a repair may change
# The flow library and the block's settings name a scope (see flow/lib/setup.tcl, proc repair_options);
# this hook gives the options that the layout tool takes for it. A tool with no such option gets an empty
# list for "all", and fails the stage for any other scope, so that no setting is dropped silently.

# Setup repair: every move on every cell that the repair may improve for slack and area; only the cells of
# paths that miss, a few at a time, each timed; or sizing alone, with no buffer put in or taken out
set ::flow_tool_options(setup.all) {}
set ::flow_tool_options(setup.failing) {-few_cells}
set ::flow_tool_options(setup.sizes_only) {-skip_buffering -skip_buffer_removal}

# Hold repair: pad every end that the margin reaches, or only those that miss the margin
set ::flow_tool_options(hold.all) {}
set ::flow_tool_options(hold.missed_only) {-hold_missed_only}

# Repair on a routed layout: whether cells may move
set ::flow_tool_options(moves.free) {}
set ::flow_tool_options(moves.held) {-skip_cell_moves}
