source $::env(TOP_FLOW_DIR)/legalize.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer centred on (x, y) in dbu, driven by input_net. Its output net is named after it, with
# a suffix: a net and an instance of one name break the parasitics' name map.
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# Buffers every step or less along a polyline of points in dbu, from the net that feeds its
# first point. Returns the last buffer's output net.
proc buffer_line {prefix master points step input_net {stages 0}} {
  set length 0
  set segments {}
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    if {$x2 eq ""} break
    set segment [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    lappend segments [list $x1 $y1 $x2 $y2 $segment]
    incr length $segment
  }
  if {$stages == 0} {
    set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  }
  set net $input_net
  for {set k 1} {$k <= $stages} {incr k} {
    set distance [expr {double($length) * $k / $stages}]
    foreach segment $segments {
      lassign $segment x1 y1 x2 y2 segment_length
      if {$distance <= $segment_length || $segment eq [lindex $segments end]} {
        set fraction [expr {$segment_length ? min(1.0, $distance / $segment_length) : 1.0}]
        set x [expr {round($x1 + ($x2 - $x1) * $fraction)}]
        set y [expr {round($y1 + ($y2 - $y1) * $fraction)}]
        break
      }
      set distance [expr {$distance - $segment_length}]
    }
    set net [clock_buffer ${prefix}_$k $master $x $y $net]
  }
  return $net
}

proc stages_for {points step} {
  set length 0
  foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
    if {$x2 eq ""} break
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return [expr {max(1, int(ceil(double($length) / $step)))}]
}

# CLOCK SINKS
# Every sink of the pad's core-side net leaves it. Registers, clock gates and test clock muxes
# go to the quadrant taps, SRAMs wait for the register tree, and the partitions get a feed of
# their own.
set pad NULL
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad"} {
    set pad [$iterm getInst]
  }
}
if {$pad eq "NULL"} {
  utl::error FLW 201 "No pad on core_clk."
}
set pad_output [$pad findITerm p2c]
set clock_net [$pad_output getNet]

set registers {}
set srams {}
set partitions {}
set test_muxes {}
foreach iterm [$clock_net getITerms] {
  if {$iterm eq $pad_output} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "dpp_channel"} {
    lappend partitions $iterm
  } elseif {[$master isBlock]} {
    lappend srams $iterm
  } elseif {[string match sg13g2_mux2* [$master getName]]} {
    lappend test_muxes $iterm
  } else {
    lappend registers $iterm
  }
  $iterm disconnect
}
utl::info FLW 202 "core_clk: [llength $registers] register and gate sinks, [llength $srams] SRAM clock pins,\
 [llength $partitions] partitions, [llength $test_muxes] test clock muxes."

# ROOT
# The root buffer stands in the free southwest corner, beside the pad's core-side pin.
set pin_box [$pad_output getBBox]
set root_x [expr {max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + [um 20])}]
set root_y [expr {max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + [um 15])}]
set root_net [clock_buffer clock_root sg13g2_buf_16 $root_x $root_y $clock_net]

# TRUNK
# North from the root to the gap between channels 2 and 0, east along it to the gap between
# channels 2 and 3, then to the middle of the core. Buffers stand at most 600 um apart.
set step [um 600]
set channel_boxes {}
foreach iterm $partitions {
  dict set channel_boxes [[$iterm getInst] getName] [[$iterm getInst] getBBox]
}
set south_west [dict get $channel_boxes u_channel2]
set south_east [dict get $channel_boxes u_channel3]
set west_low   [dict get $channel_boxes u_channel0]
set gap_x [expr {([$south_west xMax] + [$south_east xMin]) / 2}]
set gap_y [expr {([$south_west yMax] + [$west_low yMin]) / 2}]
set hub_x [expr {([$core xMin] + [$core xMax]) / 2}]
set hub_y [expr {([$core yMin] + [$core yMax]) / 2}]
set trunk_points [list $root_x $root_y $root_x $gap_y $gap_x $gap_y $hub_x $hub_y]
set hub_net [buffer_line clock_trunk sg13g2_buf_16 $trunk_points $step $root_net]

# TAPS
# Two levels of branches fan out from the middle. The first goes to the centre of each
# quadrant's sinks, the second to the centre of each quarter of that quadrant, where a tap
# takes its sinks. The branches of one level have equal numbers of stages, so that their delays
# differ only by wire, and the tree builder works on sixteen small areas.
proc quarters {sinks x0 y0} {
  set found {}
  foreach iterm $sinks {
    lassign [center_of [$iterm getInst]] x y
    dict lappend found [expr {$y < $y0 ? "south" : "north"}]_[expr {$x < $x0 ? "west" : "east"}] $iterm
  }
  return $found
}

