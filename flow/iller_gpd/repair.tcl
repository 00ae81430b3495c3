# ===========================================================================
# repair.tcl  Electrical repair of the top with headroom
# ===========================================================================

# Slew and capacitance headroom
# Placement repair works to 80 % of the Liberty's slew and capacitance
# limits. Routing detours and the hold buffers added after placement took
# nets that this repair had left just inside the limits up to 47 % over
# them (writer data to the SRAM row, SRAM read data, SRAM row address).
set slew_margin 20
set cap_margin  20
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
