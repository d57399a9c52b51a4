# SPEF ANNOTATION
# A net that the SPEF leaves out or cuts is timed by its pin loads alone. Only the nets of the
# tree's dummy loads, which have no loads, may stay unannotated.
proc check_annotation { spef } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "$spef annotates some nets in part"
  }
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
      continue
    }
    set net [[get_pins $driver] net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      error "$spef leaves the net of $driver unannotated"
    }
  }
}
