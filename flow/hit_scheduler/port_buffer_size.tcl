# Port buffers sized to the partition pins that they drive. Every disp_ and res_ port has a
# fixed BUFx2 under it (feedthrough_buffers.tcl), held from the flow's repair. Some of the
# batch partition's input pins are large loads in its timing view (disp_ready 27.0 fF,
# res_ray 16 to 19 fF, 45 pins over 10 fF), and into 27 fF a BUFx2 takes 87 ps with a 160 ps
# edge at SS, against 40 ps and 57 ps for a BUFx6f (the kit's LVT tables, 12 ps input edge).
#
# size_port_buffers swaps each port buffer whose partition pins load it by more than 10 fF to
# BUFx6f, and by more than 5 fF to BUFx4f, and returns the resized instances. Their placement
# status becomes PLACED, so that the next legalization finds them room in their region; the
# caller sets them FIRM again. The pin loads come from the partition's Liberty view in the
# session, which must be read.

proc port_buffer_load {inst} {
  set load 0.0
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0.0
  }
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {![[$other getMaster] isBlock] || ![$iterm isInputSignal]} {
      continue
    }
    set lib_pin [get_lib_pins -quiet "[[$other getMaster] getName]/[[$iterm getMTerm] getName]"]
    if {$lib_pin eq ""} {
      utl::error FLW 980 "port buffers: no Liberty pin for [$other getName]/[[$iterm getMTerm] getName]"
    }
    set load [expr {$load + [get_property [lindex $lib_pin 0] capacitance]}]
  }
  return $load
}

proc size_port_buffers {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set masters [dict create]
  foreach {name limit} {BUFx6f_ASAP7_75t_L 10.0 BUFx4f_ASAP7_75t_L 5.0} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 981 "port buffers: no cell $name"
    }
    dict set masters $name [list $limit $master]
  }
  set resized {}
  set counts [dict create BUFx6f_ASAP7_75t_L 0 BUFx4f_ASAP7_75t_L 0]
  foreach inst [$block getInsts] {
    if {![string match port_buffer_* [$inst getName]]} {
      continue
    }
    set load [port_buffer_load $inst]
    dict for {name entry} $masters {
      lassign $entry limit master
      if {$load > $limit} {
        if {[[$inst getMaster] getName] ne $name} {
          $inst setDoNotTouch 0
          if {![$inst swapMaster $master]} {
            utl::error FLW 982 "port buffers: [$inst getName] cannot take $name"
          }
          $inst setDoNotTouch 1
          $inst setPlacementStatus PLACED
          lappend resized $inst
          dict incr counts $name
        }
        break
      }
    }
  }
  utl::info FLW 983 "port buffers: [dict get $counts BUFx6f_ASAP7_75t_L] to BUFx6f (over 10 fF),\
    [dict get $counts BUFx4f_ASAP7_75t_L] to BUFx4f (over 5 fF)"
  return $resized
}
