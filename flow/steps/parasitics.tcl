# SIGN-OFF PARASITICS
# Sign-off extracts the saved DEF in OpenROAD, with the kit's one set of
# extraction rules and its via resistances, and times the slow and the fast
# corner on that same SPEF. The router's own extraction read 9% more
# capacitance and 2% less resistance on the same wires, which moved setup
# slack by up to 30 ps, so the stages run OpenROAD's extraction too.
proc signoff_extraction {def spef} {
  set tech [ord::get_db_tech]
  set folders [list [file join $::kit_dir lef]]
  if {[info exists ::slice_dir]} {
    lappend folders $::slice_dir
  }

  # LEF FILES
  # The kit's files and the slice abstract carry their library's name.
  set lefs {}
  foreach name [concat [$tech getName] [lmap lib [[ord::get_db] getLibs] { $lib getName }]] {
    set path ""
    foreach folder $folders {
      if {$path eq "" && [file exists [file join $folder $name.lef]]} {
        set path [file join $folder $name.lef]
      }
    }
    if {$path eq ""} {
      error "no LEF file for library $name"
    }
    lappend lefs $path
  }

  # EXTRACTION SCRIPT
  set script [open $spef.tcl w]
  puts $script "foreach lef [list $lefs] { read_lef \$lef }"
  puts $script [list read_def $def]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} {
      puts $script "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
    }
  }
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script [list extract_parasitics -ext_model_file [file join $::kit_dir rcx_patterns.rules]]
  puts $script [list write_spef $spef]
  close $script

  set extractor [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  file delete $spef
  exec $extractor -no_init -no_splash -threads 1 -exit $spef.tcl >& $spef.log
  if {![file exists $spef]} {
    error "extraction wrote no $spef (see $spef.log)"
  }
}

proc read_corner_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Port budgets count from the tree's mean arrival, so the constraints are
# read again on the extracted clock wires, and the wires once more after
# them, as sign-off does.
proc time_on_extraction {def spef} {
  signoff_extraction $def $spef
  read_corner_parasitics $spef
  read_constraints $::env(SDC)
  read_corner_parasitics $spef
}
