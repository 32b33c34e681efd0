#!/usr/bin/env tclsh
# Clock tree figures per corner and mode: insertion delay, skew and slew

proc usage {} {
    puts "usage: scripts/clock_tree.tcl -design FILE \[options\]
  -design FILE          database after the tree (.odb), or the top's netlist (.v)
  -netlist FILE         partition netlist to link below a top netlist (flat)
  -top NAME             frlt_lane (default) or frlt_top
  -spef FILE            parasitics of the design, or CORNER=FILE (repeat per corner)
  -lane_spef FILE       parasitics of the partition, read into every u_laneN, or CORNER=FILE
  -corners LIST         {SS TT FF}
  -modes LIST           {func shift}
  -insertion CLOCK=PS   insertion limit of a clock (glob), repeatable
  -skew CLOCK=PS        skew limit of a clock (glob), repeatable
  -slew PS              slew limit at every pin of the tree, at every corner and mode (60)
  -out DIR              reports (build/checks/clock_tree)"
    exit 2
}

# Limits
# The defaults are the specification's (section Clock trees). Only functional
# clocks have insertion and skew limits.
set default_limits {
    frlt_lane {insertion {rclk 350} skew {rclk 80}}
    frlt_top {insertion {core_clk 595 rclk? 350} skew {core_clk 100 rclk? 80 hclk 80}}
}

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]

# One corner and mode
# Runs inside openroad or sta, with its settings in CLOCK_TREE_JOB.
proc measure_corner {} {
    global platform root
    set job $::env(CLOCK_TREE_JOB)
    set corner [dict get $job corner]
    set mode [dict get $job mode]
    set top [dict get $job top]
    set result [open [dict get $job result] w]

    # Libraries
    source [file join $root scripts seq_liberty.tcl]
    read_kit_liberty $platform $corner
    if {$top eq "frlt_top"} {
        read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    }

    # Design and parasitics
    # A database is read in openroad. Netlists are read in sta, which keeps the
    # hierarchy that read_spef -path needs.
    set design [dict get $job design]
    set spef [dict get $job spef]
    set lane_spef [dict get $job lane_spef]
    if {[file extension $design] eq ".odb"} {
        read_db $design
        set block [ord::get_db_block]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "frlt_lane"} {
                error "$design holds frlt_lane as a macro: give the top's netlist and -netlist for the partition"
            }
        }
        if {$spef ne ""} {
            read_spef $spef
            set wires "extracted ([file tail $spef])"
        } elseif {[routed $block]} {
            # The extraction is written and read back as a SPEF, as in the flow's final
            # report. Taken in place, it gave the clock tree 40% less slew.
            set extracted [file rootname [dict get $job result]].spef
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $platform/rcx_patterns.rules
            write_spef $extracted
            read_spef $extracted
            set wires "extracted by OpenRCX"
        } elseif {[placed $block]} {
            source $platform/setRC.tcl
            estimate_parasitics -placement
            set wires "estimated from placement"
        } else {
            error "no parasitics: $design is not placed and no SPEF was given"
        }
    } else {
        read_verilog $design
        foreach netlist [dict get $job netlists] {
            read_verilog $netlist
        }
        link_design $top
        if {$spef eq ""} {
            error "a netlist needs -spef at $corner"
        }
        read_spef $spef
        set wires "extracted ([file tail $spef])"
        set copies 0
        foreach inst [get_cells -quiet -filter "ref_name == frlt_lane" *] {
            if {$lane_spef eq ""} {
                error "[get_full_name $inst] has no parasitics: give -lane_spef"
            }
            read_spef -path [get_full_name $inst] $lane_spef
            incr copies
        }
        if {$copies} {
            append wires ", partition [file tail $lane_spef] in $copies copies"
        }
    }
    puts $result [list wires $wires]

    # Constraints
    set ::clock_tree_built 1
    source [dict get $job sdc]
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max

    # Register clock pins
    # Latency is the late arrival of the rising edge with the SDC's derates, from the clock's source.
    set sinks [dict create]
    set unclocked {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set found 0
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                continue
            }
            set latency [sta::time_sta_ui [$path arrival]]
            set name [get_full_name $pin]
            if {![dict exists $sinks $clock $name] || $latency > [dict get $sinks $clock $name]} {
                dict set sinks $clock $name $latency
            }
            set found 1
        }
        $paths finish
        if {!$found} {
            lappend unclocked [get_full_name $pin]
        }
    }
    puts $result [list unclocked [llength $unclocked] [lrange $unclocked 0 4]]

    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![dict exists $sinks $name]} {
            puts $result [list insertion $name 0 0 0 0 {} {}]
            puts $result [list slew $name 0 0 {} 0]
            continue
        }
        set latencies [dict get $sinks $name]
        set values [dict values $latencies]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set earliest ""
        set latest ""
        dict for {pin latency} $latencies {
            if {$latency == $low && $earliest eq ""} { set earliest $pin }
            if {$latency == $high && $latest eq ""} { set latest $pin }
        }
        puts $result [list insertion $name [llength $values] $low $high $mean $earliest $latest]

        # Tree pins
        # Walk from the clock's source through the cells that STA takes as part
        # of the clock network, up to the register clock pins. Macro clock pins
        # end the walk too.
        set worst 0.0
        set worst_pin ""
        set count 0
        set over {}
        set visited [dict create]
        set pending {}
        foreach source [get_property $clock sources] {
            lappend pending $source
        }
        while {[llength $pending]} {
            set driver [lindex $pending 0]
            set pending [lrange $pending 1 end]
            set net [expr {[$driver is_top_level_port] ? [[$driver term] net] : [$driver net]}]
            if {$net eq "NULL" || [dict exists $visited [get_full_name $net]]} {
                continue
            }
            dict set visited [get_full_name $net] 1
            set pins [$net connected_pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {[$pin is_hierarchical] || ![sta::is_clock $pin]} {
                    continue
                }
                set slew [get_property $pin slew_max]
                if {![string is double -strict $slew]} {
                    error "no slew at [get_full_name $pin] ($slew)"
                }
                incr count
                if {$slew > [dict get $job slew_limit]} {
                    lappend over [get_full_name $pin]
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"
                    || [dict exists $latencies [get_full_name $pin]]} {
                    continue
                }
                set outputs [[$pin instance] pin_iterator]
                while {[$outputs has_next]} {
                    set output [$outputs next]
                    if {[get_property $output direction] eq "output" && [sta::is_clock $output]} {
                        lappend pending $output
                    }
                }
                $outputs finish
            }
            $pins finish
        }
        puts $result [list slew $name $count $worst $worst_pin [llength $over]]
        foreach pin $over {
            puts $result [list over $name $pin]
        }
    }
    close $result
}

