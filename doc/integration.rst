Clydesdale-ARF integration notes
================================

These notes are for the team that places ``arf_top`` in a chip. The top
holds four placements of one hardened lane (``u_lane0`` to ``u_lane3``, in
R0, MY, MX and R180), the input dealer, the IFFT with its delay-line
memories, the DMA port and the AXI4-Lite slave. The lane of the current
RTL passes the sign-off command on its final layout ``lane_final_9``
(``lane_signoff_15``, SIGNOFF PASS). The hand-off's top of the current
RTL is ``top_rebuild_12``, built from synthesis on the lane's committed
views: its timing ECOs, hold rounds, repeaters, pin buffers, detour
passes, the lanes' clock leaves and a setup round on the routed
extraction. Its whole sign-off run (``top_signoff_18``) fails only the
comparison with the recorded figures, which are ``top_clock_1``'s; flat
timing has no result on it, and its GDS breaks the kit's rule ``TM2.bR``
and the antenna rule (Design rules). The flow now ends each level with
antenna diodes and the top with spaced TopMetal2 pairs; its final
layouts ``lane_final_10`` and ``top_rebuild_13`` are finished but not
signed off, and the lane's views from ``lane_final_10`` are not
committed.
The last top layout with a whole sign-off, ``top_clock_1``
(``top_signoff_17``, SIGNOFF PASS, flat timing ``flat_14``), carries the
RTL before the fixes of commit 0503c2a. The open items at the end say what
a chip team must still expect. Every figure names the run that made it,
and the run records are in ``runs/``.

Views
-----

=================================  ==========================================  ======================  ==================
view                               file                                        made by                 run
=================================  ==========================================  ======================  ==================
lane abstract                      ``views/arf_lane/arf_lane.lef``             ``make views-lane``     ``lane_final_9``
lane timing, slow, fast, typical   ``views/arf_lane/arf_lane_CORNER.lib``      ``make views-lane``     ``lane_final_9``
lane pin order                     ``views/arf_lane/arf_lane_pins.csv``        ``make handoff-views``  ``lane_final_9``
lane budgets                       ``views/arf_lane/arf_lane_budgets.csv``,    ``make lane-budgets``   ``top_clock_1``,
                                   ``.sdc``                                                            ``lane_final_6``
lane clock insertion               ``views/arf_lane/arf_lane_clock.csv``       ``make lane-clock``     ``lane_final_9``
constraints by mode and corner     ``views/LEVEL/LEVEL.MODE.CORNER.sdc``       ``make handoff-views``  both final layouts
GDS, netlists, SPEF by corner      ``build/handoff/`` (not committed)          ``make handoff``        both final layouts
=================================  ==========================================  ======================  ==================

The committed views are compared with freshly written ones by the
sign-off command at each level (``[[rebuilt]]``). The lane's views are
those of ``lane_final_9``, the lane of the current RTL (``lane_final_8``
with its east edge moved in to 8.16 um past the core), which
``top_rebuild_11`` and ``top_rebuild_12`` read; the lane budgets above are
still those measured on the layouts of the RTL before the fixes
(``top_clock_1``, ``lane_final_6``). The history's
views equalled fresh ones in ``lane_signoff_11`` (lane, with the pin
limits) and ``top_signoff_17`` (top). The lane's Liberty views are written one
corner per OpenROAD session, because with several corners loaded the fast
view gets the slow corner's clock-to-output and hides hold misses at the
top. The lane's abstract keeps one obstruction box per layer for the
inside of the lane, at least 8 um from each edge, and outside it the
lane's own shapes, each bloated by the layer's spacing, so the parent may
route between its pin stubs.

Top pins
--------

===========  ===========================================================  =============================
edge         pins                                                         budget outside the top
===========  ===========================================================  =============================
west         ``clk``, ``rst_n``, ``snap_*``, ``scan_en``, ``test_mode``,  5.6 ns for ``snap_*``
             ``scan_in``
east         ``dma_*``, ``scan_out``                                      3.9 ns for ``dma_*``
north        ``aclk``, ``aresetn``, ``s_axi_*``, ``irq``                  8.6 ns of the 17.24 ns
                                                                          ``aclk`` period
===========  ===========================================================  =============================

The budgets are the specification's, with an ``sg13g2_buf_2`` driver and
20 fF on every port. The scan ports get half of the 40 ns shift cycle each
way. ``snap_ready`` and every ``dma_*`` output come straight from flops.
``dma_ready`` passes one gate into the DMA register's load, which the
3.9 ns budget leaves room for. The full port list is in the interface
document (Clydesdale-ARF interface and arithmetic, Top ports).

Clocks
------

``aclk`` must be ``clk`` divided by two from the same source, with its
rising edges on every other rising edge of ``clk``. The two are timed
together as related clocks and no synchronizer sits between them, so the
chip must guarantee that phase relation to within the clock uncertainty
(0.26 ns setup, 0.05 ns hold). In scan shift both clock ports run at
40 ns.

