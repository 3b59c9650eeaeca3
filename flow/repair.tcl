# ----------------------------------------------------------------------------
# repair.tcl: setup repair without rebuffer chains
# ----------------------------------------------------------------------------

# repair_timing strings long chains of single-fanout rebuffer cells on some
# side paths and then cannot recover them. Chains of three or more are
# removed and the timing is repaired again once, by sizing, pin swaps and
# cloning only, so that no new chain is built.
proc rebuffer_chain_cells {block} {
  set chain_cells {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_1"} {
      continue
    }
    set neighbors 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [string match rebuffer* [$other_inst getName]] \
              && [[$other_inst getMaster] getName] eq "sg13g2_buf_1"} {
          incr neighbors
        }
      }
    }
    if {$neighbors >= 2} {
      lappend chain_cells [$inst getName]
    }
  }
  return $chain_cells
}

proc repair_setup {parasitics margin args} {
  estimate_parasitics $parasitics
  repair_timing -setup -setup_margin $margin -skip_last_gasp {*}$args
  detailed_placement

  set chain_cells [rebuffer_chain_cells [ord::get_db_block]]
  puts "rebuffer chain cells removed: [llength $chain_cells]"
  if {[llength $chain_cells]} {
    remove_buffers {*}$chain_cells
    estimate_parasitics $parasitics
    repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_buffering {*}$args
    detailed_placement
  }
}
