Lane clock tree and routing
===========================

From the placed lane ``lane_place_2`` the lane went through the project's
back-end stages (``make`` targets for ``5_1_scan`` to ``5_4_route``, 4
threads): scan stitching by location into the eight chains
(``build/arf_lane/scan_chains.txt``, 678 flops in chain 0), the clock tree,
timing repair at both corners, global route with antenna repair, and
detailed route, then fill, extraction and the GDS (``6_final``).

.. image:: lane_final.png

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

After extraction (``lane_final_1``) the slow corner misses setup by
2.205 ns (TNS -104.4 ns), the fast corner misses hold by 0.448 ns (TNS
-24.3 ns), and 193 slew, 84 capacitance and 3 fanout limits are broken.

==========================  ============  ============  ============
figure                      clock tree    global route  extracted
==========================  ============  ============  ============
slow setup WNS (ns)         -0.066        -1.018        -2.205
fast hold WNS (ns)          +0.038        -0.317        -0.448
register clock spread (ns)  0.44          0.85          1.015
==========================  ============  ============  ============

The main cause is the clock tree's balance. The tree builder puts the 77
clock gates on one tree with the memories, its leaf buffers sit up to
334 um from the gates they drive, and each gated branch hangs off one
``sg13g2_slgcp_1``. Placement estimates undervalue those wires, so the
balance is lost once they are routed (a 0.36 pF leaf net gives 0.52 ns into
``u_steer_word_gate`` at the fast corner). Nothing repairs timing or slew
after the tree stage either, so long routed nets such as the memory read
captures (0.59 pF) stay unbuffered. The fixes for the next run are tighter
clustering of the gated tree or a leaf buffer at each gate, judged at
global route, and ``repair_design`` with ``repair_timing`` at global route.

An earlier chain order in vertical strips sent scan links over the
covariance memory (0.226 pF on ``u_solver.cov_word[42]``, -1.09 ns at
global route). The chains are now stitched row by row and never cross a
memory. All eight chains trace from ``scan_in`` to ``scan_out`` in the
final netlist as ``scan_chains.txt`` lists them.

Not run yet: antenna repair after detailed route, shift-mode timing on the
layout, the kit's DRC and LVS, and the sign-off command. Extraction used
one RC corner for both timing corners.

Second pass
-----------

The first pass showed two causes, and both were taken up in
``lane_route_2`` (same placement, RTL 85cdc25). The tree builder had put
the 77 clock gates on the memories' tree with clusters up to 1,569 um
across, so one leaf buffer drove gates 334 um apart through 0.47 pF, and
the gates saw 0.71 ns of slew. Gate clusters are now at most four within
100 um. Global route now repairs slew, capacitance, setup and hold on its
own parasitics and routes the changed nets again, and detailed route ends
with an antenna round (8 nets in the first check, 0 after one repair).

==========================  ============  ============  ============
figure                      lane_route_1  lane_route_2  lane_final_2
==========================  ============  ============  ============
slow setup WNS (ns)         -1.018        -0.438        -1.364
slow setup TNS (ns)         -92.034       -6.657        -190.55
fast hold WNS (ns)          -0.317        +0.035        -0.163
register clock spread (ns)  0.853         0.990         1.333
antenna nets                8             -             0
==========================  ============  ============  ============

.. image:: lane_final_2.png

