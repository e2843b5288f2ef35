Top placement
=============

.. image:: top_place.png

The top was synthesized by ORFS with ``arf_lane`` as a black box (its
Liberty and abstract written from the placed lane ``lane_place_2``, one
corner per session) and taken through the project's floorplan, power grid
and placement stages (``make place-top``, 4 threads).

The die follows from the lane's real outline: two lanes and a 40 um channel
across, two lanes, a 550 um spine and a 60 um north strip up. That gives
3641.28 x 2918.16 um (1.25:1), against about 3,000 x 2,500 um in the plan,
because the lane came out at about 1,800 x 1,153 um instead of 1,480 x 940.
The lanes are placed R0, MY, MX and R180, and all four pin clusters face
the spine at the die centre. The four delay-line macros sit at the spine's
ends about 100 um from the die edges, and the spine centre holds the
dealer, the lane interfaces and the IFFT.

The placement report of the final run (``top_place_2``, the scripts of
commit 69723a3), slow corner with ideal clocks::

    Design area 9519682 um^2 90% utilization.
    standard cells 613988 um2, 35.7% of the 1718743 um2 outside the macros
      Macro                                     8 8905694.12
      Timing Repair Buffer                   4506   35654.77
      Sequential cell                        5448  266949.04
      Multi-Input combinational cell        29660  286898.37
      Total                                 43642 9519681.63
    slow corner: WNS 0.217 ns, TNS 0.000 ns

An earlier run with the same RTL (``top_place_1``) gave +0.497 ns. Between
the two, the placement script lifts the case analysis on ``scan_en`` and
``test_mode`` before repair, because repair had left ``test_mode``
unbuffered with a 33 ns slew at every clock gate, and the AXI logic is
fenced into the north strip. The worst paths are now in the first twiddle
rotator of the IFFT (``u_ifft.g_rotate[0]``, +0.217 ns).

The 90% counts the lanes as macros. Standard cells fill 35.7% of the area
outside the macros. The ``aclk`` paths have more than
2.6 ns. These figures time the top's own paths against the
lane's Liberty view, so a lane's inner paths are left out, and the lane's
view is from its placed (not routed) database.

The floorplan check (``make check-floorplan-top``) passes every item, among
them::

    PASS lower lanes 39.84 um apart, at most 40 um
    PASS upper lanes 39.84 um apart, at most 40 um
    PASS u_lane0 pins at (1610.88, 1152.40) face the spine toward the die centre
    PASS 123 pins on the north edge
    check-floorplan: all passed

Not checked yet: the clock trees, routing, overflow, DRC, IR drop and
flat timing.

Scan and clock tree
-------------------

Scan replacement now runs before the grid, and placement was run again on
the scan netlist. Scan adds enough area that the placed top went from
+0.217 ns to -3.078 ns with ideal clocks, since ``place.tcl`` has no timing
repair. The top's 5,448 own flops are stitched by location into eight chains
of 681 on ``scan_in[39:32]`` and ``scan_out[39:32]``. The 113 ``aclk`` flops
sit in chain 39 among its spine flops, so that chain mixes the two clocks
(they run in phase in shift mode).

The tree builder reads the lanes' clock-tree path from their routed views
(slow 1.71 to 2.85 ns) and pulls the lanes' clk pins ahead of the top's
registers. ``aclk`` is delayed at its root by a buffer chain to meet clk at
the crossing registers. After the tree and repair (``top_cts_1``)::

    slow corner: setup WNS -0.223 ns, TNS -2.929 ns, hold WNS 0.014 ns, TNS 0.000 ns
    fast corner: setup WNS 1.498 ns, TNS 0.000 ns, hold WNS -0.041 ns, TNS -0.078 ns
    slow corner: clk reaches 5335 register clock pins from 4.988 to 6.162 ns, mean 5.705 ns, spread 1.174 ns
    slow corner: aclk reaches 113 register clock pins from 5.872 to 5.897 ns, mean 5.884 ns, spread 0.025 ns
      u_lane0/clk 2.761 ns, -2.944 ns from the clk mean

The ``aclk`` chain matches clk at the slow corner (-0.061 ns) but not at the
fast one (+0.65 ns), because buffers do not track the clk tree across
corners. The worst clock-pin slew is 0.86 ns, well over sign-off's 150 ps.

Global route (``top_grt_1``) did not converge. After 50 extra iterations
it began a second round, dropping the non-default rules of clock nets in
the IFFT, and it was stopped. The router printed no overflow figure before
it was stopped, so where the congestion lies has not been read yet. Nothing
after global route has run.
