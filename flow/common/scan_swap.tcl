# ===========================================================================
# scan_swap.tcl  Scan flip-flops and lockup latches
# ===========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap needs a scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Until the chains are stitched, each scan input reads the flop's own data
# input. Shift then captures as the function does, adds no cell, and keeps
# a synchronizer's first stage fed by one foreign signal only.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} continue
  if {![dict exists $scan_twins $base]} {
    error "no scan twin for $master_name"
  }
  set twin [$db findMaster [dict get $scan_twins $base]$suffix]

  set name       [$inst getName]
  set clock_net  [[$inst findITerm CLK] getNet]
  set data_net   [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm D]   connect $data_net
  [$scan_flop findITerm SI]  connect $data_net
  [$scan_flop findITerm SE]  connect $scan_enable
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $output_net
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match DFFH* [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "Scan swap: $swapped flip-flops to SDFH, $plain plain flip-flops left"
if {$plain > 0} {
  error "scan swap left $plain plain flip-flops"
}

# ---------------------------------------------------------------------------
# Lockup latches
# ---------------------------------------------------------------------------

# A chain that holds two clock domains passes from the first to the second
# through a latch on the first domain's clock. Until the chains are stitched
# after placement, the latch reads its chain's scan input, so that it is
# placed and timed with a driver.
lassign $lockup_latch latch_master latch_data latch_clock
dict for {chain domains} $scan_chains {
  if {[llength $domains] < 2} continue
  if {[llength $domains] > 2} {
    error "chain $chain has [llength $domains] clock domains, one lockup latch serves two"
  }
  set clock_port [$block findBTerm [lindex $domains 0]]
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  if {$clock_port eq "NULL" || $input_port eq "NULL"} {
    error "chain $chain needs ports [lindex $domains 0] and scan_in\[$chain\]"
  }
  set input_net [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block [$input_port getName]]
    $input_port connect $input_net
  }

  set latch [odb::dbInst_create $block [$db findMaster $latch_master] scan_lockup_$chain]
  [$latch findITerm $latch_clock] connect [$clock_port getNet]
  [$latch findITerm $latch_data]  connect $input_net
  puts "Scan swap: lockup latch scan_lockup_$chain on [lindex $domains 0]"
}
