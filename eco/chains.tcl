# ----------------------------------------------------------------------------
# chains.tcl: rebuffer chains that a round's buffering strings
# ----------------------------------------------------------------------------

# repair_timing's buffering can string single-fanout rebuffer cells one
# behind another and then cannot recover them (run P2, the placement
# stage's repair: about 30 on one path; flow/repair.tcl). In round 2 of run
# M2's rounds (commit 9079181) the buffering strung 23 sg13g2_buf_1 cells
# behind the select tree of g_lane[0].u_ttest.e6_length[2]: the round's
# estimate read -0.201 ns and its extraction -0.835 ns, about 2.5 ns of the
# worst path in the chain. A chain cell is a rebuffer sg13g2_buf_1 that the
# round made and whose input and output nets each reach another such cell.

proc chain_cell {inst} {
  return [expr {[string match rebuffer* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_1"}]
}

# The round's new chain cells: not in the cell snapshot before, with chain
# cells on both sides.
proc new_chain_cells {block before} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![chain_cell $inst]} {
      continue
    }
    set sides 0
    foreach pin {A X} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [chain_cell $other]} {
          incr sides
          break
        }
      }
    }
    if {$sides == 2} {
      lappend cells $inst
    }
  }
  return $cells
}

# Takes out the round's new chain cells: each cell's loads go to its input
# net, and the cell and its output net are removed. Returns the count.
proc take_out_chain_cells {block before} {
  set cells [new_chain_cells $block $before]
  foreach inst $cells {
    set in_net  [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    if {[llength [$out_net getBTerms]]} {
      fail "chain cell [$inst getName] drives a block pin"
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbNet_destroy $out_net
  }
  return [llength $cells]
}
