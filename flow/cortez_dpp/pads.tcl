# PAD ORDER
# West and east run south to north, south and north run west to east. Each side's I/O supply pair
# flanks that side's clock pad, and each side's core pair sits at one end, turning around the die.
set pad_order {
  IO_WEST  {core_clk vdd vss adc_a_data[0] adc_a_data[1] adc_a_data[2] adc_a_data[3] adc_a_data[4]
            adc_a_data[5] adc_a_data[6] iovss adc_a_clk iovdd adc_a_data[7] adc_a_data[8] adc_a_data[9]
            adc_a_data[10] adc_a_data[11] adc_a_data[12] adc_a_data[13]}
  IO_SOUTH {adc_b_data[0] adc_b_data[1] adc_b_data[2] adc_b_data[3] adc_b_data[4] adc_b_data[5]
            adc_b_data[6] iovss adc_b_clk iovdd adc_b_data[7] adc_b_data[8] adc_b_data[9] adc_b_data[10]
            adc_b_data[11] adc_b_data[12] adc_b_data[13] vdd vss}
  IO_EAST  {out_ready out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5]
            out_data[6] out_data[7] iovss out_clk iovdd out_valid out_data[8] out_data[9] out_data[10]
            out_data[11] out_data[12] out_data[13] out_data[14] out_data[15] vdd vss}
  IO_NORTH {vdd vss rst_n test_mode scan_enable cmd_data[0] cmd_data[1] iovss cmd_clk iovdd cmd_data[2]
            cmd_data[3] cmd_valid pixel_advance beam_blank bist_start bist_pass bist_fail}
}

# PAD CELL GEOMETRY
set pad_width      80.0
set pad_length     180.0
set bondpad_size   70.0
set sealring_space 70.0
set row_offset     [expr {$bondpad_size + $sealring_space}]
set row_start      [expr {$row_offset + $pad_length}]

set block [ord::get_db_block]
set die   [$block getDieArea]

# A signal pad is found through its port's net, a supply pad by its cell and its side.
proc find_pad {block token side} {
  set supply_cells {vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss}
  set found {}
  if {[dict exists $supply_cells $token]} {
    set suffix [string tolower [string range $side 3 end]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq [dict get $supply_cells $token]
          && [string match "*_$suffix" [$inst getName]]} {
        lappend found $inst
      }
    }
  } else {
    set bterm [$block findBTerm $token]
    if {$bterm eq "NULL"} {
      utl::error FLW 101 "Port $token has no terminal."
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad"} {
        lappend found [$iterm getInst]
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 102 "Pad $token on $side matches [llength $found] instances."
  }
  return [lindex $found 0]
}

# PAD SITES
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $row_offset

# PADS
# Pads are spread evenly along each side, so every pad has I/O filler on both sides. Some supply
# pads break the kit's rules where they abut another pad.
foreach {row tokens} $pad_order {
  if {$row in {IO_WEST IO_EAST}} {
    set side_length [ord::dbu_to_microns [$die dy]]
  } else {
    set side_length [ord::dbu_to_microns [$die dx]]
  }
  set pitch [expr {($side_length - 2 * $row_start) / [llength $tokens]}]
  if {$pitch < $pad_width + 1.0} {
    utl::error FLW 103 "$row holds [llength $tokens] pads at a pitch of $pitch um."
  }
  set index 0
  foreach token $tokens {
    set inst [find_pad $block $token $row]
    set location [expr {round($row_start + $index * $pitch + ($pitch - $pad_width) / 2.0)}]
    place_pad -row $row -location $location [$inst getName]
    incr index
  }
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# BOND PADS
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bondpad_size}]] $pads
remove_io_rows

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Abutment joins the pads' supply pins on nets of its own (*_RING), which global_connect keeps
# unless forced. Without this the core ring never meets the supply pads.
global_connect -force

# SUPPLY BOND PADS
# A supply pad's bond pad touches the pad's supply pin, so place_bondpad left it on a *_RING net
# with a port of that name. It joins the pad's own supply net instead, or LVS finds that net
# shorted to the ring net through the bond pad.
set bond_prefix IO_BOND_
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  set bond_pin [$inst findITerm pad]
  set ring_net [$bond_pin getNet]
  if {$ring_net eq "NULL" || ![regexp {\.(\w+)_RING$} [$ring_net getName] -> pin_name]} {
    continue
  }
  set pad [$block findInst [string range [$inst getName] [string length $bond_prefix] end]]
  if {$pad eq "NULL"} {
    utl::error FLW 104 "Bond pad [$inst getName] has no pad."
  }
  $bond_pin connect [[$pad findITerm $pin_name] getNet]
}
foreach net [$block getNets] {
  if {[string match *_RING [$net getName]]} {
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# SUPPLY PORTS
# Each supply net gets one port, with a pin on the core-side bus of each of its supply pads. The
# pad's edge pin under the bond pad is skipped, so that the pin faces the core ring.
set supply_pads {sg13g2_IOPadVdd {vdd VDD POWER} sg13g2_IOPadVss {vss VSS GROUND}
                 sg13g2_IOPadIOVdd {iovdd IOVDD POWER} sg13g2_IOPadIOVss {iovss IOVSS GROUND}}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $supply_pads [$master getName]]} {
    continue
  }
  lassign [dict get $supply_pads [$master getName]] pin_name net_name sig_type
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 105 "Supply net $net_name is missing."
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $sig_type
    $bterm setIoType INOUT
  }
  set pin_box NULL
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer eq "NULL" || [$geometry yMin] == 0} {
        continue
      }
      if {$pin_box eq "NULL" || [$layer getRoutingLevel] > [[$pin_box getTechLayer] getRoutingLevel]} {
        set pin_box $geometry
      }
    }
  }
  set transform [$inst getTransform]
  set corners {}
  foreach {x y} [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] {
    set point [odb::new_Point $x $y]
    $transform apply $point
    lappend corners [$point x] [$point y]
  }
  lassign $corners x0 y0 x1 y1
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$pin_box getTechLayer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
  $bpin setPlacementStatus FIRM
}

# SIGNAL PORTS
# place_bondpad puts each port's pin on the bond pad's top layer. Signals stop at Metal5, so the
# pin moves to the bond pad's Metal5, which the bond pad's via stack joins to its top metal.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin $port_layer {*}$box
    }
    $bpin setPlacementStatus FIRM
  }
}

# PORT NETS
# The resizer must never buffer between a pad and its bond pad.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}
