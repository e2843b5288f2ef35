Antennas across block edges and the TopMetal2 pairs
====================================================

Two faults were found in the top's GDS as built from a clean checkout of
commit b2160dd (the flow of ``top_rebuild_12``), outside the sign-off
command, which does not show them:

* an antenna: with diodes and drivers counted only from the metal that
  joins them, and with the metal and gates inside the lanes and memories
  counted, the net of ``u_lane3/cfg_forget_shift[3]`` read a ratio of 220
  on Metal2 against 200;
* rule ``TM2.bR`` (the least space beside a TopMetal2 line wider than
  5.0 um over a run of more than 50 um is 5.0 um): 48 markers, one at the
  gap of each TopMetal2 pair of the grid, whose two 8 um straps stood
  4.0 um apart.

The flow
--------

Antenna diodes beside macro inputs (``flow/common/diodes.tcl``):

* the lane's stage ``5_11_diodes`` gives each input pin of the lane's
  memories, ``A_CLK`` aside, a diode in the pin's column in the first ten
  rows past the memory's halo that have room, unless one stands in that
  column within 50 um of the pin edge; the changed nets route again on
  their own guides with a link from the diode to the pin on Metal1 to
  Metal3, and the antenna rounds follow;
* the top's stage ``5_23_diodes`` does the same for each lane input (the
  clock and the tie cells' nets aside) and each input of the delay-line
  memories (``A_CLK`` and ``B_CLK`` aside), within 40 um of the pin edge.

A diode in the pin's column joins the pin on Metal1 and Metal2, since
Metal2 runs upright; one further along the row needs Metal3. A pin with
no room in its column gets its diode from the legalizer, and only those
diodes move.

The top's gates that a lane drives are in the top, and the flow's own
antenna check (``check_antennas``) judges their wires against their gate
area, with the lane's driver not counted; they get no diode of their
own. The antenna rounds of both diode stages run first with every ratio
of the technology lowered by 10% (``ANTENNA_MARGIN``,
``flow/common/antenna_margin.tcl``) and then at the real limits, since the
kit's deck on the GDS can read a net a few percent higher than
``check_antennas`` does (``lane_diodes_2`` below).

The TopMetal2 pairs: the top's stage ``5_24_grid``
(``flow/top/grid_space.tcl``) moves the upper strap of each pair that
stands closer than 5.0 um to the one below up by the shortfall, with its
pin shapes, on the routed layout. Each via's TopMetal2 shape is as tall as
its strap, so a via left in place stands out 1.0 um below the moved
strap. The vias narrower than the kit's least TopMetal2 width (2.0 um)
move up with the strap, along the upright TopMetal1 below; over a
memory, where TopMetal1 is a short patch of the macro grid, such a via
stays and gets a TopMetal2 patch 2.0 um wide over the part that stands
out. The wider vias stay; what stands out of them is 3.86 um wide and
runs 3.86 um beside the strap below, far under the rule's 50 um.
The grid stage itself still lays the pairs 4.0 um apart, since it feeds
the placer's estimate of routability: with the pairs 5.0 um apart there
(commit fd72648, built in an earlier session and kept in no run
record), the top's clock-tree stage read setup +0.035 ns against
-0.018 ns and its global route -0.094 ns against -0.013 ns, and
the later stages' edits, which name cells, no longer fitted.

The checks
----------

``tests/antenna/run.sh`` runs the kit's antenna deck with two changes
written at run time: no net counts as protected as a whole, and a layer's
ratio counts as nought only where a diode (any contacted active area of
more than 0.16 um2, drivers included) joins through that layer and those
below. It fails on any marker, and when a change to the deck did not
take. ``tests/top_metal/run.sh`` checks ``TM2.bR`` with KLayout
(``tests/top_metal/tm2_space.drc``); the kit's deck as ``run_drc.py``
runs it (``--table=topmetal2``) reports no marker on the case's straps
4.0 um apart (run ``tm2_kit_demo``).

Both checks on their hand-made cases (``make checks-demo``, in CI; the
cases' scripts are in ``tests/cases/antenna`` and
``tests/cases/metal_space``):

=====================================  ==========================  =========================
case                                   own check                   kit's antenna deck
=====================================  ==========================  =========================
gate on 250 um2 of Metal1, diode on    PASS, 0 markers             -
Metal1
the same without a diode               FAIL, 7 markers (ratio      7 markers
                                       250 on each layer)
