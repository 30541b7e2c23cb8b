source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set start [clock seconds]
# Cells that a pass adds carry its variant's name, since a name that an earlier pass took makes
# dbInst_create return NULL.
set tag $::env(FLOW_VARIANT)
proc step {name} {
  utl::info FLW 401 "$name done, [expr {[clock seconds] - $::start}] s from the start."
}

proc worst {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

proc report_state {label} {
  utl::info FLW 402 "$label: setup slow [worst max slow] fast [worst max fast],\
 hold slow [worst min slow] fast [worst min fast] ns."
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 10
}

# CONSTRAINTS
# The flow's view of functional mode: tree built, test pins free and the link outputs left to
# their own clock balance.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
# Nets that the ECO leaves alone keep their extracted parasitics. Changed nets get estimates, since
# the SPEF is read over them: from global routes in the first pass, from placement in the second,
# where the global route tree of a net added by the first pass missed one of its pins (RSZ-0074).
source $::env(FASTROUTE_TCL)
remove_fillers
# In a later pass, incremental global routing of the nets that repair changes stopped at its first
# setup move (GRT-0703, no routing segment at a pin position; RSZ-0074 before), even after all
# nets had been routed globally again. A full global route of the routed chip ran over ten minutes
# in congestion iterations. Later passes therefore repair on placement estimates with global
# routing off, and start incremental routing once the edits are done (see ROUTING).
set incremental [expr {$::env(ECO_ESTIMATE) ne "placement"}]
# The readout strip is crowded, and the added buffers stopped incremental routing there (GRT-0232)
# until congestion was allowed. The detailed router clears it.
if {$incremental} {
  global_route -start_incremental -allow_congestion
}
estimate_parasitics -$::env(ECO_ESTIMATE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_$corner.spef
}
step "Parasitics"
report_state "Routed"

# Functional hold slack of each pin that misses hold in a test mode, before any repair
set routed_hold {}
foreach mode {shift capture} {
  set file [open $::env(RESULTS_DIR)/eco_$mode.misses]
  while {[gets $file line] >= 0} {
    lassign $line kind corner inst_name pin_name slack
    if {$kind ne "hold" || $slack >= 0} {
      continue
    }
    set pin [sta::find_pin $inst_name/$pin_name]
    if {$pin eq "NULL"} {
      continue
    }
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {[llength $paths]} {
      dict set routed_hold [list $inst_name $pin_name] [get_property [lindex $paths 0] slack]
    }
  }
  close $file
}

# SNAPSHOT
# Pins and placement of every net before the ECO, so that only changed nets lose their wires and
# only new or resized cells move.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set placements {}
foreach inst [$block getInsts] {
  dict set placements [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ANTENNA NETS
# A gate that the routed database leaves over the antenna ratio gets a diode beside its pin, and
# the net is routed again with the diode. The check reads the wires before repair changes the nets.
proc antenna_violations {report} {
  check_antennas -report_file $report
  set violations {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
      dict set violations $pin_name $net_name
    }
  }
  close $file
  return $violations
}

# The report escapes brackets as STA does (write_data\[11\]), which the database may not.
proc find_by_report_name {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  utl::error FLW 419 "No [string tolower $kind] $name in the database."
}

proc place_diodes {violations prefix} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  dict for {pin_name net_name} $violations {
    set iterm [find_by_report_name ITerm $pin_name]
    set box [$iterm getBBox]
    set inst [odb::dbInst_create $block $diode ${prefix}_[incr count]]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - [$diode getWidth]) / 2}] \
      [expr {([$box yMin] + [$box yMax] - [$diode getHeight]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
  }
  return $count
}

set violations [antenna_violations $::env(REPORTS_DIR)/6_eco_antennas_in.log]

# INSERTED CELLS
# A cell in front of one input pin, placed at a given point. The legalizer moves it to free sites.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc insert_before {iterm master name x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [$iterm getNet]
  set output [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REPAIR
# The extracted capacitance of the long readout nets is about four times the estimate per um (the
# 48 FIFO data bits run side by side), so a net buffered at the estimate broke its limits again.
# Slew and capacitance are repaired with three times the estimated wire capacitance, then once more
# at the estimate, where the margins also take in nets just under their limits.
set rc_file $::env(PLATFORM_DIR)/setRC.tcl
set rc [open $rc_file]
set scaled_rc [regsub -all -- {-capacitance ([0-9.eE+-]+)} [read $rc] {-capacitance [expr {3 * \1}]}]
close $rc
# The Liberty fanout limit of 8 binds at sign-off, but repair_design only splits a net by fanout
# when the limit is set.
set_max_fanout 8 [current_design]
eval $scaled_rc
repair_design
source $rc_file
repair_design -slew_margin 20 -cap_margin 20
step "Repair design"
report_state "Repaired design"

repair_timing -setup -setup_margin 0.1
step "Repair setup"

# SRAM PIN DRIVERS
# repair_design leaves a weak buffer on a short net at an SRAM pin over the pin's slew limit
# (0.595 ns at the slow corner): a sg13g2_buf_1 fed three BIST data pins of one bank at 0.608 ns.
# Such a driver is upsized here, ahead of hold repair, since a sharper edge at an SRAM data pin
# raises its hold time.
set upsized_drivers 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || [get_property $pin slew_max] < 0.45} {
      continue
    }
    set source [driver_of [$iterm getNet]]
    if {$source eq "NULL"} {
      continue
    }
    set driver [$source getInst]
    if {[regexp {^sg13g2_buf_[12]$} [[$driver getMaster] getName]]} {
      replace_cell [get_cells [$driver getName]] sg13g2_buf_4
      incr upsized_drivers
      utl::info FLW 413 "[$driver getName] to sg13g2_buf_4:\
 [format %.3f [get_property $pin slew_max]] ns at [get_full_name $pin]."
    }
  }
}
utl::info FLW 414 "$upsized_drivers SRAM pin drivers upsized for slew."

