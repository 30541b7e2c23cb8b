source $::env(PROJECT_ROOT)/flow/lib/report.tcl
source $::env(TOP_FLOW_DIR)/legalize.tcl
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]

# CONSTRAINTS ON THE BUILT TREE
# The clock muxes' generated clocks exist only once the tree is built, so the constraints are read
# again.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# The trunk, its branches and the tree's upper levels route on Metal4 and Metal5. With the
# platform's clock wire RC (2.49 ohm/um) the estimate put the core registers 0.5 ns later than
# extraction did, and the partitions, fed over shorter wires, came out late against them. The
# clock nets are therefore estimated as Metal4 (0.15 ns from extraction on the last routed chip).
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc slow_ns {corners} {
  return [expr {[dict get $corners slow] * 1e9}]
}

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm Q] ne "NULL"}]
}

proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer after the driver of net, at the driver, that takes over every load.
proc buffer_after {net master name} {
  set block [ord::get_db_block]
  set driver [[driver_of $net] getInst]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  lassign [center_of $driver] x y
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# A buffer in front of one input pin, beside it.
proc buffer_before {iterm master name {type CLOCK}} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  lassign [center_of $iterm] x y
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType $type
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# TREES
# Each tap of the trunk and each clock gate outside the test clock muxes roots a tree of the
# tree builder. A register's tree is found by walking up through its clock buffers.
proc tree_roots {} {
  set roots {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clock_* $name] && ![regexp {^clock_(partition|test|rising|falling)_} $name]} {
      set tap 1
      foreach iterm [$net getITerms] {
        if {$iterm ne $driver && [string match clock_* [[$iterm getInst] getName]]} {
          set tap 0
        }
      }
      if {$tap} {
        dict set roots [$net getName] tap
      }
    } elseif {[string match *slgcp* [[$inst getMaster] getName]]} {
      dict set roots [$net getName] gate
    }
  }
  return $roots
}

# The root net above an input pin: {net kind}, or {} behind a clock mux or off the trunk.
proc root_of {iterm roots} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    if {[dict exists $roots [$net getName]]} {
      set kind [dict get $roots [$net getName]]
      if {$kind eq "gate"} {
        set gate [[driver_of $net] getInst]
        if {[root_of [$gate findITerm CLK] $roots] eq {}} {
          return {}
        }
      }
      return [list [$net getName] $kind]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL"} {
      return {}
    }
  }
}

set roots [tree_roots]

# SRAM CLOCKS
# Each SRAM's clock pins get a leaf of their own on the register tree: a buffer beside the pins,
# a sibling of the nearest ungated leaf buffer whose parent has room, so that the macro is
# clocked with the registers at its pin edge.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || [llength [$input getITerms]] > 8} {
    continue
  }
  set registers 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      incr registers
    }
  }
  if {$registers && [lindex [root_of [$inst findITerm A] $roots] 1] eq "tap"} {
    lappend leaf_buffers $inst
  }
}
set sram_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "dpp_channel"} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK A_BIST_CLK} && [$iterm getNet] eq "NULL"} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    continue
  }
  lassign [center_of [lindex $pins 0]] x y
  set best NULL
  set best_distance inf
  foreach leaf $leaf_buffers {
    if {[llength [[[$leaf findITerm A] getNet] getITerms]] > 8} {
      continue
    }
    lassign [center_of $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 211 "No register tree leaf for [$inst getName]."
  }
  set sibling [odb::dbInst_create $block [$best getMaster] clock_sram_[incr sram_count]]
  $sibling setLocation [expr {$x - [[$best getMaster] getWidth] / 2}] [expr {$y - [[$best getMaster] getHeight] / 2}]
  $sibling setPlacementStatus PLACED
  [$sibling findITerm A] connect [[$best findITerm A] getNet]
  set output [odb::dbNet_create $block clock_sram_${sram_count}_net]
  $output setSigType CLOCK
  [$sibling findITerm X] connect $output
  foreach iterm $pins {
    $iterm connect $output
  }
  utl::info FLW 212 "[$inst getName] clocked beside its pins, a sibling of [$best getName]\
 [format %.0f [ord::dbu_to_microns $best_distance]] um away."
}
global_connect
estimate_parasitics -placement

