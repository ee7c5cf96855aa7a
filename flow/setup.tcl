# ==============================================================================
# setup.tcl  views, design and shared procedures of the layout
# ==============================================================================

set flow_dir   [file dirname [file normalize [info script]]]
set build_dir  $::env(BUILD_DIR)
set top        $::env(DESIGN_TOP)
set func_sdc   $::env(FUNC_SDC)
set shift_sdc  [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : [file join [file dirname $func_sdc] shift.sdc]}]

source $flow_dir/views.tcl
source $flow_dir/plan.tcl
source $flow_dir/checks.tcl

set_thread_count 8

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# Stages up to placement time the slow corner alone. From the clock tree on,
# each corner of the list gets its cell Liberty and the typical SRAM views,
# which are the only ones the kit has.
set timing_corners [list slow $slow_lib fast $fast_lib]

proc read_views {{corners {}}} {
    global tech_lef cell_lef sram_lefs slow_lib sram_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs { read_lef $lef }
    if {[llength $corners]} {
        define_corners {*}[dict keys $corners]
        dict for {corner lib} $corners {
            read_liberty -corner $corner $lib
            foreach sram_lib $sram_libs { read_liberty -corner $corner $sram_lib }
        }
    } else {
        read_liberty $slow_lib
        foreach lib $sram_libs { read_liberty $lib }
    }
    set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0}
}

# Cells whose npc layer comes close to a cell edge break the npc.2 spacing
# rule (0.27 um) beside some neighbours. Abutting each pair of the masters
# used on run r25 in the kit's cell layouts showed 13 such pairs: conb_1 on
# either side of five masters, and and2_0 beside eight, which the sign-off
# DRC found three times on that run. conb_1 gets a site of room on each side
# in every stage that legalizes cells, and and2_0 is not used from synthesis
# on (run r63), since and2_1 of the same size breaks the rule beside none.
proc pad_npc_cells {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
}

proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Every query in the SDC must find something, so a line that matches nothing
# stops the flow here instead of leaving a path unconstrained.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {file} {
    global sdc_queries
    set ::sdc_unmatched {}
    foreach query $sdc_queries {
        rename $query ::sdc_query_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [::sdc_query_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::sdc_unmatched "QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {uplevel #0 [list source $file]} message]
    foreach query $sdc_queries {
        rename $query {}
        rename ::sdc_query_$query $query
    }
    if {$failed} { error "constraints $file: $message" }
    if {[llength $::sdc_unmatched]} {
        error "constraints $file: [llength $::sdc_unmatched] queries match nothing: [join $::sdc_unmatched {; }]"
    }
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

proc stage_dir {name} {
    global build_dir
    set dir $build_dir/$name
    file mkdir $dir
    return $dir
}

proc save_stage {name} {
    set dir [stage_dir $name]
    write_db  $dir/$name.odb
    write_def $dir/$name.def
}

proc load_stage {name {corners {}}} {
    global build_dir
    read_views $corners
    read_db $build_dir/$name/$name.odb
}
