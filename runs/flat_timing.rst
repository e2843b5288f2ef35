Flat timing across the levels
=============================

These runs time the assembled top flat, with the top's netlist
(``top_final_8``, build/arf_top) and the lane's (``lane_final_6``,
build/arf_lane) linked into ``u_lane0`` to ``u_lane3``, each level with its
own extracted SPEF. They were made on commit 583510e (RTL 85cdc25) with
OpenSTA 3.1.0 and the flow platform's Liberty.

======================  =====================================================================
run                     what was run
======================  =====================================================================
``flat_10``             ``signoff/scripts/flat_timing.tcl``, four views, one session each
``flat_scan_probe``     flat session at slow/func, lane 0's eight ``scan_in`` nets
                        (``report_net``, ``report_checks -through``, ``report_slews``)
``top_scan_probe``      the top's own session at slow/func (lanes by their views), same nets
``clock_report_1``      ``signoff/scripts/clock_report.tcl``, six views (typical, slow and
                        fast, each in func and shift)
``lane_tree_1``         the lane alone in openroad from ``6_final.odb`` with its own func SDC,
                        at typical and slow
``lane_pin_slew_1``     ``signoff/scripts/lane_pin_slew.sh``, slow and fast in func, into
                        ``runs/lane_pin_slew_flat.csv``
``flat_11``             as ``flat_10``, with both levels' fast SPEF extracted again at 0.88
                        of nominal (commit 4be992e)
``clock_report_2``      as ``clock_report_1``, on the same inputs as ``flat_11``
======================  =====================================================================

A net across a lane pin
-----------------------

A net from the top into a lane has two SPEF parts: the top's, up to the
lane's pin, and the lane's, from its port to its cells. In ``flat_9`` the
path report put 2.578 ns on lane 0's ``scan_in[3]`` delay cell under the
top driver's 0.638 ns slew, while the top's own session reads 2.40 ns at
that pin, so the flat session was suspected of reading one part only.

We settled it on the smallest two-level case (tests/cases/flat_parasitics):
one block input that reaches a buffer through 60 fF and 1 kOhm, driven by a
top buffer through another 60 fF and 1 kOhm, with each level's SPEF
written by hand. Its ``check.sh`` loads the case exactly as the flat timing
does (a) and again from one hand-merged SPEF of the flat nets (b). At slow,
rising edges:

==========================================  ===========  ===========  ===============================
figure                                      flat (a)     merged (b)   hand (c)
==========================================  ===========  ===========  ===============================
load on the top driver (fF)                 122.15       122.15       122.15 (120 wire, 2.15 pin)
effective load (fF)                         106.84       106.84
driver delay (ns)                           0.583        0.583        0.649 at the whole load
driver output slew (ns)                     0.778        0.778        0.775
wire delay to the block's cell (ns)         0.121        0.121        0.124 (Elmore, 0.092 to the pin)
slew at the block's cell (ns)               0.808        0.808        0.794 (0.785 at the pin)
block cell delay (ns)                       0.535        0.535        0.552 at the whole load
load on the block's output driver (fF)      62.15        62.15        62.15
==========================================  ===========  ===========  ===============================

Every figure of (a) equals (b), falling edges too, and both sit where the
hand calculation puts them (the timer drives an effective load below the
total, so its delays are lower). OpenSTA joins the two parts at the
hierarchical pin, and the flat session reads each such net whole.

On the real net the two sessions agree as well. ``scan_in[3]`` of lane 0
is the top net ``net15042``, driven by ``input15042`` (``sg13g2_buf_4``)
through 700.2 fF of the top's wire:

=====================================  ==========================  ==========================
figure at slow                         flat (``flat_scan_probe``)  top (``top_scan_probe``)
=====================================  ==========================  ==========================
wire capacitance (fF)                  723.6 (700.2 top, 23.4      700.2
                                       lane)