The clock report (``make clock-report``, run ``clock_report_3`` on
``top_clock_1``) measures the trees over the assembled top, without
derates, in ns from the clock port:

=====================================  ================  ================  ================
figure                                 typical           slow              fast
=====================================  ================  ================  ================
top ``clk`` registers, mean            3.917             6.163             2.696
top ``clk`` registers, spread          1.351             2.104             0.918
lane registers, mean (lane 0)          3.257             5.008             2.271
lane registers, spread                 1.259             1.572             1.039
top latency at a lane's ``clk`` pin    1.66 to 1.79      2.61 to 2.73      1.13 to 1.25
lane insertion from its pin, mean      1.483             2.288             1.034
``aclk`` registers                     3.68 to 3.70      5.94 to 5.96      2.50 to 2.51
clock-pin slew at registers, worst     0.121             0.173             0.100
=====================================  ================  ================  ================

The chip sees the top's ``clk`` insertion delay of about 3.9 ns at
typical (6.2 ns at slow) and its ``aclk`` insertion of about 3.7 ns. The
report fails five of its six views on the limits of the plan: 234 inputs
of tree buffers and gates have over 150 ps of slew at typical (0.833 ns
worst, inside the lanes), the lanes' registers sit 1.154 to 1.206 ns
before the top's on average at slow, the lanes' port registers of scan
are up to 1.426 ns before the top's mean at slow, and the ``aclk`` to
``clk`` crossings are -0.026 to +0.522 ns apart at slow.
Setup and hold pass with these trees at every level and flat.

A parent that builds its own tree should balance each lane's ``clk`` pin
on the lane's register mean, not on the Liberty view's maximum clock-tree
path, which is the lane's latest register (3.575 ns at slow). The lane's
clock view ``views/arf_lane/arf_lane_clock.csv`` gives that mean from the
pin against the slew there: 2.43 ns at slow and 1.12 ns at fast with
0.3 ns of slew at the pin (``lane_final_6``). Balanced on the latest
register, the top's own tree builder put the lanes' registers about
1.15 ns before the top's and delayed the top's registers to 6.2 ns at
slow, which is the offset in the table above. The top's clock-tree stage
now takes the lanes' pins off the tree builder, feeds them by a trunk of
their own and balances them on the lane's clock view (commit 207e349).
On a fresh placement this gives, at the clock-tree stage, the top's
registers 3.675 ns after the port at slow and each lane's register mean
+0.106 ns from the top's at slow and -0.058 ns at fast
(``top_rebuild_3``, runs/rebuild.rst). On global-route parasitics the
same layout reads the lanes +0.24 ns from the top's mean at slow, so the
balance is to be read again once routed. No final layout has been built
with that stage yet, so the table above still describes the signed-off
layouts.

Resets
------

Both resets assert asynchronously and are released through a two-stage
synchronizer in their own domain, and each lane synchronizes its own
``rst_n``. The minimum length of each is 16 ``clk`` cycles (8 ``aclk``
cycles). They may be applied in any order, may overlap, and at power-up
both must be asserted together for at least the minimum.

``rst_n`` alone clears every ``clk``-domain register: the input dealer,
which then waits for ``snap_first``, the lanes' counters and written
flags, the IFFT pipeline, the output port and ``IRQ_STATUS``. A range
sample in progress is lost. The memories keep their contents, so the
steering vectors survive it. ``aresetn`` alone returns the AXI4-Lite
registers to their reset values (solvers disabled), and the ``clk`` side
drops an access that it was handling. The benches apply each reset alone in
mid-traffic, at its minimum length, with an access in the first cycle
after it, from a random start and in each cycle of a transfer between the
clocks (runs/benches.rst, Reset tests).

Scan
----

``test_mode`` high turns every reset synchronizer into a bypass and opens
every clock gate, and ``scan_en`` selects the scan path of every flop. The
top has 40 chains: lane ``k``'s chain ``i`` runs from ``scan_in[8k+i]`` to
``scan_out[8k+i]``, and the top's own eight chains take bits 32 to 39.
Each lane has 5,358 scan flops in chains of 643 to 714, and the top 5,448
of its own in chains of 681, so a load takes 714 shift cycles. Shift runs
at 25 MHz (40 ns) and is timed in mode ``shift`` at both levels. The scan
shift simulation loads and unloads every chain of the final netlists
(``make scan-shift-lane``, ``make scan-shift-top``).

Power
-----

The lane's grid is Metal1 rails with Metal5 straps and TopMetal1 straps,
which are its supply pins, and Metal5 also crosses each memory's Metal4
supply pins. The top's grid is TopMetal1 and TopMetal2, joined to each
lane's TopMetal1 pins from TopMetal2. The chip connects ``VDD`` and
``VSS`` to the top's TopMetal2 straps. The 3% static drop is shared as
1.5% in each level:

