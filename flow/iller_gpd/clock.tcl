# ===========================================================================
# clock.tcl  Core and APB clock trees of the top
# ===========================================================================

set block [ord::get_db_block]

proc register_clock_pins {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Whether a net hangs below the root net through buffers and inverters only
proc below_root {net root} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

# ===========================================================================
# SRAM clocks off the tree
# ===========================================================================

# The tree builder puts the SRAMs on the macro tree with the partitions,
# where they are clocked well ahead of the registers that they exchange
# data with. They are taken off now and joined to the register tree below.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# ===========================================================================
# Trees
# ===========================================================================

# Clock wires are estimated on M5, which is much nearer the routed clock
# nets than the platform's average.
set_wire_rc -clock -layer M5

# The partitions' clock pins carry their own insertion delay in their
# Liberty, so the builder reaches them earlier than the top's registers.
clock_tree_synthesis \
  -root_buf              BUFx12_ASAP7_75t_L \
  -buf_list              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable

# ===========================================================================
# SRAM clocks on the register tree
# ===========================================================================

# Each SRAM takes the leaf net of the nearest register of its own tree
set register_pins [register_clock_pins]
foreach entry $sram_clocks {
  lassign $entry sram_pin root_net
  set sram_box [$sram_pin getBBox]
  set best ""
  set best_distance ""
  foreach pin $register_pins {
    set box [$pin getBBox]
    set distance [expr {abs([$box xMin] - [$sram_box xMin]) + abs([$box yMin] - [$sram_box yMin])}]
    if {$best_distance ne "" && $distance >= $best_distance} continue
    if {![below_root [$pin getNet] $root_net]} continue
    set best $pin
    set best_distance $distance
  }
  if {$best eq ""} {
    error "clock: no register below [$root_net getName] for [[$sram_pin getInst] getName]"
  }
  $sram_pin connect [$best getNet]
}

repair_clock_nets
