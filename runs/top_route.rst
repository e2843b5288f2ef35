Top routing
===========

Why the first global route did not converge
-------------------------------------------

The first global route (``top_grt_1``) ran 50 extra iterations and then
began dropping the clock nets' non-default rules a few nets at a time, and
was stopped. A probe on its clock-tree database routed once with the same
layer settings, the non-default rules taken off and at most three extra
iterations, and wrote the overflow by tile::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          164530         84546           51.39%             0 /  4 / 370
    Metal3          287970        142876           49.61%             4 /  1 / 728
    Metal4          403095        123183           30.56%             1 /  6 / 817
    Metal5          498701        129149           25.90%             6 /  0 / 1651
    Total          1354296        479754           35.42%            11 / 11 / 3566

.. image:: top_grt_1_congestion_west.png

The probe's congestion map of the spine's west end (x 0 to 1,200 um, y
1,000 to 1,900 um) shows the channel between the stacked delay lines
darkest. Usage is low overall, so the overflow is local. Binned by 200 x 100 um
tiles, the worst tiles with spare capacity left (1,290 of the overflow)
lie in the 109 um channels between the two delay-line macros at each end
of the spine: both macros have all their pins on the edge that faces the
other, about 750 pins, and the nets of the 143 west pins crossed the same
channel. The rest (2,276) is on gcells with no capacity at all, at the
macros' pin edges and along the lanes' pin clusters.

The delay lines are now staggered (plan, Floorplan): the outer one of each
pair on the north side of the spine 20 um from the die edge with its pins
down, the inner one on the south side with its pins up, ending 30 um short
of the lanes' pin clusters. The floorplan check gained an item that no two
delay lines face each other across the band; on the old database it fails
for both pairs::

    FAIL u_delay512 and u_delay256 staggered, not facing each other across the band
    FAIL u_delay128 and u_delay64 staggered, not facing each other across the band

and on the new floorplan every item passes.

The channel between the upper lanes
-----------------------------------

With the staggered macros (placement ``top_place_3``, tree ``top_cts_2``)
the global route ran its 50 iterations again and began dropping
non-default rules (``top_grt_2``, stopped). A probe on that tree with the
same settings showed the overflow moved: nothing was left at the spine's
ends, 610 units lay in the 40 um channel between the upper lanes, and 7,178
lay on gcells with no capacity over the upper lanes, where nets that no
longer fitted the channel had been routed straight across. The placer had
put 229 cells of the configuration hub, the configuration bridge and the
interrupt registers into that channel, and their nets took the tracks that
the configuration bus needs.

.. image:: top_place_4.png

The floorplan now puts a soft placement blockage over both channels, so
global placement leaves them empty while repair buffers may still go
there, and global route lets the channel's vertical layers keep more of
their tracks (Metal2 adjustment 0.2, Metal4 none). After the next placement
(``top_place_4``) 20 cells were left in the channel, all of them buffers,
tie cells and the four flops of the ``aclk`` reset view.

Clock rules and layer adjustments
---------------------------------

On that placement (tree ``top_cts_3``) the global route again ran its 50
iterations and began dropping non-default rules (``top_grt_3``, stopped).
The stage now takes the clock nets' non-default rules off before routing
(367 nets) and hands what overflow is left to the detailed router. Run
``top_grt_4`` then ended its 50 iterations with 11,828 units of overflow,
11,009 of them on gcells without capacity, and repair on those routes stood
at -1.47 ns; it was stopped. The worst nets each crossed 159 gcells without
capacity, the full height of an upper lane: they join AXI logic in the
north strip, spread along the whole die width, to the spine straight below
it, up to 1,800 um beside the channel. A probe on the same tree with the
layer adjustments lowered to 0.3, 0.3, 0.1 and 0.1 ended ten iterations
at 2,693 units, and the stage now uses those values.

Narrowing the north strip's fence to 600, 900 or 1,400 um about the
channel, with hard or soft blockages beside it, made the placer diverge in
the floorplan's pin placement (GPL-0307, the fence's overflow stuck at 1.24
to 1.55), so the fence still spans the die and the nets from its far ends
remain the open cause.

With those values (run ``top_grt_5``; the floorplan, placement and tree
were built again from the same files and came out equal to ``top_place_4``
and ``top_cts_3``), 50 iterations ended at 3,338 units of overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          312040        126109           40.41%             1 /  2 / 2028
    Metal3          383162        181526           47.38%             3 /  1 / 174
    Metal4          409418         76215           18.62%             0 /  2 / 583
    Metal5          521957        109625           21.00%             8 /  0 / 553
    Total          1626577        493475           30.34%            12 /  5 / 3338