=========  ==========  ===============  =====================  =====================
level      power       static drop      current density VDD    current density VSS
=========  ==========  ===============  =====================  =====================
lane       39.69 mW    0.097% (1.2 mV)  30.9% of the limit     29.0% of the limit
top        203.8 mW    0.22% (2.7 mV)   62.8% of the limit     57.7% of the limit
=========  ==========  ===============  =====================  =====================

Power is at typical over the bench's sustained workload, the top's with
its four lanes. The drops assume ideal supplies at each level's pins, so
the chip's own grid drop comes on top. The current densities are the
worst Metal1 rails against the technology LEF's DC limits
(``lane_signoff_11``, ``top_signoff_17``).

Design rules
------------

Each level passes the kit's KLayout deck, as the sign-off command runs it,
with no marker. The lane runs the main and the extra rules. At the top the
extra rules (latch-up and the like) are left out, as the sign-off command
leaves them out at a release of over 10,000 cells: on the top's GDS they
ran for over 90 minutes (``top_drc_1``, ``top_drc_2``) against about 20
for the main rules.

The lane's abstract carries no antenna values, and a memory's own wire on
an input takes up to 41% of the kit's antenna limit, so the flow's own
antenna check cannot judge a net that crosses a lane's or a memory's
edge. The flow's last stages give each such input a diode
(``sg13g2_antennanp``) beside it: at the top, every lane input but
``clk`` and the tied ones, and every input of the delay-line memories but
their clocks; in the lane, every input of its memories but the clock. The
diode stands in the pin's column where there is room, joined to the pin
on Metal1 and Metal2. The own check ``make antenna-lane`` and ``make
antenna-top`` runs the kit's antenna deck on each level's GDS with diodes
and drivers counted only from the metal that joins them, the lanes' and
memories' metal and gates included. The hand-off has no abstract of the
top, so the top's own input pins carry no antenna values for the chip's
router.

The top's TopMetal2 grid is pairs of 8 um ``VDD`` and ``VSS`` straps at a
pitch of 60 um. The flow's last top stage sets each pair 5.0 um apart, as
rule ``TM2.bR`` wants beside a line wider than 5.0 um over a run of more
than 50 um: the upper strap and its pin shapes stand 1.0 um above the
grid stage's place (``make drc-top-metal`` checks the rule).

The hand-off's top ``top_rebuild_12`` predates these stages: its GDS
breaks ``TM2.bR`` at each of its 48 pairs and has one net over the
antenna limit (the repository's front page, Clydesdale-ARF, Known
issues). The flow's final layouts with the stages, ``lane_final_10`` and
``top_rebuild_13``, are described in ``runs/antenna.rst`` (Finished
layouts), with the checks run on their GDS.

Lane port budgets
-----------------

Every lane port is registered inside the lane, and the top drives and
receives the lane's pins from registers in its spine or from its own
ports. A port's budget is the part of the clock cycle spent outside the
lane. Delays count from the mean clock arrival at the lane's registers,
as the lane's constraints count them. An input budget of 5.0 ns means that
the data reaches the lane's pin at most 5.0 ns after the lane's registers
are clocked. An output budget of 4.31 ns leaves the lane the rest of the
cycle less the 0.26 ns setup uncertainty. A negative output ``-min`` is the
time for which the top's capture registers, clocked later than the lane's,
need the lane's data held after the edge.

Budgets
~~~~~~~

==========================  ===  ===============  ================  ==========  ====
ports                       dir  func -min, -max  shift -min, -max  transition  load
==========================  ===  ===============  ================  ==========  ====
``clk``                     in   period 8.62      period 40         0.4
``rst_n``                   in   4.31 of 8.62     4.0 of 20         0.5
``scan_en``, ``test_mode``  in   held at 0        held at 1         0.5
``in_valid``, ``in_data``   in   0, 5.0           0, 20             0.5
``in_ready``                out  -0.2, 4.31       -0.2, 20                      20
``out_valid``               out  -0.4, 4.9        -0.4, 20                      60
``out_data``                out  -0.1, 4.31       -0.1, 20                      60
``out_ready``               in   0, 4.31          0, 20             0.5
``cfg_*`` inputs            in   0, 4.8           0, 20             0.5
``cfg_ack``, ``cfg_rdata``  out  -0.17, 4.31      -0.17, 20                     20
``evt_fault``               out  -0.35, 4.31      -0.35, 20                     20
``scan_in``                 in   0, none          0, 23.5           0.5
``scan_out``                out  -0.1, 5.7        -0.1, 21.5                    20
==========================  ===  ===============  ================  ==========  ====

Delays and transitions are in ns, loads in fF. The transitions are the
most that the top may present at each pin, and the loads the most wire
and pin capacitance that the top may hang on each output. For hold the
budgets assume at least 0.03 ns and 2 fF. The reset asserts
asynchronously, so its budget is the share of the reset's bound from the
top's port (8.62 ns in ``func``, 20 ns in ``shift``) that is spent before
the lane's pin, and the lane's own tree gets the rest. In ``func`` the top
makes setup into ``scan_in`` false, so that port has a hold budget only.

