# Flow library

package require json

# Read the design description
proc read_design_json {path} {
  set channel [open $path r]
  set design [json::json2dict [read $channel]]
  close $channel
  return $design
}

# Unpack kit Liberty into the build folder
proc kit_liberty {corner flavors} {
  set corner_code [dict get {slow SS typical TT fast FF} $corner]
  set found {}
  foreach flavor $flavors {
    set vt [dict get {L LVT R RVT SL SLVT} $flavor]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set pattern $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_code}_nldm_2*.lib*
      set candidates [lsort [glob -nocomplain $pattern]]
      if {[llength $candidates] == 0} {
        error "no $group $vt $corner_code Liberty in the kit"
      }
      lappend found [unpacked [lindex $candidates 0]]
    }
  }
  return $found
}

proc macro_liberty {} {
  set found {}
  foreach master $::macro_masters {
    lappend found $::platform_dir/lib/NLDM/$master.lib
  }
  return $found
}

proc unpacked {path} {
  if {[file extension $path] ne ".gz"} {
    return $path
  }
  set folder $::build_dir/lib
  file mkdir $folder
  set target $folder/[file rootname [file tail $path]]
  if {![file exists $target]} {
    exec gzip -dc $path > $target.part
    file rename -force $target.part $target
  }
  return $target
}

proc kit_lefs {} {
  set found [list $::platform_dir/$::tech_lef]
  foreach flavor $::vt_flavors {
    lappend found $::platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $::macro_masters {
    lappend found $::platform_dir/lef/$master.lef
  }
  return $found
}

# Report progress with a time stamp
proc step {text} {
  puts "\[[clock format [clock seconds] -format %H:%M:%S]\] $text"
  flush stdout
}

# Read the kit's views, one Liberty set a corner
proc load_kit {corners} {
  suppress_message PPL 70
  suppress_message STA 1212
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [concat [kit_liberty $corner $::vt_flavors] [macro_liberty]] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Snap a length down to a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Place ports in a row along one edge, alternating layers
proc place_port_row {ports side layers start pitch} {
  set die [ord::get_die_area]
  set position $start
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      west { set location [list [lindex $die 0] $position] }
      east { set location [list [lindex $die 2] $position] }
      south { set location [list $position [lindex $die 1]] }
      north { set location [list $position [lindex $die 3]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
    incr index
  }
  return $position
}

# Ports whose names match, in bus order
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# Instance name without the netlist's escapes
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Read constraints, and stop on any warning, such as a name that matches nothing
proc read_constraints {path} {
  utl::teeStringBegin
  set failed [catch {read_sdc $path} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $path: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $text \n] {WARNING STA-[0-9]+}]
  if {[llength $warnings] > 0} {
    error "constraints: $path gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Functional constraints for the flow, with the scan enable left free
# Sign-off holds scan_en by case analysis in each mode, but the flow must see it switch, so that repair buffers its
# net and fixes hold on the chains. Its own paths need only settle within a shift cycle.
proc read_flow_constraints {path} {
  read_constraints $path
  unset_case_analysis [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
}