# Hold buffers at SRAM pins can break the pins' slew limit, and the slew repair that follows
# speeds short paths up again. Hold is repaired once more after each slew repair, so that the
# last repair keeps hold. Sign-off's slow slews read a few percent above the repair view's.
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
  repair_design -slew_margin 30 -cap_margin 20
  set hold [expr {min([worst min slow], [worst min fast])}]
  step "Repair hold, round $round, hold $hold ns"
  if {$hold >= 0.03} {
    break
  }
}
if {$hold < 0.03} {
  repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
  step "Repair hold"
}
report_state "Repaired timing"
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $::env(REPORTS_DIR)/6_eco_hold_$corner.rpt
}

# CLOCK EDITS
# Edits in the database ahead of repair leave the estimates inconsistent (EST-0104), so the clock
# edits follow it. They move arrivals by a few tens of ps, which the hold margin covers.
set resized_drivers {}
# TRUNK FANOUT
# A trunk buffer can end up with more than the Liberty fanout limit of 8 loads once the test clock
# feeds join it. A test feed then moves to the nearest trunk buffer with a load to spare. The test
# clocks time only shift and capture, at 40 ns, so the move costs nothing in functional mode.
set trunk {}
foreach inst [$block getInsts] {
  if {[$inst getName] eq "clock_root" || [string match clock_trunk_* [$inst getName]]} {
    lappend trunk $inst
  }
}
proc loads_of {inst} {
  return [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
}
set moved 0
foreach inst $trunk {
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[loads_of $inst] <= 8} {
      break
    }
    if {![string match clock_test_* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [center_of $iterm] x y
    set best NULL
    foreach other $trunk {
      if {$other eq $inst || [loads_of $other] >= 8} {
        continue
      }
      lassign [center_of $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      incr moved
      utl::info FLW 411 "[[$iterm getInst] getName] moved from [$inst getName] to [$best getName]."
    }
  }
}
utl::info FLW 412 "$moved test clock feeds moved for trunk fanout."

# CLOCK SLEW
# Sign-off holds clock pins to 150 ps at the typical corner, about 200 ps at the slow one. A tree
# buffer whose sinks see more is upsized one step.
set upsized 0
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock == 1"] {
  set slew [get_property $pin slew_max]
  if {$slew < 0.19} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set source [driver_of $net]
  if {$source eq "NULL"} {
    continue
  }
  set driver [$source getInst]
  set master [[$driver getMaster] getName]
  if {[regexp {^sg13g2_buf_(\d+)$} $master -> size] && $size < 16 && ![dict exists $resized_drivers [$driver getName]]} {
    set bigger sg13g2_buf_[expr {$size * 2}]
    $driver swapMaster [[ord::get_db] findMaster $bigger]
    dict set resized_drivers [$driver getName] 1
    incr upsized
    utl::info FLW 409 "[$driver getName] to $bigger: [format %.3f $slew] ns at [get_full_name $pin]."
  }
}
utl::info FLW 410 "$upsized clock buffers upsized for slew."

# ANTENNA DIODES
set diodes [place_diodes $violations ${tag}_antenna]
utl::info FLW 403 "$diodes antenna diodes beside gates over the ratio."

# TIE CELLS AT MACRO PINS
# A tie cell far from the SRAM pin that it holds drives a long wire, and the mask pins of the
# readout FIFO broke their slew limit that way. Each one over 100 um away is moved beside its pin.
# Antenna diodes on the net do not count as loads: a tie whose net had gained one stayed 620 um
# from A_DIN[45] of the readout FIFO and gave it 0.85 ns of slew against 0.60.
set ties 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
      continue
    }
    set box [[lindex $loads 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] tie_x tie_y
    if {abs($tie_x - $x) + abs($tie_y - $y) > [ord::microns_to_dbu 100]} {
      $inst setLocation $x $y
      incr ties
    }
  }
}
utl::info FLW 404 "$ties tie cells moved to their macro pins."