``views/arf_lane/arf_lane_budgets.csv`` holds one row per port and mode,
and ``views/arf_lane/arf_lane_budgets.sdc`` the boundary constraints of
mode ``func``. Both are written by ``flow/lane_views/write_budgets.py``
from the hand-kept table ``flow/lane/port_budgets.csv``. The delays name
``u_solver.g_diagonal[3].norm_held[21]$_DFF_P_/CLK`` as their reference
pin, the register nearest the lane's mean at both slow and fast (within
1 ps on ``lane_final_6``).

The same table is read by the lane's own constraints
(``flow/lane/port_budgets.tcl``) and by ``make views-lane``, which writes
its transitions as ``max_transition`` on each input pin of the lane's
Liberty views and its loads as ``max_capacitance`` on each output pin: the
load budget plus the lane's own net that the view puts on that pin, since
the timer counts that net into the pin's load. The top's own sign-off
(check ``electrical``) therefore holds the top's nets to the budgets, and
so does any tool that reads the views. The lane's constraints drive each
input from ``sg13g2_buf_2``, because the sign-off command wants a driving
cell on every input and the timer then ignores an input transition. A
run with ``-D input_drive=transition`` times the lane with the table's
transition at every pin instead: ``lane_transition_1`` on ``lane_final_6``
passes setup (+0.014 ns) and hold (+0.027 ns) that way.

Budgets against the final top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives, for each port group, the top-side delay in ns of the
nearest and the farthest instance (the smallest and the largest), counted
in the budgets' frame. At slow that is the latest arrival at an input or
the delay that the top needs after an output, and at fast the earliest
arrival or the shortest delay after an output. The top's margin is the
budget less its delay at slow and its delay less the budget at fast, for
the half-period split that the lane was first closed with (half) and for
the chosen budgets, which the lane's constraints use now. The lane's
margin is its worst slack on the port paths against the same budget.

==================  =====  ======  ==============  ==============  ====  ======  =======  ======  ======  =======
ports               mode   corner  nearest         farthest        half  top     lane     chosen  top     lane
==================  =====  ======  ==============  ==============  ====  ======  =======  ======  ======  =======
rst_n               func   slow    1.621 u_lane0   1.661 u_lane3   4.31  +2.648  +3.611   4.31    +2.648  +3.750
in_valid, in_data   func   slow    4.524 u_lane0   4.593 u_lane3   4.31  -0.283  +1.931   5.0     +0.407  +1.371
in_ready            func   slow    0.704 u_lane2   1.451 u_lane1   4.31  +2.859  +2.713   4.31    +2.859  +2.750
out_valid           func   slow    3.894 u_lane2   4.534 u_lane1   4.31  -0.224  +2.116   4.9     +0.366  +1.590
out_data            func   slow    1.998 u_lane3   3.624 u_lane0   4.31  +0.686  +2.378   4.31    +0.686  +2.457
out_ready           func   slow    1.945 u_lane2   2.572 u_lane1   4.31  +1.738  +2.667   4.31    +1.738  +2.725
cfg inputs          func   slow    4.065 u_lane2   4.391 u_lane1   4.31  -0.081  +2.041   4.8     +0.409  +1.582
cfg_ack, cfg_rdata  func   slow    2.212 u_lane3   2.535 u_lane0   4.31  +1.775  +0.837   4.31    +1.775  +0.963
evt_fault           func   slow    0.040 u_lane1   0.855 u_lane0   4.31  +3.455  +2.456   4.31    +3.455  +2.504
scan_in             func   slow    6.713 u_lane1   7.310 u_lane0   4.31  -3.000  +2.030   none    -       -
scan_out            func   slow    4.544 u_lane3   5.309 u_lane0   4.31  -0.999  +2.140   5.7     +0.391  +0.841
in_valid, in_data   func   fast    0.630 u_lane0   0.737 u_lane1   0     +0.630  +0.130   0       +0.630  +0.131
in_ready            func   fast    -0.062 u_lane2  0.154 u_lane1   0     -0.062  +0.381   -0.2    +0.138  +0.179
out_valid           func   fast    -0.211 u_lane2  -0.137 u_lane1  0     -0.211  +0.613   -0.4    +0.189  +0.218
out_data            func   fast    -0.028 u_lane2  0.084 u_lane1   0     -0.028  +0.191   -0.1    +0.072  +0.073
out_ready           func   fast    0.434 u_lane2   0.632 u_lane1   0     +0.434  +0.155   0       +0.434  +0.182
cfg inputs          func   fast    0.414 u_lane2   0.534 u_lane0   0     +0.414  +0.130   0       +0.414  +0.118
cfg_ack, cfg_rdata  func   fast    -0.145 u_lane3  -0.030 u_lane0  0     -0.145  +0.204   -0.17   +0.025  +0.033
evt_fault           func   fast    -0.257 u_lane1  0.034 u_lane3   0     -0.257  +0.436   -0.35   +0.093  +0.087
scan_in             func   fast    0.459 u_lane2   0.658 u_lane1   0     +0.459  +0.123   0       +0.459  +0.144
scan_out            func   fast    -0.018 u_lane3  0.172 u_lane0   0     -0.018  +0.204   -0.1    +0.082  +0.086
rst_n               shift  slow    1.621 u_lane0   1.661 u_lane3   0     -1.661  +13.461  4.0     +2.338  +9.875
scan_in             shift  slow    22.403 u_lane1  23.000 u_lane0  20    -3.000  +17.720  23.5    +0.500  +14.316
scan_out            shift  slow    20.234 u_lane3  20.999 u_lane0  20    -0.999  +17.830  21.5    +0.501  +16.421
==================  =====  ======  ==============  ==============  ====  ======  =======  ======  ======  =======

