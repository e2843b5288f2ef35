Clean rebuild
=============

``make signoff`` is meant to build both levels from a clean checkout to
GDS, ECOs included, and then run the sign-off command and our own checks.
``rebuild_1`` is the first such run: a fresh clone of commit ae54a01 with
an empty ``build/``, started with ``make signoff SIGNOFF_JOBS=8`` at
12:42 on 26 December. The lane and the top build side by side (``make -j
2``), the top from the lane's committed views, each stage with the thread
count that the make files pin. Every stage writes the content record of
its committed inputs that ``make handoff`` checks.

How far it got
--------------

=================  ======================================  ======================================
stage              lane                                    top
=================  ======================================  ======================================
synthesis          12:46                                   12:45
placement          12:52                                   12:52
clock tree         12:56                                   13:00
global route       13:31 (repair at global route)          14:38 (repair at global route)
detailed route     14:45                                   15:57, stopped in its antenna round
first ECO          16:19, stopped in its antenna round     not reached
sign-off           not reached                             not reached
=================  ======================================  ======================================

Against the layouts that signed off
-----------------------------------

We compared each finished stage of the rebuild with the database of the
same name in the build that signed off, instance by instance (name, cell,
location, orientation) and, once routed, net by net (wire length and
shape count), with a small OpenROAD dump of both.

The lane repeats exactly. Its synthesized netlist equals the one from
85cdc25 but for the source-line attributes that the solver's elaboration
check moved by ten lines, and its placement (51,735 instances), clock
tree (55,578), global route (56,457), detailed route (241,386 instances
with fill, 56,492 routed nets) and first ECO (``5_5_eco_routed``: 240,537
instances, 56,694 routed nets) are identical to the databases of the
same names that ``lane_final_6`` grew from. Every stage ran at the
thread count that the make files pin, so the flow's own steps give the
same database from the same inputs.

The top does not. Its clock-tree database has 50,990 instances against
51,160 in the build that signed off, and most of them sit elsewhere. The
signed-off top was placed and repaired over several sessions with the
lane views of the day (first from the placed lane, later from each
routed lane), while the rebuild reads the final committed views from the
start. So timing-driven placement and repair see other lane timing, and
the top's ECO stages, written for the misses of that history (for
example the move of ``u_cfg_hub.event_pulse[4]`` to a leaf net and the
earlier clock of ``u_ifft.end_step``), meet another layout. The rebuild's top reached WNS -0.724 ns at
global route, against -1.026 ns in the signed-off history, before its
ECOs.

The lane's first ECO (repair on the routed lane's extraction) took 92
minutes on a machine loaded with sign-off runs beside it, and four more
ECO rounds follow it, so neither level could reach its GDS before the
session's end. We stopped the run at 16:37, after the lane's first ECO,
to free the machine for the last CI check. A rebuild must also start from the current commit, since the
lane's port budgets changed after ae54a01 (Clydesdale-ARF integration
notes, Lane port budgets), and the stage records that ``make handoff``
checks follow the checkout.

Two things the rebuild settled on the way. Synthesis, placement, the
clock tree and both routes of the lane depend on nothing outside the
committed files, so a later rebuild can be judged stage by stage against
this one. The top's signed-off layout cannot be rebuilt by ``make`` as it
stands: the top has to be closed again from the committed views, with
its ECO stages written for the layout that the flow now gives.

The top again, with the budget limits (``top_rebuild_2``)
---------------------------------------------------------

On 26 December at 22:22 we built the top alone from a clean clone of
commit 193eb5b to its global route (``make
build/arf_top/5_3_grt.odb``), with the lane's views carrying the budget
limits on their pins (the views that commit 33d6b05 then committed), to
see whether the flow's own repair meets the lanes' budgets from the
start. Synthesis, placement and the clock tree took 15 minutes; the
global route stage ended at 00:00.

======================  ==============================  ==============================
figure                  ``top_rebuild_2``               signed-off history
======================  ==============================  ==============================
clock tree, setup slow  -1.192 ns, TNS -59.1 ns         -1.026 ns at global route
global route overflow   1,768                           145
global route, setup     -5.582 ns, TNS -719.5 ns        (repaired by later ECOs)
slow
global route, hold      -4.780 ns, TNS -136.5 ns        -
fast
cells                   40,668 without buffers, 14,817  -
                        buffers
======================  ==============================  ==============================

The worst setup path is a recovery path from ``u_reset_clk.stage2_n``
to ``u_ifft.u_delay32.g_word[22].value[17]``, through ten ``place``
buffers and ten hold delay cells that the stage's hold repair had put
on it. The hold repair had started from -8.2 ns at scan inputs of the
IFFT's delay lines (``u_ifft.u_delay32.g_word[30].value[8]``, pin
``SCD``); we did not trace where that comes from. So the flow, as
committed, does not reach a closable top from the committed views at its
global route, where the signed-off history was closed by ECO stages
written for its own layout. This run was not taken further.

The top's clock tree rebuilt (``top_rebuild_3``)
------------------------------------------------

