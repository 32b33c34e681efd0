#!/usr/bin/env tclsh
# Shift-mode skew between each partition's two clock pins on the routed top, one sta session a corner
#
# In shift the top brings test_clk to every partition's rclk and core_clk pins, and the partition's
# shift constraints state how far apart the two may arrive (set pin_skew in its shift SDC): the late
# arrival at one pin less the early arrival at the other, with the 5% derates, both ways. This
# check reads that figure and measures the same quantity at the partitions' pins of the routed top,
# with the partitions as their Liberty views, so that the pins are leaf pins with arrivals.

proc usage {} {
    puts "usage: scripts/pin_skew.tcl -top_netlist FILE -lane_lib CORNER=FILE -top_spef CORNER=FILE \[options\]
  -top_netlist FILE    final netlist of frlt_top
  -lane_lib C=FILE     the partition's Liberty view at corner C (SS or FF), repeat per corner
  -top_spef C=FILE     parasitics of the top at corner C, repeat per corner
  -corners LIST        {SS FF}
  -limit PS            the stated figure (read from constraints/frlt_lane.shift.sdc)
  -out DIR             reports (build/checks/pin_skew)"
    exit 2
}

set root [file dirname [file dirname [file normalize [info script]]]]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]

proc measure_corner {} {
    global platform root
    set job $::env(PIN_SKEW_JOB)
    set corner [dict get $job corner]
    set result [open [dict get $job result] w]

    source [file join $root scripts seq_liberty.tcl]
    read_kit_liberty $platform $corner
    read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty [dict get $job lane_lib]
    read_verilog [dict get $job top_netlist]
    link_design frlt_top
    read_spef [dict get $job top_spef]
    set ::clock_tree_built 1
    source [file join $root constraints frlt_top.shift.sdc]

    foreach lane {0 1 2 3} {
        set times {}
        foreach pin {rclk core_clk} {
            set found [get_pins -quiet u_lane$lane/$pin]
            if {[llength $found] != 1 || [get_property $found is_hierarchical]} {
                error "u_lane$lane/$pin is not a leaf pin of a partition view"
            }
            foreach side {max min} {
                set value [get_property $found arrival_${side}_rise]
                if {![string is double -strict $value] || [string match *INF* $value]} {
                    error "no test_clk arrival at u_lane$lane/$pin"
                }
                dict set times $pin $side $value
            }
        }
        # Times are in the SDC's unit, ps.
        set core_late [expr {[dict get $times core_clk max] - [dict get $times rclk min]}]
        set rclk_late [expr {[dict get $times rclk max] - [dict get $times core_clk min]}]
        puts $result [list lane $lane $core_late $rclk_late \
            [dict get $times rclk max] [dict get $times core_clk max]]
    }
    close $result
}

if {[info commands read_liberty] ne "" && [info exists ::env(PIN_SKEW_JOB)]} {
    if {[catch measure_corner message]} {
        puts "Error: $message"
        exit 1
    }
    exit 0
}

proc fail {message} {
    puts "PIN SKEW: FAIL ($message)"
    exit 1
}

set top_netlist ""
set lane_libs {}
set top_spefs {}
set corners {SS FF}
set limit ""
set out build/checks/pin_skew
if {[llength $argv] % 2} {
    usage
}
foreach {option value} $argv {
    switch -- $option {
        -top_netlist { set top_netlist $value }
        -lane_lib { lappend lane_libs $value }
        -top_spef { lappend top_spefs $value }
        -corners { set corners $value }
        -limit { set limit $value }
        -out { set out $value }
        default { usage }
    }
}

# The stated figure
if {$limit eq ""} {
    set sdc [file join $root constraints frlt_lane.shift.sdc]
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set pin_skew ([0-9.]+)$} $text -> limit]} {
        fail "no 'set pin_skew' line in $sdc"
    }
}
if {![string is double -strict $limit] || $limit <= 0} {
    fail "limit '$limit' is not a positive figure"
}

proc for_corner {values corner what} {
    foreach value $values {
        if {[regexp {^(SS|TT|FF)=(.*)$} $value -> key file] && $key eq $corner} {
            if {![file readable $file]} {
                fail "cannot read $what '$file'"
            }
            return [file normalize $file]
        }
    }
    fail "no $what for $corner"
}

if {$top_netlist eq "" || ![file readable $top_netlist]} {
    fail "cannot read netlist '$top_netlist'"
}
if {![llength $corners]} {
    fail "no corner"
}
file mkdir $out

set failures 0
puts [format "%-6s %-6s %14s %14s %12s %12s" corner lane core_over_rclk rclk_over_core rclk_late core_late]
foreach corner $corners {
    if {$corner ni {SS TT FF}} {
        fail "unknown corner $corner"
    }
    set result [file join $out $corner.result]
    set log [file join $out $corner.log]
    file delete $result
    set ::env(PIN_SKEW_JOB) [dict create corner $corner result [file normalize $result] \
        top_netlist [file normalize $top_netlist] \
        lane_lib [for_corner $lane_libs $corner "partition view"] \
        top_spef [for_corner $top_spefs $corner parasitics]]
    set status [catch {exec sta -no_splash -threads 2 -exit [file normalize [info script]] >& $log}]
    if {$status || ![file readable $result]} {
        set message [exec sh -c "grep -E '^(Error|\\\[ERROR)' $log | head -3 || true"]
        puts "$corner: session failed, see $log\n$message"
        incr failures
        continue
    }
    set handle [open $result]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    if {[llength $lines] != 4} {
        puts "$corner: [llength $lines] partitions measured, not 4"
        incr failures
    }
    foreach line $lines {
        lassign $line tag lane core_over rclk_over rclk_late core_late
        if {$tag ne "lane" || ![string is double -strict $core_over] || ![string is double -strict $rclk_over]} {
            puts "$corner: unparsed line '$line'"
            incr failures
            continue
        }
        set mark ""
        if {$core_over > $limit || $rclk_over > $limit} {
            set mark "  over $limit"
            incr failures
        }
        puts [format "%-6s %-6s %14.1f %14.1f %12.1f %12.1f%s" \
            $corner u_lane$lane $core_over $rclk_over $rclk_late $core_late $mark]
    }
}
puts ""
puts "Late less early in ps with the derates: the late arrival of test_clk at one pin less its early"
puts "arrival at the other pin, each way; rclk_late and core_late are the late arrivals themselves."
if {$failures} {
    puts "PIN SKEW: FAIL ($failures over $limit ps, failed sessions or unparsed lines)"
    exit 1
}
puts "PIN SKEW: PASS (every partition within $limit ps at [join $corners {, }])"
