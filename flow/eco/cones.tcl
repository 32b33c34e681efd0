# Fan-in cones of the changed registers in the resynthesized top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
# Linked as the flow links it, so that instance names match the routed
# database's. Net names don't, so a cone's inputs are written as the pins or
# ports that drive them.
read_verilog $::env(ECO_SYNTH)
link_design {*}[hier_options] $::env(DESIGN_NAME)

set block [ord::get_db_block]

proc is_boundary { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} [$master getName]] }]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Only the changed registers' units are copied. A gate of another unit is
# taken from the database under its own name, since that unit's netlist is
# the one that release 1.1 synthesized.
proc in_units { inst } {
  foreach unit $::units {
    if { [string first $unit [$inst getName]] == 0 } {
      return 1
    }
  }
  return 0
}

# A net's reference: a cone net by name, or the register, gate or port
# behind it. Buffers are passed through, and the ECO picks the nearest net
# of the database's buffer tree instead.
proc net_reference { net } {
  set driver [driver_of $net]
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    if { [is_boundary $inst] || ![in_units $inst] } {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      return [net_reference [[$inst findITerm A] getNet]]
    }
    visit $inst
    return [list net [$net getName]]
  }
  set bterms [$net getBTerms]
  if { [llength $bterms] == 1 } {
    return [list port [[lindex $bterms 0] getName]]
  }
  utl::error FLW 990 "cones: net [$net getName] has no driver"
}

set cone_cells {}
set lines {}

proc visit { inst } {
  if { [dict exists $::cone_cells [$inst getName]] } {
    return
  }
  dict set ::cone_cells [$inst getName] 1
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm isSpecial] } {
      continue
    }
    set mterm [[$iterm getMTerm] getName]
    if { [$iterm isOutputSignal] } {
      lappend pins [list $mterm net [$net getName]]
    } else {
      lappend pins [list $mterm {*}[net_reference $net]]
    }
  }
  lappend ::lines [list cell [$inst getName] [[$inst getMaster] getName] $pins]
}

# Registers of the new netlist, and the cones of those named
set patterns [split [string trim $::env(ECO_REGISTERS)]]
set units {}
foreach pattern $patterns {
  lappend units [string range $pattern 0 [string last / $pattern]]
}
set units [lsort -unique $units]
set registers 0
set changed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^(SDF|DFF)} [$master getName]] } {
    continue
  }
  incr registers
  lappend lines [list register [$inst getName] [$master getName]]
  set wanted 0
  foreach pattern $patterns {
    if { [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      set wanted 1
    }
  }
  if { !$wanted } {
    continue
  }
  incr changed
  set data [$inst findITerm D]
  lappend lines [list data [$inst getName] [$master getName] [net_reference [$data getNet]]]
}

set stream [open $::env(ECO_CONES) w]
foreach line $lines {
  puts $stream $line
}
close $stream
utl::info FLW 991 "cones: $registers registers, $changed changed, [dict size $cone_cells] cone cells"
