# Timing scenes of several corners and modes

# Read the technology and cell views
# kit.tcl reads the timing of one corner, so only its layout views are taken from it here.
set kit_lef_only 1
source [file dirname [file normalize [info script]]]/kit.tcl
unset kit_lef_only

# Name the stage's end checks when the build gives a file of them
# It is read ahead of the timing views, whose reading it may concern.
if {[info exists ::env(STAGE_CHECKS)] && $::env(STAGE_CHECKS) ne ""} {
  source $::env(STAGE_CHECKS)
}

# Read the timing views of every corner
set scene_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$scene_corners
foreach scene_corner $scene_corners {
  set corner_libs kit_libs_[string tolower $scene_corner]
  if {![info exists $corner_libs]} {
    error "the kit has no corner $scene_corner"
  }
  foreach lib [concat [set $corner_libs] $kit_macro_libs] {
    if {[regexp {SLVT|_SL_} [file tail $lib]]} {
      error "SLVT view $lib in the kit: only RVT and LVT may be used"
    }
    read_liberty -corner $scene_corner $lib
  }
}

# Set wire parasitics and the cells that repair may not add
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $thread_count

# Read each mode's constraints and time it at every corner
# The first mode takes the scenes that define_corners made, named after the corners; each
# further mode gets scenes named CORNER_MODE. A mode read again keeps its scenes. Each file is
# read with the mode's own scene current, because a file read for another mode leaves the
# commands without a scene of their own.
set modes_read {}
proc read_mode_constraints {modes} {
  global scene_corners modes_read
  set first_corner [lindex $scene_corners 0]
  set first_mode [lindex $modes 0]
  foreach {mode sdc} $modes {
    set scene [mode_scene $modes $mode]
    if {$mode in $modes_read} {
      set_scene $scene
      read_sdc $sdc
    } elseif {$mode eq $first_mode} {
      read_sdc -mode $mode $sdc
    } else {
      set_mode $mode
      foreach corner $scene_corners {
        define_scene ${corner}_$mode -mode $mode -liberty [corner_liberty_files $corner]
      }
      read_sdc $sdc
    }
    lappend modes_read $mode
  }
  set_scene $first_corner
}

# Give the first scene of a mode
proc mode_scene {modes mode} {
  global scene_corners
  set first_corner [lindex $scene_corners 0]
  return [expr {$mode eq [lindex $modes 0] ? $first_corner : "${first_corner}_$mode"}]
}

proc corner_liberty_files {corner} {
  global kit_macro_libs
  upvar #0 kit_libs_[string tolower $corner] libs
  return [concat $libs $kit_macro_libs]
}

# List the names of the scenes
proc scene_names {} {
  return [lmap scene [get_scenes] {get_name $scene}]
}
