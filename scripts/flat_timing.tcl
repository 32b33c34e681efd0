#!/usr/bin/env tclsh
# Flat timing of frlt_top with its four partitions, one sta session a corner and mode

proc usage {} {
    puts "usage: scripts/flat_timing.tcl -top_netlist FILE -lane_netlist FILE \[options\]
  -top_netlist FILE    final netlist of frlt_top
  -lane_netlist FILE   final netlist of frlt_lane
  -top_spef FILE       parasitics of the top, or CORNER=FILE (repeat per corner)
  -lane_spef FILE      parasitics of the partition, read into u_lane0 to u_lane3, or CORNER=FILE
  -corners LIST        {SS FF}
  -modes LIST          {func shift}
  -ideal 1             ideal clocks, for a top without its tree
  -out DIR             reports (build/checks/flat_timing)"
    exit 2
}

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]

# Partition exceptions
# The top's SDC has none for the crossings inside the partitions, so in func
# mode each copy gets the partition's own exceptions: its SDC is sourced once
# per copy with its ports read as the copy's pins, rclk as rclkN and its
# registers limited to the copy. Clocks, port delays and the rest are the top's.
proc lane_exceptions {lane sdc} {
    set ::lane_copy $lane
    set quiet {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
               set_input_delay set_output_delay set_driving_cell set_load set_drive set_timing_derate}
    set mapped {get_ports get_clocks all_registers at_mean_arrival source}
    foreach command [concat $quiet $mapped] {
        rename $command ::lane_saved_$command
    }
    foreach command $quiet {
        proc ::$command {args} {}
    }

    # A partition input names its top-level startpoints, because OpenSTA starts
    # no path at a module pin.
    proc ::get_ports {args} {
        set found {}
        foreach name [lindex $args end] {
            foreach pin [get_pins -quiet u_lane$::lane_copy/$name] {
                if {[get_property $pin direction] eq "input"} {
                    lappend found {*}[get_fanin -to $pin -startpoints_only -flat]
                } else {
                    lappend found $pin
                }
            }
        }
        return $found
    }
    proc ::get_clocks {args} {
        set names [string map [list rclk rclk$::lane_copy] [lindex $args end]]
        return [::lane_saved_get_clocks {*}[lrange $args 0 end-1] $names]
    }
    proc ::all_registers {args} {
        set found {}
        foreach item [::lane_saved_all_registers {*}$args] {
            if {[string match u_lane$::lane_copy/* [get_full_name $item]]} {
                lappend found $item
            }
        }
        return $found
    }
    proc ::at_mean_arrival {clock} {
        return [list -clock $clock]
    }
    # The common settings are in place from the top's SDC. Sourcing them again
    # would also bring back the real at_mean_arrival.
    proc ::source {file} {
        if {[file tail $file] ne "frlt_common.sdc"} {
            uplevel 1 [list ::lane_saved_source $file]
        }
    }

    set status [catch {uplevel #0 [list source $sdc]} message]
    foreach command [concat $quiet $mapped] {
        rename ::$command {}
        rename ::lane_saved_$command ::$command
    }
    if {$status} {
        error "partition exceptions for u_lane$lane: $message"
    }
}

# Slack per path group
# Each endpoint counts once in a group, with its worst path. The group is the
# capturing clock, and paths under a set_max_delay or set_min_delay bound are
# counted apart from it.
proc slack_table {side} {
    set groups [dict create]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set group [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        if {[$end is_path_delay]} {
            append group " bound"
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $groups $group]} {
            dict set groups $group [list $slack 0.0 0 0 [get_full_name [$end pin]]]
        }
        lassign [dict get $groups $group] worst total violations endpoints worst_pin
        incr endpoints
        if {$slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name [$end pin]]
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr violations
        }
        dict set groups $group [list $worst $total $violations $endpoints $worst_pin]
    }
    return $groups
}

proc measure_corner {} {
    global platform root
    set job $::env(FLAT_TIMING_JOB)
    set corner [dict get $job corner]
    set mode [dict get $job mode]
    set result [open [dict get $job result] w]

    # Libraries
    source [file join $root scripts seq_liberty.tcl]
    read_kit_liberty $platform $corner
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

    # Netlists
    read_verilog [dict get $job top_netlist]
    read_verilog [dict get $job lane_netlist]
    link_design frlt_top
    set lanes [get_cells -quiet -filter "ref_name == frlt_lane" *]
    set names [lsort [lmap lane $lanes {get_full_name $lane}]]
    if {$names ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
        error "frlt_top holds frlt_lane as '$names', not u_lane0 to u_lane3"
    }

    # Parasitics
    set top_spef [dict get $job top_spef]
    set lane_spef [dict get $job lane_spef]
    if {$top_spef eq "" || $lane_spef eq ""} {
        error "both levels need parasitics at $corner"
    }
    read_spef $top_spef
    foreach lane $lanes {
        read_spef -path [get_full_name $lane] $lane_spef
    }
    puts $result [list parasitics "[file tail $top_spef], [file tail $lane_spef] in [llength $lanes] copies"]

    # Constraints
    set ::clock_tree_built [expr {![dict get $job ideal]}]
    source [file join $root constraints frlt_top.$mode.sdc]
    puts $result [list clocks [expr {[dict get $job ideal] ? "ideal" : "propagated"}]]
    if {$mode eq "func"} {
        for {set lane 0} {$lane < 4} {incr lane} {
            lane_exceptions $lane [file join $root constraints frlt_lane.func.sdc]
        }
    }

    # Slack
    foreach side {max min} {
        set check [dict get {max setup min hold} $side]
        dict for {group row} [slack_table $side] {
            puts $result [list slack $check $group {*}$row]
        }
    }
    close $result
}

if {[info commands read_liberty] ne "" && [info exists ::env(FLAT_TIMING_JOB)]} {
    if {[catch measure_corner message]} {
        puts "Error: $message"
        exit 1
    }
    exit 0
}

# Options
set top_netlist ""
set lane_netlist ""
set top_spef_values {}
set lane_spef_values {}
set corners {SS FF}
set modes {func shift}
set ideal 0
set out build/checks/flat_timing
if {[llength $argv] % 2} {
    usage
}
foreach {option value} $argv {
    switch -- $option {
        -top_netlist { set top_netlist $value }
        -lane_netlist { set lane_netlist $value }
        -top_spef { lappend top_spef_values $value }
        -lane_spef { lappend lane_spef_values $value }
        -corners { set corners $value }
        -modes { set modes $value }
        -ideal { set ideal $value }
        -out { set out $value }
        default { usage }
    }
}

proc fail {message} {
    puts "FLAT TIMING: FAIL ($message)"
    exit 1
}

foreach file [list $top_netlist $lane_netlist] {
    if {$file eq "" || ![file readable $file]} {
        fail "cannot read netlist '$file'"
    }
}
foreach value [concat $top_spef_values $lane_spef_values] {
    if {![file readable [regsub {^(SS|TT|FF)=} $value ""]]} {
        fail "cannot read parasitics '$value'"
    }
}
foreach corner $corners {
    if {$corner ni {SS TT FF}} {
        fail "unknown corner $corner"
    }
}
foreach mode $modes {
    if {$mode ni {func shift}} {
        fail "unknown mode $mode"
    }
}
file mkdir $out

proc spef_for {values corner} {
    set found ""
    foreach value $values {
        if {[regexp {^(SS|TT|FF)=(.*)$} $value -> key file]} {
            if {$key eq $corner} {
                set found $file
            }
        } else {
            set found $value
        }
    }
    return [expr {$found eq "" ? "" : [file normalize $found]}]
}

# Sessions
set failures 0
set rows {}
foreach corner $corners {
    foreach mode $modes {
        set result [file join $out $corner.$mode.result]
        set log [file join $out $corner.$mode.log]
        file delete $result
        set ::env(FLAT_TIMING_JOB) [dict create corner $corner mode $mode ideal $ideal \
            top_netlist [file normalize $top_netlist] lane_netlist [file normalize $lane_netlist] \
            top_spef [spef_for $top_spef_values $corner] lane_spef [spef_for $lane_spef_values $corner] \
            result [file normalize $result]]
        set status [catch {exec sta -no_splash -threads 2 -exit [file normalize [info script]] >& $log}]
        if {$status || ![file readable $result]} {
            set message [exec sh -c "grep -E '^(Error|\\\[ERROR)' $log | head -3 || true"]
            puts "$corner $mode: session failed, see $log\n$message"
            incr failures
            continue
        }
        set handle [open $result]
        set checks {}
        foreach line [split [string trim [read $handle]] \n] {
            switch -- [lindex $line 0] {
                parasitics { puts "$corner $mode: parasitics [lindex $line 1]" }
                clocks { puts "$corner $mode: clocks [lindex $line 1]" }
                slack {
                    lappend rows [list $corner $mode {*}[lrange $line 1 end]]
                    lappend checks [lindex $line 1]
                }
            }
        }
        close $handle
        if {"setup" ni $checks || "hold" ni $checks} {
            puts "$corner $mode: FAIL no timed setup or hold endpoint"
            incr failures
        }
    }
}

# Report
puts ""
puts [format "%-6s %-6s %-6s %-16s %9s %11s %6s %9s  %s" corner mode check group wns tns failing endpoints worst]
foreach row $rows {
    lassign $row corner mode check group worst total violations endpoints worst_pin
    if {$violations} {
        incr failures
    }
    puts [format "%-6s %-6s %-6s %-16s %9.1f %11.1f %6d %9d  %s" \
        $corner $mode $check $group $worst $total $violations $endpoints [expr {$worst < 0 ? $worst_pin : ""}]]
}
puts ""
puts "Slack in ps per capturing clock. Rows marked bound hold the paths under set_max_delay or set_min_delay."
puts "TNS sums the worst path of each failing endpoint."
if {$failures} {
    puts "FLAT TIMING: FAIL ($failures groups or sessions)"
    exit 1
}
puts "FLAT TIMING: PASS[expr {$ideal ? { (ideal clocks)} : {}}]"
