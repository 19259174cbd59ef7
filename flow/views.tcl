# ============================================================================
# views.tcl : hand-off abstract, timing model and constraints
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner is loaded in each session. With several corners loaded, the
# fast view took the slow clock-to-output, and the register clock took the
# slow latency up to its divider.
set kind   $::env(VIEW_KIND)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)
set tag    [dict get {slow SS fast FF} $corner]

set clock_tree_built 1
open_stage 8_1_final $corner routed

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {file text} {
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# The writers' own first line names the tool and its build, so it gives way
# to a line that names the make target.
proc replace_first_line {file first} {
    set text [read_text $file]
    set newline [string first "\n" $text]
    if {[regexp {^\s*(#|/\*)} [string range $text 0 $newline]]} {
        set text [string range $text $newline+1 end]
    }
    write_text $file "$first\n$text"
}

# ============================================================================
# LEF abstract
# ============================================================================

# Every layer in use up to the top signal layer is blocked over the die,
# clipped to the outline. The layers above carry only supply straps, which
# become pin shapes of VDD and VSS, so that the top can route between them.
proc write_abstract {file} {
    global signal_layers
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_x [expr {double([$die xMax]) / $dbu}]
    set die_y [expr {double([$die yMax]) / $dbu}]
    set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]

    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] <= $top_level} continue
                set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
                }]
                dict lappend straps [list [$net getName] [$layer getName]] $rect
            }
        }
    }

    write_abstract_lef -bloat_occupied_layers $file.raw
    set lines [split [string trimright [read_text $file.raw] "\n"] "\n"]
    file delete $file.raw

    set result {}
    set pin ""
    set in_obs 0
    foreach line $lines {
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
            set pin_layers {}
        } elseif {$pin ne "" && [regexp {^\s*LAYER (\S+)} $line -> name]} {
            lappend pin_layers $name
        } elseif {$pin ne "" && [regexp {^\s*END\s*$} $line]} {
            dict for {key rects} $straps {
                lassign $key net layer
                if {$net ne $pin || $layer in $pin_layers} continue
                lappend result "      LAYER $layer ;"
                foreach rect [lsort -unique $rects] {
                    lappend result "        RECT  [join $rect { }] ;"
                }
            }
        } elseif {$pin ne "" && [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
            set keep 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*LAYER (\S+)} $line -> name]} {
            set keep [expr {[[$tech findLayer $name] getRoutingLevel] <= $top_level}]
        } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
            set line [format "%sRECT  %s %s %s %s ;" $indent \
                [expr {max($x1, 0)}] [expr {max($y1, 0)}] [expr {min($x2, $die_x)}] [expr {min($y2, $die_y)}]]
        }
        if {$in_obs && !$keep} continue
        lappend result $line
    }
    write_text $file "[join $result \n]\n"
}

# ============================================================================
# Hand-off constraints
# ============================================================================