Global route improved a lot, but the extracted lane is again worse than its
global-route estimate, and the clock spread is still the reason. The gates'
own clock pins arrive anywhere from 1.75 to 2.58 ns (placement estimate),
and the subtrees under them take 0.5 to 1.37 ns, so the latest registers
(the solver's forward register file and the output stage) sit 1 ns behind
the earliest. The worst setup paths end in the solver's operand and
normalization registers::

    u_solver.u_cmac.operand_right0[15]$_DFF_P_/D        10.663   12.027   -1.364 (VIOLATED)
    u_solver.u_normalize_first.result[3]$_DFF_P_/D      10.722   12.078   -1.356 (VIOLATED)
    u_steer_port.read_capture[4]$_DFF_P_/SCD (hold)      1.539    1.376   -0.163 (VIOLATED)

The timing ECO stage (``flow/lane/eco.tcl``) repairs on the routed lane's
own extraction and routes only the nets that changed (3,378). In
``lane_eco_1`` its repair reached slow setup -0.162 ns (TNS -0.2 ns) and
fast hold +0.050 ns before routing, with 191 hold buffers, 11 repair
buffers and 165 resized cells. Its incremental global route did not
converge, though. It ran for 40 minutes, dropping the non-default rules of
the forward register file's clock nets to relieve congestion, and was
stopped. The router appears to treat the kept detailed wires as fixed
blockage around the solver, so the next attempt hands the changed nets to
the detailed router directly, and no figure after routing exists yet.

The next step is to balance the gated branches at global route, where the
estimate is close enough: each gate whose registers arrive late moves up
the tree, as the memories already do, and each early one gets a delay
cell. The extraction now writes one file per corner with the capacitance
scaled by 1.12 and 0.88, as sign-off does.

ECO runs on the second layout
-----------------------------

Each run repairs ``lane_final_2`` on its extracted parasitics (before
routing: slow setup -0.162 ns, TNS -1.25 ns; fast hold +0.050 ns; 165 cells
resized, 11 buffers and 191 hold buffers added) and differs in how it
routes:

* ``lane_eco_2``: only the 3,378 changed nets, their clock rules off. The
  incremental global route ended at once with its overflow, and the
  detailed router stalled near 2,600 violations after 12 iterations.
* ``lane_eco_3``: every wire off, full global route with the clock rules:
  50 iterations, then the rule-dropping loop; stopped.
* ``lane_eco_4``: clock rules off, 50 iterations ending at 80 units of
  overflow; the antenna repair on the global routes then rerouted its 354
  nets in rounds that had not ended after an hour; stopped.
* ``lane_eco_5``: 30 iterations ending at 74 units, no antenna repair on
  the global routes. The detailed route went from 14,615 violations to 0
  in about 50 minutes, as the lane's first route did (15,545 to 0). Its
  antenna check then found 59 nets, and the detailed route of the repair
  round stopped at once on the global route's overflow (DRT-0352, input
  route guides are congested). The stage saves its database only at the
  end, so no ECO layout exists.

* ``lane_eco_6``: the stage now saves its database after the first
  detailed route (``5_5_eco_routed.odb``), and the global route had 50
  iterations with Metal2 at 0.55 and Metal3 at 0.4. It ended at 2 units of
  overflow (one on Metal3, one on Metal4). The detailed route reached 0
  violations in 48 minutes on four threads, and the antenna check found 76
  nets. The repair round inserted 106 diodes, rerouted the 76 nets
  globally, and its detailed route again stopped at once with DRT-0352.
  The routed database was kept, with the antenna nets open.

From that database, in a session of its own (now the stage
flow/lane/eco_antenna.tcl), the antenna rounds ran: round 1 inserted 106
diodes on the 76 nets and routed them to 0 violations, round 2 mended the
one net left, and round 3 found none. The finished layout (``lane_eco_6``,
extracted, figures from its final report, one corner per SPEF as sign-off
reads them)::

    slow corner: setup WNS -0.597 ns, TNS -19.729 ns, hold WNS 0.019 ns, TNS 0.000 ns
    fast corner: setup WNS 2.588 ns, TNS 0.000 ns, hold WNS -0.117 ns, TNS -1.787 ns
    slow corner: 5358 register clock pins from 2.806 to 4.362 ns, mean 3.108 ns, spread 1.556 ns

=============  ==============  ==============
figure         lane_final_2    lane_eco_6
=============  ==============  ==============
setup WNS      -1.364 ns       -0.597 ns
setup TNS      -190.55 ns      -19.729 ns
fast hold WNS  -0.163 ns       -0.117 ns
antenna nets   0               0
=============  ==============  ==============

Every scan chain traced as stitched. The ECO layout has no GDS and no
sign-off run of its own yet; the top is still built against
``lane_final_2``'s views. The clock spread grew to 1.556 ns, since the
repair does not touch the gated branches, which stay the lane's main open
item.