# Sinks on both sides of a macro row or column would share one tree, whose buffers then stand on
# the far side of the macro from half their sinks. Each group of sinks that lies more than gap
# from the rest gets a tap of its own.
proc split_at_gaps {sinks gap} {
  foreach axis {1 0} {
    set ordered [lsort -integer -index $axis [lmap iterm $sinks {list {*}[center_of [$iterm getInst]] $iterm}]]
    set widest 0
    set cut 0
    for {set k 1} {$k < [llength $ordered]} {incr k} {
      set step [expr {[lindex $ordered $k $axis] - [lindex $ordered [expr {$k - 1}] $axis]}]
      if {$step > $widest} {
        set widest $step
        set cut $k
      }
    }
    if {$widest > $gap} {
      set low [lmap entry [lrange $ordered 0 [expr {$cut - 1}]] {lindex $entry 2}]
      set high [lmap entry [lrange $ordered $cut end] {lindex $entry 2}]
      return [concat [split_at_gaps $low $gap] [split_at_gaps $high $gap]]
    }
  }
  return [list $sinks]
}

# A group smaller than a leaf cluster (a lone scan lockup latch, say) joins the nearest large group
# instead of taking a branch of its own.
proc merge_small {groups size} {
  set large {}
  set small {}
  foreach group $groups {
    if {[llength $group] >= $size} {
      lappend large $group
    } else {
      lappend small $group
    }
  }
  if {![llength $large]} {
    return [list [concat {*}$groups]]
  }
  foreach group $small {
    lassign [centroid $group] x y
    set best 0
    set best_distance inf
    for {set k 0} {$k < [llength $large]} {incr k} {
      lassign [centroid [lindex $large $k]] large_x large_y
      set distance [expr {abs($large_x - $x) + abs($large_y - $y)}]
      if {$distance < $best_distance} {
        set best $k
        set best_distance $distance
      }
    }
    lset large $best [concat [lindex $large $best] $group]
  }
  return $large
}

proc centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [center_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]]
}

# Branches of one level: {name {x0 y0 x y sinks}}, each an L from (x0, y0) to (x, y).
proc level_stages {branches step} {
  set stages 1
  dict for {name branch} $branches {
    lassign $branch x0 y0 x y
    set stages [expr {max($stages, [stages_for [list $x0 $y0 $x $y0 $x $y] $step])}]
  }
  return $stages
}

proc branch_level {branches input_nets step} {
  set stages [level_stages $branches $step]
  set outputs {}
  dict for {name branch} $branches {
    lassign $branch x0 y0 x y
    dict set outputs $name [buffer_line clock_$name sg13g2_buf_16 [list $x0 $y0 $x $y0 $x $y] \
      $step [dict get $input_nets $name] $stages]
  }
  utl::info FLW 204 "[dict size $branches] branches of $stages stages."
  return $outputs
}

# LINK TAPS
# The registers that drive the east link pads, directly or through one test gate, have trees of
# their own, so that out_clk and its data leave their registers on one clock edge. A chain's last
# flop behind a scan output gate can stand anywhere in the core, and it stays on the tree of its
# area: on the link's tree one of them (1.2 mm away) gave its leaf net a 300 ps edge.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set link_registers {}
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]
      || [[$pad getBBox] xMin] < [$core xMax]} {
    continue
  }
  set driver [driver_of [[$pad findITerm c2p] getNet]]
  set candidates [list $driver]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend candidates [driver_of [$iterm getNet]]
    }
  }
  foreach inst $candidates {
    if {$inst ne "NULL" && [[$inst getMaster] findMTerm Q] ne "NULL"
        && [lindex [center_of $inst] 0] >= [$core xMax] - [um 400]} {
      lappend link_registers [$inst getName]
    }
  }
}
set link_sinks {}
set sinks {}
foreach iterm $registers {
  if {[[$iterm getInst] getName] in $link_registers} {
    lappend link_sinks $iterm
  } else {
    lappend sinks $iterm
  }
}
set registers $sinks
utl::info FLW 207 "Link taps: [llength $link_sinks] registers at the east pads."