2,803 of them lie on gcells without capacity, and nine nets still cross the
upper lanes from the north strip's ends. The 535 units with capacity left
are around the west delay lines' pin edges (x 600 to 800 um) and in the
channel. The stage's slew repair then put a buffer on one of the nets over
a lane (``wire20347``), which could not be legalized (DPL-0036), and the
stage stopped. The top has no global route that a detailed route can start
from yet. What is open:

* the north strip's AXI logic: keep it within a few hundred um of the
  channel, with a fence the placer can fill (a narrower fence made it
  diverge, see above), or give the strip's far ends their own route down;
* the west delay lines' pin edges, where the outer and inner macros meet;
* repair buffers on nets over the lanes: repair only after the overflow is
  gone.

Feedthroughs and the channel
----------------------------

The nine nets over the upper lanes in ``top_grt_5`` ran from the spine
straight up to AXI logic about 300 um east of the channel. Their placement
buffers sat just below the lane, right under their loads, so each net's
bounding box lay over the lane and the global router never searched as far
as the channel. Every net between the north strip and the spine now gets two
buffers at the channel's two ends, placed and fixed before global placement
(flow/top/feedthrough.tcl), so that no piece of such a net has a bounding
box over a lane.

With the buffers inside the channel (``top_place_5``, ``top_cts_4``) the
global route ended 50 iterations at 9,673 units (``top_grt_6``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          312040        127966           41.01%             1 /  6 / 5182
    Metal3          383162        175798           45.88%             5 /  1 / 1482
    Metal4          409418         73026           17.84%             0 /  7 / 2841
    Metal5          521957        104031           19.93%             2 /  1 / 168
    Total          1626577        480821           29.56%             8 / 15 / 9673

The spine was clean (107 units, the west delay lines' edges included), and
8,903 units lay over the upper lanes on 238 nets, most of them the channel's
own. The congestion report gave the channel's six gcell columns 2, 21, 14,
14, 21 and 6 vertical tracks, 78 in all, for 142 nets: the lanes' edges
take most of the outer columns, and the TopMetal1 pair down the middle of the
channel drops a via stack to the rails in every row, which takes 14 more.

Two causes of the net count came from synthesis. An inverter that a strip
register and a spine register both needed was placed on one side, so its
input crossed down and its output crossed back up (``cross_wdata`` to
``_78507_`` and back, for example). 39 such gates now get a copy on the far
side, and 100 nets cross instead of 138 to 142. The channel itself now holds
no cells: a hard placement blockage covers it, its rails and via stacks come
out of the grid (the TopMetal1 pair stays), and the feedthrough buffers
(sg13g2_buf_8) stand in the spine 20 um below the channel and in the strip
above it, with the wire between them left unbuffered (about 1,150 um).

Two ways there did not work. Taking the channel's rows out made the
detailed placer's check crash (``vector::_M_range_check``, run
``top_place_6``): it needs a row at every height, and no other row lies
beside the channel. Moving the TopMetal1 pair to the channel's edges left
the VSS grid open (PSM-0069, run ``top_pdn_1``).

.. image:: top_place_7_channel.png

Placement ``top_place_7`` (above: the channel, empty, with the strip's
logic at its top) reached -0.506 ns (TNS -26.8 ns).

After the tree (``top_cts_5``: setup -0.237 ns, hold +0.041 ns) the global
route ended its 50 iterations at 145 units of overflow (``top_grt_7``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          315780        122237           38.71%             0 /  3 / 12
    Metal3          383314        173370           45.23%             2 /  0 / 22
    Metal4          410641         74178           18.06%             0 /  3 / 36
    Metal5          522901        103279           19.75%             4 /  0 / 75
    Total          1632636        473064           28.98%             6 /  6 / 145

None of it is over a lane or in the channel. All but three units lie in
the spine at x 600 to 800 um, y 1,200 to 1,600 um, where the west delay
lines' pin edges meet. Setup on global-route parasitics started at -2.193 ns
(TNS -263.7 ns, 313 endpoints, the IFFT rotators first) and the repair
ended at -0.865 ns (TNS -221.9 ns); hold went from -0.182 ns to -0.025 ns.
The antenna repair then tried to put a diode on one of the channel wires,
which are dont_touch so that no repair buffers them, and the stage stopped
(ODB-0373) before saving. The mark now comes off ahead of the antenna repair,
and the stage runs again from the same tree (``top_grt_8``).

``top_grt_8`` repeated ``top_grt_7`` exactly up to the antenna repair (145
units, setup -0.865 ns, hold -0.025 ns after repair). The repair found 119
antenna violations, put 45 jumpers on 39 nets, left 80, and inserted 81
diodes. Rerouting those nets ran the router's 50 extra iterations again,
since the 145 units at the west delay lines were still there, so each of
the repair's five iterations costs about 25 minutes. The stage had not
saved its database when this stop ended the run.

What is open:

* the west delay lines' facing corners: ``u_delay512`` ends at x = 705.65
  um and ``u_delay256`` begins at 725.76 um, a 20 um gap where the nets of
  both macros' pin edges, the west pins and the dealer's lane inputs turn
  into the spine's 109 um middle band, and nets cut over the macros'
  corners (gcells without capacity at x 640 to 760 um). A wider gap there
  is the next floorplan change to judge at global route;
* antenna repair on global routes only once the overflow is gone, or on
  the detailed routes in rounds of their own, as the lane does;
* the top's detailed route, GDS and sign-off run.

A taller spine
--------------

To widen the band between the west delay lines, a run with a 580 um spine
(band 139 um) went from synthesis to global route against the ECO lane's
views (``top_place_8``, ``top_cts_6``, ``top_grt_9``). Placement reached
-0.133 ns (TNS -0.76 ns) and the tree -0.460 ns (TNS -2.73 ns) with hold
+0.034 ns and a clk spread of 0.94 ns, all better than ``top_cts_5``. The
global route, however, ended its 50 iterations at 1,178 units of
overflow, on Metal2 (506) and Metal4 (644)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          334072        118214           35.39%             0 /  1 / 506
    Metal3          403944        169968           42.08%             1 /  0 / 28
    Metal4          433566         60865           14.04%             0 /  3 / 644
    Total          1721725        431353           25.05%             1 /  4 / 1178

The band at the west delay lines was clear. Nearly all the overflow lies
over the upper lanes beside the channel (x 1,700 to 1,800 and 1,900 to
2,000 um, y 1,700 to 2,900 um): six of the channel's feedthrough nets
(``ft_net_n_281309`` and five more) ran the lanes' full height over them,
where there is no capacity, instead of in the channel, and more nets
crowded the channel's south mouth, where the feedthrough buffers stand
beside the upper-west lane's pin cluster. The run was stopped in its
repair and the floorplan change was not kept. The run below went on from
``top_cts_5``'s database with the 550 um spine.

First detailed route
--------------------

``top_grt_10`` repeated ``top_grt_7`` from ``top_cts_5``'s database (145
units of overflow at the west delay lines, identical congestion report),
now timed against the ECO lane's views (after repair: setup -1.026 ns, TNS
-75.7 ns; hold +0.053 ns slow, -0.025 ns fast; clk spread 0.825 ns), and
saved without antenna repair. Its detailed route (``top_route_1``, 8
threads) ended with no violations::

    violations by iteration: 23400 9200 8176 709 147 90 77 77 0