proc routed {block} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

proc placed {block} {
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            return 1
        }
    }
    return 0
}

if {[info commands read_liberty] ne "" && [info exists ::env(CLOCK_TREE_JOB)]} {
    if {[catch measure_corner message]} {
        puts "Error: $message"
        exit 1
    }
    exit 0
}

# Options
set design ""
set netlists {}
set top frlt_lane
set spef_values {}
set lane_spef_values {}
set corners {SS TT FF}
set modes {func shift}
set insertion_limits {}
set skew_limits {}
set slew_limit 60
set out build/checks/clock_tree
if {[llength $argv] % 2} {
    usage
}
foreach {option value} $argv {
    switch -- $option {
        -design { set design $value }
        -netlist { lappend netlists $value }
        -top { set top $value }
        -spef { lappend spef_values $value }
        -lane_spef { lappend lane_spef_values $value }
        -corners { set corners $value }
        -modes { set modes $value }
        -insertion { lappend insertion_limits {*}[split $value =] }
        -skew { lappend skew_limits {*}[split $value =] }
        -slew { set slew_limit $value }
        -out { set out $value }
        default { usage }
    }
}

proc fail {message} {
    puts "CLOCK TREE: FAIL ($message)"
    exit 1
}

if {![dict exists $default_limits $top]} {
    fail "unknown top $top"
}
foreach file [list $design {*}$netlists] {
    if {$file eq "" || ![file readable $file]} {
        fail "cannot read design '$file'"
    }
}
foreach corner $corners {
    if {$corner ni {SS TT FF}} {
        fail "unknown corner $corner"
    }
}
foreach mode $modes {
    set sdc [file join $root constraints $top.$mode.sdc]
    if {![file readable $sdc]} {
        fail "no SDC for mode $mode ($sdc)"
    }
}
foreach value [concat $spef_values $lane_spef_values] {
    set file [regsub {^(SS|TT|FF)=} $value ""]
    if {![file readable $file]} {
        fail "cannot read parasitics '$file'"
    }
}
set insertion_limits [dict merge [dict get $default_limits $top insertion] $insertion_limits]
set skew_limits [dict merge [dict get $default_limits $top skew] $skew_limits]
foreach limit [concat [dict values $insertion_limits] [dict values $skew_limits] $slew_limit] {
    if {![string is double -strict $limit]} {
        fail "limit '$limit' is not a number"
    }
}
file mkdir $out

proc spef_for {values corner} {
    set found ""
    foreach value $values {
        if {![regexp {^(SS|TT|FF)=(.*)$} $value -> key file]} {
            set found [file normalize $value]
        } elseif {$key eq $corner} {
            set found [file normalize $file]
        }
    }
    return $found
}

