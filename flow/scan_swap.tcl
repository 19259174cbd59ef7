# ============================================================================
# scan_swap.tcl : plain flops to mux-D scan flops
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 2_pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Swap
# ============================================================================

# SDFH drives the complement on QN like DFFHQN, so the functional logic is
# unchanged with SE low. The scan inputs stay open until the chains are
# stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

set swapped 0
set plain_left 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]+x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> cell flavour]} {
        continue
    }
    if {![dict exists $scan_map $cell]} {
        incr plain_left
        continue
    }
    set scan_master [$db findMaster [dict get $scan_map $cell]_ASAP7_75t_$flavour]

    # The scan twin has two pins more, which swapMaster refuses, so the flop
    # is made again under its own name.
    set register [$inst getName]
    set nets {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [$term getSigType] ni {POWER GROUND}} {
            dict set nets [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $register]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan_swap: $swapped flops swapped, $plain_left without a scan twin"
if {$plain_left > 0} {
    error "scan_swap: $plain_left flops have no scan twin"
}

# Clock gates already take scan_en on SE from the RTL
global_connect

save_stage 3_scan_swap