The sign-off command's timing group on that layout (run
``lane_eco6_timing``: ``signoff run --only timing`` on a copy of the lane's
configuration that points at the ECO layout, so a partial run and no
sign-off)::

    fail setup/func/slow_1p08V_125C: -0.5968 ns (at least 0), u_solver.u_normalize_second.result[1]$_DFF_P_/Q to u_solver.g_diagonal[3].pivot_held[22]$_DFF_P_/D; 105 of 11086 endpoints miss, by 19.73 ns in all
    fail hold/func/fast_1p32V_m40C: -0.16899 ns (at least 0), u_updater.new_value[27]$_DFF_P_/Q to u_cov_port.macro_write_data[47]$_SDFFE_PN0P_/SCD; 54 of 11084 endpoints miss, by 3.346 ns in all
    fail slew/func/typ_1p20V_25C: 513.78 ps (at most 150), u_solver.delta[21]$_SDFFCE_PP0P_/CLK; 48 of 5358 pins over
    fail port_skew/func/slow_1p08V_125C/clk: 1.2423 ns (at most 0.5), u_steer_port.cfg_rdata[24]$_DFFE_PN0P_/CLK at 4.35, mean 3.108; 18 of 327 port registers over

Against ``lane_signoff_2`` on ``lane_final_2``: setup -1.364 to -0.597 ns
(486 to 105 endpoints), fast hold -0.188 to -0.169 ns, clock-pin slew 586
to 514 ps (86 to 48 pins), port-register skew 1.04 to 1.24 ns, electrical
182 to 24 slew and 80 to 12 capacitance misses. corners, parasitics,
exceptions, constrained and sdc pass. The worst hold misses are scan inputs of
the covariance port's write-data registers at the fast corner. Before the
ECO routed the lane again its repair had fast hold at +0.050 ns, so the new
routes took that margin and more.

Detours on the ECO layout
-------------------------

A probe on the DEF of ``lane_eco_6`` (routed length of each net against
the half-perimeter of its cells' origins) found 97 nets over 200 um long
and more than three times that span, 7 of them clock nets. With the exact
box around each net's pins, 45 remain, 8 of them clock nets. The worst:

=============================  ==============  ===========
net                            routed (um)     span (um)
=============================  ==============  ===========
``cov_capture[32]``            2,934           544
``clknet_2_0_0_clk_regs``      2,344           228
``net23797``                   2,242           228
``clknet_5_6_0_clk_regs``      2,089           537
=============================  ==============  ===========

``clknet_2_0_0_clk_regs`` joins a tree buffer at (478, 684) um to its
child at (469, 465) um, and the covariance memory stands between them
(x 10 to 795 um, y 480 to 671 um), so the net must go round the memory's
east end, and it went further still. That wire and the leaf net
``clknet_leaf_10_clk_regs`` add 0.54 and 0.57 ns to the capture clock of
the covariance port's write-data registers, which is the late clock in
the worst fast hold path of ``lane_eco6_timing`` (``u_updater.new_value[27]``
to ``u_cov_port.macro_write_data[47]``, scan input). The memory read nets
(``cov_capture``) are the capacitance misses, and the clock detours give
the clock-pin slew and the port-register skew.

A trial stage took the wires off the 45 nets and routed them again from
an incremental global route on that layout. The new guides of 34 of them
still spanned over twice their pins' box, so the detailed route was not
started and the stage was not kept: the global router takes the same way
round the memory. For the clock nets the cause is the tree's topology,
which puts a parent and its child on opposite sides of a memory; that is
for the next lane layout from the clock tree onward, which has not run.
The read nets' detours were not traced further.

A second ECO round (trials, not kept)
-------------------------------------

A trial stage repaired the ECO layout on its own extraction (scan enable
free, hold margin 0.1 ns) and routed only the nets that the repair
changed: 4,787 routed nets lost their wires (new pins, moved or resized
cells) and 5,263 nets were to be routed. Its own report after the repair,
on the old parasitics for the unchanged nets, read setup +0.053 ns and
fast hold +0.100 ns (from -0.597 and -0.118 ns). Three trials of the
incremental route (``lane_eco_r1`` to ``lane_eco_r3``), each stopped:

=================  ===============================================  ======================
trial              change                                           violations by iteration
=================  ===============================================  ======================
``lane_eco_r1``    none                                             25246 6819 6424 4237
                                                                    4095 3987 3875 3805
                                                                    3717 3634
``lane_eco_r2``    Metal4 obstruction over each memory, kept for    23069 5182 5037 3157
                   the detailed router                              2990 2845 2440 2278
``lane_eco_r3``    the same obstruction for the global route only   25246 6819 (as r1)
``lane_eco_r4``    the guides of the nets to be routed moved from   25778 6906 6658 4424
                   Metal4 to Metal5 over the memories (24), or
                   doubled on Metal5 where they reach into one
                   (843)
=================  ===============================================  ======================

In ``lane_eco_r1`` nearly all violations were shorts on Metal4 with the
covariance memory's VSS and VDD pins, over the memory (x 500 to 700 um,
y 500 to 700 um): the incremental global route sends changed nets across
it between the supply pins. In ``lane_eco_r2`` 1,130 of 2,845 violations
were against the obstruction itself, from wires of the ECO layout that
cross the memory on Metal4. ``lane_eco_r3`` repeated ``lane_eco_r1``
exactly, so an obstruction made in the session does not reach the
incremental global route. A probe of the incremental global route with
Metal4 adjusted to 1.0 over each memory (``set_global_routing_region_adjustment``)
left the same 18 Metal4 guides of 10 nets inside the memories as one
without it, so region adjustments made in the session do not reach it
either. ``lane_eco_r4`` then moved those guides by hand before the
detailed route; at its fourth iteration 3,028 of the 4,424 violations
were still shorts on Metal4, so the guides over the memories are not the
whole cause, and it was stopped (its report file with the places was not
yet written). The memories' Metal4 needs a blockage that both routers see
from the first global route onward; that is for the next lane layout.


