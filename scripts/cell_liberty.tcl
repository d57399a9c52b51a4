# STANDARD-CELL LIBERTY
# Releases 1.1 and 1.2 are built and signed off with the flow platform's standard-cell Liberty,
# revision 0.1.3. ECO 2 (release 1.3) is built and signed off with the kit's own, revision 0.1.4,
# which has the same cells with other delay tables. A script reads the revision of the build that
# it judges: SSS_CELL_LIBERTY=kit selects 0.1.4, and the default is the platform's.
proc cell_liberty { corner_name } {
  set source [expr {[info exists ::env(SSS_CELL_LIBERTY)] ? $::env(SSS_CELL_LIBERTY) : "platform"}]
  if {$source eq "kit"} {
    set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_name.lib
  } elseif {$source eq "platform"} {
    set home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set path $home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner_name.lib
  } else {
    error "SSS_CELL_LIBERTY is $source, not kit or platform"
  }
  if {![file readable $path]} {
    error "cannot read the standard-cell Liberty $path"
  }
  return $path
}