# TEST MODE HOLD
# Shift and capture time the ADC FIFO read pointer into its synchronizer on one clock, where
# functional mode sees a crossing, so functional repair never sees these pins. Each gets a delay
# cell. At the fast corner the cells give about half their slow delay, so a fast miss counts
# twice. The cells' delays above are nominal, and a cell chosen by them gave half the delay needed
# at sign-off, so the need counts double. A pin that functional mode also holds is left to functional repair, unless its
# functional slack is below the test miss.
proc delay_cell {needed} {
  foreach {cell delay} {sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd3_1 0.75} {
    if {$delay >= $needed} {
      return $cell
    }
  }
  return sg13g2_dlygate4sd3_1
}

set needs {}
foreach mode {shift capture} {
  set file [open $::env(RESULTS_DIR)/eco_$mode.misses]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "hold"} {
      continue
    }
    lassign $line kind corner inst_name pin_name slack
    if {$slack >= 0} {
      continue
    }
    set need [expr {$corner eq "fast" ? -2 * $slack : -$slack}]
    set key [list $inst_name $pin_name]
    if {![dict exists $needs $key] || [dict get $needs $key] < $need} {
      dict set needs $key $need
    }
  }
  close $file
}
set delayed {}
dict for {key need} $needs {
  lassign $key inst_name pin_name
  set pin [sta::find_pin $inst_name/$pin_name]
  if {$pin eq "NULL"} {
    utl::error FLW 415 "$inst_name/$pin_name of the test-mode misses is not in the design."
  }
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {[llength $paths]} {
    set slack [get_property [lindex $paths 0] slack]
    # A path that functional mode times alike, such as SRAM data, was mended by hold repair.
    if {$slack >= $need || ([dict exists $routed_hold $key] && [dict get $routed_hold $key] < 0 && $slack >= 0)} {
      continue
    }
  }
  lappend delayed $inst_name $pin_name [delay_cell [expr {2 * $need + 0.1}]] $need
}
set delays 0
foreach {inst_name pin_name cell need} $delayed {
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  insert_before $iterm $cell ${tag}_test_hold_[incr delays] {*}[center_of $iterm]
  utl::info FLW 405 "$inst_name/$pin_name misses hold by [format %.3f $need] ns in a test mode: $cell."
}