On 27 December the top was built again from a clean clone of commit
11a3d35 to its placement (``make build/arf_top/5_1_scan.odb``, from synthesis in 11
minutes), with the committed lane views, and its clock-tree stage was
taken apart on that placement.

The cause of the lanes' offset in the clock report (``clock_report_3``:
the lanes' registers 1.15 to 1.21 ns before the top's at slow) is the
tree builder's handling of a block's clock pin. It takes the pin's
insertion delay from the maximum clock-tree path of the block's Liberty
view, which is the lane's latest register (3.575 ns rise and 3.661 ns
fall at slow), and delays the whole register tree to match, here with
301 delay buffers. The lanes' registers arrive 2.43 ns after the pin on
average at slow (with 0.3 ns of slew at the pin, by the lane side's
clock table of ``lane_budgets_4`` on ``lane_final_6``), so the lanes came
out early by the difference, and the top's registers were pushed out to
6.27 ns after the port at slow, 51 cells deep (median). The buffer
distance alone (100, 300 and 500 um, probe ``top_cts_probe_1``, tree
without repair) moved the top's mean only from 6.27 to 5.58 ns and left
the lanes' pins 3.5 ns ahead of it.

The stage now works as follows (flow/top/cts.tcl, flow/top/lane_clock.tcl,
commits 207e349 and 72a99ee):

* The lanes' ``clk`` pins leave the clock net before the tree is built,
  so the tree builder balances the top's own registers, gates and
  memories alone.
* A trunk of ``sg13g2_buf_16`` repeaters every 400 um runs from the
  ``clk`` port to the lanes' pins (5 repeaters over 1,880 um), with a
  ``sg13g2_buf_16`` beside each pin.
* The lanes' register mean, by the lane's clock view
  (``views/arf_lane/arf_lane_clock.csv``, now written by ``make
  lane-budgets``), is held within 0.1 ns of the top's register mean at
  slow by ``sg13g2_buf_4`` stages at the root of the top's tree (lanes
  late) or at the trunk's end (lanes early). One root stage did it here.
* Leaf clusters of registers are held to 100 um. With the default
  diameter one leaf net joined five of the IFFT's write address
  registers over 1,342 um, with 0.79 ns of slew at slow.
* A hard blockage covers the channel between the lower lanes, and the
  tree builder places around blockages (``-obstruction_aware``). Without
  them it put 160 buffers of the delay lines' gated clocks up to 350 um
  into that channel, and their nets, routed out through lanes 0 and 1,
  left 5,448 units of overflow at global route (the stage's first run on
  this placement, stopped in its repair). A global route of ten
  iterations ended at 2,319 units on the tree without the blockage and
  at 77 on the tree with it.

The stage then ran in full on the same placement, and the global route
stage after it (``make build/arf_top/5_3_grt.odb``, 46 minutes for
both). The clock-tree stage first stopped in its report, where a slew
reading ran inside the report's capture (fixed in 207e349); its database
is saved ahead of the report, and the report was written from it by the
same code. Figures from the stages' own reports, slow setup and fast
hold, derates on:

=================================  ====================  ====================
figure                             ``top_rebuild_2``     ``top_rebuild_3``
=================================  ====================  ====================
clock tree: top registers' mean    6.471 ns              3.730 ns
after the port, slow
clock tree: lanes' ``clk`` pins,   2.800 to 2.811 ns     1.398 to 1.401 ns
slow
clock tree: lanes' register mean   -1.23 ns (pin plus    +0.050 to +0.053 ns
from the top's, slow               2.43 ns)
clock tree: the same, fast         -                     -0.078 to -0.075 ns
clock tree: ``aclk`` crossing      -0.074 / +0.241 ns    -0.109 / +0.273 ns
against ``clk``, slow / fast
clock tree: ``aclk`` delay         45                    25
buffers
clock tree: worst register         0.692 ns              0.575 ns
clock-pin slew, slow
clock tree: setup / hold           -1.192 / +0.027 ns    -1.644 / +0.038 ns
global route: overflow             1,768                 102
global route: setup, slow          -5.582 ns, TNS        -1.814 ns, TNS
                                   -719.5 ns             -123.5 ns
global route: hold, fast           -4.780 ns             +0.035 ns
global route: lanes' register      -                     +0.237 to +0.257 ns
mean from the top's, slow / fast                         / +0.093 to +0.115 ns
global route: buffers              14,817                12,367
=================================  ====================  ====================

On global-route parasitics the top's tree comes out 0.4 ns faster than
on placement estimates and the lanes' trunk 0.2 ns faster, so the lanes
drift to +0.24 ns from the top's mean at slow: inside the plan's 0.5 ns,
but the balance would have to be read again on the routed layout. The
worst setup paths at global route are the IFFT rotators'
(``u_ifft.g_rotate[0].u_rotate.out_data[31]``, -1.70 ns after the
stage's setup repair, which stopped improving there while it cut the
total from -319 to -244 ns). The signed-off history closed those paths
by later capture clocks in its ECO stages (``ECO_SKEW`` in
flow/top/top.mk). The stage also leaves 5 pins over the kit's slew limit
(up to 6.77 ns at ``place15901/A``) and lane outputs over their load
limits, which the history's repeater and pin buffer stages mended. With
setup 1.8 ns short, detailed routing was not started. The picture is
``runs/top_rebuild_3.png`` (global route, cells only): the lower channel
is empty.