The first antenna check then found 112 nets. The repair's legalization
could not place one diode (``ANTENNA_69``, DPL-0036) and the stage stopped
before it saved, so the 70 minutes of routing were lost. The route stage now
saves its routed database, and the antenna rounds run from it in a session
of their own (``flow/top/route_antenna.tcl``), where each new diode starts at
the gate that it protects and joins that gate's group (the north strip is a
fence that other cells may not enter).

The antenna rounds, and the first routed top
--------------------------------------------

The second route (``top_route_2``) repeated the first exactly and now saved
its routed database. Its antenna round stopped twice more in the repair's
own legalization (DPL-0036 on the same diode): starting each diode at its
gate did not help, since the repair legalizes before the script sees the
diode, and neither did opening the north strip's fence. The diode, for
``ft_net_s_21257``, had been put beside the driving buffer ``ft_n_2`` in
the full rows just above the channel, while the gate that breaks the rule
is ``ft_s_2``, 1,150 um away in the spine. ``flow/top/route_antenna.tcl``
now puts one diode beside each gate pin that ``check_antennas`` reports,
at the gate's origin and in its group, legalizes them (the wires of the
cells that the legalizer moves come off), and routes the changed nets
incrementally (``top_route_3``):

=====  ===========  ======  ===========  ====================================
round  antenna      diodes  cells moved  detailed route violations
=====  ===========  ======  ===========  ====================================
1      112 nets     169     83           2619 274 232 6 3 3 0
2      2 nets       2       7            156 20 14 0
3      2 nets       2       9            168 16 3 0
=====  ===========  ======  ===========  ====================================

