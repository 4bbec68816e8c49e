# ==============================================================================
# write_netlist.tcl  Verilog netlist of one level's database
# ==============================================================================

# DATABASE is any stage's .odb of the level, NETLIST the file to write. The
# netlist keeps tap and filler instances, which the kit models as empty cells.
read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

set block [ord::get_db_block]
puts "write_netlist: [$block getName] with [llength [$block getInsts]] instances to $::env(NETLIST)"
