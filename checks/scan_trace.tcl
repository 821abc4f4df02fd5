# ===========================================================================
# scan_trace.tcl
# Netlist and traced scan chains of one database
# ===========================================================================

# Reads CHECK_ODB and writes CHECK_NETLIST and CHECK_TRACE. Each chain is
# traced back from scan_out[k] to scan_in[k], and the trace file names the
# design, then lists each chain's stages from scan_in to scan_out:
#   design NAME
#   chain K flop|inverter|buffer|block INSTANCE MASTER [BLOCK_CHAIN]
# A chain that ends anywhere else gets a line "chain K broken REASON".

foreach name {CHECK_ODB CHECK_NETLIST CHECK_TRACE} {
  if {![info exists ::env($name)]} {
    puts "scan_trace: $name is not set"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
write_verilog $::env(CHECK_NETLIST)

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set trace [open $::env(CHECK_TRACE) w]
puts $trace "design [$block getName]"

for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
  set net    [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set stages {}
  set broken ""
  set seen   [dict create]

  while {$broken eq ""} {
    if {$net eq "" || $net eq "NULL"} {
      set broken "unconnected input after [llength $stages] stages"
      break
    }
    if {[dict exists $seen [$net getName]]} {
      set broken "loop at net [$net getName]"
      break
    }
    dict set seen [$net getName] 1

    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {"scan_in\[$chain\]" ni $ports} {
        set broken "net [$net getName] has no driver (ports: $ports)"
      }
      break
    }

    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$driver getMTerm] getName]

    if {[[$inst getMaster] isBlock]} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
        set broken "reaches pin $pin of block [$inst getName]"
        break
      }
      lappend stages [list block [$inst getName] $master $index]
      set net [input_net $inst "scan_in\[$index\]"]
    } elseif {[string match SDFH* $master] && $pin eq "QN"} {
      lappend stages [list flop [$inst getName] $master]
      set net [input_net $inst SI]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend stages [list inverter [$inst getName] $master]
      set net [input_net $inst A]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend stages [list buffer [$inst getName] $master]
      set net [input_net $inst A]
    } else {
      set broken "reaches $master [$inst getName] pin $pin"
    }
  }

  if {$broken ne ""} {
    puts $trace "chain $chain broken $broken"
    continue
  }
  foreach stage [lreverse $stages] {
    puts $trace "chain $chain [join $stage { }]"
  }
}

close $trace
