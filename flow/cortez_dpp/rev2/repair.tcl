source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REV2_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# OWN NETS
# Only the patch's cells and nets may change. Every start cell and net, the leaves that the
# cones read included, is dont_touch.
proc is_patch {name} {
  return [regexp {(^|/)rev2} $name]
}

set start_cells {}
set touched 0
foreach inst [$block getInsts] {
  if {![is_patch [$inst getName]]} {
    $inst setDoNotTouch 1
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
  }
}
foreach net [$block getNets] {
  if {![is_patch [$net getName]]} {
    $net setDoNotTouch 1
  } else {
    incr touched
  }
}
utl::info FLW 521 "[dict size $start_cells] start cells and every net but the patch's $touched are dont_touch."

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  return [lsort $pins]
}
set signatures {}
foreach net [$block getNets] {
  if {[is_patch [$net getName]]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

# PARASITICS
# At global route the patch's nets have estimates. After detailed routing every net has the
# extraction of the session before.
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental -allow_congestion
if {$::env(REV2_ESTIMATE) eq "spef"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/rev2_$corner.spef
  }
} else {
  estimate_parasitics -global_routing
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
      utl::info FLW 522 "$label: $delay slack at the changed registers, $corner corner,\
 [format %.3f [get_property [lindex $paths 0] slack]] ns."
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20
}
report_roots "Before repair"

# REPAIR
# As in the release's ECO, slew and capacitance are repaired once with three times the
# estimated wire capacitance, then at the estimate, since extracted wires in this part of the
# core came out up to four times the estimate.
set_max_fanout 8 [current_design]
if {$::env(REV2_ESTIMATE) ne "spef"} {
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  set scaled_rc [regsub -all -- {-capacitance ([0-9.eE+-]+)} [read $rc] {-capacitance [expr {3 * \1}]}]
  close $rc
  eval $scaled_rc
  repair_design
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.2
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
report_roots "After repair"
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -to $root_pins -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -scenes $corner -to $root_pins -format full_clock_expanded -fields {slew cap fanout}
}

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
      utl::error FLW 523 "Start cell $name moved in legalization."
    }
    $inst setPlacementStatus $status
  }
}
check_placement -verbose

# ROUTING
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![is_patch $name] || ([dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net])} {
    continue
  }
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 524 "$changed of the patch's nets to route again."
global_route -end_incremental -allow_congestion

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/$::env(REV2_OUTPUT)
