# An ECO's mapping table: one line a pin, with instance, pin and the net that the pin is on after
# the change ("-" for a pin left open), names without the database's escapes. Returns a dict from
# {instance pin} to net, and adds each line that it cannot take to the caller's list of faults.
# A file that cannot be opened raises an error.
proc read_mapping_table {path faults_name} {
  upvar 1 $faults_name faults
  set file [open $path]
  set mapping {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name pin net]} {
      lappend faults "unparsed line '$line'"
    } elseif {[dict exists $mapping [list $name $pin]]} {
      lappend faults "$name/$pin listed twice"
    } else {
      dict set mapping [list $name $pin] $net
    }
  }
  close $file
  return $mapping
}
