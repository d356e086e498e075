# Kit views for the layout stages

# Read the file list that the kit set-up writes
set kit_dir [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
                            : "$::env(FLOW_HOME)/platforms/asap7"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
if {![file exists $kit_dir/kit.tcl]} {
  error "no kit in $kit_dir: build it first"
}
source $kit_dir/kit.tcl
foreach file [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  if {[regexp {SLVT|_SL_} [file tail $file]]} {
    error "SLVT view $file in the kit: only RVT and LVT may be used"
  }
}

# Read the technology, cells and memories
foreach lef [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {[info exists kit_lef_only] && $kit_lef_only} {
  return
}

# Read the timing views of one corner
set corner_libs kit_libs_[string tolower $corner]
if {![info exists $corner_libs]} {
  error "the kit has no corner $corner"
}
foreach lib [concat [set $corner_libs] $kit_macro_libs] {
  if {[regexp {SLVT|_SL_} [file tail $lib]]} {
    error "SLVT view $lib in the kit: only RVT and LVT may be used"
  }
  read_liberty $lib
}

# Set wire parasitics and the cells that repair may not add
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set_thread_count $thread_count

# Name the stage's end checks when the build gives a file of them
if {[info exists ::env(STAGE_CHECKS)] && $::env(STAGE_CHECKS) ne ""} {
  source $::env(STAGE_CHECKS)
}
