# Scan port clocks

# Clock port behind a clock pin, traced through clock gates, buffers and inverters
proc scan_pin_clock {pin clocks} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return ""
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_full_name $port] in $clocks} {
        return [get_full_name $port]
      }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set pin [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name==CLK || lib_pin_name==A"]
    if {[llength $pin] != 1} {
      return ""
    }
  }
  return ""
}

# Clock of the scan flop at the far side of a scan port
proc scan_chain_clock {port clocks} {
  set port [get_ports $port]
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -flat -endpoints_only -from $port]
  } else {
    set pins [get_fanin -flat -startpoints_only -to $port]
  }
  set found {}
  foreach flop [get_cells -quiet -of_objects $pins -filter "ref_name=~SDFH*"] {
    set clock [scan_pin_clock [get_pins -of_objects $flop -filter "lib_pin_name==CLK"] $clocks]
    if {$clock ne "" && $clock ni $found} {
      lappend found $clock
    }
  }
  if {[llength $found] > 1} {
    error "scan port [get_full_name $port] reaches flops on clocks {$found}"
  }
  return [lindex $found 0]
}
