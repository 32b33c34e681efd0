# Register stages from the SRAM read to the trigger pins, counted in the top's netlist
# (openroad for a database, sta for a netlist)

set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]
set root [file dirname [file dirname [file normalize [info script]]]]
set design $::env(TRIGGER_STAGES_DESIGN)

proc fail {message} {
    puts "STAGES error $message"
    exit 1
}

# Libraries and design
source [file join $root scripts seq_liberty.tcl]
read_kit_liberty $platform TT
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
foreach file [expr {[info exists ::env(TRIGGER_STAGES_LIBERTY)] ? $::env(TRIGGER_STAGES_LIBERTY) : ""}] {
    read_liberty $file
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_verilog $design
    link_design frlt_top
}

# Register graph
# Each node is a register instance, or an SRAM macro as the read edge. An edge
# leads from a node to every register whose data pin its outputs reach through
# logic, and to every register behind a clock gate whose enable they reach,
# since the gate decides that register's load at the same edge.
set srams [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]
if {[llength $srams] == 0} {
    fail "no fakeregfile_128x64 instance in $design"
}
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set trigger_pins [lmap port [get_ports {trig_pulse trig_code*}] {get_full_name $port}]
if {[llength $trigger_pins] != 9} {
    fail "expected trig_pulse and trig_code\[7:0\], found [llength $trigger_pins] trigger ports"
}

set successors [dict create]
set pending {}
foreach sram $srams {
    lappend pending [get_full_name $sram]
}
for {set index 0} {$index < [llength $pending]} {incr index} {
    set node [lindex $pending $index]
    if {[dict exists $successors $node]} {
        continue
    }
    dict set successors $node {}
    set outputs [get_pins -of_objects [get_cells $node] -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -flat -endpoints_only] {
        set name [get_full_name $pin]
        if {[get_property $pin is_port]} {
            if {$name in $trigger_pins} {
                dict lappend successors $node $name
            }
            continue
        }
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        set lib_pin [get_property $pin lib_pin_name]
        set reference [get_property $cell ref_name]
        if {[string match ICG* $reference]} {
            switch -- $lib_pin {
                ENA {
                    set gated [get_pins -of_objects $cell -filter "direction == output"]
                    foreach clock_pin [get_fanout -from $gated -flat -endpoints_only] {
                        set target [get_full_name [get_cells -of_objects $clock_pin]]
                        if {![dict exists $registers $target]} {
                            fail "$name gates [get_full_name $clock_pin], which is not a register clock pin"
                        }
                        dict lappend successors $node $target
                        lappend pending $target
                    }
                }
                SE {}
                default { fail "$name: unknown clock gate pin" }
            }
        } elseif {$reference eq "fakeregfile_128x64" || ![dict exists $registers $cell_name]} {
            # A path through a macro or an unknown cell has no count we can read.
            fail "the read data reach $name ($reference)"
        } else {
            # The scan input is not selected in functional mode.
            switch -- $lib_pin {
                D {
                    dict lappend successors $node $cell_name
                    lappend pending $cell_name
                }
                SI {}
                default { fail "$name: unknown register pin" }
            }
        }
    }
}
puts "STAGES graph [dict size $successors] registers reached from [llength $srams] SRAMs"

# Cone of the trigger pins
set predecessors [dict create]
dict for {node targets} $successors {
    foreach target [lsort -unique $targets] {
        dict lappend predecessors $target $node
    }
}
set cone [dict create]
set pending $trigger_pins
for {set index 0} {$index < [llength $pending]} {incr index} {
    set node [lindex $pending $index]
    if {[dict exists $cone $node]} {
        continue
    }
    dict set cone $node 1
    if {[dict exists $predecessors $node]} {
        lappend pending {*}[dict get $predecessors $node]
    }
}

# State registers
# A register on a loop holds state, such as the sequencer's level and hit
# count, and carries an earlier word's effect rather than the word being read.
# Paths through state are left out of the count but may not be shorter than it.
# A pipeline register with a hold enable feeds itself and counts as state, so
# such a stage leaves the count missing and the check fails.
proc reaches {from to} {
    global successors cone
    set seen [dict create]
    set pending [dict get $successors $from]
    for {set index 0} {$index < [llength $pending]} {incr index} {
        set node [lindex $pending $index]
        if {$node eq $to} {
            return 1
        }
        if {[dict exists $seen $node] || ![dict exists $cone $node] || ![dict exists $successors $node]} {
            continue
        }
        dict set seen $node 1
        lappend pending {*}[dict get $successors $node]
    }
    return 0
}
set state {}
dict for {node -} $cone {
    if {[dict exists $successors $node] && [reaches $node $node]} {
        lappend state $node
    }
}
set state [lsort $state]

