# ===========================================================================
# placed_netlist.tcl  Top netlist written from a placed database
# ===========================================================================

# Taps and fill have no timing view, so they are left out
read_db $::env(INPUT)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(RESULT)