the diode joined only through Metal2   FAIL, 7 markers (ratio      0 markers
                                       250 on each layer)
TopMetal2 straps 5.0 um apart          PASS                        -
TopMetal2 straps 4.0 um apart          FAIL, 1 marker              -
=====================================  ==========================  =========================

The kit's deck column is run ``antenna_kit_demo`` (``klayout -b -r``
on the kit's ``antenna.drc`` as installed, on the same two GDS).

Trial layouts
-------------

The stages were first tried on the two levels' detailed routes
(``5_4_route``) of the build ``rebuild_7`` (lane) and ``top_rebuild_13``
(top), both from synthesis on commit 7fd766d, then finished and streamed
to GDS outside the flow's folders, without the timing ECOs that come
between; the trials are for the diodes and the grid, not for timing.

======================  ====================================================================
run                     what was tried, and what it gave
======================  ====================================================================
``lane_diodes_1``       the lane's route before its antenna rounds, one diode for each net
                        and memory (the first form of the stage): 206 diodes, 159 in their
                        pin's column, 47 legalized; route 0 violations; no antenna rounds.
                        Strict antenna check: 1,010 markers at 236 gates, 228 in standard
                        cells (the route's own antennas, which the trial left unrepaired)
                        and 8 in the steering memory at four data inputs whose net also
                        feeds a second pin of the same memory, where the diode stood at the
                        other pin (ratios 226 to 360)
``lane_diodes_2``       the lane's route after its antenna rounds, a diode at every memory
                        input pin: 290 diodes, 243 in their pin's column, 47 legalized; 205
                        nets routed again with 0 violations; antenna rounds 0 nets. Strict
                        check: 16 markers at 4 gates of 2 nets, none at a memory: the
                        inputs of hold buffers ``hold23535`` (``net23709``, 200.27 from
                        Metal4 up) and ``hold23407`` (``steer_capture[63]``, 203.42), which
                        ``check_antennas`` passes (196.41 on ``net23709``'s Metal4)
``lane_diodes_3``       ``lane_diodes_2``'s routed diodes with antenna rounds at a 10%
                        margin: 26 nets, 46 diodes, then 0 nets at the lowered and at the
                        real limits. Strict antenna check: PASS, 0 markers
``top_diodes_1``        the top's route before its antenna rounds, lane inputs and one
                        diode for each delay-line net: 388 and 196 diodes, 552 in their
                        pin's column, 32 legalized; 551 nets routed again with 0
                        violations; the first grid stage (48 straps and 144 pin shapes
                        moved, vias left). Own TM2.bR check: PASS. The kit's TopMetal1,
                        TopMetal2, TopVia1 and TopVia2 tables (``run_drc.py --table``):
                        2,218 markers of TM2.a, one at each 1.9 um via left 1.0 um out
                        below its moved strap
``top_grid_2``          ``top_diodes_1``'s routed diodes with the grid stage as it is now:
                        2,122 vias moved, 96 patches. Own TM2.bR check: PASS; the kit's four
                        tables: no marker
``top_diodes_3``        the top's route after its antenna rounds, the stages as they are
                        now but without the antenna margin: 394 lane-input and 203
                        delay-line diodes, 565 in their pin's column, 32 legalized; 556 nets
                        routed again with 0 violations; antenna rounds 0 nets; grid as in
                        ``top_grid_2``; GDS with ``lane_diodes_2``'s lane. Own TM2.bR check:
                        PASS. Strict antenna check: 26 markers at 3 places, none at a lane
                        input or a memory: lane_diodes_2's two hold-buffer nets inside
                        the lane (200.27 and 203.42, which lane_diodes_3 removes), and one
                        top gate, ``_77163_`` (``sg13g2_a22oi_1``), 200.39 from Metal3 up,
                        the case that the margin is for; the top's rounds with the margin
                        were not tried
======================  ====================================================================

``u_lane3/cfg_forget_shift[3]``, the net of the reported fault, has its
diode in its pin's column 15.62 um below the pin in ``top_diodes_3``
(the diode stage's cell report of that run). Layout of
``top_diodes_3``: ``runs/top_diodes_3.png``.

Finished layouts
----------------

The same build then ran every stage of the flow to both levels' final
layouts and GDS: the lane ``lane_final_10`` (the build ``rebuild_7``) and
the top ``top_rebuild_13``, the top on the lane's committed views (those
of ``lane_final_9``) and merged with ``lane_final_10``'s GDS. The stages
up to the top's ``5_17_pins`` and the lane's ``5_6_eco`` ran at commit
69fde73, the rest at 67ab16d, whose only change to the scripts of the
earlier stages is the antenna margin, which those stages do not set.

Top, ``top_rebuild_13``:

* ``5_23_diodes``: 377 diodes beside lane inputs and 203 beside
  delay-line memory inputs, 514 in their pin's column and 66 placed by
  the legalizer; 542 nets routed again with 0 violations. The rounds at
  the lowered limits found 15 nets and added 25 diodes, 8 of them on one
  net (``net15653``); the next rounds, at the lowered and at the real
  limits, found none.
* ``5_24_grid``: 48 straps moved with 144 pin shapes and 2,122 vias, and
  96 patches beside vias over the memories.
* Final report: setup +0.056 ns at slow, hold +0.016 ns at fast. It
  reports one fanout of 16 against 8 at ``place15653/X``: 7 gates and
  the 8 diodes of ``net15653``. The sign-off command counts diodes as
  capacitance and not as fanout, and its clocks, slack and electrical
  groups pass (``top_slack_7``).

Lane, ``lane_final_10``:

* ``5_10_drive``'s detailed route ended after its 64 iterations with 4
  shorts between the clock net ``clknet_3_2_0_u_solver.cov_word_clk`` and
  the Metal5 supply straps; the first antenna round's detailed route
  cleared them (0 violations).
* ``5_11_diodes``: 289 diodes beside memory inputs, 240 in their pin's
  column and 49 placed by the legalizer; 205 nets routed again with 0
  violations. The rounds at the lowered limits found 27 nets, then 1,
  then none; the round at the real limits found none.
* Final report: setup +0.012 ns at slow, hold +0.058 ns at fast, and
  slew misses at the steering memory's inputs, which ``lane_final_9`` did
  not have: ``A_BM[56]`` to ``A_BM[63]`` at 0.63 ns against 0.60 ns,
  whose net ``net21550`` is driven by one ``sg13g2_buf_1`` and now has 8
  diodes beside its 8 memory pins, and ``A_DIN[1]``, ``A_DIN[33]``,
  ``A_DIN[5]`` and ``A_DIN[37]`` at 0.60 to 0.61 ns. The diode stage does
  not yet size up a driver whose load it raises past a limit.
* The lane's views written from this layout differ from the committed
  ones: 248 lines of the abstract (pin shapes, among them at the north
  edge near x = 1,661 to 1,713 um) and 1,242 lines of the slow Liberty
  (area 1,969,489.875 against 1,969,470.375 um2, pin capacitances and
  limits, and arc delays, such as a few ps on the first arc). ``top_rebuild_13`` was built on the
  committed views, so it does not match this lane; the top has to be
  built again on the lane's new views once the lane is signed off.

Checks on the final GDS:

* ``top_final_checks_1``: ``top_rebuild_13``'s final layout streamed
  outside the flow's folders with the trial lane ``lane_diodes_3``'s GDS,
  before ``lane_final_10`` was there: the own TM2.bR check passes (0
  markers), the kit's TopMetal1, TopMetal2, TopVia1 and TopVia2 tables
  (``run_drc.py --table``) report no marker, and the strict antenna check
  passes (0 markers, 52 minutes).
* ``top_final_checks_2``: the flow's merged GDS of ``top_rebuild_13``
  with ``lane_final_10``: the own TM2.bR check passes (0 markers);
  the strict antenna check had not ended when this record was written.
* ``lane_gds_checks_1``: ``lane_final_10``'s GDS: the strict antenna check passes, 0 markers (23 minutes).

* ``lane_decks_1``: sign-off's LVS passes on ``lane_final_10``; its DRC
  had not ended when this record was written.
* ``top_lvs_1``: sign-off's LVS fails on the merged top, with 2 faults at
  the lane's edge, a top wire touching the lane's inner Metal3 at
  (1982.40, 1705.20) and (1731.36, 1151.22): the top was routed on
  ``lane_final_9``'s abstract, whose pin shapes differ from
  ``lane_final_10``'s. The top's DRC has not run. Layouts: ``runs/top_rebuild_13.png`` and
``runs/lane_final_10.png``.
