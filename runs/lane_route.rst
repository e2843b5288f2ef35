Lane clock tree and routing
===========================

From the placed lane ``lane_place_2`` the lane went through the project's
back-end stages (``make`` targets for ``5_1_scan`` to ``5_4_route``, 4
threads): scan stitching by location into the eight chains
(``build/arf_lane/scan_chains.txt``, 678 flops in chain 0), the clock tree,
timing repair at both corners, global route with antenna repair, and
detailed route. The finishing stage (fill, final database, GDS) had not run
when this record was written.

After the clock tree, with propagated clocks::

    slow corner: setup WNS -0.066 ns, TNS -0.066 ns, hold WNS 0.151 ns, TNS 0.000 ns
    fast corner: setup WNS 3.164 ns, TNS 0.000 ns, hold WNS 0.038 ns, TNS 0.000 ns

At global route, with routing estimates::

    slow corner: setup WNS -1.018 ns, TNS -92.034 ns, hold WNS -0.316 ns, TNS -2.501 ns
    fast corner: setup WNS 3.201 ns, TNS 0.000 ns, hold WNS -0.317 ns, TNS -18.078 ns
    slow corner: 5358 register clock pins from 2.616 to 3.469 ns, mean 2.892 ns, spread 0.853 ns

Global route had no overflow (Metal2 51%, Metal3 59%, Metal4 20%, Metal5
31%). Detailed route converged from 2,520 violations to 0 in five
iterations, with 3,080,048 um of wire, and left 8 antenna violations.

=========================  ============  ============
figure                     clock tree    global route
=========================  ============  ============
slow setup WNS (ns)        -0.066        -1.018
slow setup TNS (ns)        -0.066        -92.034
fast hold WNS (ns)         +0.038        -0.317
=========================  ============  ============

The loss from the clock tree to global route is larger than the usual
estimate pessimism, and the register clock arrivals spread over 0.853 ns,
so the next step is to read the worst routed paths with extracted
parasitics before any repair, and to look at the clock tree's balance. Not
run yet: extraction, the finishing stage, the GDS, the kit's DRC and LVS,
and sign-off timing.
