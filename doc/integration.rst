.. ==========================================================================
.. integration.rst
.. Sorsogon-ACQ notes for chip integration
.. ==========================================================================

==================================
Sorsogon-ACQ integration notes
==================================

1 Block
=======

Sorsogon-ACQ is delivered as one hardened block, ``sorsogon_acq``, with
its own supply straps and no level below it. Its ports, registers and
records are specified in the interface document (*Sorsogon-ACQ
interface*), and its function in the specification (*Sorsogon-ACQ
acquisition engine*).

2 Placement at the top level
============================

The block's outline is a 3:2 portrait rectangle, fixed at RTL freeze: a
die of 1,540.08 x 2,299.76 um (3,541,814 um2) around a core of 1,519.84 x
2,279.36 um. Its ports sit on the edges of the following table, which
follow the neighbours of the block in the receiver, with the budgets that
the top level must meet. Budgets are shares of the period of the port's
clock, counted from the mean clock arrival at the block's registers.

==============  ==========  ===========================================  =============
Ports           Edge        Neighbour and place                          Budget
==============  ==========  ===========================================  =============
``smp_*``       west        decimator, beside the transform band         input 40%
``rep_*``       west        replica source, beside the transform band    input 40%
``clk``         west        clock, at mid-height                         clock
``res_*``       east        tracking channels, within 100 um of the      45% both
                            north-east corner
``reg_*``       south       register bus, ``reg_clk``                    45% both
``scan_*``      south       test controller, shift clock                 40% in shift
resets          south       reset controller                             none
==============  ==========  ===========================================  =============

Signals use met1 to met4 only. The block's met5 straps are its supply
pins (``VPWR`` and ``VGND``) and must be joined by the chip grid. The
block's static drop limit of 3% a rail is its own, and the chip grid must
budget its own drop on top of it.

3 Clocks
========

``clk`` and ``reg_clk`` are asynchronous. The top level balances the
block's clock insertion delay against the decimator. The specification
limits it to 3.5 ns at the slow corner. The following table gives it for
layout r80 of release 1.3 (``make check-insertion INSERTION_STAGE=final``), as the late
arrival at the latest register or macro clock pin and as the mean of the
early and late arrivals over the registers, which is the reference of the
port budgets.

============  ==================  ==============  ==============
Clock         Corner              Latest          Mean
============  ==================  ==============  ==============
``clk``       ss_100C_1v60        3.123 ns        2.738 ns
``clk``       ff_n40C_1v95        1.271 ns        1.122 ns
``reg_clk``   ss_100C_1v60        1.114 ns        1.054 ns
``reg_clk``   ff_n40C_1v95        0.462 ns        0.432 ns
============  ==================  ==============  ==============

The ``reg_clk`` tree is not delayed to ``clk``'s mean, so its latency is
about 1.7 ns less at the slow corner. In scan shift both clock ports carry
the 20 MHz shift clock and no chain crosses between the trees. The block's
sign-off modes are ``func`` and ``shift``. A capture cycle in which one
tester clock drives both ports would time the register port's crossings
with that skew, and is not a sign-off mode. In capture the test program
must mask the crossing registers or pulse the two clocks apart. The ECO
revision keeps the clock tree of the first revision.

4 Test
======

The block has eight scan chains, ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``reg_clk``. In shift
mode ``scan_en`` and ``scan_mode`` are 1. ``scan_mode`` also passes the
reset ports straight to the registers, bypassing the reset synchronizers.

5 Power
=======

At full load (the bench's ``workload`` run, on the netlist and typical
extraction of layout r80) the block draws 99.7 mW at tt_025C_1v80, most of
it in the SRAMs, whose power views are estimates. Standard-cell power is
40.843 mW at full load and 5.033 mW in idle (the bench's ``idle`` run,
clock running and no capture), 12.32% against the limit of 15%. The 12
spare registers on the ungated tap and ``reg_clk`` draw 0.044 mW of it. The static
drop is 0.04% a rail with each SRAM taken at 5 mW.

6 Views
=======

The hand-off views of each revision are the GDS, the LEF abstract, the
Liberty timing views by corner, the netlist, the SPEF by corner and the
constraints by mode. ``make signoff`` rebuilds both layouts from a clean
checkout and runs their sign-off, whose extraction ``make handoff`` and
``make handoff-eco`` turn into these views in ``build/flow/handoff`` and
``build/flow/eco/handoff``. The SRAM Liberty views are typical only, so
every timing figure that rests on them is an estimate.

