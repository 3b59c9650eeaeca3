# ----------------------------------------------------------------------------
# load.tcl: checkpoint, library and constraint loading
# ----------------------------------------------------------------------------

source flow/config.tcl

set out_dir     $::env(OUT_DIR)
set report_dir  $out_dir/reports
set_thread_count $::env(THREADS)

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc read_libraries {} {
  global slow_libs fast_libs platform_dir
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

proc read_checkpoint {odb} {
  global platform_dir
  read_db $odb
  read_libraries
  source $platform_dir/setRC.tcl
}

# Every warning while the SDC is read (an object that matches nothing, above
# all) stops the stage.
proc read_constraints {sdc log} {
  tee -file $log [list read_sdc $sdc]
  set stream [open $log r]
  set text [read $stream]
  close $stream
  set warnings [regexp -all -inline -line {^.*(WARNING|ERROR).*$} $text]
  if {[llength $warnings]} {
    puts [join $warnings "\n"]
    fail "$sdc: [llength $warnings] warnings, see $log"
  }
}

proc check_constraints {log} {
  tee -file $log {check_setup -verbose}
  set stream [open $log r]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    fail "check_setup found problems, see $log"
  }
}

# Macros must lie inside the core, on the manufacturing grid, fixed, and
# apart from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set errors 0
  foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "ERROR: $name lies outside the core"
      incr errors
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "ERROR: $name is off the manufacturing grid"
      incr errors
    }
    if {![$inst isFixed]} {
      puts "ERROR: $name is not fixed"
      incr errors
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "ERROR: $name overlaps [$other getName]"
        incr errors
      }
    }
  }
  if {$errors} {
    fail "$errors macro placement errors"
  }
}

proc write_checkpoint {odb} {
  write_db $odb
}
