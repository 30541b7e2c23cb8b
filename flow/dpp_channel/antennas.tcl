# INPUT DIODES
# The chip routes to the partition's inputs on Metal2 to Metal5, often over hundreds of um, and
# the abstract it routes with carries no gate area, so neither level's antenna repair sees the
# ratio at the gates behind the pins. The diodes that the chip puts at those nets legalize outside
# the partition's 40 um halo and join them only through the chip's upper metal. In the chip's GDS
# of the first clean-checkout run, the kit's antenna deck with that joining counted gave ratios of
# 232 to 756 against 200 at six input buffers and hold cells behind partition pins. So a diode goes
# beside every gate that an input pin feeds, after the last repair has settled which gates those
# are, and joins the gate's net inside the partition, on Metal4 or below, whatever the chip's wire.
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

global_route -start_incremental
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set box [$iterm getBBox]
    set inst [odb::dbInst_create $block $diode input_antenna_[incr count]]
    $inst setLocation [expr {([$box xMin] + [$box xMax] - [$diode getWidth]) / 2}] \
      [expr {([$box yMin] + [$box yMax] - [$diode getHeight]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
  }
}
utl::info FLW 501 "$count antenna diodes beside the gates that the partition's inputs feed."
global_connect
detailed_placement
check_placement
global_route -end_incremental