One net is left over the ratio: ``net13236`` into
``u_ifft.u_delay256.u_macro/A_DIN[13]``, whose diode started at the
memory's origin rather than at the pin, so that it protects nothing; the
other, ``lane_out_data[416]``, passed after its third diode. The finish
stage (``top_final_1``) extracted the routed top; after it, the
nets of the aclk balancing chain were renamed (below) and the stage ran
again. Its own report, one SPEF per corner::

    slow corner: setup WNS -1.032 ns, TNS -115.420 ns, hold WNS -0.012 ns, TNS -0.022 ns
    fast corner: setup WNS 1.839 ns, TNS 0.000 ns, hold WNS -0.075 ns, TNS -0.225 ns
    slow corner: clk reaches 5335 register clock pins from 5.743 to 6.571 ns, mean 6.146 ns, spread 0.827 ns
    slow corner: worst clock pin slew 0.395 ns at u_lane3/clk

The setup misses are the IFFT's fourth stage and first rotator
(``u_ifft.g_stage[4].u_stage.stored[1]`` -1.032 ns,
``u_ifft.g_rotate[0].u_rotate.real_part[4]`` -0.969 ns); the hold misses
are the 256-word delay line's enables and the 512-word line's data inputs
at the fast corner (-0.075 ns). Every scan chain traced as stitched. The
lanes' clock pins are reached 3.46 ns ahead of the clk mean, as their
views ask.

.. image:: top_route_3.png

The sign-off command's netlist export stopped on the first try: the
tree stage named the aclk balancing buffers and their output nets alike
(``aclk_delay_0``), which a Verilog netlist cannot hold. ``flow/top/cts.tcl``
now names the nets ``aclk_delay_net_N``; on this layout the 42 nets were
renamed to those names by a script on the routed database, and the finish
stage and the GDS ran again.

Timing ECO on the routed top
----------------------------

The top was placed against ``lane_final_2``'s abstract and routed with
``lane_eco_6``'s, and the database keeps the abstract of the placement with
the master, so the sign-off command found the lane's LEF changed
(``top_signoff_1``); a master's obstructions cannot be replaced in the
database. The ECO therefore writes the routed top as DEF, with its global
route guides and dont_touch marks in files of their own
(``flow/top/eco_def.tcl``), and reads it back with the lane's current LEF
(``flow/top/eco_lef.tcl``), then extracts it.

``flow/top/eco.tcl`` takes the supply's via stacks off the port pins (128
via and fill shapes within 1.5 um of a pin: the VSS shorts with three AXI
ports at the north edge), repairs slew, capacitance, setup and hold on the
extracted parasitics, and routes again only the nets whose pins changed
or whose cells moved or changed size (3,498). Its own reports::

    before: slow setup WNS -1.032 ns, TNS -115.818 ns, hold WNS -0.012 ns; fast hold WNS -0.075 ns
    after:  slow setup WNS -0.832 ns, TNS  -30.262 ns, hold WNS +0.133 ns; fast hold WNS +0.050 ns

The setup repair cleared the fourth IFFT stage's long buffer chains and
stopped on the first rotator (``u_ifft.g_rotate[0].u_rotate``), a logic
path of about 40 gates. The resizer has to estimate the nets that it
changes: with extracted parasitics alone it fell back to wire load models
(EST-0027), and with the global routes rebuilt from the saved guides some
nets missed pins and the estimate stopped (RSZ-0074), so it estimates from
placement and the extracted parasitics are read again over the estimate.

=============  =====================================================  ============================
run            change                                                 detailed route violations
=============  =====================================================  ============================
``top_eco_1``  the lane's abstract as written before, one box per     15431 2099 1906 ... 115 113
               layer out to the outermost pin stub                    111 109 105 ... 68 at the
                                                                      15th; stopped
``top_eco_2``  the lane's abstract with its own shapes near the       14736 1893 1795 129 86 0
               edges (``flow/lane_views/write_views.tcl``)
=============  =====================================================  ============================

