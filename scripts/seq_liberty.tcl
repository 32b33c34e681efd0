# Run-time copies of the kit's SEQ Liberty that time the ICG cells in shift mode

# Each ICG cell's CLK to GCLK arc has a falling-only group with the condition (ENA) + (!ENA * SE).
# With scan_en held at 1 that condition is true, and OpenSTA then disables the default group of
# both edges, so no rising clock edge passes the gate and the registers behind it go untimed.
# The copy drops that condition, which leaves the default group in force. Copies are written to
# the folder given, else SEQ_LIBERTY_DIR, else build/liberty.
namespace eval seq_liberty {
    variable folder [file join [file dirname [file dirname [file normalize [info script]]]] build liberty]
}

proc seq_liberty {library {folder ""}} {
    if {$folder eq ""} {
        set folder $::seq_liberty::folder
        if {[info exists ::env(SEQ_LIBERTY_DIR)] && $::env(SEQ_LIBERTY_DIR) ne ""} {
            set folder $::env(SEQ_LIBERTY_DIR)
        }
    }

    set handle [open $library rb]
    if {[file extension $library] eq ".gz"} {
        zlib push gunzip $handle
    }
    fconfigure $handle -translation auto
    set text [read $handle]
    close $handle

    # A library without an ICG cell is read as it is.
    set cells [regexp -all {cell\s*\(\s*"?ICG} $text]
    if {!$cells} {
        return $library
    }
    set removed [regsub -all {(combinational_fall;)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$removed != $cells} {
        error "seq_liberty: $library holds $cells ICG cells, but the CLK to GCLK condition was found in $removed"
    }

    set copy [file normalize [file join $folder [regsub {\.gz$} [file tail $library] ""]]]
    if {$copy eq [file normalize $library]} {
        error "seq_liberty: the copy of $library would replace it"
    }

    # Written under a name of its own first, because other sessions may read the same copy.
    file mkdir $folder
    set partial $copy.[pid]
    set handle [open $partial w]
    puts $handle "/* [file normalize $library], without the ICG CLK to GCLK condition (ENA) + (!ENA * SE) */"
    puts -nonewline $handle $text
    close $handle
    file rename -force $partial $copy
    return $copy
}

# The kit's standard-cell Liberty of one corner (SS, TT or FF) in all three Vt flavors, with the
# SEQ libraries as run-time copies
proc read_kit_liberty {platform corner} {
    foreach vt {L R SL} {
        foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib.gz
        }
        read_liberty [seq_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib]
    }
}
