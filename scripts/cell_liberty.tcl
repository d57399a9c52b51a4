# STANDARD-CELL LIBERTY
# Every project script that times the design reads the standard cells' Liberty from the flow's
# platform folder, the revision that the flow repairs with and that sign-off times with (0.1.3).
# The kit's own lib folder holds a later revision (0.1.4) with other delay tables: on run top_08
# it read the worst gate-enable path 0.182 ns slower (-0.371 against -0.189 ns at the slow
# corner). The project's checks judge with one library, the sign-off's.
proc cell_liberty { corner_name } {
  set home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set path $home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
  if {![file readable $path]} {
    error "cannot read the standard-cell Liberty $path"
  }
  return $path
}