# Counts
# A path's count is the number of registers after the SRAM, the trigger flop
# included. Over the pipeline, which is acyclic, the longest and shortest count
# to each node follow from its predecessors'; over every path the shortest is
# a breadth-first search.
set pipeline [dict create]
foreach sram $srams {
    dict set pipeline [get_full_name $sram] 1
}
dict for {node -} $cone {
    if {$node ni $state} {
        dict set pipeline $node 1
    }
}
set memo [dict create]
proc pipeline_counts {node} {
    global memo pipeline predecessors registers
    if {[dict exists $memo $node]} {
        return [dict get $memo $node]
    }
    set result {}
    if {![dict exists $predecessors $node]} {
        set result [list 0 0 [list $node] [list $node]]
    } else {
        set step [expr {[dict exists $registers $node] ? 1 : 0}]
        foreach previous [dict get $predecessors $node] {
            if {![dict exists $pipeline $previous]} {
                continue
            }
            set counts [pipeline_counts $previous]
            if {![llength $counts]} {
                continue
            }
            lassign $counts low high short_path long_path
            set candidate [list [expr {$low + $step}] [expr {$high + $step}] \
                [concat $short_path [list $node]] [concat $long_path [list $node]]]
            if {![llength $result]} {
                set result $candidate
                continue
            }
            if {[lindex $candidate 0] < [lindex $result 0]} {
                lset result 0 [lindex $candidate 0]
                lset result 2 [lindex $candidate 2]
            }
            if {[lindex $candidate 1] > [lindex $result 1]} {
                lset result 1 [lindex $candidate 1]
                lset result 3 [lindex $candidate 3]
            }
        }
    }
    dict set memo $node $result
    return $result
}

set shortest [dict create]
set pending {}
foreach sram $srams {
    dict set shortest [get_full_name $sram] 0
    lappend pending [get_full_name $sram]
}
for {set index 0} {$index < [llength $pending]} {incr index} {
    set node [lindex $pending $index]
    if {![dict exists $successors $node]} {
        continue
    }
    foreach target [dict get $successors $node] {
        if {![dict exists $cone $target] || [dict exists $shortest $target]} {
            continue
        }
        set step [expr {[dict exists $registers $target] ? 1 : 0}]
        dict set shortest $target [expr {[dict get $shortest $node] + $step}]
        lappend pending $target
    }
}

# Verdict
# Every trigger pin must have one count, the same for all of them, and no
# path through state may be shorter.
puts "STAGES state [llength $state] [lrange $state 0 4]"
set counts {}
set problems [dict create]
set shown ""
foreach pin $trigger_pins {
    set result [expr {[dict exists $cone $pin] ? [pipeline_counts $pin] : {}}]
    if {![llength $result]} {
        puts "STAGES pin $pin - - -"
        dict lappend problems "no register path from an SRAM" $pin
        continue
    }
    lassign $result low high short_path long_path
    set any [dict get $shortest $pin]
    puts "STAGES pin $pin $low $high $any"
    if {$low != $high} {
        dict lappend problems "$low to $high stages after the read" $pin
    }
    if {$any < $low} {
        dict lappend problems "$any stages after the read through a state register" $pin
    }
    lappend counts $high
    # The paths of trig_pulse, or of the first pin that fails, go to the log.
    if {$shown eq "" && ($pin eq "trig_pulse" || $low != $high)} {
        set shown $pin
        puts "STAGES longest [join $long_path { > }]"
        if {$low != $high} {
            puts "STAGES shortest [join $short_path { > }]"
        }
    }
}
set distinct [lsort -unique -integer $counts]
if {[llength $distinct] > 1} {
    dict lappend problems "trigger pins at [join $distinct { and }] stages" {}
}
if {[dict size $problems]} {
    set messages {}
    dict for {problem pins} $problems {
        set pins [lsearch -all -inline -not $pins {}]
        if {[llength $pins] > 1} {
            append problem " at [lindex $pins 0] and [expr {[llength $pins] - 1}] more trigger pins"
        } elseif {[llength $pins]} {
            append problem " at [lindex $pins 0]"
        }
        lappend messages $problem
    }
    fail [join $messages "; "]
}
puts "STAGES count [lindex $counts 0]"
