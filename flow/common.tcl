set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
if {[info exists ::env(GRADE_SETTINGS_FILE)] && $::env(GRADE_SETTINGS_FILE) ne ""} {
  source $::env(GRADE_SETTINGS_FILE)
}

set design    $::env(DESIGN_TOP)
set pnr_dir   $::env(PNR_DIR)
set platform  $::env(PLATFORM_DIR)

# Up to placement the design is timed at the slow corner alone. From the clock
# tree on, each stage times it at both corners: SS for setup and hold, FF for
# hold. The macros have a typical view only, which serves both.
set corner_libraries [dict create SS SLOW_LIBS FF FAST_LIBS]

proc read_libraries {{corners {}}} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  if {[llength $corners] == 0} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    set variable [dict get $::corner_libraries $corner]
    foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# From the clock tree on, the scan shift mode is timed beside the functional
# mode, each at both corners, so that hold repair also covers scan_en and the
# chains. The functional scenes take the corner names.
proc read_constraints {{corners {}}} {
  if {[llength $corners] == 0} {
    read_sdc $::env(SDC_FUNC)
  } else {
    read_sdc -mode func $::env(SDC_FUNC)
    read_sdc -mode shift $::env(SDC_SHIFT)
    set scenes [lmap scene [get_scenes] {get_name $scene}]
    foreach corner $corners {
      if {"shift_$corner" ni $scenes} {
        set variable [dict get $::corner_libraries $corner]
        define_scene shift_$corner -mode shift -liberty [concat $::env($variable) $::env(MACRO_LIBS)]
      }
    }
    set_mode func
  }
  set_wire_values
}

proc set_wire_values {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use_cells
}

proc load_stage {name {corners {}}} {
  read_libraries $corners
  read_db $::pnr_dir/$name.odb
  read_constraints $corners
}

# A routed stage with its parasitics, copied under another name. Copies take
# the time of writing, since make judges a stage by it.
proc copy_stage {from to} {
  set files {}
  foreach suffix {odb def v} {
    lappend files $from.$suffix $to.$suffix
  }
  foreach scene {SS FF} {
    lappend files ${from}_$scene.spef ${to}_$scene.spef
  }
  foreach {source target} $files {
    file copy -force $::pnr_dir/$source $::pnr_dir/$target
    file mtime $::pnr_dir/$target [clock seconds]
  }
}

# Parasitics of a routed stage, the same file for both modes at a corner
proc read_parasitics {stage corners} {
  foreach corner $corners {
    read_spef -corner $corner $::pnr_dir/${stage}_$corner.spef
    read_spef -corner shift_$corner $::pnr_dir/${stage}_$corner.spef
  }
}

proc save_stage {name} {
  write_db $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  write_verilog $::pnr_dir/$name.v
}

# Settings and commands that belong to one place-and-route tool live beside the
# tool's make include, so the stage scripts stay portable.
proc run_hook {name} {
  if {![info exists ::env(HOOK_DIR)]} {
    return
  }
  set hook $::env(HOOK_DIR)/$name.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set_thread_count $::env(NUM_THREADS)
