# ----------------------------------------------------------------------------
# macro_abstract.tcl: SRAM abstracts for the global router
# ----------------------------------------------------------------------------

# The global router closes the layer above a macro's topmost obstruction over
# the whole macro. The SRAM abstracts obstruct Metal1 to Metal4, and the SRAM
# layouts hold no Metal5 or Via4 shape, yet the router gives Metal5 no
# capacity over any bank, so that nets detour round the bank islands. During
# global routing each SRAM instance therefore uses a copy of its abstract
# made in the database, with the Metal4 obstructions left out, and a routing
# blockage on Metal4 over the whole macro in their place. The kit's abstract
# is put back before anything else reads the macros (antenna checks, the
# detailed router, DEF and GDS), and the blockages are removed.
#
# The copies are made by the abstracts stage in a session of its own and
# saved with the checkpoint: the timer links a master to its Liberty cell
# only when the database is read, and swapping an instance to a master made
# later in the same session crashes it (dbStaCbk::inDbInstSwapMasterBefore).

set route_abstract_lib "chowan_route_abstracts"

proc route_abstract_of {master} {
  global route_abstract_lib
  set lib [[ord::get_db] findLib $route_abstract_lib]
  if {$lib eq "NULL"} {
    fail "no route abstracts in this checkpoint (abstracts stage)"
  }
  set copy [$lib findMaster [$master getName]]
  if {$copy eq "NULL"} {
    fail "no route abstract of [$master getName]"
  }
  return $copy
}

proc make_route_abstract {master} {
  global route_abstract_lib
  set db  [ord::get_db]
  set lib [$db findLib $route_abstract_lib]
  if {$lib eq "NULL"} {
    set lib [odb::dbLib_create $db $route_abstract_lib [$db getTech] "/"]
  }
  if {[$lib findMaster [$master getName]] ne "NULL"} {
    return
  }

  set copy [odb::dbMaster_create $lib [$master getName]]
  $copy setType [$master getType]
  $copy setWidth [$master getWidth]
  $copy setHeight [$master getHeight]
  $copy setOrigin {*}[$master getOrigin]
  if {[$master getSymmetryX]} { $copy setSymmetryX }
  if {[$master getSymmetryY]} { $copy setSymmetryY }
  if {[$master getSymmetryR90]} { $copy setSymmetryR90 }

  foreach mterm [$master getMTerms] {
    set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
    foreach mpin [$mterm getMPins] {
      set pin [odb::dbMPin_create $term]
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] eq "Metal4"} {
      continue
    }
    odb::dbBox_create $copy $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  $copy setFrozen
}

proc open_macro_metal5 {block} {
  global route_abstract_blockages
  set metal4 [[[ord::get_db] getTech] findLayer Metal4]
  set route_abstract_blockages {}
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [[$master getLib] getName] eq $::route_abstract_lib} {
      continue
    }
    set box [$inst getBBox]
    lappend route_abstract_blockages \
      [odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $inst swapMaster [route_abstract_of $master]
    incr count
  }
  puts "route abstracts: $count macros with Metal5 open, Metal4 blocked"
  return $count
}

proc restore_macro_abstracts {block} {
  global route_abstract_blockages route_abstract_lib
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[[$master getLib] getName] ne $route_abstract_lib} {
      continue
    }
    set kit_master "NULL"
    foreach lib [$db getLibs] {
      if {[$lib getName] eq $route_abstract_lib} {
        continue
      }
      set kit_master [$lib findMaster [$master getName]]
      if {$kit_master ne "NULL"} {
        break
      }
    }
    if {$kit_master eq "NULL"} {
      fail "no kit abstract for [$master getName]"
    }
    $inst swapMaster $kit_master
    incr count
  }
  foreach blockage $route_abstract_blockages {
    odb::dbObstruction_destroy $blockage
  }
  set route_abstract_blockages {}
  puts "route abstracts: $count macros back on the kit abstracts"
  return $count
}
