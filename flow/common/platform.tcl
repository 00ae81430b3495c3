# ===========================================================================
# platform.tcl  ASAP7 files, corners and cell choices
# ===========================================================================

set platform_dir  [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir       [file join $platform_dir lib NLDM]
set lef_dir       [file join $platform_dir lef]

# ---------------------------------------------------------------------------
# Threshold flavours
# ---------------------------------------------------------------------------

# LVT comes first, so flip-flops, ties and clock buffers are LVT. RVT is kept
# for leakage recovery and SLVT for the few paths that need it.
set vt_flavors    {L R SL}
set vt_primary    [lindex $vt_flavors 0]
set vt_file_names {L LVT R RVT SL SLVT}

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------

set tech_lef      [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs     {}
set cell_gds      {}
foreach flavor $vt_flavors {
  lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  lappend cell_gds  [file join $platform_dir gds asap7sc7p5t_28_${flavor}_220121a.gds]
}

set klayout_tech  [file join $platform_dir KLayout asap7.lyt]
set rcx_rules     [file join $platform_dir rcx_patterns.rules]

# ---------------------------------------------------------------------------
# Liberty by corner
# ---------------------------------------------------------------------------

# Corner name, Liberty process code, and the role that timing gives it
set corners       {slow fast typical}
set corner_code   {slow SS fast FF typical TT}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

foreach {corner code} $corner_code {
  set corner_libs($corner) {}
  foreach flavor $vt_flavors {
    set vt [dict get $vt_file_names $flavor]
    foreach {group date} $library_dates {
      set name asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib
      if {$group ne "SEQ"} {
        append name .gz
      }
      lappend corner_libs($corner) [file join $lib_dir $name]
    }
  }
}

# Flip-flops are mapped from one sequential library only
set synth_seq_lib [file join $lib_dir asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set site_name       asap7sc7p5t
set row_height      0.270
set site_width      0.054
set tap_cell        TAPCELL_ASAP7_75t_$vt_primary
set tie_high        {TIEHIx1_ASAP7_75t_L H}
set tie_low         {TIELOx1_ASAP7_75t_L L}
set buffer_cell     {BUFx2_ASAP7_75t_L A Y}

# Negative-level latch, open while its clock is low
set lockup_latch    {DLLx1_ASAP7_75t_L D CLK Q}

# Clock tree buffers, largest last
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Fill goes in after routing. The decap cells carry M1 shapes that can
# break spacing to the routed wires, so only the plain fillers are used,
# in every flavour, since a gap takes the implant of its neighbours.
set fill_cells      {}
foreach flavor $vt_flavors {
  lappend fill_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set physical_cells  {TAPCELL_* FILLER*}

# The fractional sizes crowd the pins. DFFHQx4 is barred because it has no
# scan twin, so every flop maps to DFFHQN. Synthesis also leaves out scan
# flops and clock gates, which come only from the scan swap and the RTL.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set synth_dont_use  [concat $dont_use_cells {SDF* ICG*}]

# Plain flip-flop and its scan twin, by drive
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
