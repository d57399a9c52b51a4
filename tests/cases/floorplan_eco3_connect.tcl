read_db $::env(SSS_ODB)
set block [ord::get_db_block]

# The database escapes brackets in names, and the mapping table does not.
proc find_object {kind name} {
  set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
  if {$object eq "NULL"} {
    set object [$::block find$kind $name]
  }
  return $object
}

# MAPPING TABLE
set file [open $::env(SSS_SPARE_USED)]
set rows {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name pin net]} {
    error "unparsed line '$line'"
  }
  set inst [find_object Inst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "no pin $name/$pin"
  }
  lappend rows [list $inst $pin $net]
}
close $file

# DONT_TOUCH
# odb refuses to connect or disconnect a pin of a dont_touch cell or on a dont_touch net
# (ODB-0370), so the edited cells and both ends of every move are cleared first.
set cleared {}
foreach row $rows {
  lassign $row inst pin net
  set old [[$inst findITerm $pin] getNet]
  set new [expr {$net eq "-" ? "NULL" : [find_object Net $net]}]
  if {$net ne "-" && $new eq "NULL"} {
    set new [odb::dbNet_create $block $net]
  }
  foreach object [list $inst $old $new] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend cleared [$object getName]
    }
  }
}

# CONNECTIONS
foreach row $rows {
  lassign $row inst pin net
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  if {$net ne "-"} {
    $iterm connect [find_object Net $net]
  }
}
puts "[llength $rows] pins connected, dont_touch cleared on [llength [lsort -unique $cleared]] cells and nets"

write_db $::env(SSS_OUT)
