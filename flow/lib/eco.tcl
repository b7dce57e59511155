# ECO ON A ROUTED DATABASE
#
# What an edit between global_route -start_incremental and -end_incremental changed, so that only
# those cells move and only those nets are routed again.

# Every cell's master and location, and every signal net's pins, as they stand.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return [dict create cells $cells pins $pins]
}

# Locks every placed cell whose master is unchanged since the snapshot, so that the legalization that
# follows moves only new and resized cells. Returns the locked cells, to be set PLACED again.
proc eco_lock_unchanged {snapshot} {
  set cells [dict get $snapshot cells]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The nets on every new, resized or moved cell and every net whose pins changed since the snapshot.
# A removed buffer joins two nets whose wires each reached only the buffer. Returns a dictionary of
# name and net, and the number of changed cells.
proc eco_changed_nets {snapshot} {
  set cells [dict get $snapshot cells]
  set pins [dict get $snapshot pins]
  set block [ord::get_db_block]
  set changed_nets {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $changed_nets $name]
        && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
      dict set changed_nets $name $net
    }
  }
  return [list $changed_nets $changed]
}

# Takes up the wires of the nets given (a dictionary of name and net).
proc eco_destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
