# Fan-in cones of the registers that the patch changes, read from the patched top's synthesis.
read_db $::env(REV2_SYNTH_ODB)
set block [ord::get_db_block]

# LEAVES
# A cone ends at a register, a latch, a clock gate, a macro, a partition or a pad, each of which
# the routed database holds under the same name.
proc is_leaf {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isPad]
    || [regexp {^sg13g2_(s?dfr|sdf|dl[lh]|slgcp|lgcp|sighold|IOPad)} [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# TARGETS
# Registers are named as in the RTL; the database escapes their brackets and appends yosys' cell
# kind after a dollar sign.
set targets {}
foreach register [split $::env(REV2_REGISTERS)] {
  if {$register eq ""} {
    continue
  }
  set found 0
  foreach inst [$block getInsts] {
    if {[string first "$register\$" [string map {\\ ""} [$inst getName]]] == 0} {
      lappend targets $inst
      incr found
    }
  }
  if {$found != 1} {
    utl::error FLW 501 "$found registers match $register in the patched synthesis."
  }
}

# WALK
set cells {}
set nets {}
set queue {}
set out [open $::env(REV2_CONES) w]
foreach inst $targets {
  set net [[$inst findITerm D] getNet]
  puts $out [list root [$inst getName] D [$net getName]]
  lappend queue $net
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $nets [$net getName]]} {
    continue
  }
  dict set nets [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      utl::error FLW 502 "Net [$net getName] of a cone has no driver."
    }
    puts $out [list net [$net getName] port [[lindex $bterms 0] getName]]
    continue
  }
  set inst [$driver getInst]
  if {[is_leaf $inst]} {
    puts $out [list net [$net getName] leaf [$inst getName] [[$driver getMTerm] getName]]
    continue
  }
  puts $out [list net [$net getName] cell]
  if {[dict exists $cells [$inst getName]]} {
    continue
  }
  dict set cells [$inst getName] 1
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL"} {
      continue
    }
    lappend pins [[$iterm getMTerm] getName] [$pin_net getName]
    if {[$iterm isInputSignal]} {
      lappend queue $pin_net
    }
  }
  puts $out [list cell [$inst getName] [[$inst getMaster] getName] $pins]
}
close $out
utl::info FLW 503 "[llength $targets] registers, [dict size $cells] cells and [dict size $nets] nets in their cones."