Half the period fits setup for ``in_ready``, ``out_data``, ``out_ready``,
``cfg_ack``, ``cfg_rdata``, ``evt_fault`` and the reset in ``func``, at
every instance. It does not fit the snapshot inputs (0.28 ns short at
``u_lane3``, 2.2 mm from the input dealer), the configuration inputs
(0.08 ns), ``out_valid`` (0.22 ns) or ``scan_out`` (1.0 ns). The chosen
budgets move 0.5 to 1.4 ns of the lane's margin on those ports, which was
1.9 to 2.1 ns, to the top. The scan ports miss by most, because they run
to and from the top's own ports, whose budgets already take half the
cycle outside the chip. Every output group misses hold with a
``-min`` of 0 at its worst pin, because the top's capture registers are
clocked about 0.5 ns later than the lane's at fast (2.70 ns on average in
``top_signoff_10``, the lanes' about 2.2 ns). Each chosen ``-min`` splits
the two sides' combined margin about evenly, and the configuration outputs
keep only 25 and 33 ps. In ``shift`` the other groups keep at least
15.4 ns on the top's side and 16.5 ns on the lane's with half of the
40 ns cycle, and hold is as in ``func``. The reset misses in ``shift``
because the lane took all of the top's 20 ns bound for its own tree,
which uses 6.5 ns of it.

Transitions and loads
~~~~~~~~~~~~~~~~~~~~~

We fitted the wire of the top's 12,519 routed signal nets of 50 um or
more in ``top_final_8``'s slow extraction. Metal2 to Metal5 each give
0.44 ohm/um and 0.17 to 0.20 fF/um, with about 20 ohm per via. The lane
pins' nets come to 0.95 ohm/um with their vias and 0.21 fF/um (0.145 fF/um
at fast). A segment's own RC delay is then only 0.1 ns at 1 mm, so the
slew at a lane pin is set by the driver against the wire's capacitance.
In an RC ladder timed with the platform's slow Liberty (1.0 ohm/um,
0.21 fF/um, a 25 fF lane pin at the end, 0.15 ns into the driver), the
slew at the pin in ns is:

=================  ======  ======  ======  ======
driver             400 um  800 um  1.0 mm  1.2 mm
=================  ======  ======  ======  ======
``sg13g2_buf_2``   0.295   0.532   0.660   0.797
``sg13g2_buf_4``   0.164   0.308   0.396   0.497
``sg13g2_buf_8``   0.108   0.210   0.285   0.374
=================  ======  ======  ======  ======

The delay per mm of an ``sg13g2_buf_4`` stage falls from 0.72 ns at
500 um to 0.51 ns at 1.0 mm and only to 0.45 ns at 2.0 mm, so a longer
spacing gains little and costs slew. We take one ``sg13g2_buf_4`` every
1.0 mm of route (0.40 ns at the pin), and every 800 um before ``rst_n``,
whose pin is 78 fF (0.41 ns). That sets the transition budget at 0.5 ns,
which leaves 0.1 ns for a branch. The lane pays for it in its own timing.
Its setup slack on the input paths falls by 0.16 to 0.28 ns for each ns of
input slew (a probe on ``lane_final_6``), and with 0.5 ns at every input
it keeps the margins of the table above. The clock pin gets 0.4 ns,
today's worst, because the lane's views count its tree from an ideal
edge, and at 0.4 ns its registers are clocked 0.12 ns later than that.