Second ECO on the extracted lane
--------------------------------

``flow/lane/eco_extracted.tcl`` repairs the routed lane (``lane_eco_6``'s
database, ``5_5_eco``) on its own extraction, made in a session of its
own (``flow/common/extract.tcl``), then legalizes only the new and resized
cells, every other cell locked, and routes each changed net inside its
pins' box, one guide per layer, with no global route: the incremental
global route of the earlier trials had stalled the detailed router over
the memories. Its tries:

=================  ===================================================  ==========================
run                change                                               result
=================  ===================================================  ==========================
``lane_eco_7``     every changed net in its box                         330 shorts after 15
                                                                        iterations, stopped
``lane_eco_8``     nets on a memory pin and their cells kept from       hold repair stopped
                   repair                                               (RSZ-3009)
``lane_eco_9``     also nets whose box spans a memory kept; a buffer    1,378 violations after 7
                   beside register clock pins over 0.2 ns at slow       iterations, stopped
``lane_eco_10``    without the clock buffers                            routed clean; finish
                                                                        -3.050 ns
``lane_eco_11``    chains of rebuffer cells taken out after setup       routed clean; finish
                   repair                                               -0.435 ns
``lane_eco_12``    slew, capacitance and fanout repaired again after    see below
                   the chains go (nothing left to repair)
=================  ===================================================  ==========================

The shorts of ``lane_eco_7`` and ``lane_eco_9`` were on Metal4 with the
memories' VDD and VSS pins, from changed nets at the memories' pins and
from changed nets, among them the clock-tree nets that the buffers beside
slow clock pins split, whose box spans a memory. Nets on a memory pin or
with their pins' box over a memory (4,796 nets and cells) are therefore
kept from repair; their cells are unmarked for hold repair, which stopped
on one of them otherwise, and no changed net was at a memory in the later
runs. So the clock-pin slew of the tree nets round the memories stays as
it was. In ``lane_eco_10`` setup repair had strung 56 ``sg13g2_buf_1``
from ``u_solver.u_normalize_second.result[1]`` towards the
``upper_held_im`` registers, which read -3.050 ns once routed; from
``lane_eco_11`` on such chains (four or more new rebuffer cells, each
driving only the next) are taken out after setup repair.

The finish stage of ``lane_eco_12`` (``lane_final_3``, the same timing as
``lane_eco_11``)::

    slow corner: setup WNS -0.435 ns, TNS -9.990 ns, hold WNS 0.188 ns, TNS 0.000 ns
    fast corner: setup WNS 2.579 ns, TNS 0.000 ns, hold WNS 0.034 ns, TNS 0.000 ns
    slow corner: 5358 register clock pins from 2.806 to 4.372 ns, mean 3.109 ns, spread 1.566 ns

