set name $::env(LEVEL_NAME)
set views $::env(LEVEL_VIEWS)

read_db $::env(LEVEL_SOURCE_DATABASE)
set block [ord::get_db_block]

# FLAT NAMES
# The flow flattens the kept modules into names with a plain slash, while the tree builder escapes
# the slashes of the names it makes. Every slash within a name is escaped here, which is how a
# Verilog reader stores the flat names of the netlist, so that the SPEF finds them.
set escaped 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set old [$object getName]
  set new [string map {/ \\/} [string map {\\/ /} $old]]
  if {$new eq $old} continue
  if {![$object rename $new]} {
    error "cannot rename $old to $new, which is taken"
  }
  incr escaped
}
puts "Escaped the slashes of $escaped names."

# NAME CLASHES
# An instance that shares its name with a net is illegal in Verilog, so the instance is renamed.
set renamed 0
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[$block findNet $inst_name] ne "NULL"} {
    if {![$inst rename ${inst_name}_cell]} {
      error "cannot rename instance $inst_name to ${inst_name}_cell"
    }
    incr renamed
  }
}
puts "Renamed $renamed instances that share a net's name."

# PHYSICAL CELLS
# Fill, decap, pad filler, corner and supply pad cells have no signal pin. They are left out of
# the plain netlist and kept in the one with supply pins, which lists every cell that connects to
# a supply. Bond pads (class COVER) have a signal pin but no function and no Liberty, and the pad
# cell's own pad pin stays on the net, so they are left out of both.
set physical {}
set covers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact [concat $physical $covers] [$master getName]] >= 0} continue
  set signals 0
  foreach pin [$master getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {[string match COVER* [$master getType]]} {
    lappend covers [$master getName]
  } elseif {!$signals} {
    lappend physical [$master getName]
  }
}
puts "Cells left out of the plain netlist: [lsort [concat $physical $covers]]"

# NETLISTS
write_verilog -remove_cells [concat $physical $covers] $views/$name.v
write_verilog -include_pwr_gnd -remove_cells $covers $views/$name.pg.v

# Every later session reads this copy, so that the views share its names.
write_db $::env(LEVEL_DATABASE)