Most of the lane's outputs are driven by ``sg13g2_buf_1`` cells (142 of
172). In the lane's own session its ``out_data`` pins have up to 0.48 ns
of slew at 20 fF and up to 0.58 ns at 40 fF. The load budget was first
set at the 20 fF that the lane was closed with, which keeps them within
the transition budget that the top's first cell gets too: a top buffer
(3.6 fF) at most 80 um of wire from the lane's pin. The top could not
keep that on ``out_valid`` and ``out_data``. The spine's rows along the
lanes' output edges are full, and with a buffer beside each pin that
used over 80% of its budget, 35 outputs were still over it at slow, up
to 53 fF of wire and pins on ``u_lane2/out_data[50]`` (``top_pins_3``,
``top_signoff_14``). A second round of that stage put its buffers up to
76.7 um from their pins and still left 31 over, with setup at -0.131 ns
(``top_pins_4``). So ``out_valid`` and ``out_data`` have a load budget
of 60 fF, 7 fF above the worst that the top gives them, and the other
outputs keep 20 fF. The lane's whole sign-off with that load passes
(``lane_signoff_11``). The top's first cell then takes a slower edge from
those pins, which the lane's views give in their output transition
tables, so the top's timing counts it.

==================  ======================  ==============  ==============  ==========  ==========
ports               far end                 nearest         farthest        over today  worst
==================  ======================  ==============  ==============  ==========  ==========
scan_in             top ports, west edge    1,470 u_lane0   2,505 u_lane3   22 of 32    2.40 ns
in_valid, in_data   input dealer            1,545 u_lane0   2,191 u_lane3   341 of 388  2.18 ns
cfg inputs          configuration hub       309 u_lane3     761 u_lane0     186 of 208  1.69 ns
test_mode           top port, west edge     1,660 u_lane0   2,533 u_lane3   2 of 4      1.68 ns
scan_en             top port, west edge     1,670 u_lane0   2,523 u_lane3   4 of 4      1.48 ns
out_ready           IFFT input collector    330 u_lane2     911 u_lane1     4 of 4      1.18 ns
rst_n               top port, west edge     1,911 u_lane0   2,282 u_lane3   4 of 4      0.94 ns
clk                 clock tree leaf         126 u_lane1     363 u_lane3     0 of 4      0.40 ns
scan_out            top ports, east edge    1,459 u_lane1   2,476 u_lane2   17 of 32    243 fF
out_data            IFFT input collector    461 u_lane2     1,485 u_lane1   263 of 512  193 fF
cfg_ack, cfg_rdata  configuration hub       243 u_lane2     657 u_lane1     76 of 132   105 fF
in_ready            input dealer            30 u_lane2      525 u_lane1     3 of 4      99 fF
evt_fault           configuration hub       49 u_lane0      258 u_lane1     2 of 4      58 fF
out_valid           IFFT input collector    202 u_lane2     1,065 u_lane1   0 of 4      8 fF
==================  ======================  ==============  ==============  ==========  ==========

Distances are in um along the axes from the register or port at the far
end of each pin's worst path to the pin of the nearest and the farthest
instance. The worst figure is the slew at slow at an input and the load
at slow on an output. The final top breaks the transition budget at 563
of its 648 lane input pins at slow (204 at fast), and the load budget at
361 of its 688 lane outputs. Its nets to the lanes are driven by buffers
of every size or straight from registers, over up to 2.5 mm of wire, and
the nets of ``in_data``, most configuration inputs, ``rst_n`` and
``scan_en`` each reach two or four lanes. Meeting the budgets takes a
repeater every 1.0 mm, a driver of its own for each lane's pin, and a
buffer beside each output pin. The figures in this table are from
``top_final_8`` before any repeater.

How the figures were measured
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's side comes from its own timing of ``top_final_8``
(``flow/top/lane_pin_report.tcl``), one OpenSTA session for each corner
and mode. It reads the final netlist with the flow's extraction of that
corner, the platform's standard-cell Liberty, the kit's two-port memory
and the lane's committed views, and the top's SDC with the clock tree
flag set. At each input pin it takes the data arrival and the slew, and
through each output the top's required time with its uncertainty and
reconvergence credit, and the load less the lane pin's own capacitance.
Each figure counts from the arrival at that instance's ``clk`` pin,
midway between its early and late arrival as the budget helper counts a
register. The reset's figure counts from the top's port, as the top's
bound does.

The lane's side comes from ``lane_final_6``
(``flow/lane_views/lane_side_report.tcl``), one OpenROAD session for each
corner and mode, with the lane's SDC and the clock port left without a
driving cell, as the views are written. The lane's registers are clocked
2.332 ns after its pin at slow and 1.070 ns at fast with an ideal edge,
and the session also gives that mean for edges up to 0.8 ns. The top's
figures are moved into the budgets' frame with the mean at each
instance's own clock slew (0.29 to 0.40 ns at slow, 0.12 to 0.21 ns at
fast), and for outputs with the setup or hold uncertainty taken back out.
The lane's own sign-off counts its mean from an ideal edge ahead of the
``sg13g2_buf_2`` that its SDC puts on ``clk`` too (3.112 and 1.307 ns in
``lane_signoff_7``), 0.78 and 0.24 ns later than from the pin. The
lane's margins under the chosen budgets come from the same session run on
``views/arf_lane/arf_lane_budgets.sdc`` and its ``shift`` counterpart.
``flow/top/lane_pin_routes.tcl`` gives the distances from the top's
database, and ``runs/lane_pin_slew_top.csv`` lists every lane pin's slew
or load with the worst instance first.

