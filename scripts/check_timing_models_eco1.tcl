# The hand-off constraints leave out the derates, which these models carry in
# every arc, so the netlist is timed with the sign-off derates added. The
# model is timed without derates of its own, as the chip must time it.
if {$::env(CHECK_ROLE) eq "netlist"} {
  rename read_sdc read_handoff_sdc
  proc read_sdc {path} {
    read_handoff_sdc $path
    set derates [file join [file dirname $::func_sdc] derates.sdc]
    if {![file exists $derates]} {
      fail "no derates $derates"
    }
    source $derates
    puts "netlist: derates of $derates added to $path"
  }
}

# layout age
# The nested hand-off make may hold the layout files old, which leaves views
# of an earlier layout in place. A model or netlist figures older than the
# layout are refused, because their differences would not be the model's.
if {$::env(CHECK_ROLE) eq "model"} {
  source flow/settings.tcl
  foreach view [list $::env(CHECK_MODEL) $::env(CHECK_FIGURES)] {
    foreach layout {final.odb final.v final.spef} {
      set path [file join $build_dir $layout]
      if {![file exists $view] || ![file exists $path]} {
        puts "Error: no file [expr {[file exists $view] ? $path : $view}]"
        exit 1
      }
      if {[file mtime $view] < [file mtime $path]} {
        puts "Error: $view is older than $path, so it was not made from this layout"
        exit 1
      }
    }
  }
}

source scripts/check_timing_models.tcl
