source $::env(TOP_FLOW_DIR)/legalize.tcl

# PARTITION ANTENNAS
# The partition's abstract carries no antenna values, so a net across its edge can break the
# rule in the GDS while check_antennas passes. A diode goes beside each gate that a partition
# drives, and one at each partition input, and the legalizer takes it to the nearest free site.
# For an input that site lies outside the partition's 40 um halo, and the diode may join the net
# only through upper metal; the gates behind the partition's inputs get their own diodes inside
# the partition (flow/dpp_channel/antennas.tcl).
set block [ord::get_db_block]
set count 0

proc add_diode {net iterm name} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set box [$iterm getBBox]
  set inst [odb::dbInst_create [ord::get_db_block] $diode $name]
  $inst setLocation [expr {([$box xMin] + [$box xMax] - [$diode getWidth]) / 2}] \
    [expr {([$box yMin] + [$box yMax] - [$diode getHeight]) / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "dpp_channel"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net $iterm antenna_partition_[incr count]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal]} {
          add_diode $net $load antenna_partition_[incr count]
        }
      }
    }
  }
}
utl::info FLW 301 "$count antenna diodes at the partitions' pins and loads."

global_connect
detailed_placement
