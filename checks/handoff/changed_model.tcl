# ===========================================================================
# changed_model.tcl  Copy of a Liberty model with one arc changed
# ===========================================================================

# Bad input of the model timing check. Arguments: model, result, pin,
# timing type and the change in ps, which is added to every value of the
# pin's first arc of that type.
source [file join [file dirname [file normalize [info script]]] liberty_groups.tcl]
lassign $argv model result pin timing_type change

set text [read_text $model]
lassign [group_span $text "    pin(\"$pin\")"] pin_start pin_end
set arc_type [string first "timing_type : $timing_type;" $text $pin_start]
if {$arc_type < 0 || $arc_type > $pin_end} {
  error "$pin has no $timing_type arc"
}
set arc_start [string last "timing() \{" $text $arc_type]
lassign [group_span $text "timing()" $arc_start] arc_start arc_end

set arc [string range $text $arc_start $arc_end]
set changed ""
while {[regexp -indices {values\("([^"]*)"\)} $arc whole numbers]} {
  lassign $numbers first last
  set values [lmap value [split [string range $arc $first $last] ,] {
    format %.5f [expr {[string trim $value] + $change}]
  }]
  append changed [string range $arc 0 [expr {$first - 1}]] [join $values ,]
  set arc [string range $arc [expr {$last + 1}] end]
}
append changed $arc

write_text $result [string replace $text $arc_start $arc_end $changed]
