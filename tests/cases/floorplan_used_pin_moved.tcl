read_db $::env(SSS_ODB)
set block [ord::get_db_block]

# FIRST USED INPUT
# The first input of a spare cell that the mapping table names goes back onto its group's
# tie-low, as if the ECO had left it there.
set file [open $::env(SSS_SPARE_USED)]
set iterm NULL
foreach line [split [read $file] \n] {
  if {![regexp {^\s*(spare_\d+)_\w+\s+(\S+)\s+(\S+)\s*$} $line -> group pin net] || $net eq "-"} {
    continue
  }
  set inst [$block findInst [lindex $line 0]]
  set tie [$block findNet ${group}_lo]
  if {$inst ne "NULL" && $tie ne "NULL" && [[$inst findITerm $pin] isInputSignal] && [[$inst findITerm $pin] getNet] ne $tie} {
    set iterm [$inst findITerm $pin]
    break
  }
}
close $file
if {$iterm eq "NULL"} {
  error "the mapping table names no input of a spare cell in $::env(SSS_ODB)"
}

# MOVE
foreach object [list $inst $tie [$iterm getNet]] {
  if {$object ne "NULL"} {
    $object setDoNotTouch 0
  }
}
puts "[$inst getName]/$pin moved from [[$iterm getNet] getName] to [$tie getName]"
$iterm disconnect
$iterm connect $tie

write_db $::env(SSS_OUT)
