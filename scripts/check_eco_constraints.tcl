# ==============================================================================
# check_eco_constraints.tcl  ECO port budgets and result pin edge
# ==============================================================================

if {[llength $argv] != 2} {
    puts "usage: tclsh check_eco_constraints.tcl FUNC_SDC LAYOUT_DEF"
    exit 2
}
lassign $argv sdc_file def_file

# Budgets of the ECO revision, as shares of the clk period, and the reach of
# the result pins from the north-east corner along the north edge
set budgets {
    input  {smp_* rep_*}            0.50
    input  {res_ready}              0.55
    output {res_valid res_data*}    0.55
}
set result_patterns {res_valid res_ready res_data*}
set corner_reach_um 100.0

set failures {}
proc fail {message} {
    lappend ::failures $message
}

# ------------------------------------------------------------------------------
# Ports and pins of the layout
# ------------------------------------------------------------------------------

set in [open $def_file]
set units 0
set die {}
set pins {}
set section ""
set pin ""
while {[gets $in line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
    if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        continue
    }
    if {[regexp {^PINS } $line]} { set section pins; continue }
    if {[regexp {^END PINS} $line]} break
    if {$section ne "pins"} continue
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set pin [string map {\\ {}} $name]
        dict set pins $pin {}
    }
    if {[regexp {\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> lx0 ly0 lx1 ly1]} {
        dict set pins $pin shape [list $lx0 $ly0 $lx1 $ly1]
    }
    if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> px py orient]} {
        dict set pins $pin at [list $px $py]
    }
}
close $in
if {!$units || ![llength $die] || ![dict size $pins]} {
    puts "FAIL $def_file: units, die area or pins not found"
    exit 1
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The SDC runs in an interpreter of its own, in which every command that it
# may use records what it sets. Any other command stops the check.
proc glob_to_regexp {pattern} {
    set expression ""
    foreach char [split $pattern ""] {
        switch -- $char {
            * { append expression .* }
            ? { append expression . }
            default { append expression [regsub -all {[][\\.^$+(){}|]} $char {\\&}] }
        }
    }
    return "^$expression\$"
}

proc match_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set expression [glob_to_regexp $pattern]
        set hits [lsearch -all -inline -regexp [dict keys $::pins] $expression]
        if {![llength $hits]} { fail "SDC: get_ports $pattern matches no port" }
        lappend found {*}$hits
    }
    return $found
}

set clocks  {}
set delays  {}

proc record_delay {kind args} {
    set clock ""
    set max ""
    set value ""
    set ports {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -clock         { set clock [lindex $args [incr i]] }
            -reference_pin { incr i }
            -max           { set max 1 }
            -min           { set max 0 }
            -add_delay - -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {}
            default {
                if {$value eq ""} { set value $word } else { set ports $word }
            }
        }
    }
    if {$max eq 0} return
    foreach port $ports {
        dict lappend ::delays $kind [list $port $clock $value]
    }
}

set sdc [interp create]
$sdc alias create_clock apply {{args} {
    set name [lindex $args [expr {[lsearch $args -name] + 1}]]
    set period [lindex $args [expr {[lsearch $args -period] + 1}]]
    dict set ::clocks $name $period
}}
$sdc alias set_input_delay  record_delay input
$sdc alias set_output_delay record_delay output
$sdc alias get_ports apply {{args} { match_ports [lindex $args end] }}
$sdc alias at_mean_arrival apply {{clock} { list -clock $clock }}
foreach command {all_inputs all_outputs all_clocks current_design get_clocks get_lib_cells get_pins get_cells} {
    $sdc alias $command apply {{args} { return $args }}
}
foreach command {set_clock_uncertainty set_case_analysis set_driving_cell set_load set_max_transition
                 set_timing_derate set_max_delay set_false_path set_multicycle_path set_clock_groups} {
    $sdc alias $command apply {{args} {}}
}
$sdc eval {rename source {}}
$sdc alias source apply {{file} {
    if {$file ne "/opt/signoff/sdc.tcl"} { error "source of $file" }
}}
set in [open $sdc_file]
set text [read $in]
close $in
if {[catch {$sdc eval $text} message]} {
    puts "FAIL $sdc_file: $message"
    exit 1
}
if {![dict exists $clocks clk]} {
    puts "FAIL $sdc_file: no clock clk"
    exit 1
}
set period [dict get $clocks clk]

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

set checked 0
foreach {kind patterns share} $budgets {
    set entries [expr {[dict exists $delays $kind] ? [dict get $delays $kind] : {}}]
    foreach port [match_ports $patterns] {
        set found 0
        foreach entry $entries {
            lassign $entry name clock value
            if {$name ne $port} continue
            set found 1
            if {$clock ne "clk"} { fail "$port: $kind delay on clock '$clock', not clk" }
            set percent [expr {100.0 * $value / $period}]
            if {$value < $share * $period - 1e-6} {
                fail [format "%s: %s delay %.3f ns is %.1f%% of clk, under %.0f%%" $port $kind $value $percent [expr {100 * $share}]]
            }
        }
        if {!$found} { fail "$port: no maximum $kind delay" }
        incr checked
    }
}

# ------------------------------------------------------------------------------
# Result pins
# ------------------------------------------------------------------------------

lassign $die die_x0 die_y0 die_x1 die_y1
set reach [expr {$corner_reach_um * $units}]
set pins_checked 0
foreach port [match_ports $result_patterns] {
    if {![dict exists $pins $port at] || ![dict exists $pins $port shape]} {
        fail "$port: pin not placed"
        continue
    }
    lassign [dict get $pins $port at] px py
    lassign [dict get $pins $port shape] sx0 sy0 sx1 sy1
    set top [expr {$py + max($sy0, $sy1)}]
    set x [expr {$px + ($sx0 + $sx1) / 2}]
    if {$top != $die_y1} {
        fail [format "%s: pin top at y %.3f um, not on the north edge (%.3f um)" $port [expr {double($top) / $units}] [expr {double($die_y1) / $units}]]
    } elseif {$die_x1 - $x > $reach} {
        fail [format "%s: pin %.3f um from the north-east corner, over %.0f um" $port [expr {double($die_x1 - $x) / $units}] $corner_reach_um]
    }
    incr pins_checked
}

if {[llength $failures]} {
    foreach message $failures { puts "FAIL $message" }
    puts "ECO CONSTRAINTS FAIL: [llength $failures] faults"
    exit 1
}
puts "ECO CONSTRAINTS PASS: $checked port budgets at clk period $period ns, $pins_checked result pins on the north edge within $corner_reach_um um of the corner"
