# a net's loads: input pins of instances, and block pins
proc net_loaded {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {INPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# instances with at least one signal output and no load on any of them
# fill, decap and antenna cells have no output; the tree's dummy loads (clkload*) have no output net
# by design, and macros keep their pins, so neither is taken
proc unloaded_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [string match clkload* [$inst getName]]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "OUTPUT"} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [net_loaded $net]} {
        set loaded 1
        break
      }
    }
    if {$outputs && !$loaded} {
      lappend found $inst
    }
  }
  return $found
}

# removes every instance that drives nothing, until none is left, since a removed buffer can leave
# its own driver without a load; nets left with no pin go too
proc remove_unloaded_cells {} {
  set removed 0
  while {[llength [set cells [unloaded_cells]]]} {
    foreach inst $cells {
      set nets {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
      puts "removed unloaded cell [$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
      incr removed
      foreach net [lsort -unique $nets] {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  puts "unloaded cells removed: $removed"
  return $removed
}
