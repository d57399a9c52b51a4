# STANDARD-CELL LIBERTY
# The flow platform carries an older revision (0.1.3) under the same file names, so no script
# takes the Liberty from FLOW_HOME.
proc cell_liberty { corner_name } {
  set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
  if {![file readable $path]} {
    error "cannot read the standard-cell Liberty $path"
  }
  return $path
}