pin capacitance (fF)                   2.5 (delay cell, diode)     26.0 (lane view 24.9, diode)
total (fF)                             726.1                       726.2
driver slew, rise and fall (ns)        0.87, 0.64                  0.87, 0.64
slew at the far end (ns)               2.40, 2.30 at               2.40, 2.30 at
                                       ``hold25649/A``             ``u_lane0/scan_in[3]``
wire delay, fall, early (ns)           1.075                       1.074
=====================================  ==========================  ==========================

The 2.578 ns of ``flat_9`` is the wire and the cell together: the reports
then listed output pins only, so the top's 1.188 ns of wire delay (late)
was added into the delay cell's line, and the cell's own 1.390 ns fits the
2.30 ns slew at its input, not the driver's 0.638 ns. ``flat_10`` lists
input pins::

       0.726    0.638    0.322   26.806 v input15042/X (sg13g2_buf_4)
                2.304    1.188   27.994 v u_lane0/hold25649/A (sg13g2_dlygate4sd3_1)
       0.016    0.125    1.390   29.384 v u_lane0/hold25649/X (sg13g2_dlygate4sd3_1)

Both sessions are right. What the case did show is that a lane SPEF
without a port's net would leave the flat session with the top's part
alone, silently: the driver saw 60.0 fF instead of 122.15 fF and its loads
in the block no wire delay, and the unannotated-driver check passed. Only
OpenSTA's partial annotation report named it. The loading now stops on any
partially annotated driver (``block_one_side.spef`` fails, the real
layouts have none in any of ``flat_10``'s views).

The loading that the flat timing and the clock report share is now
``signoff/scripts/flat_load.tcl``, which also takes the typical corner
(nominal SPEF ``6_final.spef``).

Flat timing (``flat_10``)
-------------------------

The script before the split, run on slow/func from a saved copy, gave
+0.014 ns setup and +0.146 ns hold, as the split one does. All four views
pass with ``flat_9``'s figures, about three minutes and 2.25 GB each:

=============  ===========  ===========  ============================================
view           setup (ns)   hold (ns)    worst path of the judged check
=============  ===========  ===========  ============================================
slow/func      +0.014       +0.146       inside lane 0, ``u_solver.u_cmac.result_weight``
                                         to ``g_band[8].forward_held_re[19]``
slow/shift     +11.844      +0.146
fast/func      +1.838       +0.029       ``u_ifft.u_delay32.g_word[1].value[22]`` to
                                         rotator 0's ``product_a[28]``
fast/shift     +17.175      +0.029
=============  ===========  ===========  ============================================

Clock trees (``clock_report_1``)
--------------------------------

The report walks each clock's tree from its port through the flat netlist
and takes the arrival of the port's rising edge at every register and
macro clock pin, with the 5% derates off. Func and shift have the same
trees, so their figures are the same. In ns, with lane 0 for each lane
(lanes 2 and 3 sit up to 0.07 ns later):

=====================================  ================  ================  ================
figure                                 typical           slow              fast
=====================================  ================  ================  ================
top, 5,335 ``clk`` registers           3.411 to 4.775,   5.401 to 7.527,   2.299 to 3.201,
                                       mean 3.918        mean 6.163        mean 2.645
top skew                               1.364             2.126             0.901
lane, 5,358 registers                  3.029 to 4.288,   4.737 to 6.309,   2.027 to 2.993,
                                       mean 3.268        mean 5.058        mean 2.189
lane skew                              1.259             1.572             0.966
four lanes together, skew              1.328             1.642             1.019
all 26,767 ``clk`` registers, skew     1.746             2.791             1.174
top's latency at the lane's first      1.703 to 1.773    2.663 to 2.745    1.115 to 1.169
clock cells
lane's own insertion from there        1.218 to 2.585,   1.900 to 3.645,   0.830 to 1.878,
                                       mean 1.507        mean 2.327        mean 1.029
lane register mean less the top's      -0.650            -1.105            -0.456
top, 113 ``aclk`` registers            3.683 to 3.696    5.937 to 5.958    2.488 to 2.496
``aclk`` to ``clk``, 105 captures,     +0.055 to +0.458  -0.025 to +0.521  +0.038 to +0.325
capture less launch
``clk`` to ``aclk``, 44 captures       -0.110 to -0.050  -0.049 to +0.029  -0.079 to -0.035
clock-pin slew, 26,900 sinks           0.121             0.177             0.091
clock-pin slew, 11,329 tree inputs     0.833, 241 over   0.930, 507 over   0.712, 142 over
                                       0.150 ns          0.150 ns          0.150 ns
=====================================  ================  ================  ================

The top's tree reaches each lane's first clock cells at 2.66 to 2.78 ns at
slow, and the lane's own tree adds 2.33 ns on average to its registers, so
the lanes' registers sit 1.04 to 1.11 ns ahead of the top's mean (0.59 to
0.65 ns at typical). The lane's view gives its clock a tree path of 1.92 to
3.58 ns at slow, and 2.70 + 3.58 = 6.28 ns is close to the top's mean of
6.16 ns: the top's tree appears to have been balanced against the lanes'
latest registers rather than their mean. The same offset puts the lanes'
first scan-chain flops, which the top's ``scan_in`` ports reach, 1.04 to
1.32 ns from the top's mean at slow. The top's own port registers are
within 0.403 ns (``snap_*``), as in ``top_signoff_10``.

Every register and macro clock pin is within 0.121 ns of slew at typical
(the top's within 0.117 ns), the figures of both levels' own sign-off runs.
But 241 inputs of the trees' buffers are over 0.150 ns, 49 in each lane and
45 in the top, up to 0.833 ns at the lanes' ``clkbuf_leaf_7`` to
``clkbuf_leaf_12_clk_regs`` and 0.419 ns at the top's ``wire16353``. The lane alone has 50 such pins at typical
(``lane_tree_1``, one more at its root, which a ``sg13g2_buf_2`` drives
there), so the lane's sign-off figure of 121 ps counts sinks only. Those six leaf buffers hang on ``clknet_5_6_0_clk_regs``, 381 fF of
wire from a ``sg13g2_buf_16`` about 500 um away.

The latest ``aclk`` to ``clk`` crossing at slow is ``u_axi_slave.cross_req``
to ``u_cfg_bridge.cross_rdata[24]`` (+0.521 ns). The crossing paths pass in
``flat_10``.

Five views fail and fast/shift passes, on these limits:

=================================================  ==========  ==================================
limit                                              source      result
=================================================  ==========  ==================================
clock-pin slew at typical, every tree pin,         stated      fails at typical: 241 buffer
0.150 ns                                                       inputs, sinks pass at 0.121 ns
port registers within 3% of the period or          stated      fails in func at every corner and
0.500 ns of the mean, every corner                             in slow/shift: the lanes' first
                                                               scan-chain flops, to -1.315 ns
lane register mean from the top's, 0.500 ns        proposed    fails at slow and typical
crossing capture less launch, 0.500 ns             proposed    fails at slow: +0.521 ns
level skew, 25% of the period, slow and fast       proposed    passes: top 2.126 ns of 2.155
=================================================  ==========  ==================================

``tests/cases/clock_report`` holds a late lane clock on which the report
fails on its own.

The lane's clock tree
---------------------

Read from ``6_final.odb`` and ``6_final.v`` (``lane_tree_1``), the lane's
``clk`` tree has 1,884 buffers (1,740 ``sg13g2_buf_16``, 57
``sg13g2_buf_8``, 3 ``sg13g2_buf_4``, 84 ``sg13g2_buf_2``), 77 clock gates
and 198 dummy loads on 1,962 clock nets. Its registers sit 15 to 22 cells
below the port. With its own SDC (port driven by ``sg13g2_buf_2``) the
insertion delay is 2.807 to 4.379 ns at slow (mean 3.112, skew 1.572) and
1.730 to 2.989 ns at typical (mean 1.957, skew 1.259). The mean sits
0.31 ns above the earliest register and 1.27 ns below the latest at slow, a
long late tail that fits the later capture of the lane's third ECO.

Lane pin slews (``lane_pin_slew_1``)
------------------------------------

For every lane pin of the flat session, ``runs/lane_pin_slew_flat.csv``
gives the slew at the lane's own cells on an input's net (a flat session
has no node at the pin itself) and at the top's cells on an output's, and
the whole net's capacitance. Of the 648 lane input pins, 602 are over
0.3 ns at slow and 474 at fast. The worst is lane 0's ``scan_in[3]``
(2.404 ns slow, 1.412 ns fast), then ``in_data[74]``, ``[15]``, ``[65]``
and ``[50]`` at 1.88 to 2.18 ns in every lane, each one net from a single
``place`` buffer to all four lanes.

What failed or went unchecked
-----------------------------

* The clock report fails in five views, as listed above. None of its
  figures is a sign-off check, and the flat timing passes with these trees.
* The fast SPEF files of both levels carry 0.786 times the nominal
  capacitance, not the 0.88 that the flows' extraction asks for: its second
  ``adjust_rc`` scales the nominal values again. The flat fast views read
  them as they are.
* The lane pin slews are taken a short lane wire past each pin. The lane's
  scalar views still do not see them, and their effect on the lanes' input
  paths is timed only in this flat session.
* The tree walk follows a clock through cells whose output carries that
  clock. It stops with a failure at a register that two clocks reach, which
  no view of these layouts has.
* Each unannotated-driver count still draws 974 pairs of ``NULL`` warnings
  from drivers without a net, as in ``flat_9``.

The corrected fast extraction (``flat_11``, ``clock_report_2``)
---------------------------------------------------------------

The flow's fast SPEF of both levels carried 0.786 times the nominal
capacitance, where the extraction means 0.88 (``flow/common/stage.tcl``,
``extract_corners``). Each level's final database was extracted again with
the corrected factor. The nominal and slow files came out byte-identical,
and the fast files now carry 0.880 times nominal: the lane 484.7 against
550.8 pF over 57,083 nets, the top 570.1 against 647.9 pF over 53,016
nets. ``flat_11`` times the same layouts with them (commit 4be992e):

=============  ==========  ==========
view           setup (ns)  hold (ns)
=============  ==========  ==========
slow/func      +0.014      +0.146
slow/shift     +11.844     +0.146
fast/func      +1.807      +0.026
fast/shift     +17.004     +0.026
=============  ==========  ==========

The slow views are as in ``flat_10``, and hold at fast is 3 ps less
(+0.026 ns against +0.029 ns). ``clock_report_2`` fails the same five
views on the same figures at typical and slow: the lanes' register mean
-1.105 ns from the top's at slow, 241 tree-buffer inputs over 0.150 ns at
typical (0.833 ns worst), the lanes' first scan flops up to -1.315 ns from
the mean, and the ``aclk`` to ``clk`` crossing at +0.521 ns. At fast/func
two port registers in each of lanes 0 to 2 are over 0.500 ns from the
mean, up to -0.557 ns, and fast/shift passes.

The pin buffers' final layout (``flat_12``, ``scan_shift_p3``)
--------------------------------------------------------------

``flat_12`` times the top's final layout ``top_pins_3`` (commit fc3a1be)
with ``lane_final_6``, in the same four views, each level with its own
final extraction. The commands of ``make flat-timing`` were run by hand
in a clone whose ``build/`` points at the layouts, since make would have
brought the layouts up to date against the clone's newer sources first:

=============  ==========  ==========
view           setup (ns)  hold (ns)
=============  ==========  ==========
slow/func      +0.001      +0.148
slow/shift     +11.859     +0.148
fast/func      +1.806      +0.033
fast/shift     +16.976     +0.033
=============  ==========  ==========

The worst setup path, +0.001 ns, is the one at the top of the top's own
final report, into the first IFFT rotator's ``out_data[20]`` (in
``flat_11`` the worst path, +0.014 ns, lay inside lane 0).
``scan_shift_p3`` ran ``tests/scan/run.sh`` on the final netlists of
``top_pins_3`` and ``lane_final_6`` (the command of ``make
scan-shift-top``): 40 chains, 26,880 flops, PASS.

``lane_pin_slew_2`` ran ``signoff/scripts/lane_pin_slew.sh`` (the command
of ``make lane-pin-slew``) on the same layouts, into
``runs/lane_pin_slew_flat.csv``; ``runs/lane_pin_slew_flat_top_final_8.csv``
is ``lane_pin_slew_1``'s table on ``top_final_8``. In the flat session 43
of 648 lane inputs have over 0.3 ns of slew at slow (602 on
``top_final_8``, up to 2.404 ns), none at fast, and every data input is
inside the budget's 0.5 ns, the worst ``u_lane0/cfg_wdata[18]`` at 0.413
ns. The clock pins of lanes 2 and 3, each now on a leaf buffer of its
own, went from 0.563 and 0.579 ns to 0.303 and 0.306 ns. Lanes 0 and 1's
clock pins, whose leaf buffer ``clkbuf_leaf_32_clk`` did not change, read
0.438 ns against the budget's 0.4 ns, as before: the flat session loads
the pin with the lane's own clock net (0.64 pF at slow), and the top's
session, which reads the lane's view, gives 0.289 ns there, so neither
level's sign-off sees it. It stays open.

The last detour pass and lane 1's clock pin (``flat_13``, ``flat_14``, ``lane_pin_slew_3``)
-------------------------------------------------------------------------------------------

``flat_13`` ran the same four views on ``top_detours_1`` and
``flat_14`` on the final layout ``top_clock_1`` (runs/top_signoff.rst),
each with ``lane_final_6``, by the commands of ``make flat-timing`` in a
clone whose ``build/`` points at the layouts:

=============  ======================  ======================
view           ``flat_13`` setup/hold  ``flat_14`` setup/hold
=============  ======================  ======================
slow/func      +0.001 / +0.148         +0.001 / +0.148
slow/shift     +11.859 / +0.148        +11.863 / +0.148
fast/func      +1.806 / +0.033         +1.805 / +0.033
fast/shift     +16.976 / +0.033        +16.977 / +0.033
=============  ======================  ======================

Every view passes in both. ``lane_pin_slew_3`` is the command of ``make
lane-pin-slew`` on ``top_clock_1``, into ``runs/lane_pin_slew_flat.csv``:
the four lanes' ``clk`` pins read 0.303 to 0.306 ns at slow, lanes 0 and 1
down from 0.438 ns now that each has its own leaf buffer; 42 of 648 lane
inputs have over 0.3 ns at slow and none at fast, and every data input is
inside the budget's 0.5 ns, the worst ``u_lane0/cfg_wdata[18]`` at 0.413
ns. On ``top_detours_1`` (``flat_13``'s run of the same command) the
clock pins of lanes 0 and 1 still read 0.438 ns.

``clock_report_3`` ran the six views of ``make clock-report`` on
``top_clock_1`` with ``lane_final_6``. It fails five of them, as
``clock_report_2`` did on ``top_final_8``, and passes fast/shift. At
typical, 234 tree-buffer and gate inputs are over 0.150 ns, the worst
``u_lane0/clkbuf_leaf_12_clk_regs/A`` at 0.833 ns, inside the lane. At
slow the lanes' register means are 1.154 to 1.206 ns before the top's
(1.105 ns on ``top_final_8``), each lane's 16 port registers of scan are
up to 1.426 ns before the ``clk`` mean, and the ``aclk`` to ``clk``
crossing reads -0.026 to +0.522 ns against 0.500. At fast/func 2 to 9
port registers per lane are up to 0.607 ns from the mean. Timing passes
with these trees in the top's sign-off and in flat timing.

``scan_shift_p4`` ran ``tests/scan/run.sh`` (the command of ``make
scan-shift-top``) on the final netlists of ``top_clock_1`` and
``lane_final_6``: 40 chains, 26,880 flops, PASS.

The four-state reset check of ``make fourstate-netlist-top``, run on the
final netlists of ``top_clock_1`` and ``lane_final_6`` (``fourstate_p4``),
passes: 9 control outputs known in all 214 samples after reset.