# A gate with a large tree of its own takes the clock a level earlier still, from the middle.
# The large gates of a quadrant share a buffer among them.
proc gated_registers {iterm} {
  set output [[$iterm getInst] findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  return [expr {[llength [[$output getNet] getITerms]] - 1}]
}

set large_gates {}
set sinks {}
foreach iterm $registers {
  if {[gated_registers $iterm] >= 30} {
    lappend large_gates $iterm
  } else {
    lappend sinks $iterm
  }
}
set registers $sinks
set tap_nets {}
dict for {quadrant gates} [quarters $large_gates $hub_x $hub_y] {
  set gate_net [clock_buffer clock_${quadrant}_large_gates sg13g2_buf_16 {*}[centroid $gates] $hub_net]
  foreach iterm $gates {
    $iterm connect $gate_net
  }
  lappend tap_nets [$gate_net getName]
}

set quadrants {}
set quadrant_inputs {}
dict for {quadrant sinks} [quarters $registers $hub_x $hub_y] {
  dict set quadrants $quadrant [list $hub_x $hub_y {*}[centroid $sinks] $sinks]
  dict set quadrant_inputs $quadrant $hub_net
}
set quadrant_nets [branch_level $quadrants $quadrant_inputs $step]

# A register behind a clock gate or test clock mux sees the gate and the gate's own tree besides
# the tree above it. The gates of an area therefore take the quadrant's branch net straight to a
# buffer among them, a level ahead of the area's tap.
set areas {}
set area_inputs {}
set area_gates {}
array set group_count {}
dict for {quadrant branch} $quadrants {
  lassign $branch x0 y0 x y sinks
  dict for {quarter area_sinks} [quarters $sinks $x $y] {
    set flops {}
    foreach iterm $area_sinks {
      if {[[[$iterm getInst] getMaster] findMTerm Q] eq "NULL"} {
        dict lappend area_gates ${quadrant}_$quarter $iterm
      } else {
        lappend flops $iterm
      }
    }
    if {![llength $flops]} {
      continue
    }
    set groups [merge_small [split_at_gaps $flops [um 150]] $::env(CTS_CLUSTER_SIZE)]
    foreach group $groups {
      set area ${quadrant}_$quarter
      if {[llength $groups] > 1} {
        append area _group[incr group_count($area)]
      }
      dict set areas $area [list $x $y {*}[centroid $group] $group]
      dict set area_inputs $area [dict get $quadrant_nets $quadrant]
    }
  }
}
set area_stages [level_stages $areas $step]
dict for {area net} [branch_level $areas $area_inputs $step] {
  foreach iterm [lindex [dict get $areas $area] 4] {
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
}

# Each half of the link, north and south of the middle, has a branch that leaves its quadrant's
# branch a stage early, as a sibling of its last buffer, with one stage more than an area's. A
# single tree along the whole east edge came out half a nanosecond late.
dict for {quarter half} [quarters $link_sinks [$core xMin] $hub_y] {
  lassign [centroid $half] link_x link_y
  set quadrant [lindex [split $quarter _] 0]_east
  set node [[[dict get $quadrant_nets $quadrant] getFirstOutput] getInst]
  lassign [center_of $node] node_x node_y
  set half_name link_[lindex [split $quarter _] 0]
  set link_net [buffer_line clock_$half_name sg13g2_buf_16 \
    [list $node_x $node_y $link_x $node_y $link_x $link_y] $step [[$node findITerm A] getNet] \
    [expr {$area_stages + 1}]]
  foreach iterm $half {
    $iterm connect $link_net
  }
  lappend tap_nets [$link_net getName]
}

dict for {area gates} $area_gates {
  set quadrant [join [lrange [split $area _] 0 1] _]
  set gate_net [clock_buffer clock_${area}_gates sg13g2_buf_8 {*}[centroid $gates] \
    [dict get $quadrant_nets $quadrant]]
  foreach iterm $gates {
    $iterm connect $gate_net
  }
  lappend tap_nets [$gate_net getName]
}
utl::info FLW 206 "[llength $tap_nets] taps."

# The root or trunk buffer nearest to a point (x, y) in dbu.
proc nearest_trunk_buffer {x y} {
  set best NULL
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getName] eq "clock_root" || [string match clock_trunk_* [$inst getName]]} {
      lassign [center_of $inst] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  return $best
}

# PARTITION FEED
# Each partition takes its clock from the nearest trunk buffer along a line of its own, whose last
# buffer stands at the clock pin. Delay goes in ahead of that buffer later, so that the
# partition's registers see the top's mean arrival. A delay cell driving the pin directly gave
# the partition's first clock buffer a 0.7 ns edge, which put its registers 0.3 ns later than
# its timing view says.
foreach iterm $partitions {
  lassign [center_of $iterm] pin_x pin_y
  set source [nearest_trunk_buffer $pin_x $pin_y]
  lassign [center_of $source] source_x source_y
  set name [string map {u_ ""} [[$iterm getInst] getName]]
  set feed [buffer_line clock_partition_$name sg13g2_buf_16 \
    [list $source_x $source_y $source_x $pin_y $pin_x $pin_y] $step [[$source findITerm X] getNet]]
  $iterm connect $feed
  utl::info FLW 208 "[[$iterm getInst] getName] fed from [$source getName]."
}

# TEST CLOCK MUXES
# A test clock mux passes core_clk in scan shift and capture. It takes it from the nearest trunk
# buffer, ahead of the quadrant branches, because its registers sit a whole tree below the mux
# and the falling-edge ones also behind the pad's slow fall (about 1 ns at the slow corner).
# Fed from an area tap, those registers came out 1.65 ns after the core registers in shift.
set test_nets {}
set mux_nets {}
set falling_nets {}
foreach iterm $test_muxes {
  set mux [$iterm getInst]
  lassign [center_of $mux] mux_x mux_y
  set source [nearest_trunk_buffer $mux_x $mux_y]
  lassign [center_of $source] source_x source_y
  set domain [string map {u_ ""} [lindex [split [$mux getName] .] 0]]
  set feed [buffer_line clock_test_$domain sg13g2_buf_16 \
    [list $source_x $source_y $mux_x $source_y $mux_x $mux_y] $step [[$source findITerm X] getNet]]
  $iterm connect $feed
  lappend test_nets [$feed getName]
  utl::info FLW 209 "[$mux getName] takes core_clk from [$source getName]."

  # The registers behind the clock inverter capture on the clock's falling edge, which leaves the
  # pad about 1 ns after a rising one. They get a tree of their own from an inverter beside the
  # mux, so that the rising registers can be delayed against them after the tree is built.
  set output [[$mux findITerm X] getNet]
  lappend mux_nets [$output getName]
  set loads [$output getITerms]
  set rising [clock_buffer clock_rising_$domain sg13g2_buf_8 $mux_x $mux_y $output]
  foreach load $loads {
    set inst [$load getInst]
    if {[$load isOutputSignal]} {
      continue
    }
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster sg13g2_inv_4]
      set cell [$inst getMaster]
      $inst setLocation [expr {$mux_x - [$cell getWidth] / 2}] [expr {$mux_y - [$cell getHeight] / 2}]
      set inverted [[$inst findITerm Y] getNet]
      set sinks {}
      foreach sink [$inverted getITerms] {
        if {[$sink isInputSignal]} {
          lappend sinks $sink
        }
      }
      set falling [clock_buffer clock_falling_$domain sg13g2_buf_8 {*}[centroid $sinks] $inverted]
      foreach sink $sinks {
        $sink disconnect
        $sink connect $falling
      }
      lappend falling_nets [$falling getName]
    } else {
      $load disconnect
      $load connect $rising
    }
  }
}

