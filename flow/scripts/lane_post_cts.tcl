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

# Each SRAM clock pin joins the leaf net of its own clock, below the same
# gate, whose driver stands nearest to the pin. Without a tree below that
# gate it goes back on the gate's own net.
foreach record $::lane_macro_clock_pins {
  lassign $record inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_location $iterm] pin_x pin_y

  set best      [$block findNet $root_name]
  set best_cost -1
  set pending   [list $best]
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
        set best      $next
        set best_cost $cost
      }
    }
  }
  $iterm connect $best
  utl::report "SRAM clock $inst_name/$pin_name on [$best getName]"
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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