Each side's figure is its own worst over its pins, so the two margins do
not add up to the top's slack through the views. Pin by pin, with
today's budgets, the top's slack is 0.07 to 0.17 ns above the sum at the
inputs, and from 0.18 ns below to 0.03 ns above it at the outputs at
fast, where the lane's own check took 20 fF. At slow an output with a
load far above 20 fF has less slack than the sum, by up to 1.09 ns on
``scan_out[1]`` of ``u_lane3`` (243 fF).

Open points
~~~~~~~~~~~

* The chosen delays are taken on today's nets. Repeaters will change the
  top's delays to the pins, so ``flow/top/lane_pin_report.tcl`` has to run
  again on the layout that meets the transition and load budgets.
* Sixteen outputs (14 ``cfg_rdata`` bits, ``cfg_ack`` and ``evt_fault``)
  have over 0.5 ns of slew at the lane's own pins even at 20 fF, up to
  1.33 ns on ``cfg_rdata[21]``, whose pin the view gives 425 fF of its
  own. The views give these outputs 0.03 to 0.16 ns of transition at loads
  up to 47 fF, so the top does not see it. They need a buffer at the pin
  inside the lane.
* The lane's views are scalar at the inputs and count the clock tree from
  an ideal edge, so the top's timing does not see the transition budgets.
  The views therefore carry them as limits on their pins
  (``flow/lane_views/pin_limits.py``, run by ``make views-lane``), and the
  top's own sign-off checks them: ``top_final_8`` failed there at 563
  inputs and 351 outputs (``top_signoff_13``). The final layout
  ``top_clock_1`` has repeaters on the nets to the lanes
  (``flow/top/eco_repeaters.tcl``) and a buffer beside each lane pin that
  used over 80% of its budget (``flow/top/eco_pin_buffers.tcl``), and on
  it no lane pin is over its limit (``top_signoff_17``), with the 60 fF
  budget on ``out_valid`` and ``out_data`` told above. A chip team that
  reads these views into its own top gets the same limits.
* The measured figures in the tables above were taken on
  ``top_final_8``. The commands of ``make lane-budgets`` run on
  ``top_pins_3`` (``lane_budgets_3``) and on ``top_clock_1``
  (``lane_budgets_4``) gave the same delay budgets, and
  ``runs/lane_pin_slew_top.csv`` now lists each lane pin's slew or load on
  ``top_clock_1``, worst instance first (``runs/lane_pin_slew_top_top_final_8.csv``
  on ``top_final_8``): the worst output carries 42.4 fF of the top's wire
  and pins, the worst input has 0.396 ns of slew.
* The ``-min`` budgets of the configuration outputs keep 25 and 33 ps.

Hand-off
--------

The hand-off is one folder, ``build/handoff/``, built by ``make handoff``
from the lane's and the top's final databases (``build/arf_lane`` and
``build/arf_top``) and the lane's views (``build/arf_lane_views``). The
target empties the folder, checks that the databases were built from the
checkout, writes the constraints and the pin order, copies the rest and
writes ``MANIFEST.csv`` last. A folder without the manifest is
incomplete. Logs and the dry run of the stage check go to
``build/handoff_logs/``. A full run takes about three minutes, most of it
in twelve OpenROAD sessions, two at a time (``HANDOFF_JOBS``).

============================================  ===========================================================
file                                          content
============================================  ===========================================================
``arf_lane.gds``, ``arf_top.gds``             each level's final GDS, the top with its lanes and memories
``arf_lane.v``, ``arf_top.v``                 each level's final netlist
``LEVEL_slow.spef``, ``_fast``, ``_typ``      each level's extracted parasitics by corner (the flow's
                                              ``6_final_slow.spef``, ``6_final_fast.spef`` and
                                              ``6_final.spef``)
``arf_lane.lef``                              the lane's abstract
``arf_lane_slow.lib``, ``_fast``, ``_typ``    the lane's timing views
``LEVEL.MODE.CORNER.sdc``                     each level's constraints for mode ``func`` or ``shift``
                                              at one corner, as the timer holds them
``arf_lane_pins.csv``                         the lane's signal pins in order along each edge
``arf_lane_budgets.csv``, ``.sdc``            the lane's port budgets, copied from ``views/arf_lane``
``MANIFEST.csv``                              every file with its size, sha256, source, run, commit and
                                              the state of the work tree
============================================  ===========================================================

Constraints
~~~~~~~~~~~

The SDC of each mode sources the sign-off command's budget helper, which
counts every port budget from the registers' mean clock arrival and
names the register nearest that mean as the delay's reference pin. That
register depends on the clock tree and on the corner, so the constraints
are written once per corner. For each file an OpenROAD session reads
the level's final netlist, the platform's standard-cell Liberty and the
kit's memory Liberty of that corner (the top also the lane's committed
views), the corner's SPEF and then the SDC with ``clock_tree_built`` set,
and writes it out with ``write_sdc``. The result has no ``source`` line
and no Tcl, and gives capacitance in pF and time in ns, the Liberty's
units. Any warning while the SDC is read stops the session, because a
constraint that the timer cannot apply is left out of its copy.

