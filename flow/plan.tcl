# ==============================================================================
# plan.tcl  outline, macro rows, pins and density targets
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Each configuration has its own outline, macro rows and pins, chosen by the
# DESIGN variable of the make call: sorsogon_acq (one lane, the first
# revision) or sorsogon_acq_dual (two lanes).
set design_config [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "sorsogon_acq"}]
if {$design_config ni {sorsogon_acq sorsogon_acq_dual}} { error "unknown configuration $design_config" }
set dual [expr {$design_config eq "sorsogon_acq_dual"}]

# Fixed at RTL freeze from the placed cell area with taps (619,843 um2) and
# the eight macro footprints (2,088,656 um2) at 45% utilization. The
# floorplan cuts the core down to whole sites and rows.
set core_width        1520.1
set core_height       2280.2
set core_margin       10.0
set frozen_cell_area  619843.0
set frozen_macro_area 2088656.0

# Two lanes: fixed from the placed cell area with taps of the derivative's
# first placement (753,867 um2, run r74) and the ten macro footprints
# (2,657,733 um2) at 45% utilization.
if {$dual} {
    set core_width        1699.6
    set core_height       2549.4
    set frozen_cell_area  753867.0
    set frozen_macro_area 2657733.0
}

set utilization_pct        45.0
set utilization_margin_pct 5.0

set core_area_limit   [expr {$frozen_cell_area * 100.0 / $utilization_pct + $frozen_macro_area}]
set core_aspect       1.5
set aspect_tolerance  0.002

# ------------------------------------------------------------------------------
# Macro field
# ------------------------------------------------------------------------------

# Bands and channels between macro rows, from the south edge to the north
# edge: the transform band, the channels of rows 1 to 4, and the lane band.
# Edge strips of 22 um, kept free of logic by soft blockages (floorplan), and
# a gap of 70 um between the row 1 macros left 2.8% of the die over routing
# capacity at the first global route, against 3.4 to 5.1% for strips of 20
# to 25 um and gaps of 60 to 80 um, which overflowed (runs r33 to r39).
# The channels between rows 1 and 2 and between rows 3 and 4 carry the port
# 0 write buses of banks and surfaces, which turn out of the central channel
# at their mouths. On the 45% outline the mouth of the channel between rows
# 3 and 4 overflowed at 45 um (run r52), so both are one macro grid step
# wider, taken from the transform and lane bands.
set row_channels      {299.0 52.0 90.0 52.0 143.0}
set edge_strip        22.0
set row1_gap          70.0
set macro_grid        6.9
set macro_top_offset  0.8

# Four rows, south to north: instance pattern, side and orientation of each
# macro. East macros are mirrored about the vertical axis so that the port 1
# address pins face the central channel, and banks 2 and 3 are mirrored to
# face port 1 south, towards the read hub.
set macro_rows {
    {{*u_delay*      row1_west R0}   {*u_codespec*   row1_east R0}}
    {{*u_bank0*      west      R0}   {*u_bank1*      east      MY}}
    {{*u_bank2*      west      MX}   {*u_bank3*      east      R180}}
    {{*u_surfa*      west      R0}   {*u_surfb*      east      MY}}
}

# Soft blockages: the mouths of the channels whose write buses turn out of the
# central channel, and the edge strips beside the bank and surface rows.
set mouth_channels    {channel2 channel3}
set blocked_strips    {west_strip2 west_strip3 west_strip4 east_strip2 east_strip3 east_strip4}

# Two lanes: five rows. Each lane owns a column, lane 0 the west and lane 1
# the east. Surface a faces port 1 north and surface b is mirrored to face it
# south, so each lane's read data meets in the channel between rows 4 and 5,
# and surface b writes from the north band. The patterns match the escaped
# brackets of the lane names. The transform band took 170 um to hold its
# regions under 60% (run r74), and the channels between rows 1 and 2 and
# between rows 3 and 4 overflowed by one or two tracks at 52 um, so each is a
# macro grid step higher, taken from the transform band and the lane channel
# (run r75).
if {$dual} {
    set row_channels  {163.0 59.0 87.0 59.0 75.0 45.0}
    set macro_rows {
        {{*u_delay*                 row1_west R0}   {*u_codespec*              row1_east R0}}
        {{*u_bank0*                 west      R0}   {*u_bank1*                 east      MY}}
        {{*u_bank2*                 west      MX}   {*u_bank3*                 east      R180}}
        {{*lane*0*.u_lane.u_surfa* west      R0}   {*lane*1*.u_lane.u_surfa* east      MY}}
        {{*lane*0*.u_lane.u_surfb* west      MX}   {*lane*1*.u_lane.u_surfb* east      R180}}
    }
    set mouth_channels {channel2 channel3 channel4}
    set blocked_strips {west_strip2 west_strip3 west_strip4 west_strip5 east_strip2 east_strip3 east_strip4 east_strip5}
}
set macro_orients     {R0 MX MY R180}

set keepout           10.0
set min_channel       20.0

# ------------------------------------------------------------------------------
# Density
# ------------------------------------------------------------------------------

set region_density    0.60
set place_density     $region_density

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each group: edge, span along the edge (in um from the south or west end of
# the core, "mid" or "north"), and port name patterns.
set pin_groups {
    {left   mid    {clk}}
    {left   row1   {smp_* rep_*}}
    {right  north  {res_*}}
    {bottom all    {reg_* scan_* rst_n}}
}

# Two lanes: the clock pin is level with the distribution point at the read
# hub, so that the trunk runs straight east. The south ports keep out of the
# corners, where the pin placer packed the scan inputs and their wires ran up
# the east strip beside the code spectrum's port 1 pins (run r75).
if {$dual} {
    set pin_groups {
        {left   hub    {clk}}
        {left   row1   {smp_* rep_*}}
        {right  north  {res_*}}
        {bottom inner  {reg_* scan_* rst_n}}
    }
}
set north_pin_span    100.0

set signal_layers     met1-met4
set supply_layer      met5