# LATE LEAVES
# Where a tap's sinks lie on both sides of a bank, the tree builder can hang a few leaves below a
# buffer on the far side of the macro. Their registers came out 0.7 ns after the rest of the
# chip (slow corner, extracted), with 300 ps clock edges. A leaf whose registers are more than
# 0.2 ns later than the median register moves among them and becomes a sibling of the nearest
# on-time leaf whose parent has room. Where the buffer also drives buffers below it, its
# registers get a new leaf of that kind instead, and such a buffer counts as late whenever its
# net spans more than 300 um: the Metal4 estimate underrates a long net at the tree's lower
# levels, which routes on Metal2 and Metal3, and one of 780 um looked on time here and was the
# latest after global routing. The link's trees keep their own leaves.
proc leaf_means {roots} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[lindex [root_of $iterm $roots] 1] ne "tap"} {
      continue
    }
    set leaf [[driver_of [$iterm getNet]] getInst]
    if {[string match clkbuf_* [$leaf getName]]} {
      dict lappend times [$leaf getName] [slow_ns $corners]
    }
  }
  return $times
}

proc span_um {net} {
  set box [$net getTermBBox]
  return [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]}]]
}

set leaf_times [leaf_means $roots]
set median [lindex [lsort -real [concat {*}[dict values $leaf_times]]] [expr {[llength [concat {*}[dict values $leaf_times]]] / 2}]]
set moved 0
dict for {name values} $leaf_times {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set late [$block findInst $name]
  set sinks {}
  set others 0
  foreach iterm [[[$late findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend sinks $iterm
    } elseif {[$iterm isInputSignal]} {
      incr others
    }
  }
  set stretched [expr {$others && [span_um [[$late findITerm X] getNet]] > 300 && ![string match *clock_link_* $name]}]
  if {$mean <= $median + 0.2 && !$stretched} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [center_of $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $sinks]}]
  set y [expr {$sum_y / [llength $sinks]}]
  set best NULL
  set best_distance inf
  foreach leaf $leaf_buffers {
    if {$leaf eq $late || [llength [[[$leaf findITerm A] getNet] getITerms]] > 8
        || ![dict exists $leaf_times [$leaf getName]]} {
      continue
    }
    set leaf_values [dict get $leaf_times [$leaf getName]]
    if {[tcl::mathop::+ {*}$leaf_values] / [llength $leaf_values] > $median + 0.05} {
      continue
    }
    lassign [center_of $leaf] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::warn FLW 226 "No on-time leaf with room near $name."
    continue
  }
  incr moved
  if {$others} {
    set leaf [odb::dbInst_create $block [$best getMaster] clock_leaf_$moved]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect [[$best findITerm A] getNet]
    set output [odb::dbNet_create $block clock_leaf_${moved}_net]
    $output setSigType CLOCK
    [$leaf findITerm X] connect $output
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
  } else {
    set leaf $late
    set input [$late findITerm A]
    $input disconnect
    $input connect [[$best findITerm A] getNet]
  }
  $leaf setLocation [expr {$x - [[$leaf getMaster] getWidth] / 2}] [expr {$y - [[$leaf getMaster] getHeight] / 2}]
  utl::info FLW 227 "$name ([llength $sinks] registers at [format %.3f $mean] ns, median [format %.3f $median])\
 moved among its registers, a sibling of [$best getName] [format %.0f [ord::dbu_to_microns $best_distance]] um away."
}
if {$moved} {
  global_connect
  estimate_parasitics -placement
}

# LINK PAD DRIVERS
# Each east output pad takes its input from a buffer beside it. A register that drives its pad
# directly also drives its scan successor, and the pad delay follows that load (4.6 to 4.9 ns at
# the slow corner). With the buffers out_clk and its data differ only by their registers' clock
# arrival and the test gates on out_valid and out_data[3:0].
set drivers 0
foreach pad [$block getInsts] {
  if {[string match sg13g2_IOPadOut* [[$pad getMaster] getName]]
      && [[$pad getBBox] xMin] >= [[$block getCoreArea] xMax]} {
    buffer_before [$pad findITerm c2p] sg13g2_buf_8 link_pad_driver_[incr drivers] SIGNAL
  }
}
utl::info FLW 220 "$drivers link pads driven through a buffer."

