source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REV2_START)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# START STATE
# Pins of every net and place of every cell before the patch, so that only nets whose pins change
# lose their wires.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation]]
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

source $::env(FASTROUTE_TCL)
remove_fillers
set ::start_cells {}
foreach inst [$block getInsts] {
  dict set ::start_cells [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation]]
}
global_route -start_incremental -allow_congestion

# CELL KINDS
proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isPad] && [$master getType] eq "CORE"
    && ![regexp {^sg13g2_(s?dfr|sdf|dl[lh]|slgcp|lgcp|sighold|antenna|fill|decap)} [$master getName]]}]
}

# CONES
# Each cone cell and net of the patched synthesis is created under its module's path with the
# prefix rev2, beside the start cells of the same module.
proc new_name {name} {
  set slash [string last / $name]
  return [string range $name 0 $slash]rev2[string range $name [expr {$slash + 1}] end]
}

set roots {}
set net_map {}
set leaf_nets {}
set cone_cells {}
set file [open $::env(REV2_CONES)]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    root {
      lappend roots [lrange $line 1 end]
    }
    net {
      lassign $line kind name source inst_name pin_name
      if {$source eq "leaf"} {
        # A leaf is found by its name. One that yosys left unnamed (a recoded state bit) is found
        # by the net that it drives, which keeps its RTL name. Net names alone can differ, since
        # flattening names a net after any level that it crosses.
        set inst [$block findInst $inst_name]
        set net NULL
        if {$inst ne "NULL" && ![is_logic $inst] && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
        set unnamed [regexp {/_[0-9]+_$} $inst_name]
        if {$net eq "NULL" || ($unnamed && [$net getName] ne $name)} {
          set net [$block findNet $name]
          set driver NULL
          if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
              if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
              }
            }
          }
          if {$driver eq "NULL" || [is_logic $driver]} {
            utl::error FLW 511 "Leaf $inst_name/$pin_name of the patch, driving $name, is not in the start database."
          }
          utl::info FLW 512 "Leaf $inst_name/$pin_name of the patch is [$driver getName] in the start database, by its net $name."
        }
        dict set net_map $name $net
        dict set leaf_nets [$net getName] $net
      } elseif {$source eq "cell"} {
        dict set net_map $name [odb::dbNet_create $block [new_name $name]]
      } else {
        utl::error FLW 513 "Net $name of the patch comes from $source."
      }
    }
    cell {
      lassign $line kind name master_name pins
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master [new_name $name]]
      dict set cone_cells [$inst getName] $pins
    }
  }
}
close $file

dict for {name pins} $cone_cells {
  set inst [$block findInst $name]
  foreach {pin_name net_name} $pins {
    [$inst findITerm $pin_name] connect [dict get $net_map $net_name]
  }
}

# Each changed register takes its D input from its new cone.
set old_nets {}
foreach root $roots {
  lassign $root inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 514 "Register $inst_name of the patch is not in the start database."
  }
  set iterm [$inst findITerm $pin_name]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_map $net_name]
}
utl::info FLW 515 "[dict size $cone_cells] cone cells for [llength $roots] registers."

# SWEEP
# A start cell whose outputs drive nothing but antenna diodes is removed with those diodes, and
# the nets that fed it are looked at in turn.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] + [llength [$net getBTerms]]}]
}

set removed {}
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [loads_of $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![is_logic $driver] || [dict exists $cone_cells [$driver getName]]} {
    continue
  }
  set dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]]} {
      set dead 0
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  if {!$dead} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
      foreach load [$output getITerms] {
        set diode [$load getInst]
        if {$diode ne $driver} {
          lappend removed [list [$diode getName] [[$diode getMaster] getName] "antenna diode on a removed net"]
          odb::dbInst_destroy $diode
        }
      }
      odb::dbNet_destroy $output
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName] "drives nothing once the changed registers take their new cones"]
  odb::dbInst_destroy $driver
  lappend queue {*}$inputs
}
set list [open $::env(RESULTS_DIR)/rev2_removed.txt w]
foreach entry $removed {
  puts $list $entry
}
close $list
utl::info FLW 516 "[llength $removed] start cells removed as dead."

# PLACEMENT
# Each cone cell goes to the weighted mean of the pins that it connects to, found by a few rounds
# in which start pins stay where they are. The legalizer then moves the cone cells to free sites
# while every start cell is locked.
proc center_of {iterm} {
  set box [[$iterm getInst] getBBox]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set pin_box [$iterm getBBox]
  return [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
}

set die [$block getCoreArea]
set cone_insts {}
dict for {name pins} $cone_cells {
  set inst [$block findInst $name]
  lappend cone_insts $inst
  $inst setLocation [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $cone_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        # Start pins weigh 16 times, to keep the leaves' new branches short: at a weight of 4 the
        # cone load of ballistic[19] took its extracted capacitance from 165 to 266 fF.
        set weight [expr {[dict exists $cone_cells [[$other getInst] getName]] ? 1 : 16}]
        lassign [center_of $other] x y
        incr sum_x [expr {$weight * $x}]
        incr sum_y [expr {$weight * $y}]
        incr count $weight
      }
    }
    if {$count} {
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {$sum_x / $count - $width / 2}] [expr {$sum_y / $count - $height / 2}]
    }
  }
}