# The mode's constraints with every port delay counted from the clock edge at
# port clk. Lines that the reader cannot resolve without the layout, or that
# name objects missing from the Liberty model, are rewritten. Any other
# reference to an inner object stops the session, to avoid a hand-off file
# that reads on one view only.
proc write_constraints {source file mode} {
    global tag design

    set commands {}
    set command ""
    foreach line [split [string trimright [read_text $source] "\n"] "\n"] {
        append command $line
        if {[string index $line end] eq "\\"} {
            append command "\n"
            continue
        }
        lappend commands $command
        set command ""
    }

    # Port clocks, generated clocks and the last clock definition
    set port_clocks {}
    set generated {}
    set last_clock -1
    set index 0
    foreach command $commands {
        if {[regexp {^create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+(\S+)\]\s*$} $command -> name port]} {
            dict set port_clocks $port $name
        }
        if {[regexp {^create_generated_clock\s.*-name\s+(\S+)} $command -> name]} {
            lappend generated $name
        }
        if {[regexp {^create_(generated_)?clock\s} $command]} {
            set last_clock $index
        }
        incr index
    }

    set dropped "\0"
    set means {}
    set wrapped_cells {}
    set included_used 0
    set conditional 0
    set result {}
    set index 0
    foreach command $commands {
        # The source's own banner
        if {$index < 3 && [regexp {^#} $command]} {
            incr index
            continue
        }

        if {[regexp {^source\s+\S*sdc\.tcl\s*$} $command]} {
            set command $dropped
        } elseif {[regexp {^set_driving_cell\s} $command]} {
            set command $dropped
        } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $command -> name clock]} {
            set mean [mean_clock_arrival $clock]
            if {$mean <= 0} {
                error "write_constraints: $clock has no propagated arrival at $tag"
            }
            dict set means $name [list $clock $mean]
            puts [format "views: mean arrival of %s at %s %.1f ps" $clock $tag $mean]
            set command [format "# Mean arrival of %s at its registers: %.1f ps" $clock $mean]
        } elseif {[regexp {^(set_(?:input|output)_delay)(\s+)\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$} \
                $command -> verb gap name side budget ports]} {
            if {![dict exists $means $name]} {
                error "write_constraints: no mean arrival for \$$name"
            }
            lassign [dict get $means $name] clock mean
            set delay [expr {$verb eq "set_input_delay" ? $budget + $mean : $budget - $mean}]
            set included [expr {$clock in $generated ? " -source_latency_included" : ""}]
            set included_used [expr {$included_used || $included ne ""}]
            set command [format "%s%s-clock %s%s %s %.1f %s" $verb $gap $clock $included $side $delay $ports]
        } elseif {[regexp {^create_generated_clock\s(.*)\[get_pins\s+(\S+)\]\s*$} $command -> options pin]} {
            if {![regexp {\-source\s+\[get_ports\s+(\S+)\]} $options -> port] || ![dict exists $port_clocks $port]} {
                error "write_constraints: no port clock for $command"
            }
            regexp {\-name\s+(\S+)} $options -> name
            set master [dict get $port_clocks $port]
            set conditional 1
            set options [string map {"\\\n" ""} $options]
            regsub -all {\s+} $options " " options
            set command [join [list \
                "if {\[llength \[get_pins -quiet $pin\]\]} \{" \
                "    create_generated_clock $options\[get_pins $pin\]" \
                "\} else \{" \
                "    # The Liberty model relates every arc to clk, so $name is defined on" \
                "    # that port too. Each port has one clock, so paths between the two" \
                "    # clocks, which in the model can only run through a port, are cut." \
                "    create_generated_clock $options-master_clock $master -add \[get_ports $port\]" \
                "    set_false_path -from \[get_clocks $name\] -to \[get_clocks $master\]" \
                "    set_false_path -from \[get_clocks $master\] -to \[get_clocks $name\]" \
                "\}"] "\n"]
        } elseif {[regexp {\[get_lib_cells\s+(\{[^\}]*\}|\S+)\]} $command -> cells]} {
            set command "if {\[llength \[get_lib_cells -quiet $cells\]\]} {\n    $command\n}"
            lappend wrapped_cells $cells
            set conditional 1
        } elseif {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$|get_pins|get_cells|get_nets} $command]} {
            error "write_constraints: cannot hand off the line: $command"
        }

        if {$command ne $dropped} {
            lappend result $command
        }
        if {$index == $last_clock} {
            lappend result "" "# Clocks are propagated, as the port delays assume" "set_propagated_clock \[all_clocks\]"
        }
        incr index
    }

    set head [list \
        "# Generated by make views from the $mode mode constraints and the final layout at $tag" \
        "# ============================================================================" \
        "# ${design}_${mode}_$tag.sdc : hand-off constraints, $mode mode at $tag" \
        "# ============================================================================" \
        "" \
        "# Port budgets count from the mean clock arrival at the registers, measured" \
        "# on the final layout at $tag from an ideal edge at port clk. That arrival is" \
        "# added to every input delay and taken from every output delay below, because" \
        "# the Liberty model has no register pin to refer to, and a delay from the edge" \
        "# at the port reads the same on the netlist with propagated clocks." \
    ]
    if {$included_used} {
        lappend head \
            "# A delay on a generated clock is marked -source_latency_included, because" \
            "# its path from clk, which the netlist adds as source latency, is part of" \
            "# the arrival."
    }
    if {$conditional} {
        lappend head \
            "# Lines that name pins or library cells inside the block, which the Liberty" \
            "# model lacks, hold only where the netlist is read."
    }

    # Neighbouring lines on the same cells share one condition, and dropped
    # lines leave no double gaps.
    set text [join [concat $head [list ""] $result] "\n"]
    foreach cells [lsort -unique $wrapped_cells] {
        set text [string map [list "\n\}\nif \{\[llength \[get_lib_cells -quiet $cells\]\]\} \{\n" "\n"] $text]
    }
    regsub -all {\n{3,}} $text "\n\n" text
    write_text $file "[string trim $text]\n"
}

# ============================================================================
# Views
# ============================================================================

switch $kind {
    abstract {
        write_abstract $output
        replace_first_line $output "# Generated by make views from the final layout: LEF abstract"
    }
    timing {
        set mode  $::env(VIEW_MODE)
        set model [dict get {func "timing model" shift "shift mode timing model"} $mode]
        write_timing_model -library_name [file rootname [file tail $output]] $output
        replace_first_line $output "/* Generated by make views from the final layout: $model at $tag */"
    }
    constraints {
        write_constraints $::env(FLOW_SDC) $output $::env(VIEW_MODE)
    }
    default {
        error "views.tcl: unknown VIEW_KIND $kind"
    }
}