# TREE BALANCE
# The tree builder balances each tap's and each gate's tree, but not the trees against each other,
# and the partitions' registers lie behind their own clock latency. Delay goes in at the root of
# every tree that is early against the latest tree's mean arrival at the slow corner, and ahead of
# each partition's pin buffer, until the partition's registers meet that mean. The test clock
# muxes' trees carry the ADC and command clocks and are balanced on their own below.

# Internal clock latency of the partition at the slow corner, from its Liberty view.
set view [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) */dpp_channel_slow.lib]
set liberty [open $view]
set text [read $liberty]
close $liberty
if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> partition_latency]} {
  utl::error FLW 213 "No max_clock_tree_path on clk in $view."
}
utl::info FLW 214 "Partition clock latency at the slow corner: $partition_latency ns."

proc tree_means {roots} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set root [root_of [sta::sta_to_db_pin $pin] $roots]
    if {$root ne {}} {
      dict lappend times [lindex $root 0] [slow_ns $corners]
    }
  }
  return [dict map {root values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

proc partition_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dpp_channel"} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

proc arrival_at {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [slow_ns [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk]]
}

# The cell for a delay still to add, in ns at the slow corner.
proc delay_cell {needed} {
  foreach {cell delay} {sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd2_1 0.45 sg13g2_dlygate4sd1_1 0.25
                        sg13g2_buf_2 0.08} {
    if {$needed >= $delay} {
      return $cell
    }
  }
  return ""
}

set means [tree_means $roots]
set target [tcl::mathfunc::max {*}[dict values $means]]
set late {}
dict for {root mean} $means {
  lappend late [list $root $mean]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $late] 0 4] {
  utl::info FLW 219 "Late tree [lindex $entry 0]: [format %.3f [lindex $entry 1]] ns."
}
utl::info FLW 215 "[dict size $means] trees, mean arrivals [format %.3f [tcl::mathfunc::min {*}[dict values $means]]]\
 to [format %.3f $target] ns at the slow corner."
set padding 0
for {set round 1} {$round <= 8} {incr round} {
  set added 0
  dict for {root mean} $means {
    set cell [delay_cell [expr {$target - $mean}]]
    if {$cell ne ""} {
      buffer_after [$block findNet $root] $cell clock_delay_[incr padding]
      incr added
    }
  }
  foreach iterm [partition_pins] {
    set cell [delay_cell [expr {$target - $partition_latency - [arrival_at $iterm]}]]
    if {$cell ne ""} {
      buffer_before [[[driver_of [$iterm getNet]] getInst] findITerm A] $cell clock_delay_[incr padding]
      incr added
    }
  }
  if {!$added} {
    break
  }
  global_connect
  estimate_parasitics -placement
  set means [tree_means $roots]
}
utl::info FLW 216 "$padding delay cells; tree means [format %.3f [tcl::mathfunc::min {*}[dict values $means]]]\
 to [format %.3f [tcl::mathfunc::max {*}[dict values $means]]] ns."
foreach iterm [partition_pins] {
  set arrival [arrival_at $iterm]
  utl::info FLW 217 "[[$iterm getInst] getName] clock at [format %.3f $arrival] ns, its registers at\
 [format %.3f [expr {$arrival + $partition_latency}]] ns."
}

# TEST CLOCK MUX BRANCHES
# Behind each test clock mux the falling-edge capture registers have a tree of their own, and
# they see the clock pad's fall, which is about 1.1 ns slower than its rise at the slow corner
# and 0.7 ns at the fast. Delay goes in after the mux on the rising side until no falling capture
# register is more than 0.4 ns after the domain's mean arrival at either corner. The pad's fall
# shrinks less towards the fast corner than the delay cells do, so the fast corner sets the
# amount, and a cell gives about half its slow delay there. Full balance is not sought: in shift
# the same delay holds the rising registers back against the core registers, and the command
# domain, fed farthest from the pad, has the least room.
proc branch_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [driver_of $net] eq "NULL"} {
      return {}
    }
    set inst [[driver_of $net] getInst]
    if {[regexp {^clock_(rising|falling)_(.+)$} [$inst getName] -> side domain]} {
      return [list $domain $side]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return {}
    }
  }
}

