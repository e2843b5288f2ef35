Clydesdale-ARF integration notes
================================

These notes are for the team that places ``arf_top`` in a chip. The block
is not signed off yet (``signoff/pending``), and every figure below names
its run in ``runs/``; the pin and budget figures come from placed
databases.

Views and where they come from
------------------------------

============================  ==========================================  ===========================
view                          made by                                     state
============================  ==========================================  ===========================
lane netlist, abstract, Lib   ``make finish-lane``, ``flow/lane_views/``  routed lane ``lane_eco_6``
top netlist                   ``make synth-top``, ``make finish-top``     routed top ``top_final_2``
GDS, SPEF, final netlists     ``make finish-lane``, ``make finish-top``   built, not signed off
============================  ==========================================  ===========================

The lane's abstract keeps one obstruction box per layer for the inside of
the lane, at least 8 um from each edge (on Metal1 only as far as the lane's
rails reach, 11 um short of the pin edge), and outside it the lane's own
shapes, each bloated by the layer's spacing: its pin stubs and a few wires
near the edges (1,429 rectangles on ``lane_eco_6``). Wires of the parent
may run between them.

The lane's Liberty views are written one corner per OpenROAD session,
because with several corners loaded the fast view gets the slow corner's
clock-to-output and hides hold misses at the top.

Lane pins and budgets
---------------------

The lane's signal pins sit on its north edge at the east end, in groups
from the north-east corner westward: ``cfg_*`` and ``evt_fault``, then
``clk`` and ``rst_n``, then ``in_*``, then ``out_*``, then the scan and test
pins. Pins stand every 0.96 um, alternating Metal2 and Metal4, with 4.8 um
between groups, and the cluster spans about x = 1,441 to 1,780 um of the
lane. The placements R0, MY, MX and R180 turn every cluster toward the
spine, so all four instances see the same distance to the top's flops, and
one set of budgets serves them all.

Every lane port is registered inside the lane, except that ``out_ready``
passes one gate before the flop that holds ``out_valid``, so that the lane
never offers a result twice. The budgets give half of each period to each
side:

=====================  ===========  ====================================
ports                  mode         budget outside the lane
=====================  ===========  ====================================
``in_*``, ``out_*``,   ``func``     4.31 ns each way, -min 0
``cfg_*``, ``evt_*``
``scan_*``             ``func``     4.31 ns each way
every port             ``shift``    20 ns each way
``rst_n``              both         ``set_max_delay`` 4.31 ns (20 ns in
                                    ``shift``), hold cut, because it
                                    only reaches the lane's synchronizer
=====================  ===========  ====================================

Top ports
---------

The port budgets at the top are the specification's: 5.6 ns for
``snap_*`` on the west edge, 3.9 ns for ``dma_*`` on the east edge and
8.6 ns for ``s_axi_*`` and ``irq`` on the north edge, with a
``sg13g2_buf_2`` driver and 20 fF. ``snap_ready`` and every ``dma_*``
output come straight from flops. ``dma_ready`` passes one gate into the DMA
register's load, which the 3.9 ns budget leaves room for (4.46 ns inside).
``aclk`` must be ``clk`` divided by two from the same source, with its
rising edges on every other rising edge of ``clk``, because the two are
timed together and no synchronizer sits between them.

Power
-----

The top's grid is TopMetal1 and TopMetal2, and each lane's supply pins are
its TopMetal1 straps. The 3% static drop is shared as 1.5% in each level.
Neither level has been through IR analysis yet.