# LEAF FANOUT
# Sign-off counts every input on a net, antenna diodes included, against the fanout limit of 8,
# and the repair may not split a start net, since its start loads are dont_touch (RSZ-3006). A
# leaf net that the cone loads take over the limit feeds them through one buffer among them. Where
# the start loads alone fill the limit (u_dwell/head[1] and u_link's kind register, at 8 each),
# the cone loads take the leaf from the output of a start inverter or buffer on the net that has
# room, through a new inverter or directly.
set buffer_master [$db findMaster sg13g2_buf_2]
set inverter_master [$db findMaster sg13g2_inv_1]
set leaf_cells 0

proc input_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc place_among {inst iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [center_of $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$sum_x / [llength $iterms] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $iterms] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc add_cell {master path input} {
  set block [ord::get_db_block]
  set name ${path}rev2_leaf_[incr ::leaf_cells]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm [expr {[$master getName] eq "sg13g2_inv_1" ? "Y" : "X"}]] connect $net
  dict set ::cone_cells $name {}
  return [list $inst $net]
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

dict for {net_name net} $leaf_nets {
  set driver NULL
  set cone_loads {}
  set start_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $cone_cells [[$iterm getInst] getName]]} {
      lappend cone_loads $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend start_loads $iterm
    }
  }
  set fanout [expr {[llength $start_loads] + [llength $cone_loads] + [llength [$net getBTerms]]}]
  if {$fanout <= 8} {
    continue
  }
  set path [string range [[$driver getInst] getName] 0 [string last / [[$driver getInst] getName]]]
  if {[llength $start_loads] + [llength [$net getBTerms]] < 8} {
    lassign [add_cell $buffer_master $path $net] inst output
    move_loads $cone_loads $output
    place_among $inst $cone_loads
    continue
  }
  set relief NULL
  foreach iterm $start_loads {
    set cell [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sg13g2_(inv|buf)_[0-9]+$} $cell -> kind]} {
      continue
    }
    set output [[$iterm getInst] findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
    if {[$output getNet] ne "NULL" && [input_count [$output getNet]] < 8} {
      set relief [list $kind [$output getNet]]
      break
    }
  }
  if {$relief eq "NULL"} {
    utl::error FLW 526 "Leaf net $net_name has [llength $start_loads] start loads and no start inverter or buffer with room for the cone's."
  }
  lassign $relief kind start_output
  if {$kind eq "inv"} {
    lassign [add_cell $inverter_master $path $start_output] inst output
    move_loads $cone_loads $output
    place_among $inst $cone_loads
  } elseif {[input_count $start_output] + [llength $cone_loads] <= 8} {
    move_loads $cone_loads $start_output
  } else {
    lassign [add_cell $buffer_master $path $start_output] inst output
    move_loads $cone_loads $output
    place_among $inst $cone_loads
  }
  utl::info FLW 527 "Leaf net $net_name is full: the cone reads it through the start $kind on [$start_output getName]."
}
utl::info FLW 525 "$leaf_cells cells added where leaf nets would break the fanout limit."

global_connect

# Start cells are locked while the legalizer places the patch's cells, and must not have moved.
proc legalize {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $::start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      lassign [dict get $::start_cells $name] status location
      if {[$inst getLocation] ne $location} {
        utl::error FLW 517 "Start cell $name moved in legalization."
      }
      $inst setPlacementStatus $status
    }
  }
  check_placement -verbose
}
legalize

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set root_pins {}
foreach root $roots {
  lappend root_pins [sta::find_pin [lindex $root 0]/[lindex $root 1]]
}

proc report_roots {label} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -to $::root_pins -sort_by_slack]
      utl::info FLW 519 "$label: $delay slack at the changed registers, $corner corner,\
 [format %.3f [get_property [lindex $paths 0] slack]] ns."
    }
  }
}

# REPAIR OF THE PATCH'S NETS
# Only the patch's cells and nets may change: every start cell and net, the leaves that the
# cones read included, is dont_touch. As in the release's ECO, slew and capacitance are repaired
# once with three times the estimated wire capacitance, since extracted wires in this part of the
# core came out up to four times the estimate, and then at the estimate.
proc is_patch {name} {
  return [regexp {(^|/)rev2} $name]
}
foreach inst [$block getInsts] {
  if {![is_patch [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![is_patch [$net getName]] && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
report_roots "Placed"
set_max_fanout 8 [current_design]
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set scaled_rc [regsub -all -- {-capacitance ([0-9.eE+-]+)} [read $rc] {-capacitance [expr {3 * \1}]}]
close $rc
eval $scaled_rc
repair_design
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0
report_roots "Repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20

global_connect
legalize
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# ROUTING
# Nets whose pins changed lose their wires and are routed again.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 518 "$changed nets to route."
global_route -end_incremental -allow_congestion


# TIMING AT THE GLOBAL ROUTE
estimate_parasitics -global_routing
report_roots "Routed globally"
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -to $root_pins -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -scenes $corner -to $root_pins -format full_clock_expanded -fields {slew cap fanout}
}

write_db $::env(RESULTS_DIR)/6_rev2_1_grt.odb
