# Before a legalization: repair buffers join no group, and the fence of the hit collector
# admits only its group's cells. A new cell of u_hit joins the fence, and so does every
# buffer of a buffer tree that starts and ends only in the fence or at hit_ ports (port
# buffers, repair trees inside the collector). A tree that reaches the slices or another
# port stays outside.

proc hit_fence_is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc hit_fence_pin_net {inst output} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal] == $output} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The ends of a net seen through buffers: drivers upstream or loads downstream, each an
# instance name or a port name.
proc hit_fence_ends {net downstream {seen {}}} {
  if {$net eq "NULL"} {
    return [list "<open>"]
  }
  set ends {}
  foreach bterm [$net getBTerms] {
    lappend ends "port:[$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == $downstream} {
      continue
    }
    set inst [$iterm getInst]
    if {[hit_fence_is_buffer $inst] && [$inst getName] ni $seen} {
      lappend seen [$inst getName]
      lappend ends {*}[hit_fence_ends [hit_fence_pin_net $inst $downstream] $downstream $seen]
    } else {
      lappend ends [$inst getName]
    }
  }
  return $ends
}

proc hit_fence_inside {ends members} {
  foreach end $ends {
    # An open output (a clock tree's dummy load) reaches nothing outside.
    if {[string match port:hit_* $end] || $end eq "<open>"} {
      continue
    }
    if {![dict exists $members $end]} {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set group [$block findGroup hit_collector]
if {$group eq "NULL"} {
  utl::error FLW 940 "hit fence: no group hit_collector in the database"
}

# Logic cells of the collector first, then the buffer trees between them. Buffers that
# placement and repair put on the slices' links carry the collector's name too, but they
# stand along the link channel, up to 250 um west of the fence. A member that the legalizer
# cannot bring into the fence within its displacement makes it pack the whole group against
# the fence's edges, so such buffers join only through the tree test below.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && [string match u_hit/* [$inst getName]] && ![hit_fence_is_buffer $inst]} {
    $group addInst $inst
    incr joined
  }
}
set members [dict create]
foreach inst [$group getInsts] {
  dict set members [$inst getName] 1
}
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && [hit_fence_is_buffer $inst]} {
    set upstream [hit_fence_ends [hit_fence_pin_net $inst 0] 0]
    set downstream [hit_fence_ends [hit_fence_pin_net $inst 1] 1]
    if {[hit_fence_inside $upstream $members] && [hit_fence_inside $downstream $members]} {
      lappend candidates $inst
    }
  }
}
foreach inst $candidates {
  $group addInst $inst
  incr joined
}

# Members still outside the fence are moved to its nearest point first. The legalizer places
# a group cell by cell and, once one cell fails, packs every member against the fence's edges.
set fence [lindex [[$group getRegion] getBoundaries] 0]
set moved 0
foreach inst [$group getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {min(max([$box xMin], [$fence xMin]), [$fence xMax] - [$box getDX])}]
  set y [expr {min(max([$box yMin], [$fence yMin]), [$fence yMax] - [$box getDY])}]
  if {$x != [$box xMin] || $y != [$box yMin]} {
    $inst setLocation $x $y
    incr moved
  }
}
utl::info FLW 941 "hit fence: $joined new cells joined, [llength [$group getInsts]] in the fence,\
  $moved moved inside it"
