# ===========================================================================
# lane_post_cts.tcl
# SRAM clock pins, port budgets and repair after the tree
# ===========================================================================

set block [ord::get_db_block]

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# SRAM clock pins
# ---------------------------------------------------------------------------

# Each SRAM clock pin is placed in the tree of its own clock, below the
# same gate, beside the leaf whose driver stands nearest to the pin. A pin
# loads 25 fF, several times a whole leaf's flops, so it gets a leaf buffer
# of its own, the same cell as that leaf's driver and on the same parent
# net, placed at the pin. Without a tree below the gate the pin goes back
# on the gate's own net.
set sram_buffers 0
foreach record $::lane_macro_clock_pins {
  lassign $record inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_location $iterm] pin_x pin_y

  set best        [$block findNet $root_name]
  set best_parent ""
  set best_driver ""
  set best_cost   -1
  set pending     [list $best]
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set load_inst [$load getInst]
      if {![string match BUF* [[$load_inst getMaster] getName]]} continue
      set output [$load_inst findITerm Y]
      set next   [$output getNet]
      if {$next eq "NULL"} continue
      lappend pending $next
      set sinks 0
      foreach sink [$next getITerms] {
        if {![string match BUF* [[[$sink getInst] getMaster] getName]]} {
          incr sinks
        }
      }
      if {$sinks == 0} continue
      lassign [pin_location $output] x y
      set cost [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best        $next
        set best_parent $net
        set best_driver $load_inst
        set best_cost   $cost
      }
    }
  }

  if {$best_driver eq ""} {
    $iterm connect $best
    utl::report "SRAM clock $inst_name/$pin_name on [$best getName]"
    continue
  }

  incr sram_buffers
  set buffer [odb::dbInst_create $block [$best_driver getMaster] "sram_clkbuf_$sram_buffers"]
  set leaf   [odb::dbNet_create $block "sram_clknet_$sram_buffers"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $best_parent
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report "SRAM clock $inst_name/$pin_name on [$leaf getName] below [$best_parent getName]"
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(LANE_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# The HB delay cells are freed for hold repair only. The platform bars them
# with every other xp cell, and a BUFx2 gives a fraction of their delay, so
# the SRAM and scan inputs took several buffers each.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
