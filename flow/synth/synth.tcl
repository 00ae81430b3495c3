# ===========================================================================
# synth.tcl  Yosys synthesis of one level to ASAP7 cells
# ===========================================================================

yosys -import

set flow_dir   [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir common platform.tcl]

set design     $::env(DESIGN)
set netlist    $::env(RESULT)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Read
# ---------------------------------------------------------------------------

# Kit cells instantiated in the RTL (the clock gate) stay black boxes
read_liberty -lib -overwrite {*}$corner_libs(slow)

set slang_args [list -D SYNTHESIS --ignore-assertions --top $design]
foreach parameter $::env(SYNTH_PARAMS) {
  lappend slang_args -G $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Black boxes keep their parameter values on the instance, which OpenROAD's
# reader and a hardened block's view can't take, and all are the defaults
foreach {module parameters} {
  iller_lane     {DESKEW_DEPTH}
  fakeram_256x64 {BITS WORD_DEPTH ADDR_WIDTH corrupt_mem_on_X_p}
} {
  foreach parameter $parameters {
    setparam -unset $parameter t:$module
  }
}
setattr -unset init
hierarchy -check -top $design

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

synth -top $design -noabc

# Registers take the names of the signals that they hold in their own module,
# bit by bit, before flattening can give them the name of a port's net. Then
# constraints and equivalence can find them.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
flatten

# Bus registers read name_reg[index], as the usual naming has it
yosys cd $design
foreach entry [split [string trim [tee -q -s result.string select -list {t:$_*DFF*}]] "\n"] {
  set name [string range $entry [expr {[string first / $entry] + 1}] end]
  if {[regsub {^(.*?)((\[[0-9]+\])+)_reg$} $name {\1_reg\2} bus_name]} {
    yosys rename "\\$name" "\\$bus_name"
  }
}
yosys cd
opt -purge

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $synth_seq_lib {*}$dont_use_args
opt

# ABC maps for delay against the shorter clock, the core period
set constraints [file join [file dirname $netlist] abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $buffer_cell 0]"
puts $handle "set_load 3.9"
close $handle

set liberty_args {}
foreach library $corner_libs(slow) {
  lappend liberty_args -liberty $library
}
abc -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge

# Constants and feed-throughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

tee -o [file join $report_dir 1_synth_check.txt] check -mapped
tee -o [file join $report_dir 1_synth_stat.txt] stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist.tmp
file rename -force $netlist.tmp $netlist
