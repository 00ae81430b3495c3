# ===========================================================================
# merge_model.tcl  One Liberty model from the func and shift models
# ===========================================================================

# Arguments: functional model, shift model, result, library name and the
# supply ports. The result is the functional model with the scan ports'
# groups of the shift model, so that the scan ports carry their shift
# timing. The flat netlist that the models come from has no supply ports,
# so they are added without arcs, as a model of the database gives them.
lassign $argv func_file shift_file result library_name
set supplies [lrange $argv 4 end]
set scan_groups {{bus("scan_in")} {bus("scan_out")} {pin("scan_clk")} {pin("scan_en")}}

source [file join [file dirname [file normalize [info script]]] liberty_groups.tcl]

# Table templates by name with their text
proc templates {text} {
  set found [dict create]
  foreach {whole name} [regexp -all -inline {lu_table_template\((\w+)\) \{[^\}]*\}} $text] {
    dict set found $name $whole
  }
  return $found
}

set func_text  [read_text $func_file]
set shift_text [read_text $shift_file]
set func_templates  [templates $func_text]
set shift_templates [templates $shift_text]

foreach head $scan_groups {
  lassign [group_span $shift_text "    $head"] start end
  set group [string range $shift_text $start $end]

  # A template that the group uses must mean the same in both models
  foreach {whole name} [regexp -all -inline {\((template_\d+)\)} $group] {
    if {![dict exists $func_templates $name]
        || [dict get $func_templates $name] ne [dict get $shift_templates $name]} {
      error "$head uses $name, which the functional model lacks or defines otherwise"
    }
  }

  lassign [group_span $func_text "    $head"] start end
  set func_text [string replace $func_text $start $end $group]
}

# Supply ports before the end of the cell group, which ends on a line of
# its own
if {![regexp {\n  cell \("([^"]+)"\)} $func_text -> cell_name]} {
  error "$func_file has no cell group"
}
set cell_end [lindex [group_span $func_text "  cell (\"$cell_name\")"] 1]
set supply_groups ""
foreach supply $supplies {
  if {[string first "pin(\"$supply\")" $func_text] >= 0} {
    error "$func_file already has a pin $supply"
  }
  append supply_groups "    pin(\"$supply\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}\n"
}
set line_start [expr {[string last "\n" $func_text $cell_end] + 1}]
set func_text [string range $func_text 0 [expr {$line_start - 1}]]$supply_groups[string range $func_text $line_start end]

if {![regsub {^library \([^)]*\)} $func_text "library ($library_name)" func_text]} {
  error "$func_file has no library line"
}
write_text $result $func_text