# NETS BEHIND GATES AND MUXES
# A gated or muxed clock net gets a tree only if it is named, so every net that a clock gate or
# a test clock mux drives below the taps is listed. Clock inverters count as sinks, because the
# stock step clones each beside its register after this hook and replaces their output nets.
proc gated_nets {nets} {
  set found {}
  set pending $nets
  while {[llength $pending]} {
    set net [[ord::get_db_block] findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm Q] ne "NULL" || [$master isBlock] || [string match sg13g2_inv_* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set name [[$output getNet] getName]
          if {$name ni $found} {
            lappend found $name
            lappend pending $name
          }
        }
      }
    }
  }
  return $found
}
set behind_gates {}
foreach net [gated_nets [concat $tap_nets $test_nets]] {
  if {$net ni $mux_nets} {
    lappend behind_gates $net
  }
}
utl::info FLW 205 "[llength $behind_gates] nets behind clock gates and muxes."

global_connect

# TREE BUILDER
# Below the taps only, with the platform's cluster size and buffer distance, since the fanout
# limit of 8 binds the tree too. Left to choose, the tree builder takes sg13g2_buf_16 throughout,
# which overfills the bank channels. Given buf_4 and buf_8 alone it took buf_8 for all 755 of its
# buffers in release 1.1, 9.8 mW of the clock network's 12.8 mW at the typical corner, so leaf
# clusters now get sg13g2_buf_2. The levels above keep buf_8: with buf_4 there the trees of the
# large dwell gates (240 and 288 registers) came out 0.45 ns later than with buf_8, and every
# other tree was padded to them. The net list is split at spaces, so names with brackets go
# unquoted.
set ::env(CTS_ARGS) [list -clk_nets [join [concat $tap_nets $falling_nets $behind_gates]] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_2 \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets]