The block is flat, with no hardened partition inside it, so flat timing
across a hierarchy does not apply to it. The sign-off DRC did not check
metal density, and the SRAM macros are black boxes to DRC and LVS. The
Liberty views of the block were not checked against a top-level flat
timing run. The views are written from ``func.sdc``, which drives every
input with a buf_2; views written without that driving cell were byte for
byte the same at tt_025C_1v80 and ff_n40C_1v95 (layout r71, run record
r78, section 5), so the top's own drivers are not counted twice.

7 ECO revision
==============

The ECO revision serves the revised top-level floorplan, in which the
tracking channels lie north of the block. Its outline, supply straps,
clock ports and clock tree are those of the first revision, and only the
result bus changes edge. Its ports sit on the edges of the following
table, with the budgets that the top level must meet.

==============  ==========  ======================================  ==========
Ports           Edge        Place                                   Budget
==============  ==========  ======================================  ==========
``smp_*``       west        beside the transform band               input 50%
``rep_*``       west        beside the transform band               input 50%
``res_valid``   north       within 100 um of the north-east corner  output 55%
``res_data``    north       within 100 um of the north-east corner  output 55%
``res_ready``   north       within 100 um of the north-east corner  input 55%
other ports     unchanged   as in the first revision                unchanged
==============  ==========  ======================================  ==========

Budgets are shares of the ``clk`` period, counted from the mean clock
arrival at the block's registers as in the first revision. The result
pins are on met2, in the order that they had on the east edge, so that
the pin nearest the corner stays nearest it. Scan shift keeps the
constraints of the first revision.

``make eco`` builds the ECO revision from the first revision's final
database, ``make signoff-eco`` runs its sign-off and checks, and ``make
handoff-eco`` writes its hand-off views into ``build/flow/eco/handoff``,
apart from those of the first revision. The views are the same kinds as
in section 6, and the constraints are ``func.sdc`` (the ECO budgets) and
``shift.sdc``.

8 Two-lane derivative
=====================

The derivative ``sorsogon_acq_dual`` is the same block with two rate
lanes and ten SRAM macros (specification, section 14). Its die is 1,719.48
x 2,569.04 um (4,417,413 um2) around a core of 1,699.24 x 2,548.64 um,
and its ports keep the edges and budgets of section 2, with the positions
of the following table (die coordinates of layout r75).

==============  ==========  ================================================
Ports           Edge        Position
==============  ==========  ================================================
``clk``         west        y = 1,112.8 um, level with the read hub
``smp_*``       west        y = 559.3 to 572.9 um
``rep_*``       west        y = 557.9 to 571.5 um
``res_*``       east        y = 2,470.1 to 2,549.0 um, within 100 um of the
                            north-east corner
``reg_*``,      south       x = 32.9 to 1,687.1 um, off the edge strips
``scan_*``,
resets
==============  ==========  ================================================

Its ECO revision moves the result bus to the north edge as in section 7.
The clock insertion delay of layout r82 (``make check-insertion
INSERTION_STAGE=final``) is given in the following table, as in section 3.

============  ==================  ==============  ==============
Clock         Corner              Latest          Mean
============  ==================  ==============  ==============
``clk``       ss_100C_1v60        3.276 ns        2.978 ns
``clk``       ff_n40C_1v95        1.362 ns        1.199 ns
``reg_clk``   ss_100C_1v60        1.091 ns        1.031 ns
``reg_clk``   ff_n40C_1v95        0.447 ns        0.420 ns
============  ==================  ==============  ==============

At full load the derivative draws 113.0 mW at tt_025C_1v80 (sign-off run
of r82, SRAM power views estimates). Standard-cell power is 42.719 mW at
full load and 5.398 mW in idle, 12.64% against the limit of 15%. The
static drop is 0.04% a rail with each of the ten SRAMs taken at 5 mW.
``make handoff`` writes the derivative's views into
``build/dual/flow/handoff`` and ``build/dual/flow/eco/handoff``.

9 Metal-only changes
====================

A change found after the base layers are committed is made with the spare
cells of the layout, under the rules of the specification, section 15.6.
Every cell, fill included, keeps its master and place, and only ``mcon``,
``met1`` to ``met4`` and their vias are routed again. ``make metal``
applies a change list to the first revision's final database and writes
the changed layout into ``build/flow/metal/final``. ``make signoff-metal``
judges it by a sign-off configuration of its own, which the release runs
leave out, and whose frozen check holds the base layers, the clock tree,
the pin shapes and the outline to the base layout.