# LINK OUTPUTS
# A link register drives the long wire to its pad buffer and its scan successor from Q. Where an
# output misses its window at sign-off, a buffer beside the register takes over the pad branch.
set links 0
set file [open $::env(RESULTS_DIR)/eco_func.misses]
while {[gets $file line] >= 0} {
  lassign $line kind corner port slack
  if {$kind ne "output" || $slack >= 0} {
    continue
  }
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set pad [$iterm getInst]
    }
  }
  set pad_buffer [[driver_of [[$pad findITerm c2p] getNet]] getInst]
  set input [$pad_buffer findITerm A]
  set register [[driver_of [$input getNet]] getInst]
  set net [$input getNet]
  set others [lsearch -all -inline -not [lsearch -all -inline -not [$net getITerms] $input] [driver_of $net]]
  if {[llength $others]} {
    # The register's other loads (scan successor, readback) move behind a buffer of their own,
    # so that Q sees only the wire to the pad branch.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${tag}_link_[incr links]]
    lassign [center_of [lindex $others 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_link_${links}_net]
    foreach iterm $others {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
  } else {
    insert_before $input sg13g2_buf_8 ${tag}_link_[incr links] {*}[center_of $register]
  }
  utl::info FLW 406 "$port misses by [format %.3f $slack] ns: [$register getName] gets a buffer."
}
close $file

global_connect
step "Edits"


# PLACEMENT
# Cells that the ECO did not add or resize are locked while the new ones are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placements $name]
      && [dict get $placements $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement {600 600}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 407 "[llength $locked] cells locked around legalization."
step "Placement"

# ROUTING
# Every net whose pins changed or moved loses its wires and is routed again. So does every net with
# a non-default rule (the clock trunk): the detailed router, started on their old wires, left 22 of
# them open at their pins.
if {!$incremental} {
  global_route -start_incremental -allow_congestion
}
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]
      && [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  # With incremental routing started after the edits, a pin reconnected here marks the net for it
  if {!$incremental} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}
utl::info FLW 408 "$changed nets to route again."
global_route -end_incremental -allow_congestion
step "Global route"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
step "Detailed route"

# ROUTING VIOLATIONS
# A net that detailed routing leaves in violation loses its wires and gets new guides, with every
# other net in place, for up to two rounds. In a second pass, two nets in a crowded bank channel
# were left crossing the Metal5 straps over a bank after all 64 iterations.
proc violation_nets {report} {
  set names {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          lappend names $name
        }
      }
    }
  }
  close $file
  return [lsort -unique $names]
}

for {set round 1} {$round <= 2} {incr round} {
  set nets [violation_nets $::env(REPORTS_DIR)/6_eco_route_drc.rpt]
  if {![llength $nets]} {
    break
  }
  global_route -start_incremental -allow_congestion
  foreach name $nets {
    set net [find_by_report_name Net $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
  step "Routing repair $round on [llength $nets] nets"
}

# Rerouted nets can break the antenna rule again: up to three rounds of diodes and routing.
# repair_antennas legalizes its diodes within a short reach and stopped when seven of them found no
# free site in the bank channels (DPL-0036), so the diodes go in as above, legalized with the
# ECO's reach while every other cell stays locked. Routing must allow congestion, or it marks the
# guides congested and the detailed router refuses them (DRT-0352).
for {set round 1} {$round <= 3} {incr round} {
  set violations [antenna_violations $::env(REPORTS_DIR)/6_eco_antennas_$round.log]
  if {![dict size $violations]} {
    break
  }
  global_route -start_incremental -allow_congestion
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set diodes [place_diodes $violations ${tag}_antenna_${round}]
  detailed_placement -max_displacement {600 600}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net_name [lsort -unique [dict values $violations]] {
    set net [find_by_report_name Net $net_name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 416 "Antenna round $round: $diodes diodes on [llength [lsort -unique [dict values $violations]]] nets."
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
  step "Antenna repair $round"
}
if {$round > 3 && [dict size [antenna_violations $::env(REPORTS_DIR)/6_eco_antennas_end.log]]} {
  utl::warn FLW 417 "Gates over the antenna ratio remain after three rounds."
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
step "ECO"