Setup went from -0.597 to -0.435 ns (TNS -19.7 to -10.0 ns) and fast hold
from -0.118 to +0.034 ns; 329 nets were routed again, none at a memory,
with 0 violations after the detailed route and one antenna net, mended in
one round. The worst paths now run from ``u_solver.u_normalize_second``
to the ``upper_held_im`` registers and into ``u_updater.difference``,
through nets that the memory rule keeps as they are. The tree is as it
was (clock spread 1.566 ns at slow). The finish stage renames the four
recoded ``init_group`` flops (``flow/lane/finish.tcl``), and every scan
chain traced as stitched with the renamed list.

.. image:: lane_final_3.png

Third ECO: later capture and one buffer
---------------------------------------

``lane_signoff_5`` left 49 setup misses on ``lane_final_3``, down to
-0.435 ns. A probe on its database, with its own extraction, found that
nearly every failing register has 0.35 to 0.8 ns of hold at its D input
and over 2 ns of setup on its own paths out. The one that has neither is
the start of the worst paths: ``u_solver.u_normalize_second.result[1]``
(an ``sg13g2_sdfrbpq_1``) drives 259 fF in 1.24 ns, and its 1.34 ns slew
costs the next gate 0.87 ns.

``flow/lane/eco_skew.tcl`` plans from the timer, endpoint by endpoint.
Each failing register gets a chain of ``sg13g2_buf_2`` (0.1 ns each) in
front of its clock pin, as long as it keeps 0.1 ns of hold at both
corners and 0.08 ns of setup on its paths out. ``result[1]`` gets an
``sg13g2_buf_8`` beside it for its whole net. That net's box is over a
memory, where box guides have left the router with shorts before, so the
new net takes the old net's 50 route guides. Then the slowest buffer on
each path still short of 0.08 ns goes one size up, three at most. In
``lane_eco_14`` 49 registers took a later clock, five buffers were upsized
(one of them twice) on the sequencer's slot-phase paths into ``u_updater.difference``, and
hold repair added four buffers. Of the 120 changed nets, 118 were routed
inside their pins' box and two on their old guides. The detailed route
went 267, 75, 89 and then 0 after the guide-tile iteration, and the
antenna check found no net.

On its own extraction (``5_7_skew``)::

    slow corner: setup WNS -0.025 ns, TNS -0.025 ns, hold WNS 0.188 ns, TNS 0.000 ns
    fast corner: setup WNS 2.521 ns, TNS 0.000 ns, hold WNS 0.038 ns, TNS 0.000 ns

=================  ==============  ==============
figure             lane_final_3    lane_eco_14
=================  ==============  ==============
setup WNS          -0.435 ns       -0.025 ns
setup TNS          -9.990 ns       -0.025 ns
fast hold WNS      +0.034 ns       +0.038 ns
changed nets       -               120
=================  ==============  ==============

The one miss left is ``u_updater.difference[32]``, whose hold room took
only two stages. Sign-off's extraction read the lane's fast hold up to
0.05 ns below the flow's in ``lane_signoff_5``, so a second round
(``lane_eco_15``) repaired hold with a 0.08 ns margin on the new layout.
It added 71 hold buffers, and 376 nets changed. Its detailed route went
1140, 235, 227 and 69, and the guide-tile and stubborn-tile iterations
left 69 and then 60, nearly all shorts and spacing on Metal4 over the
memories. It was stopped after 35 minutes, and ``lane_eco_14`` is the
lane's layout. Its finish (``lane_final_4``) reads the same figures, and
every scan chain traced as stitched.

.. image:: lane_final_4.png

Fourth ECO: far clock pins, port-register taps and drivers
----------------------------------------------------------

``lane_signoff_6`` left the lane's clocks and electrical checks open. A
probe on ``lane_final_4``'s database with its own extraction showed the
cause of both:

* The slow clock pins hang on clock-tree nets driven by an
  ``sg13g2_buf_16`` whose registers stand on both sides of a memory. The
  three memories span x 10 to 795 um, so such a net runs round a memory's
  east end: ``clknet_3_0_0_u_solver.g_band[0].forward_clk`` is routed
  1,832 um for seven pins, and its far pins see 0.535 ns at slow.
* The late port registers are 18 of the steering port's ``cfg_rdata``
  registers. Twelve (y 695 to 760 um) hang on leaves of
  ``clkbuf_5_6_0_clk_regs``, whose input net ``clknet_2_0_0_clk_regs``
  (2,344 um) and output net (2,089 um) both run round the covariance
  memory: 3.8 to 4.4 ns at slow against a mean of 3.11 ns. Six
  (y 438 to 465 um) sit at 3.71 ns behind the first of the two.