Later capture clocks at the clock tree (``top_rebuild_4``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The history's named skew groups cannot serve a flow built from clean, so
the clock-tree stage now finds them by query (flow/top/useful_skew.tcl,
commit e236616). After its setup repair, every register whose D input
still misses setup at slow is grouped by its clock net, and each group
gets up to three ``sg13g2_dlygate4sd3_1`` and an ``sg13g2_buf_8`` in
front of its clock pins, as far as the paths that the group launches
keep 0.45 ns and the paths that it captures keep 0.1 ns of hold at fast;
setup repair then runs again. A probe of the step on ``top_rebuild_3``'s
tree took setup from -1.644 to -0.318 ns on placement estimates (72
registers on 25 clock nets), and left hold misses of up to 1.54 ns at
the delayed registers' scan inputs for the stage's hold repair.

``top_rebuild_4`` ran the clock-tree and global route stages again on
the same placement with the step (16:03 and 16:37 on 27 December):

=================================  ====================  ====================
figure                             ``top_rebuild_3``     ``top_rebuild_4``
=================================  ====================  ====================
registers with later clocks        -                     45 on 17 clock nets,
                                                         49 cells
clock tree: setup, slow            -1.644 ns, TNS        -0.432 ns, TNS
                                   -58.2 ns              -11.5 ns
clock tree: lanes from the top's   +0.050 to +0.053 /    +0.038 to +0.041 /
mean, slow / fast                  -0.078 to -0.075 ns   -0.083 to -0.080 ns
global route: overflow             102                   83
global route: setup, slow          -1.814 ns, TNS        -1.354 ns, TNS
                                   -123.5 ns             -85.1 ns
global route: hold, slow / fast    +0.060 / +0.035 ns    -0.135 / -0.108 ns
global route: top registers'       0.761 ns              2.174 ns
spread, slow
=================================  ====================  ====================

The worst setup paths at global route are now the rotator link's
(``u_ifft.u_rotate_link.product_a[14]``, -1.354 ns); global-route
parasitics read setup about 0.6 ns worse than the tree stage's estimates
here too (-0.432 ns there). The later clocks widen the top's register
spread at slow to 2.174 ns, 0.019 ns over the plan's guard of a quarter
period (2.155 ns), so the guard or the step's limit has to give. The
stage also leaves pins over the kit's slew limit (up to 6.78 ns at
``place15901/A``, 5.70 ns at two ``u_snap_port`` scan enables) and lane
outputs over their load limits. Detailed routing was not started, since
setup is 1.35 ns short.

The same step on the routes' estimates (``top_rebuild_5``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The global route stage now runs the step too, after its setup repair and
on global-route parasitics; the changed clock nets are routed
incrementally and setup repair runs again ahead of hold repair (commit
d27a571; 37d7687 only gathers the stage's three incremental routes into
one procedure). ``top_rebuild_5`` ran that stage on
``top_rebuild_4``'s clock tree (16:43 to 17:26 on 27 December). It gave
74 more registers on 39 clock nets later clocks (60 cells) and left 36
without, for lack of room on the paths that they launch.

=================================  ====================  ====================
figure, global route               ``top_rebuild_4``     ``top_rebuild_5``
=================================  ====================  ====================
setup, slow                        -1.354 ns, TNS        -1.280 ns, TNS
                                   -85.1 ns              -37.7 ns
hold, slow / fast                  -0.135 / -0.108 ns    +0.052 / +0.048 ns
overflow, first route              83                    83; the report after
                                                         the last incremental
                                                         route lists 111
                                                         tiles, 133 units
top registers' spread, slow        2.174 ns              2.178 ns
=================================  ====================  ====================

The worst path ends at ``u_ifft.u_rotate_link.product_a[9]`` (-1.280 ns),
whose register launches paths with 0.813 ns to spare, too little for a
delay stage: the rotator link's multiplier and the adder after it are
both short on these estimates, by 0.47 ns over the two cycles together.
The next path, into ``u_ifft.u_rotate_link.out_data[20]``, is at
-0.858 ns. Detailed routing was not started.

What the top's flow still needs before a clean rebuild can sign off:
setup closed at global route (the rotator link's two stages, and the
guard on the spread, which the later clocks exceed by 0.023 ns), the
lanes' balance read again once routed, and the repeater and pin buffer
stages run on this layout, whose later ECO stages in flow/top/top.mk
name cells of the signed-off history.

The lane from the current commit (``rebuild_3``)
------------------------------------------------

