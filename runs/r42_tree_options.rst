.. ==========================================================================
.. r42_tree_options.rst
.. Tree builder options against the insertion delay
.. ==========================================================================

=============================================
r42 to r46: tree builder options
=============================================

The insertion delay of layout r41 is 4.241 ns at ss_100C_1v60 against
the specification's 3.5 ns. Its latest path runs from the clock pin
through 15 buffers and inverters: six of the trunk, one of the trunk's
leaves, and then a tree of its own for the ungated group, each stage
0.14 to 0.42 ns at the slow corner.

Each run below built the tree on the placement of r41 with one change of
the tree builder's options (beside the 0.3 ns skew bound of the flow),
and was judged by the project's insertion report at the tree stage, on
estimated wires. On r41 that report read 4.024 ns at the tree stage and
4.241 ns after routing.

=====  ===================================================  ===========  ==========
Run    Options                                              Latest (ns)  Group means
=====  ===================================================  ===========  ==========
r42    only clkbuf and clkinv cells of x4 to x16            3.638        3.36 - 3.39
r43    sink clusters of 24, at most 60 um across            3.832        n/a
r44    sink clusters of 40, at most 120 um across           3.839        3.58 - 3.60
r45    r42's cells with r44's clusters                      4.151        3.82 - 3.88
r46    only clkbuf and clkinv cells of x8 and x16           4.182        3.83 - 3.88
=====  ===================================================  ===========  ==========

No option met 3.5 ns at the tree stage, and routing added about 0.2 ns on
r41. The results move by 0.5 ns between neighbouring settings (r42 against
r45 and r46), so none of them was taken into the flow: the one gain seen
(r42) is not shown to hold on another placement, and each new tree moves
the routing, which closes with little room. The miss stays open in
``signoff/pending``; a trunk of the project's own, an H-tree from the
middle of the block to the group roots, is the change left to try.
