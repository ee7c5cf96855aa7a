# ==============================================================================
# change_list.tcl  read the change list of a metal-only change
# ==============================================================================
#
# Plain Tcl, so that tests/metal_eco_faults.sh can run it on planted lists
# without the layout tool. The format is given in the integration notes,
# section 9.

# Words that would add, remove, move or resize a cell are refused by name,
# so that the message says why; any other unknown word is an error too.
set change_refused {
    add      "adds a cell"
    insert   "adds a cell"
    create   "adds a cell"
    clone    "adds a cell"
    remove   "removes a cell"
    delete   "removes a cell"
    move     "moves a cell"
    place    "moves a cell"
    flip     "moves a cell"
    resize   "resizes a cell"
    size     "resizes a cell"
    swap     "resizes a cell"
    replace  "resizes a cell"
}

proc change_pin {file number word} {
    if {![regexp {^(.+)/([^/]+)$} $word -> instance pin]} {
        error "change list $file line $number: '$word' is not INSTANCE/PIN"
    }
    list $instance $pin
}

proc read_change_list {file} {
    global change_refused
    if {![file readable $file]} { error "change list $file cannot be read" }
    set in [open $file]
    set text [read $in]
    close $in

    set changes {}
    set number 0
    foreach line [split $text "\n"] {
        incr number
        regsub {#.*$} $line {} line
        set words [regexp -all -inline {\S+} $line]
        if {![llength $words]} continue
        set verb [lindex $words 0]
        set arguments [lrange $words 1 end]
        set count [llength $arguments]

        if {[dict exists $change_refused $verb]} {
            error "change list $file line $number: '$verb' [dict get $change_refused $verb], which a metal-only change may not"
        }
        switch -- $verb {
            repeater {
                if {$count < 3} {
                    error "change list $file line $number: repeater needs a spare, a net and at least one load pin"
                }
                foreach load [lrange $arguments 2 end] { change_pin $file $number $load }
            }
            net {
                if {$count != 1} { error "change list $file line $number: net takes one name" }
            }
            connect {
                if {$count != 2} { error "change list $file line $number: connect takes a pin and a net" }
                change_pin $file $number [lindex $arguments 0]
            }
            disconnect {
                if {$count != 1} { error "change list $file line $number: disconnect takes one pin" }
                change_pin $file $number [lindex $arguments 0]
            }
            reset {
                if {$count != 2} { error "change list $file line $number: reset takes a register's reset pin and a reset net" }
                change_pin $file $number [lindex $arguments 0]
            }
            default {
                error "change list $file line $number: '$verb' is not a change"
            }
        }
        lappend changes [list $number $verb {*}$arguments]
    }
    if {![llength $changes]} { error "change list $file holds no change" }
    return $changes
}
