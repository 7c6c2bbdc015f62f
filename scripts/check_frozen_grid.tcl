# ===========================================================================
# check_frozen_grid.tcl : ECO macros and power grid against the start
# ===========================================================================

set start_path $::env(FROZEN_START)
set final_path $::env(FROZEN_FINAL)
set failures 0

proc verdict {pass item detail} {
  global failures
  if {!$pass} {
    incr failures
  }
  puts [format "%s %-24s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $detail]
}

proc load {path} {
  if {![file exists $path]} {
    verdict 0 "frozen-grid input" "$path does not exist"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# Macros by name, master, place, orientation and status
proc macros {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend rows [list [$inst getName] [[$inst getMaster] getName] $x $y \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return [lsort $rows]
}

# Every special wire shape and via of the supply nets
proc grid {block} {
  set rows {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [expr {[$box getTechLayer] eq "NULL" ? "-" : [[$box getTechLayer] getName]}]
        set via "-"
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        }
        lappend rows [list [$net getName] $layer $via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $rows]
}

proc difference {left right} {
  set counts {}
  foreach row $left {
    dict incr counts $row 1
  }
  foreach row $right {
    dict incr counts $row -1
  }
  return [dict filter $counts value {[-1-9]*}]
}

set start [load $start_path]
set final [load $final_path]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set start_macros [macros $start]
set final_macros [macros $final]
set changes [difference $start_macros $final_macros]
set changes [dict merge $changes [difference $final_macros $start_macros]]
set detail "[llength $final_macros] macros against [llength $start_macros]"
foreach row [lrange [dict keys $changes] 0 3] {
  append detail ", differs: $row"
}
verdict [expr {[llength $start_macros] > 0 && ![dict size $changes]}] "frozen-grid macros" $detail

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

set start_grid [grid $start]
set final_grid [grid $final]
set missing [difference $start_grid $final_grid]
set extra [difference $final_grid $start_grid]
set detail "[llength $final_grid] shapes against [llength $start_grid], [dict size $missing] missing, [dict size $extra] added"
foreach row [lrange [concat [dict keys $missing] [dict keys $extra]] 0 3] {
  append detail ", differs: $row"
}
verdict [expr {[llength $start_grid] > 0 && ![dict size $missing] && ![dict size $extra]}] \
  "frozen-grid power grid" $detail

puts "check-frozen-grid: $failures failed, $final_path against $start_path"
exit [expr {$failures ? 1 : 0}]
