# CORNER PARASITICS
# Sign-off extracts the slow corner at maximum and the fast one at minimum RC, 12% of capacitance
# either side of nominal, so each corner reads a copy of the nominal SPEF with C_UNIT scaled.
set ::corner_capacitance(slow) 1.12
set ::corner_capacitance(typ) 1
set ::corner_capacitance(fast) 0.88

proc write_corner_spef { nominal corner scaled } {
  set input [open $nominal]
  set spef [read $input]
  close $input
  if { [regsub -line {^\*C_UNIT 1 PF$} $spef "*C_UNIT $::corner_capacitance($corner) PF" spef] != 1 } {
    error "$nominal has no *C_UNIT 1 PF line to scale for the $corner corner"
  }
  set output [open $scaled w]
  puts -nonewline $output $spef
  close $output
}