The lane was built again from a clean clone of commit 11a3d35 (``make
build/arf_lane/6_final.gds`` with the thread counts that the make files
pin), from 13:41 on 27 December, beside the top's runs. Its constraints
now load ``out_valid`` and ``out_data`` with 60 fF, so it is not expected
to repeat ``lane_final_6``:

===========================  ===========================  ===========================
stage                        ``rebuild_3``                the signed-off history
===========================  ===========================  ===========================
clock tree (setup slow,      +0.026 / +0.017 ns, 8,698    +0.026 / +0.017 ns, 8,696
hold fast, buffers)          buffers                      buffers (``rebuild_1``)
global route (setup slow,    -0.464 / -0.005 ns           -0.438 / +0.035 ns
hold fast)                                                (``rebuild_1``)
first ECO, on the routed     -1.052 / -0.284 ns           -1.364 / -0.163 ns
extraction (before repair)
first ECO, after repair      +0.033 / +0.051 ns, routed   -0.162 / +0.050 ns
                             with 0 violations
second ECO, on the           -0.702 / -0.278 ns           -0.597 / -0.118 ns
extraction (before repair)
===========================  ===========================  ===========================

It stopped in its second ECO (``5_6_eco``, flow/lane/eco_extracted.tcl)
at 16:45, after 182 minutes: OpenROAD crashed with signal 11 in the
first iteration of the stage's setup repair, while resizing a cell
(``rsz::SizeUpMove``, ``odb::dbInst::swapMaster``) inside the global
router's bookkeeping of changed nets (``grt::GlobalRouter::addDirtyNet``),
with the incremental global route open. The same stage ran without a
crash on the signed-off history's layout. The cause was not traced, and
the run was not started again; three more ECO rounds follow that stage.
Its later stages name cells of the signed-off history
(``SKEW_BUFFERED`` and ``DRIVE_TAPS`` in flow/lane/lane.mk). All four
exist in this build's first ECO database (the three tree buffers of
``DRIVE_TAPS`` and the register ``u_solver.u_normalize_second.result[1]``),
but whether those edits still serve this layout was not checked.

The lane's synthesis database on this machine
---------------------------------------------

In this round a ``make`` of the top's GDS in a fresh clone, whose
``build/`` pointed at the existing layouts, started the lane's synthesis
through the order-only prerequisite on the lane's GDS, since the clone's
sources were newer than the lane's databases; it was stopped within a
minute. It had deleted ``build/arf_lane/1_*`` and the lane's synthesis
logs. ``1_synth.v`` and ``1_synth.sdc`` were copied back from earlier
copies of the same synthesis (all four copies have one checksum), so the
lane's sign-off inputs are as before, but ``1_synth.odb`` is gone, and a
``make`` on this machine's ``build/`` would now rebuild the lane. Later
stage runs in clones pass ``-o`` for the lane's GDS, and the Makefile's
note on order-only prerequisites says so.

The lane's constraints since the 60 fF output budget
----------------------------------------------------

From commit 797b387 the lane's constraints load ``out_valid`` and
``out_data`` with 60 fF (runs/lane_signoff.rst). ``lane_final_6`` was
built with 20 fF there and passes its whole sign-off with the new
constraints (``lane_signoff_11``), but a clean rebuild of the lane reads
the new load from its first timing repair on, so it is not expected to
repeat ``lane_final_6`` instance by instance as ``rebuild_1`` did up to
the first ECO. No rebuild was started in this round.

Both levels from the RTL fixes of commit 0503c2a
------------------------------------------------

Commit 0503c2a changes the RTL of both levels (``snap_ready`` cleared with
the reset at the top; the updater's rounded forgetting and its ``k`` taken
once an update in the lane, runs/benches.rst). The signed-off layouts carry
the RTL before it, and their databases are no longer on this machine, so
both levels have to be built again from clean. On 28 December both
were built from clean clones of 0503c2a with the committed lane views,
four threads a stage, beside each other.