A change list holds one change a line, in words separated by blanks, and
``#`` starts a comment. The lines of the following table are accepted, in
the order given.

================================  ==========================================
Line                              Change
================================  ==========================================
``repeater SPARE NET LOAD...``    The spare buffer ``SPARE`` leaves its tie
                                  net and is driven by ``NET``. It drives
                                  the listed load pins of ``NET`` on a new
                                  net, ``SPARE_out``.
``net NAME``                      A new net without pins.
``connect INSTANCE/PIN NET``      A pin on no net, or on a tie cell's net,
                                  joins ``NET``.
``disconnect INSTANCE/PIN``       A pin leaves its net.
``reset INSTANCE/PIN NET``        A spare register's reset pin leaves its
                                  tie net and joins ``NET``, which must
                                  already reach the reset pin of another
                                  register.
================================  ==========================================

A pin on a net other than a tie cell's must be disconnected before it is
connected to another net, and a register's reset pin moves only by
``reset``. A line that would add, remove, move or resize a
cell (``add``, ``remove``, ``move``, ``resize`` and the like) is refused
before the layout is read. The stage also stops on a cell, pin or net that
does not exist, on a supply net, on a clock net or one that reaches a
clock pin, and on a spare buffer that is already in use. After the edits
it stops when an input is left on no net, when a net that has loads has
other than one driver, when routing or antenna repair would add a cell,
and when an antenna violation remains after repair with metal jumpers,
because a diode is a cell. Nothing is written in any of these cases.

The stage writes the changed layout, netlist and extraction, and three
reports beside them: ``metal.txt`` (the changes applied and the nets
routed again), ``worst_slack.txt`` (both corners) and
``changed_paths.txt`` (the worst paths through each reconnected pin at
both corners). A path must have the setup slack that the specification,
section 15.5, gives for each spare gate that a change puts on it. ``make
metal-load-paths METAL_LOAD_PINS='PIN...'`` gives the worst setup and
hold slack through each named load pin on the base and on the changed
layout side by side, each from the flow's own extraction.

10 Release 1.4
==============

Release 1.4 adds ``FLAGS[1]`` ``INTERVAL_LOST``, a W1C event bit that every
lost interval sets, and ``ID[7:4]`` ``REVISION`` (interface, section 5.1).
Both are made in metal on the release 1.3 layouts, so the block keeps its
outline, pins, macros, clock tree, cells and their places, and its views
change only in the timing of the register bank's paths. Firmware tells the
revisions apart by ``ID``: 0x534F_0001 or 0x534F_0002 on release 1.3, and
0x534F_0011 or 0x534F_0012 on release 1.4, the last digit being the lane
count. On release 1.3, ``FLAGS`` bit 1 reads 0 and ignores writes, so a
driver that clears bit 1 with bit 0 serves both.

Release 1.4 is made after the register port change (section 11), and
``make change change-eco CHANGE=flag`` applies both change lists of the
configuration, the register port change's first, to each base and to its
ECO revision, into ``flag`` and ``eco_flag`` under the build folder. The
patched RTL and benches are built by ``make change-sources CHANGE=flag``
into ``build/flag/src``, from the patches of both changes.

11 Register port change
=======================

The register port change (specification, section 17) resets the register
front end with the main reset, so a transfer in flight across ``rst_n``
is never answered with read data that the reset cleared or with another
access's. It also keeps a request raised to the main domain until its
acknowledge has come, so that acknowledge answers no other request.
Interface, section 4.2, gives which of these transfers are answered and
which are performed after the reset. The change alters no port, register
or timing budget, and the views change only in the nets that it joins and
the spares' tie nets. The release 1.3 layouts without it answer such a
transfer with read data that the reset cleared, and can perform it twice,
so a requester there must not access the port from the fall of ``rst_n``
until the main domain is out of reset and every transfer in flight has
been acknowledged.

``make change`` and ``make change-eco`` apply the change list of the
configuration (``eco/port_reset_sorsogon_acq.txt`` or
``eco/port_reset_sorsogon_acq_dual.txt``) to each base and to its ECO
revision, into ``port_reset`` and ``eco_port_reset`` under the build
folder, after ``make signoff`` has checked each base's DEF against its
release 1.3 digest. The patched RTL and bench are built by ``make
change-sources`` into ``build/port_reset/src``, from
``eco/port_reset_rtl.patch`` and ``eco/port_reset_tb.patch``. ``REVISION``
does not tell the layouts with this change from those without it.

