# Hand-off netlists

source $::env(PLATFORM_TCL)
set design $::env(DESIGN_NAME)
file mkdir $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_SOURCE)/final.odb

# Write the netlists without fill and taps
# Both leave out the same physical cells as the flow's own netlist, so that they list the same instances.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
set physical [concat $fillers $::env(TAP_CELL_NAME)]
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_DIR)/${design}_pg.v
puts "netlists: wrote $design.v and ${design}_pg.v from $::env(HANDOFF_SOURCE)/final.odb"