In ``top_eco_1`` every remaining violation was a feedthrough of the
channel against the lane: the one-box abstract reached 3.4 um further into
the channel than the one the top had been placed with, over wires that
were legal before. The lane's own wires within 8 um of its edges are only
its pin stubs and a few read-data wires (1,429 rectangles with their
spacing), so the abstract now keeps one inner box per layer and those
shapes outside it; its Metal1 box also stops where the lane's rails stop,
11 um short of the edge that the top's rows abut. With it ``top_eco_2``
routed cleanly, and one antenna round (25 nets, 61 diodes, each starting
at its gate's pin) left none.

Its finish stage then read setup -15.957 ns: the incremental global route
had sent some of the changed nets the long way (one two-pin net with its
pins 86 um apart had 6,644 um of wire, and its gate took 10 ns), 79 nets
at over five times their pins' box and 500 um. ``flow/top/eco_detours.tcl``
takes such nets' wires and guides off and gives each one guide per layer
over its pins' box, two global-route cells wider, inside which the
detailed router routes it. With five times and 500 um as the bar
(``top_eco_3``, 77 nets) the route ended with 0 violations and no antenna
net, and the finish stage (``top_final_2``) read::

    slow corner: setup WNS -3.437 ns, TNS -181.412 ns, hold WNS 0.112 ns, TNS 0.000 ns
    fast corner: setup WNS 1.841 ns, TNS 0.000 ns, hold WNS 0.035 ns, TNS 0.000 ns
    slow corner: clk reaches 5335 register clock pins from 5.755 to 6.581 ns, mean 6.160 ns, spread 0.826 ns
    slow corner: worst clock pin slew 0.396 ns at u_lane3/clk

Hold now passes at both corners, but setup is worse than before the ECO:
the first rotator's path (``u_ifft.end_step`` to
``u_ifft.g_rotate[0].u_rotate.real_part[6]``) runs through nets that the
incremental route lengthened below that bar (56 to 377 um, 50 to 410 um,
58 to 379 um against ``top_final_1``). Twice the box and 100 um with the
nets beside macros kept (``top_eco_4``, 240 nets) held the detailed router
on its third iteration for over 25 minutes at 18 violations, and it was
stopped. ``top_eco_5`` took 2.5 times, 120 um and boxes up to 400 um
with the nets beside macros kept (178 nets): it routed cleanly, but its
finish read -15.925 ns, since the worst detour of ``top_eco_2`` runs beside
the west delay lines and was kept; it was not used. The cause is the
incremental global route started from the saved guides, which some nets'
guides do not join to their pins (EST-0026 on the estimate from them): the
next ECO should give the changed nets their box guides at once rather than
route them globally.

``top_final_2`` is the layout of the top's first whole sign-off run
(``top_signoff_2``). Every scan chain traced as stitched.

.. image:: top_final_2.png


A second pass of the same stage from ``top_eco_3``'s database
(``top_eco_6``) took 2.5 times the box, 120 um and boxes up to 400 um,
every net (132 nets): 0 violations after four iterations, no antenna net,
and the three nets of the rotator's path above back at 77, 64 and 48 um.
Its finish stage (``top_final_3``)::

    slow corner: setup WNS -1.711 ns, TNS -87.018 ns, hold WNS 0.112 ns, TNS 0.000 ns
    fast corner: setup WNS 1.842 ns, TNS 0.000 ns, hold WNS 0.034 ns, TNS 0.000 ns
    slow corner: clk reaches 5335 register clock pins from 5.747 to 6.580 ns, mean 6.154 ns, spread 0.833 ns
    slow corner: worst clock pin slew 0.395 ns at u_lane3/clk

The worst setup endpoints are now IFFT stage 4's ``stored[24]`` (-1.711 ns)
and the first rotator (-1.396 ns), and recovery on stage 4's reset
(-0.572 ns). Every scan chain traced as stitched. ``top_final_3`` is the
layout of ``top_signoff_4``.

.. image:: top_final_3.png


Second timing ECO
-----------------

