# ===========================================================================
# clock_tree_table.tcl : clock network cells with level and sinks
# ===========================================================================

# Run as DATABASE=6_final.odb TABLE=clock_tree.tsv
#   openroad -no_init -no_splash -threads 4 -exit clock_tree_table.tcl
foreach name {DATABASE TABLE} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set roots {clk reg_clk}

proc is_gate {master} {
  return [regexp {^sg13g2_slgcp_} [$master getName]]
}

proc clock_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# ---------------------------------------------------------------------------
# Trace from the clock ports
# ---------------------------------------------------------------------------

# A register or macro clock pin ends the trace. A clock gate passes the
# clock from its CLK pin only, and any other cell from any input.
set order {}
set queue {}
foreach root $roots {
  set term [$block findBTerm $root]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "no clock port $root"
  }
  lappend queue [list [$term getNet] 1 $root "-" ""]
}

set data_loads 0
set port_sinks 0
for {set index 0} {$index < [llength $queue]} {incr index} {
  lassign [lindex $queue $index] net level root gate parent
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && ![is_gate $master]} {
      if {![clock_pin $iterm]} {
        incr data_loads
      } elseif {$level == 1} {
        incr port_sinks
      }
      continue
    }
    if {[is_gate $master] && ![clock_pin $iterm]} {
      incr data_loads
      continue
    }
    set name [plain [$inst getName]]
    if {[info exists cell_level($name)]} {
      error "$name is reached twice in the clock network"
    }
    set cell_level($name) $level
    set cell_root($name) $root
    set cell_gate($name) $gate
    set cell_parent($name) $parent
    set cell_inst($name) $inst
    lappend order $name
    set below [expr {[is_gate $master] ? $name : $gate}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$level + 1}] $root $below $name]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Drivers of clock nets outside the trace
# ---------------------------------------------------------------------------

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    if {[info exists cell_level($name)]} continue
    set cell_level($name) 0
    set cell_root($name) "-"
    set cell_gate($name) "-"
    set cell_parent($name) ""
    set cell_inst($name) $inst
    lappend order $name
  }
}

# ---------------------------------------------------------------------------
# Sinks and loads per output net
# ---------------------------------------------------------------------------

foreach name $order {
  set sinks 0
  set loads 0
  set net_type "-"
  foreach output [$cell_inst($name) getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    set net_type [$net getSigType]
    incr loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] && ![is_gate $master] && [clock_pin $iterm]} {
        incr sinks
      }
    }
  }
  set cell_sinks($name) $sinks
  set cell_loads($name) $loads
  set cell_net_type($name) $net_type
  set cell_tree_sinks($name) 0
}

# Sinks below each cell, summed from the leaves up
foreach name [lreverse $order] {
  incr cell_tree_sinks($name) $cell_sinks($name)
  set parent $cell_parent($name)
  if {$parent ne ""} {
    incr cell_tree_sinks($parent) $cell_tree_sinks($name)
  }
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

set table [open $::env(TABLE) w]
puts $table [join {instance master clock level gate sinks loads tree_sinks net_type} \t]
foreach name $order {
  puts $table [join [list $name [[$cell_inst($name) getMaster] getName] \
    $cell_root($name) $cell_level($name) $cell_gate($name) $cell_sinks($name) \
    $cell_loads($name) $cell_tree_sinks($name) $cell_net_type($name)] \t]
}
close $table

set total $port_sinks
foreach name $order {
  incr total $cell_sinks($name)
}
puts "clock cells [llength $order], sinks $total, data loads on clock nets $data_loads"
puts "wrote $::env(TABLE)"