The top (``top_rebuild_6``, ``top_rebuild_7``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``top_rebuild_6`` ran the committed flow to its global route. Its
placement read -5.006 ns at slow (ideal clocks) in IFFT rotator 0. The
worst path there, ``product_b[1]`` to ``real_part[14]``, spends about
4 ns on two gates of the rotator's adder that global placement left far
from every pin they connect: ``_70291_`` sat at x = 3,529 um, while the
cells on its nets lay between 1,590 and 1,690 um, so the repair gave its two nets long-wire
buffers (``wire16955`` and ``wire16953``, 2.6 ns together), and
``_70322_`` sat 450 um west of its neighbours (1.5 ns). A count over the
placement found 45 cells more than 100 um outside the box of the pins on
their nets (nets up to 12 pins). At the clock tree the setup repair also
strung single buffers in chains, 288 buffers in 24 chains of up to 36
(``rebuffer18537``); taking them out on a copy gained 0.26 ns (-2.343 to
-2.079 ns), and the path's 20-buffer chain had cost 2.3 ns.

Two flow changes follow. The placement stage moves every cell that lies
more than 100 um outside its pins' box to the median of those pins, once
after global placement and once after the repair (flow/top/strays.tcl:
28 and 25 cells). The clock-tree stage takes chains of four or more new
``rebuffer`` cells out after its last setup repair and repairs slew and
load again before hold repair (291 buffers in 27 chains). ``top_rebuild_7``
ran both from ``top_rebuild_6``'s power grid:

=================================  ====================  ====================
figure                             ``top_rebuild_6``     ``top_rebuild_7``
=================================  ====================  ====================
placement: setup, slow (ideal)     -5.006 ns, TNS        -4.338 ns, TNS
                                   -213.2 ns             -89.0 ns
clock tree: setup, slow            -2.343 ns, TNS        -0.821 ns, TNS
                                   -73.4 ns              -5.4 ns
clock tree: hold, slow / fast      +0.043 / +0.040 ns    +0.043 / +0.036 ns
clock tree: lanes from the top's   +0.105 to +0.111 /    -0.010 / -0.105 ns
mean, slow / fast                  -0.054 to -0.061 ns
global route: overflow, first      592                   204
route
global route: setup, slow          -3.041 ns, TNS        -0.431 ns, TNS
                                   -98.7 ns              -15.2 ns
global route: hold, slow / fast    +0.002 / +0.017 ns    -1.455 / -0.871 ns
global route: top registers'       2.248 ns              2.465 ns
spread, slow
=================================  ====================  ====================

Setup at global route is the best a clean build of the top has reached
(-1.280 ns in ``top_rebuild_5``); its worst path now ends at lane 1's
``in_data[63]`` pin, against the lane's input budget, and rotator 0 is
within 0.4 ns. Hold is not met. The worst hold
path ends at a scan input of IFFT stage 1,
``u_ifft.g_stage[1].u_stage.step_data[25]``, whose clock arrives 1.25 ns
late at fast: the stage's ``u_end_gate`` drives its tree's first buffer
92 um away, yet its net reads 0.369 pF (0.858 ns of slew), because the
global route takes it round the congestion at the neck between the delay
memories ``u_delay512`` and ``u_delay256``, where 127 of the 263
congested tiles lie (x 600 to 800 um, y 1,300 to 1,500 um). Hold repair
took the total from -281 to -13 ns and stopped at that endpoint. The
first route's overflow also sits there and at the die's west edge beside
``u_delay512``. The top's register spread at slow, 2.465 ns, is over the
plan's guard of 2.155 ns. Neither run was routed further.

Two probes routed ``top_rebuild_7``'s clock tree once more without the
stage's repairs. With the clock nets on Metal2 to Metal5, as in the stage,
the first route ended at 175 units of overflow, setup -1.492 ns, hold
-0.359 ns at slow and -0.480 ns at fast, and ``u_end_gate``'s net read
0.064 pF; so the detour comes with the stage's repairs and their
incremental routes, which give 115 registers later clocks. The stage's
database holds 2,177 hold buffers from both stages, 860 of them at scan
inputs, and 1,178 lie in the region west of ``u_delay256``. With the clock nets on Metal4 and Metal5 only,
the route ended at 198 units, setup -2.394 ns and hold -0.317 / -0.236 ns,
so that restriction was not taken further.

The hold repair had stopped at a scan input whose chain predecessor also
drives setup-critical loads. A probe put a chain of
``sg13g2_dlygate4sd3_1`` cells in front of each scan input under 0.05 ns
of hold on ``top_rebuild_7``'s database (81 cells at 45 pins): hold went
from -1.455 to -0.206 ns at slow and from -0.871 to -0.286 ns at fast,
with setup unchanged (-0.428 ns). The global route stage now does that
after its hold repair (``delay_scan_inputs`` in flow/common/eco.tcl), and
``top_rebuild_8`` ran the stage again on ``top_rebuild_7``'s clock tree
(the tree stage does not call the new step):

=================================  ====================  ====================
figure, global route               ``top_rebuild_7``     ``top_rebuild_8``
=================================  ====================  ====================
scan inputs given delay cells      -                     42, 81 cells
setup, slow                        -0.431 ns, TNS        -2.676 ns, TNS
                                   -15.2 ns              -22.1 ns
hold, slow / fast                  -1.455 / -0.871 ns    -0.199 / -0.262 ns
=================================  ====================  ====================

Hold came out as the probe had it, but the stage's last incremental
route, which routes the new cells' nets, took
``u_ifft.g_stage[1].u_stage.memory_write_enable`` to ``u_delay256``'s
``A_MEN`` and ``A_WEN`` pins on a detour: its buffer ``place16302`` reads
7.47 ns, and the memory's enable misses setup by 2.676 ns. The next path
is at -0.507 ns. So in this congestion every incremental route can put
some net on a long detour, and the top's global route needs the neck's
and the band centre's congestion relieved before its repairs can hold
(finding 22).
``runs/top_rebuild_7.png`` is the estimated congestion (RUDY) over
``top_rebuild_7``'s global route: the band's centre and the neck are the
hot parts.

The top with the delay lines side by side (``top_rebuild_9``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The overflow of ``top_rebuild_7`` and ``top_rebuild_8`` lay where the
floorplan closed off the region below ``u_delay512``: binned in tiles of
200 x 100 um, 156 of ``top_rebuild_7``'s 307 units lay at x 600 to 800 um,
y 1,300 to 1,600 um (the 20 um between the two west memories), 58 beside
the die's west edge next to ``u_delay512``, and 46 at the east end of
``u_delay256``. The floorplan now puts the two memories at each end side by
side on the spine's south side with their pins up, 4 um apart so that no
row lies between them (with 20 um between them the power grid stopped on
the rails of that channel, PDN-0179), and the west and east pins above
them (flow/top/floorplan.tcl; the plan, Floorplan, and
flow/top/check_floorplan.tcl follow; the check fails the staggered
floorplan of ``top_rebuild_8`` on four items). ``top_rebuild_9`` ran the
committed flow with that floorplan from synthesis, with the committed lane
views (commit 87b374f, synthesis to global route in 35 minutes):

=================================  ====================  ====================
figure                             ``top_rebuild_7``     ``top_rebuild_9``
=================================  ====================  ====================
placement: setup, slow (ideal)     -4.338 ns, TNS        -2.078 ns, TNS
                                   -89.0 ns              -282.1 ns
clock tree: setup, slow            -0.821 ns, TNS        +0.090 ns
                                   -5.4 ns
clock tree: hold, slow / fast      +0.043 / +0.036 ns    +0.057 / +0.038 ns
clock tree: lanes from the top's   -0.010 / -0.105 ns    -0.017 to -0.023 /
mean, slow / fast                                        -0.117 to -0.122 ns
global route: overflow, first      204                   14
route
global route: setup, slow          -0.431 ns, TNS        -0.302 ns, TNS
                                   -15.2 ns              -1.8 ns
global route: hold, slow / fast    -1.455 / -0.871 ns    +0.077 / +0.051 ns
global route: top registers'       2.465 ns              1.482 ns
spread, slow
=================================  ====================  ====================

The placement's worst paths are now the reset's recovery into
``u_cfg_hub``, behind a string of seven ``sg13g2_buf_1`` repair buffers
(-2.078 ns), which the tree stage's repair mends; rotator 0 reads
-2.028 ns there. At global route the worst setup path is the reset's
recovery at ``u_ifft.u_delay32`` (-0.302 ns), then IFFT stage 4 and
``u_cfg_hub.steer_rdata`` (-0.122 and -0.110 ns), and rotator 0 is within
0.05 ns. The 14 units of overflow left lie at the upper west lane's edge
beside the die's west edge and at the mouth of the channel between the
upper lanes. Hold needed 171 buffers at global route, and no scan input
was left for delay cells. ``runs/top_rebuild_9.png`` is the estimated
congestion (RUDY) over the global route: the band's centre between the
lanes' pin clusters stays the hot part, and the ends are cool.

The lane (``rebuild_4``)
~~~~~~~~~~~~~~~~~~~~~~~~

The lane ran ``make build/arf_lane/6_final.gds`` in a clean clone of
0503c2a. Synthesis to the clock tree took 15 minutes, and the tree stage
ended at setup +0.065 ns at slow and hold +0.042 ns at fast. Its first
global route did not converge: after 50 iterations the router dropped one
clock net's non-default rule (``u_solver.g_band[0].forward_clk``, then
four more solver bands) and started 50 iterations again, about six
minutes a rule, and the run was stopped after 32 minutes. A probe of the
route on the same tree without the rules (272 nets) ended its 50
iterations at 98 units of overflow, at most two in a tile, by the solver's
clock gates next to the covariance memory (x 600 to 800 um, y 600 to
1,000 um). The first ECO takes the rules off and routes the whole lane
again anyway, so the global route stage now takes them off before the
route and ends the route and its incremental rounds with what overflow
is left, for the detailed router (flow/lane/global_route.tcl). The stage
was started again from the saved tree.

``rebuild_4`` ran the changed stage from its tree. The route ended its 50
iterations at 98 units of overflow, setup repair on the route's estimates
stopped at -1.089 ns (``u_solver.u_cmac.operand_right0[19]``, TNS
-6.0 ns), and hold repair started from 1,002 endpoints at -3.939 ns and
was stopped after 30 minutes. A probe of the first route found the cause:
the solver's band clock gates sit in the channel between the weight and
covariance memories, whose pins both open into it, and the route takes
their output nets round the congestion there (``u_solver.g_band[8]``'s
``u_forward_gate`` drives 0.394 pF, 0.968 ns of slew at fast), so those
bands' registers are clocked over 1.4 ns late. With the clock nets on
Metal4 and Metal5 only, the first route left 109 units and hold
-1.846 ns at fast, no better. The channel holds the updater, whose rounded
forgetting (0503c2a) first came as a third operand of its 33-bit
difference adder; the rounding can go in as the carry of the adder that
already forms the new value, since ``rnd(d, k)`` is ``(d >>> k)`` plus bit
``k - 1`` of ``d``, so the lane is built again with that form.

``rebuild_5`` built the lane again from that RTL (the carry form, commit
8597aba), with the stage that takes the rules off. Synthesis gave 113
cells and 3,180 um2 less than ``rebuild_4``, the tree stage ended at
setup +0.007 ns and hold +0.038 ns at fast, and the first route left 46
units of overflow (98 in ``rebuild_4``). Setup repair on the route's
estimates ended at -0.164 ns (TNS -0.3 ns, ``u_solver.peak[26]``), and
hold repair took the lane from -0.644 ns at 293 endpoints to -0.274 ns at
one scan input (``u_cov_port.macro_write_data[26]``), against -1.089 ns
and -3.939 ns in ``rebuild_4``. The stage's antenna repair on the global
routes then inserted 93 diodes and had not finished rerouting them after
20 minutes, since every round reruns the overflow iterations while
overflow is left. The stage now only reports antennas on global routes,
as the top's does, and leaves the repair to the rounds on the detailed
routes (flow/lane/route.tcl); it was started again from the tree.

The stage then ended at setup -0.740 ns at slow (TNS -9.6 ns), the last
incremental route having taken back 0.58 ns of its repair, and hold
+0.188 ns at slow and -0.274 ns at fast, with 108 nets over the antenna
ratio on global routes. The lane's registers spread over 1.137 ns at slow,
and its memories are clocked 0.36 to 0.43 ns before the registers' mean.

The route stage then routed the lane with 0 violations after four
iterations of the detailed router, and its antenna rounds repaired 106
nets and then 5, with none left in the third (3,312,287 um of wire). On
that routed lane's extraction the first ECO read setup -2.000 ns at slow
(TNS -56.0 ns), hold +0.086 ns at slow and -0.245 ns at fast, and 200
slew, 65 capacitance and 6 fanout misses (up to 5.09 ns of slew on
``u_solver.steer_word[17]``). Its repair on those parasitics ended at
setup +0.034 ns and hold +0.050 ns at fast, before the stage routes the
whole lane again; ``rebuild_3`` read -1.052 ns and +0.033 ns at the same
points. The stage was still routing when the session's work was landed,
so no figure after it exists, and the second ECO, where ``rebuild_3``
crashed, was not reached.


The first ECO's full route then ended with 0 violations, and its antenna
rounds left none (3,212,018 um of wire). The second ECO, where
``rebuild_3`` had crashed, ran through on this layout: on the first ECO's
extraction it read setup -0.364 ns at slow (TNS -1.7 ns) and hold
-0.237 ns at fast, and its repair left setup +0.100 ns and hold -0.024 ns
at fast, with slew misses kept at the steering memory's data inputs
(1.17 ns against the memory's 0.6 ns) and on the ``cov_word`` nets that
the memories' pins crowd. The third ECO, on the second's extraction, read
setup -0.047 ns at slow and hold -0.023 ns at fast, and gave one register
a later clock (+0.014 ns, hold +0.040 ns at fast).

The fourth ECO (flow/lane/eco_drive.tcl) taps the late ``cfg_rdata``
registers of the steering port from earlier tree nets. Its taps named the
signed-off history's tree, so they were set again from a probe of this
layout's clock arrivals: on the second ECO's extraction the registers'
mean is 2.936 ns at slow, and fourteen ``cfg_rdata`` registers are clocked
0.47 to 0.75 ns after it, in a group of ten at y 695 to 740 um and one of
four at y 440 to 455 um; each group takes the nearest tree buffer whose
input is early (2.650 ns, 2.651 ns and 2.900 ns). Its first run stopped
the router with DRT-0222 on ``clkbuf_leaf_162_clk_regs``, a tree buffer
whose loads had all gone to taps, so such a buffer now comes out with its
net. The second run buffered 93 far clock pins and 36 drivers, took the
taps' registers from 3.68 ns to 2.759 ns and from 3.40 to 3.45 ns to
3.006 ns, and left hold +0.050 ns after repair; the detailed router then
stopped in its pass over tiles of guides with an error from inside it
(``vector<bool>::_M_fill_insert``) and nothing was saved. The top's
repeater stage had met the same error, and routes in a session of its
own; the drive stages now save their edited database and route it in a
stage of their own (flow/lane/route.tcl with ``ROUTE_FROM``).

The top from the side-by-side floorplan (``top_rebuild_9``) routed with 0
violations (3,539,843 um of wire; antenna rounds 108, 1 and 1 nets). On
its extraction the first ECO read setup -3.883 ns at slow (TNS -254 ns,
reset recovery into ``u_cfg_hub`` and the hub's ``steer_rdata``), and its
repair left -0.324 ns (TNS -5.3 ns, rotator 0's ``out_data[21]``) and hold
+0.113 ns at slow and +0.050 ns at fast; it routed with 0 violations and
its antenna rounds found no net. The first detour pass routed 62 nets
inside their pins' box; the second (146 nets) stopped in the detailed
router with the same ``vector<bool>::_M_fill_insert`` error.

Routed in a session of its own, the drive ECO's edited lane stopped at the
same point (90% of the router's fourth iteration, its pass over tiles of
guides), and so did the top's second detour pass (at the start of that
iteration); another seed (``-or_seed 7``) changed nothing on the lane.
Routes of three iterations (``-droute_end_iter 2``) from the state that
the last one left, with the nets of the violations ripped up, did not
converge: 45, 52, 58 and 64 violations on the lane, 77, 135 and 217 on
the top. A second call of the router in one session also keeps the first
call's last iteration. Every crash of that iteration, here and in the
signed-off history's repeater stage, came on nets whose guides cover their
pins' whole box on every layer, while the global router's guides are one
cell wide across their layer's direction. With each guide wider than one
cell both ways cut into one-cell strips along its layer's direction before
the route (flow/common/reroute.tcl: 731 nets and 30,453 strips on the
lane), the lane's drive route went from 45 violations after the third
iteration to 0 after the fourth, and the top's detour pass from 77 to 0.

With the strips, the first drive round ran on (its route from 45 to 0
violations in the fourth iteration; antenna rounds 3 and 0 nets), and the
second round, on the first's extraction (setup +0.013 ns at slow, hold
-0.068 ns at slow and -0.052 ns at fast before it), buffered 10 far clock
pins, repaired hold to +0.065 ns at fast, and routed its 250 changed nets
(248 nets as 11,771 strips) to 0 violations. The finished lane
``lane_final_7`` (runs/lane_final_7.png) read setup +0.013 ns at slow and hold
-0.002 ns at fast on one scan input, with its registers spread over
1.355 ns at slow and the memories clocked 0.35 to 0.45 ns before the
registers' mean. Sign-off's timing group on it (``lane_timing7``, signoff
1.6d) read the same hold miss, and failed electrical on two tree buffers
of ``u_output.hold_clk`` with 16 loads against the kit's 8; sdc, clocks,
constrained, exceptions and corners passed. With ``-D
input_drive=transition`` (``lane_sdc_retry7``) sdc failed on the driver of
160 inputs again, and setup read +0.017 ns.

A third drive round (lane.mk, ``5_10_drive``) repairs hold to 0.12 ns and
gives each tree buffer over 8 pins a copy of itself on the same input net
for its farther half. It inserted 86 hold buffers for 702 endpoints under
the margin and copied three buffers (the two of ``hold_clk`` and one of
``cov_word_clk``, whose 24 pins include antenna diodes). The legalization
of the new cells took 1,283 nets into the route, which left 4 violations
after 64 iterations; the antenna rounds (10, 1 and 0 nets) ended at 0.
The finished lane ``lane_final_8`` (runs/lane_final_8.png) reads setup
+0.011 ns at slow, hold +0.294 ns at slow and +0.058 ns at fast, and a
register spread of 1.345 ns at slow (228,659 cells, 10,221 buffers, 66%
utilization). Its views, clock table and hand-off constraints are the
committed ones.

The top of ``top_rebuild_9`` (committed lane views before these) ran on
through the generic rounds as a trial of the flow: the second detour
pass routed on strips, the second ECO read setup -4.985 ns at slow on its
extraction (TNS -665 ns, slew misses up to 4.8 ns on delay-line reset and
enable nets after the detour passes) and -0.319 ns after its repair, moved
one register from a branch net to a leaf, and the hold round after it read
-2.549 ns on the routed extraction; the third ECO advanced ``end_step``'s
clock and buffered seven electrical misses. The top is to be built again
on the lane's new views.

The top built from synthesis on those views (``top_rebuild_10``, commit
06f804f, the side-by-side floorplan) ended its clock-tree stage at setup
-0.234 ns at slow and hold +0.038 ns at fast, with the lanes' registers
0.11 ns after the top's register mean at slow and 0.07 ns before it at
fast, and its global route stage at setup -0.317 ns (TNS -1.9 ns), hold
+0.107 ns at slow and +0.050 ns at fast (188 hold buffers), no overflow in
its last route, and a register spread of 1.619 ns at slow.

The whole sign-off of ``lane_final_8`` (``lane_signoff_12``, signoff 1.6d,
from a clean clone of 06f804f with the lane's build folders, ``-j 7
--record``) passed 28 checks: timing in every mode and corner (setup
+0.011 ns, hold +0.058 ns), electrical, clocks, sdc, drc (2,912 s), lvs,
antenna, routing, ir, power, gatesim, equiv, rtl, mutants and the views'
comparison among them. It failed only the goal on the die area: the lane's
floorplan sizes its outline from the synthesized cells at 54%, and the
current RTL synthesizes to 84,374 cells (83,801 for the signed-off
history), so the die is 1802.40 x 1152.90 um, 2.0780e+06 um2 against the
goal's 2,076,400 um2 (0.08% over). The lock check was N/A, because the
clone had no lock folder beside it. runs/signoff.csv holds its figures.

Its detailed route ended with 0 violations after five iterations
(3,227,372 um of wire); the antenna rounds that follow had not ended when
this round landed.
