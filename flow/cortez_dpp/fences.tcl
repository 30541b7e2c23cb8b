# Coordinates are in um from the core's lower left corner, as in macros.tcl. Each fence holds the
# cells of its blocks, found by instance name, and is sized from their area.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set ::core_x [ord::dbu_to_microns [$core xMin]]
set ::core_y [ord::dbu_to_microns [$core yMin]]
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

set halo     40.0   ;# keep-out on every macro edge without pins
set pin_halo 10.0   ;# keep-out on an SRAM's pin edge
set mouth    20.0   ;# rows cut at each end of a pair channel
set gap      20.0   ;# free rows between two fences, for repair and clock buffers
set ::fill   0.55   ;# cell area over fence area, where the fence is sized from its cells

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [expr {[ord::dbu_to_microns [$box xMin]] - $::core_x}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $::core_y}] \
    [expr {[ord::dbu_to_microns [$box xMax]] - $::core_x}] \
    [expr {[ord::dbu_to_microns [$box yMax]] - $::core_y}]]
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Standard cells of the named top-level instances. A kept module's cells are named INSTANCE/...,
# and a flattened one's registers INSTANCE.name.
proc cells_of {instances} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    foreach prefix $instances {
      if {[string match "$prefix/*" $name] || [string match "$prefix.*" $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# The detailed placer finds no site for cells at a fence edge between sites or rows, so each box
# shrinks to whole sites and rows.
proc on_grid {box} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set width [ord::dbu_to_microns [$site getWidth]]
  set height [ord::dbu_to_microns [$site getHeight]]
  lassign $box x1 y1 x2 y2
  return [list [expr {ceil($x1 / $width - 1e-6) * $width}] [expr {ceil($y1 / $height - 1e-6) * $height}] \
    [expr {floor($x2 / $width + 1e-6) * $width}] [expr {floor($y2 / $height + 1e-6) * $height}]]
}

# The global placer treats a fence as its bounding box, so every fence is one rectangle.
proc make_fence {name cells box} {
  if {![llength $cells]} {
    utl::error FLW 121 "Fence $name has no cells."
  }
  lassign [on_grid $box] x1 y1 x2 y2
  if {$x2 - $x1 < 10.0 || $y2 - $y1 < 10.0} {
    utl::error FLW 122 "Fence $name is [format %.1f [expr {$x2 - $x1}]] by [format %.1f [expr {$y2 - $y1}]] um."
  }
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value [list [expr {$::core_x + $x1}] [expr {$::core_y + $y1}] \
    [expr {$::core_x + $x2}] [expr {$::core_y + $y2}]] {ord::microns_to_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set area [expr {($x2 - $x1) * ($y2 - $y1)}]
  set used [expr {[cell_area $cells] / $area}]
  utl::info FLW 123 "Fence $name: [llength $cells] cells, [format %.0f $area] um2, [format %.0f [expr {100 * $used}]]% filled."
  if {$used > 0.75} {
    utl::error FLW 124 "Fence $name is [format %.0f [expr {100 * $used}]]% filled."
  }
}

# Height of a box of the given width that holds the cells at the target fill.
proc fence_height {cells width} {
  return [expr {[cell_area $cells] / $::fill / $width}]
}

# LANDMARKS
set banks [macros_of RM_IHPSG13_1P_1024x32_c2_bm_bist]
set fifo  [lindex [macros_of RM_IHPSG13_1P_256x48_c2_bm_bist] 0]
set delay [lindex [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist] 0]
set partitions [macros_of dpp_channel]
set bank_west [tcl::mathfunc::min {*}[lmap bank $banks {lindex [macro_box $bank] 0}]]
set column_east [expr {$bank_west - $halo}]
lassign [macro_box $fifo] fifo_x1 fifo_y1 fifo_x2 fifo_y2
lassign [macro_box $delay] delay_x1 delay_y1 delay_x2 delay_y2
set strip_bottom 0.0
set strip_top $core_height
foreach bank $banks {
  lassign [macro_box $bank] x1 y1 x2 y2
  if {$y2 <= $fifo_y1} {
    set strip_bottom [expr {max($strip_bottom, $y2 + $halo)}]
  } elseif {$y1 >= $fifo_y2} {
    set strip_top [expr {min($strip_top, $y1 - $halo)}]
  }
}
set west_partition_east 0.0
set south_partition_top 0.0
foreach partition $partitions {
  lassign [macro_box $partition] x1 y1 x2 y2
  if {$y1 > $halo + 1.0} {
    set west_partition_east [expr {max($west_partition_east, $x2 + $halo)}]
  } else {
    set south_partition_top [expr {max($south_partition_top, $y2 + $halo)}]
  }
}
set column_west [expr {$delay_x2 + $halo}]
set column_width [expr {$column_east - $column_west}]

# SPECTRA BANKS
# Each detector's logic stays in its pair channel, between the two banks' pin edges, where the read
# data registers take DOUT and the increment loop closes. The channel mouths stay free.
set channel_middles {}
set pair_banks {}
foreach bank $banks {
  set detector [lindex [split [$bank getName] /] 0]
  dict lappend pair_banks $detector $bank
}
dict for {detector pair} $pair_banks {
  lassign [lsort -real -index 1 [lmap bank $pair {list $bank [lindex [macro_box $bank] 1]}]] lower upper
  lassign [macro_box [lindex $lower 0]] x1 y1 x2 y2
  lassign [macro_box [lindex $upper 0]] ux1 uy1 ux2 uy2
  set bottom [expr {$y2 + $pin_halo}]
  set top [expr {$uy1 - $pin_halo}]
  make_fence $detector [cells_of $detector] \
    [list [expr {$x1 + $mouth}] $bottom [expr {$x2 - $mouth}] $top]
  lappend channel_middles [expr {($bottom + $top) / 2.0}]
}

# LINK OUTPUT REGISTERS
# The registers and test muxes that drive the east output pads stay in the rows along the east
# edge, beside their pads. They are found from the pads' core-side pins.
proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

set pad_cells {}
set pad_bottom $core_height
set pad_top 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [macro_box $inst] x1 y1 x2 y2
  if {$x1 < $core_width} {
    continue
  }
  set pad_bottom [expr {min($pad_bottom, $y1)}]
  set pad_top [expr {max($pad_top, $y2)}]
  set driver [driver_of [$inst findITerm c2p]]
  if {$driver eq "NULL"} {
    continue
  }
  lappend pad_cells $driver
  if {![is_register $driver]} {
    foreach iterm [$driver getITerms] {
      set source [expr {[$iterm isInputSignal] ? [driver_of $iterm] : "NULL"}]
      if {$source ne "NULL" && [is_register $source] && [string match u_link/* [$source getName]]} {
        lappend pad_cells $source
      }
    }
  }
}
set east_rows [expr {$core_width - $halo - [tcl::mathfunc::max {*}[lmap bank $banks {lindex [macro_box $bank] 2}]]}]
make_fence link_pads [lsort -unique $pad_cells] [list [expr {$core_width - $east_rows}] \
  [expr {max(0.0, $pad_bottom)}] $core_width [expr {min($core_height, $pad_top)}]]

# LINK TRANSMITTER
# In the rows under the FIFO's pin edge, the end of the readout strip nearest the middle of the
# east pads.
set link_cells {}
foreach inst [cells_of u_link] {
  if {[$inst getGroup] eq "NULL"} {
    lappend link_cells $inst
  }
}
make_fence link $link_cells [list $fifo_x1 $strip_bottom $fifo_x2 [expr {$fifo_y1 - $pin_halo}]]

# READOUT
# The record merge fills the readout strip west of the FIFO and runs on west of the bank columns.
make_fence readout [cells_of u_readout] [list $column_west $strip_bottom [expr {$fifo_x1 - $halo}] $strip_top]

# DWELL CONTROL, CONFIGURATION, COMMAND AND BIST
# Dwell control sits above the readout strip, which takes its pixel headers, and the configuration,
# command receiver and BIST controller against the north edge below their pads. The two share the
# column between the delay SRAM and the bank columns in proportion to their cells.
set dwell_cells [cells_of u_dwell]
set config_cells [cells_of {u_config u_cmd u_bist}]
set dwell_area [cell_area $dwell_cells]
set config_area [cell_area $config_cells]
set column_bottom [expr {$strip_top + $gap}]
set column_height [expr {$core_height - $column_bottom - $gap}]
set dwell_top [expr {$column_bottom + $column_height * $dwell_area / ($dwell_area + $config_area)}]
set config_bottom [expr {$dwell_top + $gap}]
make_fence dwell $dwell_cells [list $column_west $column_bottom $column_east $dwell_top]
make_fence config $config_cells [list $column_west $config_bottom $column_east $core_height]

# SLOW DELAY SCHEDULER
# Under the delay SRAM's pin edge, east of the ADC A partitions.
set slow_cells [cells_of u_slow]
set slow_east [expr {$column_west - $gap}]
set slow_width [expr {$slow_east - $west_partition_east}]
set slow_top [expr {$delay_y1 - $pin_halo}]
set slow_bottom [expr {$slow_top - [fence_height $slow_cells $slow_width]}]
make_fence slow_delay $slow_cells [list $west_partition_east $slow_bottom $slow_east $slow_top]

# EVENT PATH
# Arbiter and pipeline between the partitions' event ports and the bank columns, centred between
# the upper and lower pair channels that take their bins.
set event_cells [cells_of {u_arbiter u_pipeline}]
set event_west [expr {$west_partition_east + $gap}]
set event_height [fence_height $event_cells [expr {$slow_east - $event_west}]]
set event_middle [expr {([tcl::mathfunc::min {*}$channel_middles] + [tcl::mathfunc::max {*}$channel_middles]) / 2.0}]
set event_bottom [expr {max($south_partition_top + $gap, $event_middle - $event_height / 2.0)}]
set event_top [expr {$event_bottom + $event_height}]
if {$event_top > $slow_bottom - $gap} {
  utl::error FLW 126 "The event path reaches the slow delay scheduler ([format %.1f $event_top] um)."
}
make_fence event_path $event_cells [list $event_west $event_bottom $slow_east $event_top]
