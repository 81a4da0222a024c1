source [file join [file dirname [info script]] common.tcl]

# One corner a session: with both loaded, the fast view would take the slow
# corner's clock-to-output times.
set corner      $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set view        $::env(GRADE)

set ::clock_tree_built 1
read_libraries [list $corner]
read_db $pnr_dir/final.odb

# SHIFT CONSTRAINTS
# The shift mode gets a session of its own, which writes only its SDC.
if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) eq "shift"} {
  read_sdc $::env(SDC_SHIFT)
  write_sdc $handoff_dir/${view}_shift.sdc
  exit
}

read_sdc $handoff_dir/work/views.sdc
set_wire_values
read_spef -corner $corner $pnr_dir/final_$corner.spef

# TIMING VIEW
write_timing_model -corner $corner -library_name ${view}_$corner $handoff_dir/${view}_$corner.lib
file copy -force $pnr_dir/final_$corner.spef $handoff_dir/${view}_$corner.spef

# ABSTRACT AND CONSTRAINTS
# The constraints are written as the block is timed, after the clock tree, so
# the port budgets carry the reference pin of the mean clock arrival.
if {$corner eq "SS"} {
  write_abstract_lef $handoff_dir/$view.lef
  read_constraints
  write_sdc $handoff_dir/${view}_func.sdc
}
