# ----------------------------------------------------------------------------
# budget.tcl: instances disturbed against the frozen base
# ----------------------------------------------------------------------------

# The count follows the project's ECO count (make eco-disturbed): every
# instance but fill, compared by name, master, location and orientation. A
# resized instance that also moved counts once, a removed one like an added
# one.

proc placement_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Input pins and their nets, for the count of pin swaps.
proc input_snapshot {block} {
  set pins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [$master isBlock]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set pins [$inst getName] $nets
  }
  return $pins
}

# The frozen base is read into a database of its own and dropped again.
proc base_snapshot {path} {
  if {![file isfile $path]} {
    fail "frozen base $path: no such file"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read the frozen base $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "the frozen base $path holds no block"
  }
  set block [$chip getBlock]
  set cells [placement_snapshot $block]
  set pins  [input_snapshot $block]
  odb::dbDatabase_destroy $db
  if {[dict size $cells] == 0} {
    fail "the frozen base $path holds no instance to count"
  }
  return [list $cells $pins]
}

proc compare_snapshots {base current} {
  set changes [dict create added {} removed {} resized {} moved {}]
  dict for {name record} $base {
    if {![dict exists $current $name]} {
      dict lappend changes removed $name
      continue
    }
    set other [dict get $current $name]
    if {[lindex $record 0] ne [lindex $other 0]} {
      dict lappend changes resized $name
    } elseif {$record ne $other} {
      dict lappend changes moved $name
    }
  }
  dict for {name record} $current {
    if {![dict exists $base $name]} {
      dict lappend changes added $name
    }
  }
  return $changes
}

proc disturbed_count {changes} {
  set count 0
  foreach kind {added removed resized moved} {
    incr count [llength [dict get $changes $kind]]
  }
  return $count
}

proc disturbed_now {block base} {
  return [disturbed_count [compare_snapshots $base [placement_snapshot $block]]]
}

# An instance whose inputs hold the same nets as in the base, on other pins.
# A swap on an instance whose input nets were also buffered is not seen.
proc pin_swap_count {base_pins current_pins changes} {
  set count 0
  dict for {name nets} $current_pins {
    if {![dict exists $base_pins $name] || [lsearch -exact [dict get $changes resized] $name] >= 0} {
      continue
    }
    set old [dict get $base_pins $name]
    if {$old ne $nets && [lsort [dict values $old]] eq [lsort [dict values $nets]]} {
      incr count
    }
  }
  return $count
}

# Added instances by the function of their cell.
proc added_by_function {block names} {
  set counts [dict create buffer 0 inverter 0 logic 0]
  foreach name $names {
    set master [[[$block findInst $name] getMaster] getName]
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
      dict incr counts logic
    } elseif {[$cell is_buffer]} {
      dict incr counts buffer
    } elseif {[$cell is_inverter]} {
      dict incr counts inverter
    } else {
      dict incr counts logic
    }
  }
  return $counts
}

proc register_names {} {
  return [lsort [lmap cell [all_registers -cells] {get_full_name $cell}]]
}

# The rounds may add no register: any register instance that was not there
# when the round began stops it.
proc check_no_register_added {before} {
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set added {}
  foreach name [register_names] {
    if {![dict exists $known $name]} {
      lappend added $name
    }
  }
  if {[llength $added]} {
    fail "[llength $added] registers added ([join [lrange $added 0 4] {, }]), which the ECO may not do"
  }
}

proc check_budget {disturbed cap label} {
  if {$disturbed > $cap} {
    fail "$label: $disturbed instances disturbed, over this round's budget of $cap"
  }
}

# Endpoints whose setup slack is below the margin, the set that
# repair_timing works through.
proc setup_violators {margin} {
  set ends [find_timing_paths -path_delay max -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  return [llength $ends]
}
