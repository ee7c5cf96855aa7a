# ==============================================================================
# scan.tcl  scan flip-flop swap and stitching by location
# ==============================================================================

set scan_chains_clk 7

proc scan_enable_net {} {
    set bterm [[ord::get_db_block] findBTerm scan_en]
    if {$bterm eq "NULL"} { error "no port scan_en" }
    $bterm getNet
}

proc is_scan_flop {master} {
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc is_clock_gate {master} {
    string match *sdlclkp* [$master getName]
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Each flip-flop becomes its scan twin, keeping its name and connections. The
# scan data pin stays open until the chains are stitched after placement.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set swapped 0
    set missing {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $name -> base]} continue
        set twin [$db findMaster sky130_fd_sc_hd__s$base]
        if {$twin eq "NULL"} { lappend missing $name; continue }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![is_supply [$iterm getMTerm]]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
        incr swapped
    }
    if {[llength $missing]} { error "no scan twin for [lsort -unique $missing]" }
    puts "scan: $swapped flip-flops swapped for scan twins"
}

# Every scan flip-flop and every clock gate takes its test enable from scan_en.
proc connect_scan_enables {} {
    set enable [scan_enable_net]
    set count 0
    set released {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![is_scan_flop $master] && ![is_clock_gate $master]} continue
        set pin [$inst findITerm SCE]
        set old [$pin getNet]
        if {$old ne "NULL" && $old ne $enable} {
            $pin disconnect
            lappend released $old
        }
        $pin connect $enable
        incr count
    }
    remove_idle_ties $released
    puts "scan: $count test enables on scan_en"
}

# Nets that lost their last reader are removed, and so are the tie cells and
# buffers that drove only such nets, back to the tie.
proc remove_idle_ties {nets} {
    while {[llength $nets]} {
        set further {}
        foreach net [lsort -unique $nets] {
            if {[llength [$net getBTerms]]} continue
            set drivers {}
            set readers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr readers }
            }
            if {$readers} continue
            foreach iterm $drivers { $iterm disconnect }
            odb::dbNet_destroy $net
            foreach iterm $drivers {
                set inst [$iterm getInst]
                if {![regexp {__(conb|buf|inv)_} [[$inst getMaster] getName]]} continue
                set inputs {}
                set outputs 0
                foreach pin [$inst getITerms] {
                    if {[$pin getNet] eq "NULL" || [is_supply [$pin getMTerm]]} continue
                    if {[$pin isOutputSignal]} { incr outputs } else { lappend inputs [$pin getNet] }
                }
                if {$outputs} continue
                odb::dbInst_destroy $inst
                lappend further {*}$inputs
            }
        }
        set nets $further
    }
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {none {}}
}

# The clock port that reaches a register, through clock gates, buffers and
# inverters. Each clock net is traced once.
proc clock_source {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
    clock_net_source [$pin getNet] 0
}

proc clock_net_source {net depth} {
    if {$net eq "NULL" || $depth > 64} { return "" }
    set key [$net getName]
    if {[info exists ::clock_net_source($key)]} { return $::clock_net_source($key) }
    lassign [net_driver $net] kind driver
    set source ""
    if {$kind eq "port"} {
        set source $driver
    } elseif {$kind eq "pin"} {
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        if {$input ne "NULL"} { set source [clock_net_source [$input getNet] [expr {$depth + 1}]] }
    }
    set ::clock_net_source($key) $source
}

proc output_net {inst} {
    [$inst findITerm Q] getNet
}

proc instance_prefix {name} {
    regsub {[./][^./]*$} $name {} prefix
    return $prefix
}

# A synchronizer's first stage feeds the D pin of a second stage of the same
# synchronizer instance.
proc is_sync_first_stage {inst} {
    set name [$inst getName]
    if {![string match -nocase *sync* $name] && ![string match *stage1* $name]} { return 0 }
    set net [output_net $inst]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        set reader [$iterm getInst]
        if {$reader eq $inst || [[$iterm getMTerm] getName] ne "D"} continue
        if {[instance_prefix [$reader getName]] eq [instance_prefix $name]} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Registers are ordered along a serpentine of horizontal bands, then cut into
# chains of equal length, so that each chain covers one compact area.
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int([um $y] / $band)}]
        set along [expr {$row % 2 ? -[um $x] : [um $x]}]
        lappend keyed [list $row $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

proc split_even {items count} {
    set total [llength $items]
    set chains {}
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        set end [expr {($total * ($k + 1)) / $count}]
        lappend chains [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

proc connect_chain {index members} {
    set block [ord::get_db_block]
    set first [$block findBTerm "scan_in\[$index\]"]
    set last  [$block findBTerm "scan_out\[$index\]"]
    if {$first eq "NULL" || $last eq "NULL"} { error "no scan ports for chain $index" }

    set net [$first getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $first connect $net
    }
    set position 0
    foreach inst $members {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
            [$inst findITerm Q] connect $net
        }
        incr position
    }
    set tie [$last getNet]
    $last disconnect
    $last connect $net
    if {$tie ne "NULL"} { remove_idle_ties [list $tie] }
}

# The last register of a chain drives its scan output, so it must be no
# synchronizer's first stage and must not drive a port already.
proc chain_end_allowed {inst} {
    set net [output_net $inst]
    expr {![is_sync_first_stage $inst] && ($net eq "NULL" || ![llength [$net getBTerms]])}
}

proc reorder_chain_end {members} {
    if {[chain_end_allowed [lindex $members end]]} { return $members }
    for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
        set candidate [lindex $members $k]
        if {[chain_end_allowed $candidate]} {
            set members [lreplace $members $k $k]
            lappend members $candidate
            return $members
        }
    }
    error "no register of a chain may end it"
}

proc stitch_scan_chains {report} {
    global scan_chains_clk scan_chain_reg_clk
    set domains [dict create clk {} reg_clk {}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_flop [$inst getMaster]]} continue
        set source [clock_source $inst]
        if {![dict exists $domains $source]} { error "[$inst getName] is clocked from '$source'" }
        dict lappend domains $source $inst
    }
    set chains [split_even [serpentine [dict get $domains clk] 100.0] $scan_chains_clk]
    lappend chains [serpentine [dict get $domains reg_clk] 100.0]

    set out [open $report w]
    set index 0
    foreach members $chains {
        if {![llength $members]} { error "scan chain $index is empty" }
        set members [reorder_chain_end $members]
        connect_chain $index $members
        puts $out [format "chain %d  %5d registers  first %s  last %s" $index [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
        incr index
    }
    close $out
    puts "scan: $index chains stitched"
}
