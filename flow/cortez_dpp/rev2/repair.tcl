source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_rev2_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The patch's nets, routed and extracted, came out far above their estimates: nets of 90 to
# 135 fF on single-strength cone cells left three read-value bits 1.01 ns short at the slow
# corner, where the global-route estimate had shown +1.26 ns. They are repaired once more on the
# extraction, with every start cell and net dont_touch as before.
proc is_patch {name} {
  return [regexp {(^|/)rev2} $name]
}
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}

set start_cells {}
set signatures {}
foreach inst [$block getInsts] {
  if {![is_patch [$inst getName]]} {
    $inst setDoNotTouch 1
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
  if {![is_patch [$net getName]]} {
    $net setDoNotTouch 1
  }
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/rev2_$corner.spef
}

set root_pins {}
set file [open $::env(REV2_CONES)]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "root"} {
    lappend root_pins [sta::find_pin [lindex $line 1]/[lindex $line 2]]
  }
}
close $file
proc report_roots {label} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -to $::root_pins -sort_by_slack]
      utl::info FLW 561 "$label: $delay slack at the changed registers, $corner corner,\
 [format %.3f [get_property [lindex $paths 0] slack]] ns."
    }
  }
}
report_roots "Routed"

# LEAF CAPACITANCE
# A leaf net is a start net and stays dont_touch, so the repair cannot buffer it. One whose
# extracted load comes within 7% of its driver's limit gives its cone loads a buffer beside the
# driver: ballistic[18] reached 313 fF against 300 fF at the slow corner with its cone load on it.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set leaf_pins {}
foreach net [$block getNets] {
  if {[is_patch [$net getName]] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver NULL
  set cone_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[is_patch [[$iterm getInst] getName]]} {
      lappend cone_loads $iterm
    }
  }
  if {$driver ne "NULL" && [llength $cone_loads]} {
    dict set leaf_pins [[$driver getInst] getName]/[[$driver getMTerm] getName] [list $driver $cone_loads]
  }
}
set leaf_sta_pins {}
foreach pin_name [dict keys $leaf_pins] {
  lappend leaf_sta_pins [sta::find_pin $pin_name]
}
set_max_capacitance 0.28 $leaf_sta_pins
with_output_to_variable report {
  report_check_types -max_capacitance -violators -max_count 1000
}
set leaf_buffers 0
dict for {pin_name entry} $leaf_pins {
  if {[string first "[string map {\\ ""} $pin_name] " $report] < 0} {
    continue
  }
  lassign $entry driver cone_loads
  set inst [$driver getInst]
  set path [string range [$inst getName] 0 [string last / [$inst getName]]]
  set buffer [odb::dbInst_create $block $buffer_master ${path}rev2_cap_[incr leaf_buffers]]
  set output [odb::dbNet_create $block ${path}rev2_cap_${leaf_buffers}_net]
  [$driver getNet] setDoNotTouch 0
  foreach iterm $cone_loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect [$driver getNet]
  [$buffer findITerm X] connect $output
  [$driver getNet] setDoNotTouch 1
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 564 "$pin_name near its capacitance limit: its cone loads go behind [$buffer getName]."
}
set_max_capacitance 1000 $leaf_sta_pins

set_max_fanout 8 [current_design]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
report_roots "Repaired on the extraction"

# PLACEMENT
global_connect
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] status location
    if {[$inst getLocation] ne $location} {
      utl::error FLW 562 "Start cell $name moved in legalization."
    }
    $inst setPlacementStatus $status
  }
}
check_placement -verbose

# ROUTING
# Changed patch nets lose their wires. So do the nets with a non-default rule (the clock trunk and
# tree), since a second detailed routing of this database left them open at their pins
# (DRT-0206); as in each pass of the release's ECO, they are routed again, and their cells, places
# and sinks stay.
set changed 0
set trunk 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr trunk
  } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
      || ([dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net])} {
    continue
  } else {
    incr changed
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 563 "$changed changed nets and $trunk nets with a non-default rule to route again."
global_route -end_incremental -allow_congestion

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/6_rev2_3_repair.odb