The three corners of a mode differ only in their reference pins. At slow
and typical they are the registers that the sign-off runs
``lane_signoff_7`` and ``top_signoff_10`` chose, and the files equal the
constraints that those runs read back but for the order of the
``set_load`` lines and their unit. At fast these sessions read the
flow's fast SPEF, which the sign-off command does not (it extracts its
own). Since that SPEF carries 0.88 times the nominal capacitance, the
lane's fast files name ``u_solver.g_band[5].scaled_held_re[3]``, the
register that ``lane_signoff_7`` took, and the top's name
``u_ifft.g_stage[0].u_stage.stored[17]`` and, for the AXI ports,
``u_axi_slave.access_word[1]``.

Pin order
~~~~~~~~~

``arf_lane_pins.csv`` is read from the lane's abstract LEF. It has one
row per signal pin with its name, direction, interface, edge, layer, the
offset of its centre along the edge (from the west end of the north and
south edges, from the south end of the east and west edges) and its width
along the edge, both in um, in order of edge and offset. The supply pins
are TopMetal1 straps across the lane and are not in the table. A pin
that lies on no edge or on two, has more than one shape, or has a name
outside the known interfaces stops the script.

Committed views
~~~~~~~~~~~~~~~

The constraints and the pin order are committed under ``views/arf_lane``
and ``views/arf_top``, beside the lane's abstract and Liberty, each with
a first line that names its generator. ``make handoff`` compares the
committed abstract and Liberty with the built ones in
``build/arf_lane_views``, and the committed constraints and pin order
with the ones it has just written, and stops on any difference. The
sign-off command does the same for the files that ``[[rebuilt]]`` names. After a layout changes the views are written
afresh with ``make handoff`` (or ``make handoff-views``, which writes
only the constraints and the pin order into ``build/handoff_views``
without the source check) and committed with the change.

Source check
~~~~~~~~~~~~

Every flow stage records the sha256 of its committed prerequisites (RTL,
scripts, settings, constraints, lane views) in
``build/LEVEL/sources/STAGE.sha256`` before it runs. The list of stages
comes from the make files themselves. A dry run (``make -n -B``) of the
final databases and of the lane's views, with each level's folder moved
to ``build/handoff_plan``, which is never written, prints the recording
command of every stage that they depend on: 25 for the lane, 41 for the
top and three for the views. For each of those stages the record must
exist, must name exactly the committed prerequisites that the make files
give it now, and ``sha256sum --check`` of it must pass in the checkout.
Any missing record, missing file or differing file stops the target with
its stage and name, before anything is written. Missing databases,
views or budget files stop it too.

The records hold committed files only. They do not tie one stage's
database to the next, so a stage run again after the final database was
written goes unnoticed, and the lane's views are not tied to the lane
database that they were written from. The GDS streaming stage writes no
record.

Variables
~~~~~~~~~

======================  ========================  ===========================================
variable                default                   meaning
======================  ========================  ===========================================
``HANDOFF``             ``build/handoff``         the folder written
``HANDOFF_LANE``        ``build/arf_lane``        the lane's final database and its records
``HANDOFF_TOP``         ``build/arf_top``         the top's final database and its records
``HANDOFF_VIEWS``       ``build/arf_lane_views``  the lane's views and their records
``HANDOFF_BUDGETS``     ``views/arf_lane``        the lane's budget files
``HANDOFF_LANE_RUN``    ``lane_final_9``          the run named in the manifest for the lane
``HANDOFF_TOP_RUN``     ``top_rebuild_12``        the run named in the manifest for the top
``HANDOFF_JOBS``        ``2``                     timing sessions at once
======================  ========================  ===========================================

The databases in ``build/`` were built before the stages kept records,
so ``make handoff`` stops on them until both levels are built again. A
scratch copy with records can be handed off by pointing the variables at
it, for example
``make handoff HANDOFF=SCRATCH/handoff HANDOFF_LANE=SCRATCH/arf_lane
HANDOFF_TOP=SCRATCH/arf_top HANDOFF_VIEWS=SCRATCH/arf_lane_views``.

Open items
----------

* The lane's own constraints drive its inputs from ``sg13g2_buf_2``, as
  the sign-off command's ``sdc`` check wants, and not with the budget's
  transition; ``-D input_drive=transition`` times them with it
  (``lane_transition_1``).
* The clock report fails on the plan's limits, as told under Clocks.
* The databases in ``build/`` predate the stage records, so ``make
  handoff`` stops on them until both levels are built again from a clean
  checkout, and that rebuild has not completed (runs/rebuild.rst).
