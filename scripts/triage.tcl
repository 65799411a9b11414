# ----------------------------------------------------------------------
# triage.tcl    Stall and broadcast path triage on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

if {$::env(CORNERS) eq "slow"} {
  set check setup
  set delay max
} elseif {$::env(CORNERS) eq "fast"} {
  set check hold
  set delay min
} else {
  puts "MHE-TRIAGE error CORNERS is '$::env(CORNERS)', expected slow or fast"
  exit 1
}

set result [open $::env(MHE_TRIAGE_OUT) w]

proc tagged {line} {
  puts "MHE-TRIAGE $line"
  puts $::result "MHE-TRIAGE $line"
  flush $::result
}

# ----------------------------------------------------------------------
# Database, parasitics and constraints
# ----------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MHE_TRIAGE_ODB)

# The parasitics are read ahead of the constraints, so that the port
# budgets are referred to a register picked on the extracted clock tree.
read_spef $::env(MHE_TRIAGE_SPEF)

# Functional mode holds scan_en low, which the flow's setting would lift
unset -nocomplain ::env(MHE_SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(MHE_ROOT)/constraints/mhe_func.sdc
set_propagated_clock [all_clocks]

if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  tagged "error time unit is [sta::unit_scale time] s, expected 1 ps"
  exit 1
}

tagged "corner name=$::env(CORNERS) check=$check odb=$::env(MHE_TRIAGE_ODB) spef=$::env(MHE_TRIAGE_SPEF)"

# ----------------------------------------------------------------------
# Parasitic annotation
# ----------------------------------------------------------------------

# The CTS dummy loads drive no net and are always listed, so only a
# listed driver with a net counts as missing parasitics.
set annotation [file rootname $::env(MHE_TRIAGE_OUT)]_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set missing 0
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] ne "NULL"} {
      incr missing
    }
  }
}
close $stream
tagged "parasitics unannotated=$missing"

# ----------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------

# D and ENA pins of the cells matching the patterns
proc capture_pins {patterns} {
  set cells [get_cells -hierarchical $patterns]
  return [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D || lib_pin_name == ENA"]
}

# Loads of the net a driver pin drives, and the net's name
proc net_loads {pin} {
  if {[$pin is_top_level_port]} {
    set net [[sta::sta_to_db_port $pin] getNet]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  return [list $loads [get_full_name [$pin net]]]
}

# One path to every endpoint, the worst slack, and the driver with the
# most loads on the data part of those paths (the first by name, with
# the number of drivers that have as many). Endpoints in skip and scan
# pins (SI, SE) are dropped, since scan_en is held low in this mode.
proc triage_class {name sets {skip {}}} {
  set arguments [list -path_delay $::delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max inf]
  foreach {option objects} $sets {
    if {[llength $objects] == 0} {
      tagged "class $name paths=0"
      return 0
    }
    lappend arguments $option $objects
  }
  set ends [find_timing_paths {*}$arguments]

  # Path ends are invalid after the next timing query, so their slacks,
  # names and pins are copied out before anything else is asked.
  set paths {}
  foreach end $ends {
    set end_pin [$end pin]
    set end_name [get_full_name $end_pin]
    if {$end_name in $skip || [get_property $end_pin lib_pin_name] in {SI SE}} {
      continue
    }
    set path [$end path]
    set start_pin [[$path start_path] pin]
    set pins [$path pins]
    set start_index [lsearch -exact $pins $start_pin]
    if {$start_index < 0} {
      error "startpoint [get_full_name $start_pin] is not on the path to $end_name"
    }
    set data_pins [lrange $pins 0 $start_index]
    lappend paths [list [sta::time_sta_ui [$end slack]] [get_full_name $start_pin] $end_name $data_pins]
  }

  if {[llength $paths] == 0} {
    tagged "class $name paths=0"
    return 0
  }

  set paths [lsort -real -index 0 $paths]
  lassign [lindex $paths 0] slack start end
  tagged [format "class %s paths=%d slack=%.1f start=%s end=%s" $name [llength $paths] $slack $start $end]

  set drivers [dict create]
  foreach path $paths {
    foreach pin [lindex $path 3] {
      if {[$pin is_driver]} {
        dict set drivers [get_full_name $pin] $pin
      }
    }
  }
  set worst {-1 {} {}}
  set equal 0
  foreach driver [lsort [dict keys $drivers]] {
    lassign [net_loads [dict get $drivers $driver]] loads net
    if {$loads > [lindex $worst 0]} {
      set worst [list $loads $driver $net]
      set equal 1
    } elseif {$loads == [lindex $worst 0]} {
      incr equal
    }
  }
  lassign $worst loads driver net
  tagged "fanout $name loads=$loads drivers=$equal driver=$driver net=$net"
  return 1
}

set found 0

# ----------------------------------------------------------------------
# Stall enable
# ----------------------------------------------------------------------

set stall_copies [get_cells -hierarchical *stall_q*]
set stall_inputs [get_pins -quiet -of_objects $stall_copies -filter "lib_pin_name == D"]

# Queue-full flag (u_nmq full_next) to the D pin of every stall copy.
# The copies' synchronous reset enters the same D logic and is left out.
set flag [get_nets -quiet full_next]
incr found [triage_class stall_flag [list -through $flag -to $stall_inputs]]

# Stall copies to the clock-gate and register enables they freeze. The
# return through the lane 0 end mark to the copies' D pins is left to
# the flag class.
incr found [triage_class stall_enable [list -from $stall_copies] [lmap pin $stall_inputs {get_full_name $pin}]]

# ----------------------------------------------------------------------
# Broadcast
# ----------------------------------------------------------------------

# Central broadcast register, with age_q[11] as bcast_start, to every
# group register and group data-clock gate
set row_register [get_cells -hierarchical {u_rowform/bcast_q_* u_rowform/bcast_first* u_rowform/bcast_end*
                                           u_rowform/bcast_vertex* u_rowform/age_q[11]*}]
set group_inputs [capture_pins {g_group*.u_group/bcast_grp_q* g_group*.u_group/grp_*
                                g_group*.u_group/u_data_gate/u_icg}]
incr found [triage_class row_to_group [list -from $row_register -to $group_inputs]]

# Group registers to the operand stage of their lanes. The valid and
# phase registers go to the lanes beside the broadcast data, and the
# phase drives the operand select.
set group_register [get_cells -hierarchical {g_group*.u_group/bcast_grp_q* g_group*.u_group/grp_*}]
set lane_inputs [capture_pins {g_group*u_lane/operand_*_q* g_group*u_lane/u_operand_gate/u_icg}]
incr found [triage_class group_to_lane [list -from $group_register -to $lane_inputs]]

if {$found != 4} {
  tagged "error [expr {4 - $found}] of 4 classes matched no path"
  close $result
  exit 1
}
tagged "done"
close $result
