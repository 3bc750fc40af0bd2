# Liberty by corner

define_corners {*}[dict keys $corners]

# Read each threshold at each corner
# The macros have a typical view only, so both corners read it and the SDC derates it.
dict for {corner code} $corners {
  foreach threshold $thresholds {
    foreach group $cell_groups {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[string map [list @ ${threshold}_$code] $group]
    }
  }
  foreach lib $macro_libs {
    read_liberty -corner $corner $lib
  }
}

set_dont_use $dont_use_cells