proc captures_pad {iterm} {
  set data [[$iterm getInst] findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL" || [driver_of [$data getNet]] eq "NULL"} {
    return 0
  }
  return [expr {[[[[driver_of [$data getNet]] getInst] getMaster] getName] eq "sg13g2_IOPadIn"}]
}

# {domain {falling late rising early}}: the falling capture registers' largest lead over the
# domain's mean arrival and the rising ones' largest lag behind it, in ns over both corners.
proc capture_spread {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {![string match *_mux $clock]} {
      continue
    }
    set sums {}
    set captures {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      dict for {corner time} $corners {
        dict lappend sums $corner [expr {$time * 1e9}]
      }
      if {[captures_pad $iterm]} {
        lappend captures [list [branch_of $iterm] $corners]
      }
    }
    foreach capture $captures {
      lassign $capture branch corners
      lassign $branch domain side
      if {$domain eq ""} {
        continue
      }
      dict for {corner time} $corners {
        set values [dict get $sums $corner]
        set offset [expr {$time * 1e9 - [tcl::mathop::+ {*}$values] / [llength $values]}]
        set offset [expr {$side eq "falling" ? $offset : -$offset}]
        if {![dict exists $found $domain $side] || $offset > [dict get $found $domain $side]} {
          dict set found $domain $side $offset
        }
      }
    }
  }
  return $found
}

for {set round 1} {$round <= 8} {incr round} {
  set added 0
  dict for {domain spread} [capture_spread] {
    if {![dict exists $spread falling] || ![dict exists $spread rising]} {
      utl::error FLW 223 "Test clock mux of $domain: no capture registers on one of its branches."
    }
    set late [dict get $spread falling]
    set early [dict get $spread rising]
    utl::info FLW 224 "$domain: falling capture registers up to [format %.3f $late] ns after the\
 domain's mean arrival, rising ones up to [format %.3f $early] ns before it."
    set cell [delay_cell [expr {2 * ($late - 0.4)}]]
    if {$cell ne ""} {
      buffer_after [$block findNet clock_rising_${domain}_net] $cell clock_delay_[incr padding]
      incr added
    }
  }
  if {!$added} {
    break
  }
  global_connect
  estimate_parasitics -placement
}

# FORWARDED CLOCK
# The link pads rise slower than they fall, and out_data[3:0] and out_valid leave through test
# gates. With balanced trees the latest word came 0.1 ns past the window's late edge and the
# earliest 0.56 ns inside its early edge (slow corner, one corner loaded), so the out_clk register
# takes its clock through one delay cell.
foreach iterm [[[$block findBTerm out_clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad"} {
    set out_clk_pad [$iterm getInst]
  }
}
set out_clk_driver [[driver_of [[$out_clk_pad findITerm c2p] getNet]] getInst]
set divider [[driver_of [[$out_clk_driver findITerm A] getNet]] getInst]
if {![is_register $divider]} {
  utl::error FLW 221 "out_clk is not driven by a register through its pad buffer."
}
buffer_before [$divider findITerm CLK] sg13g2_dlygate4sd1_1 clock_out_clk_delay
utl::info FLW 222 "[$divider getName] clocked through a delay cell."
global_connect

# TRUNK RULE
# The trunk and branch nets, from the pad to the taps, run at double width and spacing.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  lappend widths $name [ord::dbu_to_microns [expr {2 * [$layer getWidth]}]]
  lappend spacings $name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunk_nets 0
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || [string match clock_delay_* [[$driver getInst] getName]]} {
    continue
  }
  set name [[$driver getInst] getName]
  if {![string match clock_* $name] && ![string match wire* $name]
      && ![string match {*IOPad*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if {$iterm ne $driver && ([string match clock_* $load] || [string match wire* $load])
        && ![string match clock_delay_* $load] && ![string match clock_sram_* $load]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
      break
    }
  }
}
utl::info FLW 218 "$trunk_nets trunk and branch nets at double width and spacing."

# REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_skew -setup > $::env(REPORTS_DIR)/4_1_clock_skew.rpt
report_cells $::env(REPORTS_DIR)/4_1_cells.rpt
report_stage_timing $::env(REPORTS_DIR)/4_1_timing.rpt