``flow/top/eco_extracted.tcl`` repairs the routed top (from
``top_final_3``'s database, ``5_7_detours``) on its own extraction, made
in a session of its own (``flow/common/extract.tcl``), since extraction
drops the router's patches from the database that it reads. Unlike the
first ECO, every cell that the repair leaves alone is locked while the
new and resized cells are legalized, and each changed net whose pins' box,
30 um wider, meets no lane is routed inside that box, one guide per layer,
instead of by the incremental global route. It also moves
``u_cfg_hub.event_pulse[4]``, which the tree builder had left on a branch
net 800 um from its buffer (220.8 ps at its clock pin at typical in
``top_signoff_4``), to the nearest leaf buffer with fewer than eight pins.

Without more, the repair stopped at -0.930 ns on the first rotator's
adder (``top_eco_7``; that run was stopped in its detailed route by
mistake). Each IFFT rotator adds or subtracts its two products, rounds
and saturates into ``real_part`` (mid-step gated clock) and ``out_data``
(end-step gated clock) in one cycle, with the operation chosen by
``end_step``, and those registers' clocks came about 0.6 ns ahead of
``end_step``'s. ``ECO_SKEW`` names these registers; each group of them
on one leaf net that misses setup gets its clock later by an
``sg13g2_buf_8`` beside them and up to three ``sg13g2_dlygate4sd3_1``
ahead of it, as far as the paths that the group launches have the time to
spare:

==============  =====================================================  ==========  =========  ==========
run             skew                                                   repair      finish     hold, fast
==============  =====================================================  ==========  =========  ==========
``top_eco_8``   up to three delay cells (77 cells)                     -0.534 ns   -0.726 ns  +0.001 ns
``top_eco_9``   bounded by the captured paths' hold at fast, less      -0.540 ns   -0.876 ns  -0.003 ns
                0.15 ns (45 cells)
``top_eco_10``  the same, less 0.1 ns (58 cells), rebuffer chains      -0.186 ns   -0.485 ns  -0.038 ns
                taken out, a second setup pass after hold repair
==============  =====================================================  ==========  =========  ==========

In ``top_eco_8`` hold repair put ``sg13g2_dlygate4sd3_1`` cells on the
adder's long paths (three on the worst one, 2.3 ns), which took back most
of the skew; its move of ``event_pulse[4]`` also gave a full leaf a ninth
pin, so from ``top_eco_9`` on the leaf must drive fewer than eight. Each
route ended with 0 violations and each antenna round with no net left;
500 to 650 nets were routed again, 97% of them inside their box. Once
routed, ``event_pulse[4]`` read hold -0.038 ns at fast in ``top_eco_10``:
``flow/top/eco_hold.tcl`` repairs hold alone on that layout's extraction
with no margin (with 0.05 ns it also took a lane's port net, ``top_eco_11``,
stopped by the stage's own check), which gave one delay cell and two nets
routed again (``top_eco_12``).

The finish stage of ``top_eco_12`` (``top_final_4``; its timing still
with ``lane_eco_6``'s views, since it ran before the lane's new views were
written)::

    slow corner: setup WNS -0.485 ns, TNS -13.926 ns, hold WNS 0.139 ns, TNS 0.000 ns
    fast corner: setup WNS 1.843 ns, TNS 0.000 ns, hold WNS 0.022 ns, TNS 0.000 ns
    slow corner: clk reaches 5335 register clock pins from 5.759 to 7.522 ns, mean 6.156 ns, spread 1.763 ns
    slow corner: worst clock pin slew 0.395 ns at u_lane3/clk

Setup went from -1.711 to -0.485 ns and TNS from -87.0 to -13.9 ns;
recovery on IFFT stage 4's reset from -0.572 to -0.051 ns. The worst
paths are still the first rotator's adder into ``out_data`` (-0.485 ns)
and the rotator link's (-0.448 ns): about 8.3 ns of logic from
``end_step`` or the product registers through a 33-bit add or subtract,
rounding and saturation, whose short paths at fast leave little room for
skew. Closing them takes a change in the rotator (the operation chosen a
cycle ahead, or the sum split over two cycles), which is a reason from
this report for an RTL change after the freeze. The clock spread grows
with the skew cells (up to 7.522 ns), which the sign-off's port-register
skew does not see, since none of these registers is on a port path.
Every scan chain traced as stitched.

.. image:: top_final_4.png

Third timing ECO
----------------

``top_signoff_5`` left four things on ``top_final_4``: the top's database
still held the lane's previous abstract (macros), 39 of the 46 setup misses
started at ``u_ifft.end_step``, recovery on IFFT stage 4's reset missed by
0.051 ns, and 2 slew and 8 capacitance misses sat on long routed nets. The
routed top now goes out as DEF and back with the lane's current abstract
once more (``flow/top/eco_def.tcl``, ``flow/top/eco_lef.tcl``, from
``5_9_hold``), and ``flow/top/eco_abstract.tcl`` works on that database.

We first checked whether any top wire stands within a layer's spacing of
the new obstructions. ``obstruction_conflicts`` (``flow/common/guides.tcl``)
names 15 nets against the new abstract, but the same 15 against the old one
on ``5_9_hold``, which the router had left clean: they are pin access to the
lane. The DEF stage therefore lists the nets that the check names against
the routed layout's own abstract, and the ECO counts only the rest. There
were none, so the new abstract costs no routing.

``end_step`` has 3.27 ns of setup slack at its input and 0.351 ns of hold
at fast on its paths out (probe on ``5_10_lef``). Its clock now comes from a
``sg13g2_buf_8`` on ``clknet_3_7_1_clk_regs``, two levels up its branch,
which moves its clock pin from 5.974 to 5.308 ns at slow. The recovery
paths run through a chain of ``sg13g2_buf_1`` that repair_timing does not
touch. The slowest buffer on the worst path is upsized one step until that
path has 0.05 ns to spare, which took two (``place12105``, 0.650 ns, and
``place12192``, 0.802 ns). Nine electrical misses get a buffer, beside the
driver for its far loads or beside the memory pin for that pin.

The detailed route decided what else could go in:

==============  ==================================================  =============  ==========================
run             change                                              changed nets   detailed route
==============  ==================================================  =============  ==========================
``top_eco_13``  all of the above, setup repair with 0.05 ns margin  212            76 after iteration 2, then
                on 36 endpoints (87 cells), 16 recovery buffers                    the guide-tile iteration
                                                                                   stopped at 20 GB
``top_eco_14``  box guides only up to 400 um                        212            the same at 22 GB, stopped
``top_eco_16``  rounds of three iterations                          212            81, then 162, stopped
``top_eco_17``  setup repair on the worst endpoint alone, no pin    74             41 after iteration 2,
                swaps, recovery by the slowest buffer                              stopped
``top_eco_18``  the violating nets unrouted between rounds          74             41, then 42, stopped
``top_eco_19``  clock, recovery and hold only                       11             0 after the guide-tile
                                                                                   iteration
``top_eco_20``  clock, recovery, electrical and hold                29             0 after the guide-tile
                                                                                   iteration
==============  ==================================================  =============  ==========================

The guide-tile iteration starts when few violations are left and the last
iteration removed none. With 76 to 81 left in the crowded IFFT rows, one
of its workers grew past 20 GB and the router stopped
(``vector::_M_fill_insert``). A second ``detailed_route`` call reroutes
every worker in its first iteration (``top_eco_15``, with
``-droute_end_iter 3``, still ran the fourth iteration and was stopped).
Without setup repair the route ends clean, so the stage has none.

Once routed, ``top_eco_20`` missed hold at one memory input::

    slow corner: setup WNS -0.313 ns, TNS -5.029 ns, hold WNS -0.460 ns, TNS -0.460 ns
    fast corner: setup WNS 1.841 ns, TNS 0.000 ns, hold WNS -0.209 ns, TNS -0.209 ns
    u_ifft.u_delay256.u_macro/A_DIN[22] (RM_IHPSG13_2P_512x32_c2_bm_bist)    6.837    6.377   -0.460 (VIOLATED)

The buffer that took the far load of
``u_ifft.g_stage[1].u_stage.memory_write_data[22]`` left the flop driving
only the short net to the memory. The ECO's hold repair still read that
net's old parasitics, because the net kept its name. Hold is therefore
repaired again on the routed layout's own extraction
(``flow/top/eco_hold.tcl``, ``5_11_hold``, run ``top_eco_21``).

``top_eco_21`` added one hold buffer there and routed its two nets clean.
Its finish (``top_final_5``)::

    slow corner: setup WNS -0.313 ns, TNS -5.029 ns, hold WNS 0.106 ns, TNS 0.000 ns
    fast corner: setup WNS 1.841 ns, TNS 0.000 ns, hold WNS 0.023 ns, TNS 0.000 ns
    slow corner: clk reaches 5335 register clock pins from 5.401 to 7.524 ns, mean 6.157 ns, spread 2.122 ns

The flow's report listed no slew or capacitance miss, but sign-off's own
extraction (``top_signoff_6``, ``runs/top_signoff.rst``) found
``place14358`` (``sg13g2_buf_1``) driving 300.3 fF against its 300 fF. The
hold stage now also takes ``UPSIZE_CELLS``, and sizes that buffer up one
step. One of its nets runs by a lane, where a pins' box is no route guide,
so such a net now keeps the guides that it was routed on, where the stage
used to stop. ``top_eco_22`` routed the four changed nets clean after two
iterations (82, 1, 0), with no antenna net. Its finish (``top_final_6``)::

    slow corner: setup WNS -0.309 ns, TNS -5.092 ns, hold WNS 0.106 ns, TNS 0.000 ns
    fast corner: setup WNS 1.840 ns, TNS 0.000 ns, hold WNS 0.023 ns, TNS 0.000 ns
    slow corner: clk reaches 5335 register clock pins from 5.402 to 7.529 ns, mean 6.162 ns, spread 2.127 ns

Setup went from -0.485 to -0.309 ns and TNS from -13.9 to -5.1 ns, and
recovery from -0.051 to +0.176 ns. The worst paths are now a delay-line
read address through a chain of ten placement buffers
(``u_ifft.g_stage[4].u_stage.memory_read_address[2]`` into ``stored[1]``)
and the rotator link's adder into ``out_data``. The clock spread grows to
2.127 ns because ``end_step`` now leads the other registers. Every scan
chain traced as stitched.

.. image:: top_final_6.png

Fourth timing ECO
-----------------

``top_signoff_7`` left 30 setup misses on ``top_final_6`` (down to -0.309
ns) and one capacitance miss. Probes on its database with the flow's own
extraction traced every miss to a few registers:

=====================================  ===========  =================================================
endpoints                              worst (ns)   cause
=====================================  ===========  =================================================
rotator link ``out_data[16..30]``      -0.293       adder from ``product_b[0..3]``, both step-gated
IFFT rotator 0 ``out_data[16..30]``    -0.181       the same adder
IFFT rotator 0 ``product_b[26..31]``   -0.238       multiplier from ``right_b``, ``left_b``
IFFT stage 4 ``stored[1]``, ``[24]``   -0.309       read address through up to ten placement buffers
stage 1 ``read_register[24]``          -0.083       delay256 memory output
=====================================  ===========  =================================================

Moving a whole gated group's clock does not work, since the hold into each
group at fast is only 0.02 to 0.07 ns. Register by register the windows are
wider. The low product bits have over 5 ns of setup at their own inputs, the
link's ``out_data`` registers have 0.37 ns of hold at their D inputs, and
rotator 0's ``product_b[25..31]`` have 0.8 ns. Rotator 0's ``out_data``
registers have only 0.14 to 0.24 ns of hold, so they keep their clock.

``flow/top/eco_skew.tcl`` therefore clocks ``product_b[0..3]`` of both
rotators from an ``sg13g2_buf_8`` beside their step gate, delays the
capture of the link's ``out_data`` by two ``sg13g2_buf_2`` and of rotator
0's ``product_b[25..31]`` by four, and delays ``read_register[24..25]`` by
two. On stage 4's address chains the slowest buffer goes one size up until
the path has 0.15 ns to spare (seven buffers). The 543 loads of that
address tree are left on their 89 buffers. The delay256 memory's
``B_DOUT[11]`` gets an ``sg13g2_buf_4`` beside the pin.

In ``top_eco_23`` the tap buffer stood at the registers' centroid. Its wire
loaded the gate's ``sg13g2_slgcp_1`` with 93 fF, the gate output's slew
went to 0.586 ns, and the whole step branch came about 0.4 ns later. The
gate's net kept its name, so the session read its old parasitics and
estimated +0.043 ns. Extracted, it missed by 0.388 ns, and hold at slow
failed by 0.277 ns on scan inputs in the same branch. ``top_eco_24`` puts
the tap beside the gate:

==================  ============  ============  ===============
figure              top_final_6   top_eco_23    top_eco_24
==================  ============  ============  ===============
slow setup WNS      -0.309        -0.388        +0.049
slow setup TNS      -5.092        -5.959        0
fast hold WNS       +0.023        -0.081        +0.029
changed nets        -             45            65
hold buffers        -             4             8
==================  ============  ============  ===============

The figures after the ECO are from each routed layout's own extraction.
The detailed route of ``top_eco_24`` went 330, 47, 34 and then 0 after
the guide-tile iteration, and its antenna check found no net. The hold
stage (``flow/top/eco_hold.tcl``, ``5_13_hold``) found nothing to repair
and changed no net. Its finish (``top_final_7``)::

    slow corner: setup WNS 0.049 ns, TNS 0.000 ns, hold WNS 0.146 ns, TNS 0.000 ns
    fast corner: setup WNS 1.838 ns, TNS 0.000 ns, hold WNS 0.029 ns, TNS 0.000 ns
    slow corner: clk reaches 5335 register clock pins from 5.401 to 7.527 ns, mean 6.163 ns, spread 2.126 ns

.. image:: top_final_7.png

Hold on the views of the lane's fourth ECO
------------------------------------------

The lane's fourth ECO (runs/lane_route.rst) clocks 18 of each lane's
``cfg_rdata`` registers up to 1.5 ns earlier, so those outputs leave the
lanes earlier. On ``lane_final_6``'s views, written one corner a session,
``top_final_7``'s layout missed hold at the configuration hub's read
registers: ``u_cfg_hub.steer_rdata[18]`` by 0.333 ns at slow and 0.262 ns
at fast, and two more bits by up to 0.01 ns. The lane's abstract is the
same file as before, so the top's database stands. The hold stage
(``flow/top/eco_hold.tcl``, no margin) ran again on its own extraction of
``5_13_hold`` (``top_eco_25``, ``5_14_hold``): 4 hold buffers, 8 changed
nets, of them 3 by a lane on their old guides. The detailed route went 6,
4, 4 and then 0, and the antenna check found no net. Its finish
(``top_final_8``), with the GDS streamed again with ``lane_final_6``'s::

    slow corner: setup WNS 0.049 ns, TNS 0.000 ns, hold WNS 0.146 ns, TNS 0.000 ns
    fast corner: setup WNS 1.838 ns, TNS 0.000 ns, hold WNS 0.019 ns, TNS 0.000 ns
    slow corner: clk reaches 5335 register clock pins from 5.401 to 7.527 ns, mean 6.163 ns, spread 2.126 ns

A trial of a fifth ECO stage that put an ``sg13g2_buf_4`` beside each lane
``scan_in`` pin over 0.3 ns of slew at slow (27 pins; planned, not routed)
was dropped once the flat timing's scan input misses turned out to be an
exception that the flat session lost (runs/top_signoff.rst).

.. image:: top_final_8.png
