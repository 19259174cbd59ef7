# ============================================================================
# sram_hold.tcl : hold at SRAM inputs with both clock arrivals
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The stage and the mode's constraints come from the environment, as for the
# report of hold causes.
set stage   $::env(HOLD_STAGE)
set mode    [file rootname [file tail $::env(FLOW_SDC)]]
set prefix  $build/reports/$stage.$mode.sram_hold

set clock_tree_built 1
if {[file exists $build/$stage.spef]} {
    open_stage $stage {slow fast} routed
} else {
    open_stage $stage {slow fast}
    estimate_parasitics -placement
}

set block [ord::get_db_block]

# ============================================================================
# Worst hold path of one input
# ============================================================================

# The launching flop's clock arrives early and the SRAM's late. The path
# report is read line by line, and a report without one of its figures stops
# the script rather than leave a gap in the table.
proc hold_path {pin} {
    with_output_to_variable text {
        report_checks -path_delay min -corner fast -to $pin -format full_clock_expanded -digits 1
    }
    set edges   0
    set figures [dict create credit 0.0]
    foreach line [split $text \n] {
        if {[regexp {clock \S+ \(rise edge\)} $line]} {
            incr edges
        } elseif {$edges == 1 && [regexp {^\s*[-0-9.]+\s+([-0-9.]+) \^ \S+/CLK \(} $line -> time]} {
            dict set figures launch $time
        } elseif {$edges == 2 && [regexp {^\s*[-0-9.]+\s+([-0-9.]+) \^ \S+ \(} $line -> time]} {
            dict set figures capture $time
        } elseif {![dict exists $figures arrival] && [regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
            dict set figures arrival $time
        } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+library hold time} $line -> time]} {
            dict set figures hold $time
        } elseif {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $line -> time]} {
            dict set figures credit [expr {-$time}]
        } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> time]} {
            dict set figures slack $time
        }
    }
    foreach key {launch capture arrival hold slack} {
        if {![dict exists $figures $key]} {
            error "sram_hold: no $key in the hold path to [get_full_name $pin]"
        }
    }
    dict set figures data [expr {[dict get $figures arrival] - [dict get $figures launch]}]
    return $figures
}

# ============================================================================
# Inputs by SRAM and pin group
# ============================================================================

# Bus bits are grouped under their port name; clock pins are left out. Tied
# inputs have no hold check, and a group of them is listed as such.
set rows {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    set name [string map {\\ {}} [$inst getName]]
    set groups [dict create]
    set checked 0
    foreach term [$inst getITerms] {
        set port [[$term getMTerm] getName]
        if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL" || [string match *clk $port]} continue
        regsub {\[[0-9]+\]$} $port {} group
        dict lappend groups $group $port
    }
    dict for {group ports} $groups {
        set worst ""
        set under 0
        foreach port $ports {
            set pin  [get_pins -quiet [$inst getName]/$port]
            if {[llength $pin] != 1} {
                error "sram_hold: [llength $pin] pins named $name/$port"
            }
            set ends [find_timing_paths -path_delay min -corner fast -to $pin]
            if {![llength $ends]} {
                continue
            }
            incr checked
            set slack [expr {[[lindex $ends 0] slack] * 1e12}]
            if {$slack < $hold_margin} {
                incr under
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $pin $port]
            }
        }
        if {$worst eq ""} {
            lappend rows [list $name $group [llength $ports] 0 "" {}]
            continue
        }
        lassign $worst slack pin port
        lappend rows [list $name $group [llength $ports] $under $port [hold_path $pin]]
    }
    if {!$checked} {
        error "sram_hold: no input of $name has a hold check"
    }
}

# ============================================================================
# Report
# ============================================================================

set report [open $prefix w]
puts $report "stage $stage, mode $mode, fast corner, hold margin $hold_margin ps, times in ps"
puts $report [format "%-44s %-9s %6s %5s %7s %7s %7s %7s %6s %5s %6s  %s" \
    SRAM Group Inputs Under Slack Launch SRAM Skew Data Hold Credit "Worst input"]
foreach row [lsort -index 0 $rows] {
    lassign $row name group inputs under port figures
    if {$port eq ""} {
        puts $report [format "%-44s %-9s %6d  no hold check (constant inputs)" $name $group $inputs]
        continue
    }
    dict with figures {
        puts $report [format "%-44s %-9s %6d %5d %7.1f %7.1f %7.1f %+7.1f %6.1f %5.1f %6.1f  %s" \
            $name $group $inputs $under $slack $launch $capture [expr {$capture - $launch}] \
            $data $hold $credit $port]
    }
}
close $report

puts "sram_hold: [read [open $prefix]]"
