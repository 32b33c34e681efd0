# frlt_top, timing views for the chip
# The chip drives the clock ports from its own tree, and write_timing_model would add the common
# driving cell to every arc from them, so these ports are given an ideal drive.
set ::frlt_clock_ports {core_clk hclk rclk0 rclk1 rclk2 rclk3 test_clk}

# Functional constraints
# OpenSTA's set_drive leaves an earlier driving cell in force, so the common driving cell is kept
# off the clock ports while the functional constraints are read.
rename set_driving_cell frlt_set_driving_cell
proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
        if {[get_name $port] ni $::frlt_clock_ports} {
            lappend ports $port
        }
    }
    frlt_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
source [file join [file dirname [info script]] frlt_top.func.sdc]
rename set_driving_cell {}
rename frlt_set_driving_cell set_driving_cell

# Clock ports
set_drive 0 [get_ports $::frlt_clock_ports]
