# ===========================================================================
# check_netlist_keep.tcl : guard and sticky registers kept in a netlist
# ===========================================================================

set netlist $::env(KEEP_NETLIST)
if {![file exists $netlist]} {
  puts "FAIL netlist $netlist does not exist"
  exit 1
}

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_SLOW_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_verilog $netlist
link_design $::env(DESIGN)

set block [ord::get_db_block]
set failures 0

# The driving pin of a net, as instance/pin (master), or the input port
proc driver {net self} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] ne $self} {
      set inst [$iterm getInst]
      return [list [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] port]
    }
  }
  return {}
}

# ---------------------------------------------------------------------------
# Registers of the output gain stage
# ---------------------------------------------------------------------------

# Yosys names a flop after its register with a suffix for the cell type
# ($_DFF_P_), and the placement flow keeps instance names.
set registers {
  u_slot_switch.guard_i
  u_slot_switch.guard_q
  u_slot_switch.sticky_i
  u_slot_switch.sticky_q
}
set found [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach register $registers {
    if {$name eq $register || [string match "$register\$*" $name]} {
      dict lappend found $register $inst
    }
  }
}

foreach register $registers {
  if {![dict exists $found $register]} {
    puts [format "FAIL %-24s no flop of this name in the netlist" $register]
    incr failures
    continue
  }
  set insts [dict get $found $register]
  if {[llength $insts] != 1} {
    puts [format "FAIL %-24s %d instances: %s" $register [llength $insts] \
      [join [lmap inst $insts {$inst getName}] ", "]]
    incr failures
    continue
  }
  set inst   [lindex $insts 0]
  set master [[$inst getMaster] getName]
  set problems {}
  set details {}
  if {![string match sg13g2_*df* $master]} {
    lappend problems "is a $master, not a flop"
  }
  foreach pin {D CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend problems "$pin is not connected"
      continue
    }
    set net [$iterm getNet]
    set source [driver $net $inst]
    if {![llength $source]} {
      lappend problems "$pin net [$net getName] has no driver"
    } elseif {[lindex $source 1] in {sg13g2_tiehi sg13g2_tielo}} {
      lappend problems "$pin is tied to a constant by [lindex $source 0]"
    } else {
      lappend details "$pin from [lindex $source 0] ([lindex $source 1])"
    }
  }
  if {[llength $problems]} {
    puts [format "FAIL %-24s %s %s" $register [$inst getName] [join $problems ", "]]
    incr failures
  } else {
    puts [format "PASS %-24s %s %s, %s" $register [$inst getName] $master [join $details ", "]]
  }
}

if {$failures} {
  puts "check-keep: $failures of [llength $registers] registers missing or undriven in $netlist"
  exit 1
}
puts "check-keep: [llength $registers] registers present and driven in $netlist"
