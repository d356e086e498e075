# Slice views in every timing scene

# Read the slice abstract and its timing view of each corner
read_lef $SLICE_LEF
foreach scene_corner $scene_corners {
  set slice_view $SLICE_DIR/${SLICE_MASTER}_$scene_corner.lib
  if {![file exists $slice_view]} {
    error "no timing view $slice_view of the slice"
  }
  read_liberty -corner $scene_corner $slice_view
}

# Give the scenes of the further modes the slice view of their corner as well
proc corner_liberty_files {corner} {
  global kit_macro_libs SLICE_DIR SLICE_MASTER
  upvar #0 kit_libs_[string tolower $corner] libs
  return [concat $libs $kit_macro_libs [list $SLICE_DIR/${SLICE_MASTER}_$corner.lib]]
}

# Give the slice's insertion delay at a corner in ps
# The view's max_clock_tree_path at its sharpest edge is taken where the view has one, else the
# value of SLICE_INSERTION_DELAY.
proc slice_insertion_delay {corner} {
  global SLICE_DIR SLICE_MASTER SLICE_INSERTION_DELAY
  set handle [open $SLICE_DIR/${SLICE_MASTER}_$corner.lib]
  set text [read $handle]
  close $handle
  if {[regexp {timing_type\s*:\s*max_clock_tree_path\s*;[^\}]*?values\s*\(\s*"\s*([-0-9.eE+]+)} $text -> delay]} {
    return [list $delay view]
  }
  if {![dict exists $SLICE_INSERTION_DELAY $corner]} {
    error "the slice view of $corner has no insertion delay and SLICE_INSERTION_DELAY gives none"
  }
  return [list [dict get $SLICE_INSERTION_DELAY $corner] setting]
}
