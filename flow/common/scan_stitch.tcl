# ----------------------------------------------------------------------
# scan_stitch.tcl       Scan chains by clock domain and location
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# The pins are placed only after this step, so a first placement of the
# cells alone is made here if the flow skipped it.
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced] && ![[$inst getMaster] isFiller]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -skip_io -density [place_density_with_lb_addon]
}

# ======================================================================
# Clock domains
# ======================================================================

# A clock pin is traced back through gates and buffers to its port
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [[$iterm getMTerm] getName] in {CLK A}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set domain_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        error "scan_stitch: no clock port found for [$inst getName]"
    }
    lappend domain_flops($root) $inst
}

# ======================================================================
# Chain ports
# ======================================================================

# The level's own chains take the highest scan port bits, in the order
# that SCAN_DOMAINS lists them. Lower bits belong to hardened blocks.
set port_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set own_chains 0
foreach {domain count} [string map {: " "} $::env(SCAN_DOMAINS)] {
    incr own_chains $count
}
set next_bit [expr {$port_bits - $own_chains}]
if {$next_bit < 0} {
    error "scan_stitch: $own_chains chains for $port_bits scan ports"
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return [$bterm getNet]
}

# A cell that no longer drives anything goes, and so do the constants
# and buffers that fed only it
proc remove_dead {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set master [[$iterm getInst] getMaster]
                if {[string match sg13g2_tie* [$master getName]] || [string match sg13g2_buf_* [$master getName]]} {
                    remove_dead [$iterm getInst]
                }
            }
        }
    }
}

# An output port's net loses its constant driver and gets the new one
proc drive_port {bit driver_iterm} {
    set net [port_net "scan_out\[$bit\]"]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old_driver [$iterm getInst]
            $iterm disconnect
            remove_dead $old_driver
        }
    }
    if {[$driver_iterm getNet] ne "NULL"} {
        $driver_iterm disconnect
    }
    $driver_iterm connect $net
}

# ======================================================================
# Hardened blocks
# ======================================================================

# A block's scan outputs go to the top port bit of the chain that
# enters the block, because the RTL leaves the top's scan outputs tied.
set hardened {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend hardened $inst
    }
}
set block_chains 0
foreach inst $hardened {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
            error "scan_stitch: [$inst getName]/$pin is not on a scan port"
        }
        regexp {\[(\d+)\]} [[lindex [$net getBTerms] 0] getName] -> bit
        set out_pin [$inst findITerm "scan_out\[$index\]"]
        if {[$out_pin getNet] ne "NULL" && [llength [[$out_pin getNet] getBTerms]] == 1
            && [[lindex [[$out_pin getNet] getBTerms] 0] getName] eq "scan_out\[$bit\]"} {
            incr block_chains
            continue
        }
        set dangling [$out_pin getNet]
        drive_port $bit $out_pin
        if {$dangling ne "NULL" && [llength [$dangling getITerms]] == 0 && [llength [$dangling getBTerms]] == 0} {
            odb::dbNet_destroy $dangling
        }
        incr block_chains
    }
}

# ======================================================================
# Chains
# ======================================================================

# Flops of a domain are cut into vertical strips of equal count, one a
# chain, and each strip is walked in bands of ten rows, turning at
# every band edge.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set report {}

proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Sync stages other than the first can sit inside a chain but never end it
proc safe_end {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *sync* [[lindex $chain $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: every flop of a chain is a synchronizer stage"
    }
    set tail [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $tail]]
}

set scan_buffer [$db findMaster sg13g2_buf_2]
foreach {domain count} [string map {: " "} $::env(SCAN_DOMAINS)] {
    if {![info exists domain_flops($domain)]} {
        error "scan_stitch: no scan flops in domain $domain"
    }
    set flops [lsort -integer -index 0 [lmap inst $domain_flops($domain) {list [lindex [center $inst] 0] $inst}]]
    set flops [lmap item $flops {lindex $item 1}]
    set total [llength $flops]

    for {set chain_index 0} {$chain_index < $count} {incr chain_index} {
        set first [expr {$total * $chain_index / $count}]
        set last  [expr {$total * ($chain_index + 1) / $count - 1}]
        set chain [safe_end [serpentine [lrange $flops $first $last] $band]]
        set bit   $next_bit
        incr next_bit

        # Scan data from the port, then from each flop's output
        set source [port_net "scan_in\[$bit\]"]
        foreach inst $chain {
            set data_pin [$inst findITerm SCD]
            if {[$data_pin getNet] ne "NULL"} {
                $data_pin disconnect
            }
            $data_pin connect $source
            set source [[$inst findITerm Q] getNet]
        }

        # The last flop reaches its port through a buffer of its own
        set tail [lindex $chain end]
        set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$bit"]
        lassign [center $tail] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        drive_port $bit [$buffer findITerm X]

        lappend report [format "%-4d %-10s %6d  %s .. %s" $bit $domain [llength $chain] \
            [[lindex $chain 0] getName] [$tail getName]]
    }
}

# ======================================================================
# Report
# ======================================================================

set out [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $out "# bit  domain    length  first .. last"
foreach line $report {
    puts $out $line
}
close $out
puts "scan stitch: [llength $report] chains, $block_chains through hardened blocks"
foreach line $report {
    puts "  $line"
}
