source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/$::env(REV2_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

# VIOLATIONS
# Nets that the patch routed again can break the antenna ratio, the leaves of the read value
# above all, which reach the arbiter's copy of the same settings.
set report $::env(REPORTS_DIR)/[file rootname $::env(REV2_OUTPUT)]_antennas.log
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
utl::info FLW 541 "[dict size $violations] gates over the antenna ratio."
if {![dict size $violations]} {
  write_db $::env(RESULTS_DIR)/$::env(REV2_OUTPUT)
  exit
}

# DIODES
# A diode beside every gate on each net with a gate over the ratio, since routing the net again
# moves the excess to another of its gates: with a diode at the failing gates alone, two gates of
# the arbiter on offset[0] and offset[38] came out at 331 and 336. Each diode is legalized with a
# site of padding on each side while every other cell is locked. repair_antennas placed its
# diodes against the cells' pins, and the router then found no access point at a clock buffer's
# output (DRT-1231); it also reuses names of diodes that the patch removed.
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
set diode [$db findMaster sg13g2_antennanp]
set prefix [expr {$::env(REV2_ROUND) == 1 ? "rev2_antenna_" : "rev2_antenna$::env(REV2_ROUND)_"}]
set diodes {}
set nets {}
dict for {pin_name net_name} $violations {
  dict set nets [[[$block findITerm $pin_name] getNet] getName] 1
}
dict for {net_name value} $nets {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} {
      continue
    }
    set box [$iterm getBBox]
    set inst [odb::dbInst_create $block $diode ${prefix}[expr {[llength $diodes] + 1}]]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - [$diode getWidth]) / 2}] \
      [expr {([$box yMin] + [$box yMax] - [$diode getHeight]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$iterm getNet]
    lappend diodes $inst
  }
}
global_connect

set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $diodes $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses [$inst getName] [$inst getLocation]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters sg13g2_antennanp -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    if {[$inst getLocation] ne [dict get $statuses [$inst getName]]} {
      utl::error FLW 542 "[$inst getName] moved in legalization."
    }
    $inst setPlacementStatus PLACED
  }
}
# The start diodes were placed without padding, so the check runs without it.
set_placement_padding -masters sg13g2_antennanp -left 0 -right 0
check_placement -verbose

# The diodes' nets lose their wires and are routed again.
dict for {net_name value} $nets {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 543 "[llength $diodes] diodes on [dict size $nets] nets."

# CLOCK TRUNK
# A second detailed routing of this database left the nets with a non-default rule (the clock
# trunk and tree) open at their pins (DRT-0206), since the first one had moved parts of their wires
# off their guides. As in each pass of the release's ECO, they lose their wires and are routed
# again. Their cells, places and sinks stay.
set trunk 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr trunk
  }
}
utl::info FLW 544 "$trunk nets with a non-default rule to route again."
global_route -end_incremental -allow_congestion
write_db $::env(RESULTS_DIR)/$::env(REV2_OUTPUT)