* The electrical misses are drivers of long nets, most of them memory read
  capture registers (``u_cov_port.read_capture[32]``: 495 fF over 2,934 um).

``flow/lane/eco_drive.tcl`` adds a cell beside a pin that is already on the
routed net, in three steps. Every clock pin over 0.15 ns at slow (typical
reads about 0.83 of slow) gets an ``sg13g2_buf_8`` beside it, one for each
group of such pins within 60 um, fed from the old net. The ``cfg_rdata``
registers are tapped in groups of six from earlier tree nets nearby
(``CLOCK_TAPS`` in the Makefile: the inputs of ``clkbuf_5_12_0_clk_regs``,
``clkbuf_5_13_0_clk_regs`` and ``clkbuf_3_1_1_clk_regs``). Each driver of
a net with a pin over its slew or capacitance limit at slow gets an
``sg13g2_buf_8`` for its whole net, and the new net takes the old net's
guides. The timer sees a new pin on a routed net at its driver until the
next extraction, so each new clock buffer's input takes the wire delay
and slew of the routed pin beside it (``set_assigned_delay``,
``set_assigned_transition``). Then come later capture for the last setup
misses, as in the third ECO, and hold repair. A net by a memory keeps its
guides, with a link of one global-routing cell to its new pin. A new net
gets its pins' box with no Metal4 over a memory, since Metal4 is where the
memories' supply pins stood in the way of earlier ECO routes.

The two rounds:

* ``lane_eco_16``: 51 far-clock buffers, 3 taps (18 registers), 19 drivers
  buffered, 1 register clocked later, 24 hold buffers (0.05 ns margin).
  Of 171 changed nets, 125 were routed in their pins' box (10 Metal4
  guides cut off the memories) and 46 on their old guides, with 54 links.
  The detailed route went 1,395, 94, 39 and 0 violations, and the antenna
  check found no net.
* ``lane_eco_17``, on ``lane_eco_16``'s extraction: 3 far-clock buffers,
  1 driver (``u_cov_port.solver_pending[2]``), 1 register later, 39 hold
  buffers (0.065 ns margin), 156 changed nets. The detailed route went
  495, 65, 66 and 0 violations, and the antenna check found no net.

The taps moved the 18 registers to 2.82 and 3.30 ns at slow (from 3.71
to 4.36 ns). The sign-off command's slack, clocks and electrical groups
on each finished layout (runs ``lane_check_7`` on ``lane_final_5``, the
first round, and ``lane_check_8`` on ``lane_final_6``, the second; partial
runs, so no sign-off)::

    lane_check_7  clocks pass: clock-pin slew 117.6 ps at typical, port-register skew 0.305 ns
                  electrical: 1 pin over, u_cov_port.solver_pending[2]$_DFF_PN0_/Q 306.1 fF (at most 300)
                  slack: setup -0.014 ns (u_solver.u_normalize_first.result[21]), hold -0.008 ns at fast (u_solver.delta[18])
    lane_check_8  clocks, electrical and slack pass: setup +0.002 ns, hold +0.024 ns at fast,
                  clock-pin slew 121.2 ps at typical, port-register skew 0.304 ns

==========================  ==============  ==============  ==============
figure                      lane_final_4    lane_final_5    lane_final_6
==========================  ==============  ==============  ==============
setup WNS (ns)              -0.025          -0.014          +0.002
fast hold WNS (ns)          -0.008          -0.008          +0.024
clock-pin slew, typ (ps)    446             117.6           121.2
port-register skew (ns)     1.25            0.305           0.304
slew / capacitance misses   24 / 12         0 / 1           0 / 0
==========================  ==============  ==============  ==============

The ``lane_final_4`` column is ``lane_signoff_6``. The abstract of
``lane_final_6`` is the same file as ``lane_final_4``'s, so the top's
database stands; its timing views changed, since the ``cfg_rdata`` outputs
now leave up to 1.5 ns earlier (see runs/top_route.rst). The register
clock spread is still 1.57 ns at slow: the other registers on the late
leaves are no port registers, and nothing in the sign-off limits their
spread.

.. image:: lane_final_6.png