proc limit_for {limits clock} {
    set found ""
    dict for {pattern limit} $limits {
        if {[string match $pattern $clock]} {
            set found $limit
        }
    }
    return $found
}

# Sessions
set failures 0
set insertion_rows {}
set slew_rows {}
set over_list [open [file join $out slew_over.txt] w]
foreach corner $corners {
    foreach mode $modes {
        set result [file normalize [file join $out $corner.$mode.result]]
        set log [file join $out $corner.$mode.log]
        file delete $result
        set ::env(CLOCK_TREE_JOB) [dict create corner $corner mode $mode top $top \
            design [file normalize $design] netlists [lmap file $netlists {file normalize $file}] \
            spef [spef_for $spef_values $corner] lane_spef [spef_for $lane_spef_values $corner] \
            sdc [file join $root constraints $top.$mode.sdc] slew_limit $slew_limit result $result]
        set tool [expr {[file extension $design] eq ".odb" ? "openroad" : "sta"}]
        set status [catch {exec $tool -no_splash -threads 2 -exit [file normalize [info script]] >& $log}]
        if {$status || ![file readable $result]} {
            set message [exec sh -c "grep -E '^(Error|\\\[ERROR)' $log | head -3 || true"]
            puts "$corner $mode: session failed, see $log\n$message"
            incr failures
            continue
        }
        set handle [open $result]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        if {![llength [lsearch -all -index 0 $lines insertion]]} {
            puts "$corner $mode: FAIL no clock defined"
            incr failures
        }
        foreach line $lines {
            switch -- [lindex $line 0] {
                wires { puts "$corner $mode: parasitics [lindex $line 1]" }
                unclocked {
                    lassign $line - count examples
                    if {$count > 0} {
                        puts "$corner $mode: FAIL $count register clock pins without a clock, e.g. [join $examples {, }]"
                        incr failures
                    }
                }
                insertion {
                    lassign $line - clock count low high mean earliest latest
                    dict set insertion_rows [list $corner $mode $clock] [list $count $low $high $mean $earliest $latest]
                }
                slew {
                    lassign $line - clock pins worst worst_pin over
                    dict set slew_rows [list $corner $mode $clock] [list $pins $worst $worst_pin $over]
                }
                over {
                    lassign $line - clock pin
                    puts $over_list "$corner $mode $clock $pin"
                }
                default {
                    puts "$corner $mode: FAIL unread result line: $line"
                    incr failures
                }
            }
        }
    }
}

close $over_list

# Report
puts ""
puts [format "%-6s %-6s %-9s %6s %8s %8s %8s %7s %6s %8s  %s" corner mode clock sinks min max mean skew pins slew verdict]
dict for {key row} $insertion_rows {
    lassign $key corner mode clock
    lassign $row count low high mean earliest latest
    if {![dict exists $slew_rows $key]} {
        puts "$corner $mode: FAIL no slew measured for $clock"
        incr failures
        continue
    }
    lassign [dict get $slew_rows $key] pins worst worst_pin over
    set skew [expr {$high - $low}]
    set misses {}
    if {$count == 0} {
        lappend misses "reaches no register"
    }
    if {$pins == 0} {
        lappend misses "no tree found"
    }
    if {$mode eq "func"} {
        set limit [limit_for $insertion_limits $clock]
        if {$limit ne "" && $high > $limit} {
            lappend misses [format "insertion %.1f > %s at %s" $high $limit $latest]
        }
        set limit [limit_for $skew_limits $clock]
        if {$limit ne "" && $skew > $limit} {
            lappend misses [format "skew %.1f > %s (%s to %s)" $skew $limit $earliest $latest]
        }
    }
    if {$over > 0 || $worst > $slew_limit} {
        lappend misses [format "slew %.1f > %s at %s (%d pins over)" $worst $slew_limit $worst_pin $over]
    }
    set verdict [expr {[llength $misses] ? "FAIL [join $misses {; }]" : "ok"}]
    if {[llength $misses]} {
        incr failures
    }
    puts [format "%-6s %-6s %-9s %6d %8.1f %8.1f %8.1f %7.1f %6d %8.1f  %s" \
        $corner $mode $clock $count $low $high $mean $skew $pins $worst $verdict]
}
puts ""
puts "Times in ps. Latency is the late rising arrival from the clock's source port, with the SDC's derates."
puts "Skew is the spread of those arrivals over the clock's registers. Slew is the worst at any pin of the tree,"
puts "held to $slew_limit ps at every corner and mode; the pins over it are listed in [file join $out slew_over.txt]."
if {$failures} {
    puts "CLOCK TREE: FAIL ($failures misses)"
    exit 1
}
puts "CLOCK TREE: PASS"
