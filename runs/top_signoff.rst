Top sign-off runs
=================

top_signoff_1: the first routed top
-----------------------------------

Layout ``top_final_1`` (``runs/top_route.rst``), with the lanes as the ECO
layout ``lane_eco_6`` (views, GDS). Two partial runs of the sign-off
command, each with its own folder:

* ``signoff run signoff/arf_top.toml -j 8 --only`` every check but
  ``drc``, ``bench``, ``coverage``, ``mutants`` and ``record``; 19 minutes.
  The three RTL checks run in the test command at both levels. As a partial
  run it signs nothing off. Its verdict line: ``SIGNOFF FAIL arf_top (not
  signed off): 6 passed; failed: gatesim, equiv, rtl, placement, grid,
  power``, where each of those six "failures" is a pending row that
  nothing fails under any more, so the check itself passed.
* ``signoff run signoff/arf_top.toml -j 4 --only drc``
  (``top_drc_1``): the flat deck on the top's GDS had not finished when this
  session's work was landed, and it was stopped with the session. The
  top's DRC is not known.

========================  =======  ===============================================
check                     result   figure or cause
========================  =======  ===============================================
gatesim, equiv, rtl       pass     the final netlist against the synthesized one
                                   and the RTL
placement, grid, ir       pass
power, corners,           pass
parasitics
exceptions, constrained,  pass
sdc, design, size, lock
structure                 open     14 unread AXI inputs (address bits 0 and 1,
                                   prot, wstrb) not listed under [[allow]]
crossings                 open     rst_n into the four lanes' reset synchronizers
                                   has no [[crossing]] entry
macros                    open     the lane's LEF differs in its obstructions from
                                   the one that the layout was placed with
                                   (``lane_final_2``'s; the layout went on from
                                   ``top_cts_5``)
routing                   open     6 shorts: VDD and VSS rails against the lanes'
                                   Metal1 obstruction at their edges, and VSS
                                   against AXI port wires on Metal2 at the north
                                   edge (``s_axi_wdata[16]``, ``s_axi_rresp[0]``)
antenna                   open     1 net: ``net13236`` into the 256-word delay
                                   line's ``A_DIN[13]``, ratio 560.7 (limit 200)
lvs                       open     12 wires touch the upper-east lane's inner
                                   Metal4 at its west edge (x 1,842 to 1,845 um,
                                   beside the channel); 1 short, VSS with
                                   ``s_axi_rresp[0]`` and ``s_axi_awready``
slack                     open     setup -1.032 ns (139 endpoints, IFFT stage 4
                                   and first rotator), recovery -0.996 ns (187,
                                   reset of IFFT stage 4 from ``u_reset_clk``),
                                   hold -0.054 ns fast (5, the 256-word delay
                                   line's A_MEN and A_WEN)
clocks                    open     clock-pin slew 221.7 ps at typical on one pin
                                   (``u_cfg_hub.event_pulse[4]``)
electrical                open     6 slew and 26 capacitance misses at slow
                                   (worst the delay line's A_DIN[13] 1.19 ns, a
                                   placement buffer 668 fF)
levels                    open     the lane's own run is OPEN
========================  =======  ===============================================

The setup and hold figures match the finish stage's own report (-1.032 ns,
-0.075 ns fast there, -0.054 ns here).

top_signoff_2: the top after its timing ECO
-------------------------------------------

Layout ``top_final_2`` (``runs/top_route.rst``, timing ECO), with the lanes
as ``lane_eco_6`` (its GDS, its Liberty views and the abstract now exact
near its edges). The first whole run of the sign-off command on the top,
``signoff run signoff/arf_top.toml -j 8 --record``, with the kit's extra
DRC rules left out as at a release of over 10,000 cells
(``[decks] extra_rules = false``). A first try stopped at its grid check:
the database read back from DEF had no supply connection rules, and the
ECO's fill and repair cells had 419,966 supply pins on no net; the finish
stage now adds the rules again, and the run was started anew on the
finished layout.

========================  =======  ===============================================
check                     result   figure or cause
========================  =======  ===============================================
lock, design, size,       pass
structure, crossings
equiv, gatesim, rtl       pass     the final netlist against the synthesized one
                                   and the RTL
bench, coverage,          pass     the top bench, 90% of lines and branches,
mutants                            mutants
placement, grid           pass
macros                    pass     the lane's LEF is the one that the layout holds
routing                   pass     no shorts: the supply vias are off the port
                                   pins, and the lane's Metal1 box stops where its
                                   rails stop
antenna                   pass
lvs                       pass     no wire touches a lane's inner metal, no short
ir, power                 pass     IR drop 0.224% (VDD), 0.188% (VSS); 202.6 mW on
                                   the workload at typical
corners, parasitics,      pass
exceptions, constrained,
sdc
slack                     open     setup -3.437 ns (139 endpoints, the first IFFT
                                   rotator), recovery -0.624 ns (108, IFFT stage
                                   4's reset); hold passes at every corner
clocks                    open     clock-pin slew 226.7 ps at typical on
                                   ``u_cfg_hub.event_pulse[4]``
electrical                open     15 slew and 16 capacitance misses at slow,
                                   worst ``_77080_/B2`` 4.417 ns (a net that the
                                   ECO's route took from 784 to 1,716 um) and
                                   ``input15042/X`` 860 fF
drc                       pass     590 rules of the kit's main deck, no marker;
                                   the extra rules not run
levels                    open     the lane's own run is OPEN
========================  =======  ===============================================

Its verdict line read ``SIGNOFF FAIL arf_top (not signed off): 21 passed;
failed: macros, routing, antenna, drc, lvs, record; open: slack, clocks,
electrical, levels``, where each of the six "failures" is a pending row
under which nothing fails any more (the check itself passed, and its row
is now removed; ``record`` wrote the top's 14 figures to
``runs/signoff.csv``). Worst hold slack 0.040 ns; 34,419 endpoints timed;
wire 3,637,920 um.

``top_drc_2`` ran the deck alone on ``top_final_1``'s GDS, extra rules
included: the main rules found the 5 markers that the ECO then removed
(M2.b at ``s_axi_awready`` on the north edge, M4.b and M5.b where the top's
wires met the upper-east lane's edge); four of the six extra-rule decks
found nothing, and the other two (``extra0`` and ``extra4``) had not ended
after three and a half hours and were stopped.

top_signoff_3 and top_signoff_4: the second detour pass
--------------------------------------------------------

``top_signoff_3`` ran the command again on ``top_final_2`` with the six
stale pending rows removed, and was stopped when the second detour pass
(``top_eco_6``, ``runs/top_route.rst``) gave ``top_final_3``.
``top_signoff_4`` is the whole run on ``top_final_3``
(``signoff run signoff/arf_top.toml -j 8 --record``, which wrote the
top's figures to ``runs/signoff.csv`` again):

========================  =======  ===============================================
check                     result   figure or cause
========================  =======  ===============================================
lock, design, size,       pass
structure, crossings
equiv, gatesim, rtl       pass
bench, coverage,          pass     lines 99.4%, branches 98.9%, mutants 86.7%
mutants                            (control 90.0%)
placement, grid, macros   pass
routing, antenna, lvs     pass     0 shorts, 0 opens, 0 antenna nets
drc                       pass     the kit's main deck, no marker; extra rules
                                   not run
ir, power                 pass     IR drop 0.224% (VDD), 0.188% (VSS); 202.5 mW
corners, parasitics,      pass
exceptions, constrained,
sdc, goals
slack                     open     setup -1.711 ns (123 endpoints, IFFT stage 4's
                                   ``stored[24]`` and the first rotator, TNS
                                   -62.2 ns), recovery -0.597 ns (103); hold
                                   +0.040 ns worst, at the fast corner
clocks                    open     clock-pin slew 220.8 ps at typical on
                                   ``u_cfg_hub.event_pulse[4]``; clk skew
                                   0.833 ns, port skew 0.406 ns
electrical                open     15 slew and 15 capacitance misses at slow,
                                   worst ``_77080_/B2`` 4.35 ns and
                                   ``input15042/X`` 856 fF
levels                    open     the lane's own run is OPEN
========================  =======  ===============================================

Its verdict line: ``SIGNOFF OPEN arf_top (not signed off): 26 passed;
open: slack, clocks, electrical, levels; not applicable: frozen, rebuilt,
faults, record``. Every open check is in ``signoff/pending``. Wire
3,594,880 um, 395,890 vias, 34,419 endpoints timed.

Flat timing
-----------

``signoff/scripts/flat_timing.tcl`` on the final netlists of the top and
the lane, with each level's extracted SPEF (``read_spef -path`` for each
lane): its first run stopped on 1,116 drivers without parasitics, all of
which drive nothing (unused memory read ports, the tree's dummy loads,
unread AXI inputs); the check now lists those apart and still fails on a
driver with loads and no parasitics (``tests/cases/flat_small``). Its
second run showed every input missing hold by the tree's latency: it read
the port budgets without the tree flag. With both mended:

=============  ============  ============  ===================================================
corner/mode    setup (ns)    hold (ns)     worst
=============  ============  ============  ===================================================
slow/func      -1.252        -0.559        setup ``u_ifft.g_rotate[0].u_rotate.real_part[4]``;
                                           hold ``snap_valid`` to ``u_snap_port.pin_valid``
fast/func      +1.960        -0.317        hold ``snap_valid`` to ``u_snap_port.pin_valid``
=============  ============  ============  ===================================================

The shift mode was not run. Flat, the port budgets count from the mean
clock arrival of all registers, the lanes' 21,000 among them, which lies
earlier than the top's own; the hold misses on the snapshot input come
from that reference, and the sign-off command, which reads the lanes as
views, has none there. Setup inside the top is 0.22 ns worse flat than by
the views.

On ``top_final_2`` (``flat_2``), slow/func: setup -3.718 ns on the first
IFFT rotator (-3.437 ns at the top by the views), recovery -0.743 ns on
IFFT stage 4's reset, hold -0.562 ns on ``snap_valid`` as before; the make
target stops at the first view that fails, so slow/shift and the fast
views did not run. The 1,116 unloaded drivers are listed apart as before.

On ``top_final_3`` (``flat_3``), slow/func: setup -1.899 ns on IFFT stage
4's ``stored[24]``, recovery -0.707 ns, hold -0.562 ns on ``snap_valid``;
again only the first view ran.

On ``top_final_4`` with ``lane_final_3`` (``flat_4``) each of the four
views ran, by the make target's own command once for each view, since the
target stops at the first view that fails:

=============  ============  ============  ================================================
corner/mode    setup (ns)    hold (ns)     worst
=============  ============  ============  ================================================
slow/func      -0.858        -0.591        setup inside lane 0,
                                           ``u_solver.g_factor[5].upper_held_im[23]``
                                           (-0.435 ns in the lane's own run); hold
                                           ``snap_valid`` to ``u_snap_port.pin_valid``
slow/shift     +11.796       -0.591        passes (setup is judged at slow)
fast/func      +1.924        -0.332        hold ``snap_valid`` to ``u_snap_port.pin_valid``
fast/shift     +17.153       -0.332        the same
=============  ============  ============  ================================================

The top's own worst setup is IFFT stage 4's reset recovery (-0.169 ns
flat, -0.051 ns by the views). The lane's solver path reads 0.42 ns worse
flat than in the lane's own run; that difference was not traced further.

Netlist simulations
-------------------

``make scan-shift-top``: 40 chains (the top's 8 and the lanes' 32),
26,880 flops, shift correctly through the final netlists of the top and
the lane. ``make fourstate-netlist-top``: 9 control outputs known in all
214 samples after reset, on the synthesized and on the final netlists.
On ``top_final_2`` and again on ``top_final_3`` both pass: 40 chains,
26,880 flops, and 9 control outputs known in all 214 samples, on the
synthesized and on the final netlists.
On ``top_final_4`` with ``lane_final_3`` both pass again (40 chains,
26,880 flops; 9 control outputs known in all 214 samples), and at the
lane, on ``lane_final_3``, 8 chains and 5,358 flops shift correctly and 4
control outputs are known in all 214 samples.

top_signoff_5: the second ECO
-----------------------------

``top_signoff_5`` is the whole run on ``top_final_4`` (``top_eco_12``,
``runs/top_route.rst``, "Second timing ECO") with ``lane_final_3``'s views
and GDS (``signoff run signoff/arf_top.toml -j 5 --record``). It ran while
the lane's own run ``lane_signoff_4`` was still going, whose folder it
reads to take the lane as signed. DRC found 12,288 off-grid markers on
Metal1 pins; every Metal1 pin shape off the 5 nm grid in the top's GDS
lies inside the kit's memory cells (11,944 of them, the same shapes as in
``top_final_3``'s GDS, on which DRC passed), and the lane's own run leaves
its memories as black boxes. LVS stopped on the lane with "nothing shows
that this macro is clean", and power counted the top alone (44.76 mW,
without the four lanes' 39.56 mW each). Result: SIGNOFF FAIL.

========================  =======  ===============================================
check                     result   figure or cause
========================  =======  ===============================================
lock, design, size,       pass
structure, crossings
equiv, gatesim, rtl       pass
bench, coverage,          pass     lines 99.4%, branches 98.9%, mutants 86.7%
mutants                            (control 90.0%)
placement, grid,          pass     0 antenna nets
routing, antenna
ir, power                 pass     IR drop 0.223% (VDD), 0.188% (VSS); power of
                                   the top alone, see above
corners, parasitics,      pass
exceptions, constrained,
sdc, goals
slack                     open     setup -0.485 ns (46 endpoints, the first
                                   rotator's and the rotator link's adder, TNS
                                   -13.48 ns), recovery -0.051 ns (10); hold
                                   +0.029 ns worst, at the fast corner
clocks                    fail     every item passes, among them clock-pin slew
                                   at typical; fails only on the stale pending row
electrical                open     2 slew and 8 capacitance misses at slow
macros                    fail     the lane's new abstract differs from the one
                                   in the top's database (three Metal2 strips
                                   near the lane's north edge)
drc                       fail     off-grid Metal1 pins, see above
lvs                       error    the lane not yet signed by its own run
levels                    open     the lane's own run is not PASS
========================  =======  ===============================================

Grid current density on this run's IR currents passes: VDD worst at 63.1%
of its limit, VSS at 57.8%. Once ``lane_signoff_4`` had ended, the checks
that depend on it ran again on the same layout with the pending list
updated: ``top_check_6`` (``--only lvs,clocks,macros,levels``) and
``top_drc_7`` (``--only drc``), below.

After the lane's run
~~~~~~~~~~~~~~~~~~~~

========================  =======  ===============================================
run and check             result   figure or cause
========================  =======  ===============================================
``top_check_6`` lvs       pass     the lane taken as signed by ``lane_signoff_4``
``top_check_6`` clocks    pass     the stale row ``arf_top:clocks`` removed
``top_check_6`` levels    open     ``lane_signoff_4`` says FAIL
``top_check_6`` macros    fail     the abstract's difference had no pending row
                                   yet when the run started
``top_macros_8`` macros   open     the same difference, under the new row
                                   ``arf_top:macros``
``top_drc_7`` drc         pass     the kit's main deck, no marker; the lane a
                                   black box, passed in ``lane_signoff_4``
========================  =======  ===============================================

So the DRC markers of ``top_signoff_5`` came from looking inside the lane
while its own run was not there to stand for it. With ``lane_signoff_4``
in place the top's open items are slack, electrical, macros and levels.

The third ECO's layout (``top_signoff_6``)
------------------------------------------

``top_final_5`` (``top_eco_21``, ``runs/top_route.rst``, "Third timing
ECO") went through ``signoff run signoff/arf_top.toml -j 8 --record`` after
``lane_signoff_5``, with the rows ``arf_top:macros`` and
``arf_top:electrical`` removed, since the flow's own final report showed
neither miss. The run took 30 minutes. Result: SIGNOFF FAIL, 27 checks
pass, slack and levels are open and electrical fails.

========================  =======  ===============================================
check                     result   figure or cause
========================  =======  ===============================================
macros                    pass     the database holds the lane's current abstract
drc, lvs                  pass     the lane and the delay-line memories black
                                   boxes, passed in their own runs
clocks                    pass
ir, power                 pass     IR drop 0.22% (VDD), 0.19% (VSS); 203.03 mW
                                   with the four lanes' 39.56 mW each
bench, coverage, mutants  pass
slack                     open     setup -0.313 ns on 30 endpoints (TNS
                                   -5.03 ns); recovery +0.176 ns; hold +0.031 ns
electrical                fail     ``place14358/X`` (``sg13g2_buf_1``) drives
                                   300.3 fF against its 300 fF, at slow in both
                                   modes
levels                    open     ``lane_signoff_5`` says OPEN
========================  =======  ===============================================

The worst setup paths are ``u_ifft.g_stage[4].u_stage.memory_read_address[2]``
through a chain of ten placement buffers into ``stored[1]`` (-0.313 ns) and
the rotator link's adder into ``out_data`` (-0.291 ns). The one capacitance
miss is 0.3 fF, which the flow's extraction put under the limit. Grid
current density on this run's IR currents passes, VDD at 63.1% and VSS at
57.8% of the limit. Flat timing on ``top_final_5`` and ``lane_final_3``
(``flat_5``) gives the figures of ``flat_4``: setup -0.858 ns inside lane 0
at slow, and hold -0.589 ns at slow and -0.332 ns at fast on ``snap_valid``.
The scan shift through all 40 chains and the four-state check pass on the
new netlist.

The hold stage's upsized buffer (``top_signoff_7``)
----------------------------------------------------

``top_final_6`` (``top_eco_22``) has ``place14358`` one size up and is
otherwise ``top_final_5``. The whole run, again with no electrical row,
took 30 minutes. Result: SIGNOFF FAIL, 27 checks pass, slack and levels
are open, and electrical fails on a different pin.

========================  =======  ===============================================
check                     result   figure or cause
========================  =======  ===============================================
macros, drc, lvs, clocks  pass
ir, power                 pass     IR drop 0.22% (VDD), 0.19% (VSS)
slack                     open     setup -0.309 ns on 30 endpoints (TNS
                                   -5.09 ns); hold +0.031 ns at fast
electrical                fail     ``u_ifft.u_delay256.u_macro/B_DOUT[11]``
                                   drives 64.14 fF against the memory's 64 fF
levels                    open     ``lane_signoff_5`` says OPEN
========================  =======  ===============================================

``place14358`` passes now. The memory pin that fails did not miss in
``top_signoff_6``, whose report lists misses only, so the hold stage's
reroutes moved it over by a fraction of a femtofarad. Both misses are
under half a percent, and the flow's extraction, which the ECOs repair on,
puts them under the limit. With the row ``arf_top:electrical`` back,
``--only electrical`` gives OPEN on the same layout (``top_electrical_8``).
Grid current density passes (VDD 63.1%, VSS 57.8% of the limit). Flat
timing on ``top_final_6`` (``flat_6``) is as before: setup -0.858 ns inside
lane 0, hold -0.585 ns at slow and -0.330 ns at fast on ``snap_valid``.
The scan shift through all 40 chains and the four-state check pass on its
netlist.

The fourth ECO (``top_signoff_8``)
----------------------------------

``top_final_7`` (``top_eco_24``, ``runs/top_route.rst``) first ran slack and
electrical alone (``top_check_9``). Both passed, and failed only on the
pending rows ``arf_top:slack`` and ``arf_top:electrical``, so the rows went
before the whole run. That run, with the top bench's new ``weak_steering``
run and slower ``gap`` run, took 30 minutes. Result: SIGNOFF OPEN, 29 checks
pass, and only levels is open.

========================  =======  ===============================================
check                     result   figure or cause
========================  =======  ===============================================
slack                     pass     setup +0.049 ns at slow, hold +0.028 ns at
                                   fast, in both modes
electrical                pass     ``B_DOUT[11]`` now drives only its buffer
clocks                    pass     clock-pin slew 117 ps at typical, port
                                   registers within 0.403 ns of the mean
macros, drc, lvs          pass     the lane and the delay-line memories black
                                   boxes, passed in their own runs
ir, power                 pass     IR drop 0.22%; 203.12 mW with the four
                                   lanes' 39.56 mW each
bench, gatesim            pass     eleven runs on the RTL and both netlists
coverage, mutants         pass     lines 99.44%, branches 99.07%; mutants 28
                                   of 30, control 19 of 20
levels                    open     ``lane_signoff_5`` says OPEN
========================  =======  ===============================================

The mutant survivors are the three that ``runs/benches.rst`` explains. Grid
current density on this run's currents passes, VDD at 63.1% and VSS at
57.8% of the limit. The scan shift through all 40 chains and the four-state
check pass on the new netlist.

With the lane's third ECO (``top_signoff_9``)
---------------------------------------------

``lane_final_4`` changes no pin and no obstruction of the lane (its
abstract is byte for byte that of ``lane_final_3``), and only its timing
views and GDS are new. The top's GDS was streamed again with the new lane,
and the whole run repeated on ``top_final_7`` after ``lane_signoff_6``. It
took about half an hour. The verdict is again SIGNOFF OPEN with 29 checks passing
and only levels open. Setup is +0.049 ns and hold +0.028 ns at fast, as in
``top_signoff_8``. Power
is 203.25 mW with the lanes' 39.60 mW each, IR drop 0.22%, and grid current
density 63.1% (VDD) and 57.8% (VSS) of the limit.

Flat timing with the new lane (``flat_8``) fails as before, but elsewhere.
At slow in mode func the worst setup path, -0.638 ns (TNS -61.7 ns, from
-0.858 ns and -169.7 ns in ``flat_7``), runs from the port ``scan_in[3]``
into lane 0's ``u_solver.u_divider.remainder[22]`` scan input, through the
lane's own 2.58 ns hold delay cell, against a port budget that counts from
the flat mean clock arrival. Hold is -0.582 ns at slow and -0.328 ns at
fast on ``snap_valid``, whose budget counts from the same mean. Mode shift
passes at slow and fails at fast on the same hold. The scan shift through
all 40 chains and the four-state check pass with the new lane netlist.

With the lane's fourth ECO (``top_signoff_10``): SIGNOFF PASS
-------------------------------------------------------------

``top_final_8`` (``top_eco_25``, runs/top_route.rst), with its GDS streamed
again with ``lane_final_6``'s and the lane's new views, ran the whole
sign-off (``-j 8 --record``) after ``lane_signoff_7``, once the row
``arf_top:levels`` had left ``signoff/pending``. It took 33 minutes. The
verdict is SIGNOFF PASS: 30 checks pass, and frozen, rebuilt, faults and
record do not apply to this run.

========================  =======  ===============================================
check                     result   figure or cause
========================  =======  ===============================================
slack                     pass     setup +0.049 ns at slow, hold +0.023 ns at
                                   fast, in both modes
clocks                    pass     clock-pin slew 117 ps at typical, port
                                   registers within 0.403 ns of the mean
ir, power                 pass     IR drop 0.22%; 203.6 mW with the four
                                   lanes' 39.69 mW each
coverage, mutants         pass     lines 99.44%, branches 99.07%; mutants 28
                                   of 30, control 19 of 20
levels                    pass     ``lane_signoff_7`` says PASS
========================  =======  ===============================================

The mutant survivors are the three that ``runs/benches.rst`` explains. Grid
current density on this run's currents passes, VDD at 63.1% and VSS at
57.8% of the limit. The scan shift through all 40 chains and the four-state
check pass on the new netlist.

Flat timing: the flow's Liberty, the top's port budgets and its exceptions (``flat_9``)
---------------------------------------------------------------------------------------

Three causes made ``flat_8`` fail, none of them in the layout:

* Port budgets. The top's SDC counts every port budget from the register
  nearest the mean clock arrival (the sign-off command's
  ``at_mean_arrival``). At the top's own sign-off each lane is a macro, so
  the mean takes the top's registers only; flat, the lanes' 21,432
  registers outweighed the top's, and the reference became a lane register
  (5.61 ns at slow in ``flat_8``). The script now narrows the helper's
  register list to the registers outside the lane instances, once the SDC
  has sourced it, and prints the reference it took (at slow
  ``u_ifft.g_rotate[1].u_rotate.product_b[19]``).
* Liberty. The script read the kit's standard-cell files, a later revision
  than the flow platform's, which the flow and the sign-off command read.
  Their pin capacitances are ranges, and the timer takes the upper end on
  late paths: the lanes' inner paths came out about 5% slower, -0.323 ns on
  ``u_solver.u_cmac.partial_high0[31]`` where the lane's own timer reads
  +0.073 ns (``flat_9a``). The script now reads the platform's files, and
  the kit's two-port memory, as the sign-off command does.
* Exceptions. The top's func SDC made setup into the lanes' ``scan_in``
  pins false with ``-to``. Flat, those pins are hierarchical and no
  endpoint, so the timer dropped the exception with a warning, and the scan
  inputs' paths into the lanes' first chain flops stayed timed (-1.445 ns
  in ``flat_9b``). The SDC now names the pins with ``-through``, which
  covers the same paths at the top (the partial run ``top_check_10``
  counts the same 11,020 excepted endpoints as ``top_signoff_9``), and the
  script stops on any warning while the SDC is read.

``flat_9`` (``make flat-timing``'s four views on ``top_final_8`` and
``lane_final_6``) passes all four:

=============  ===========  ===========  ================================================
view           setup (ns)   hold (ns)    worst path
=============  ===========  ===========  ================================================
slow/func      +0.014       +0.146       inside lane 0, ``u_solver.u_cmac.result_weight``
                                         to ``g_band[8].forward_held_re[19]``
slow/shift     +11.844      +0.146
fast/func      +1.838       +0.029       ``u_ifft.u_delay32.g_word[1].value[22]`` to
                                         rotator 0's ``product_a[28]``
fast/shift     +17.175      +0.029
=============  ===========  ===========  ================================================

Two weaknesses remain. A net from the top into a lane has two SPEF parts,
the top's up to the lane's pin and the lane's from its port inward. In
``flat_8`` the lane's hold delay cell behind ``scan_in[3]`` took 2.58 ns,
which fits the 0.64 ns slew at the top's driver rather than the 2.40 ns
that the top's own session reads at the lane's pin, so the flat session may
not join the two parts; that was not established, and the flat figures on
such nets are not trusted beyond the lane's pin. The top also
drives 599 lane input pins with more than 0.3 ns of slew at slow, up to
2.4 ns on ``in_data`` and ``scan_in`` (probe on ``top_final_7``), while the
lanes' timing views are scalar constraints taken with an ``sg13g2_buf_4``
at each input: neither the top's sign-off nor this flat run sees what such
slews do to the lanes' input paths. A probe that annotated those slews on
the lane's own input ports (``set_assigned_transition``, on
``lane_final_6``) moved the input paths' setup slack by 5 ps at most; it is
not taken as evidence, since the annotation may not have reached the
ports' drive. Every warning of ``flat_9``'s runs is
one of 974 pairs (object and net ``NULL`` not found) that the count of
unannotated drivers draws, which ends with 1,116 drivers without a load.

The first weakness above is settled in runs/flat_timing.rst: the flat
session reads both parts of such a net, and the 0.64 ns was the driver's
own slew on the line above the delay cell's. The second is the lane pin
budget work of the closure (Clydesdale-ARF integration notes, Lane port
budgets).

The closure checks (``top_signoff_11``, ``top_limits_demo2``)
-------------------------------------------------------------

``top_signoff_11`` is a whole run on the same layout ``top_final_8``
after the lane's whole run ``lane_signoff_8``, from a clean clone of
commit e31af06 (``-j 8 --record``), in 36 minutes. It reads the lane's
committed views, compares the top's constraint views with fresh ones
(six ``[[rebuilt]]`` items), holds the die area to its goal, and runs the
benches with the new reset runs. The verdict is SIGNOFF PASS with 31
checks passing:

===========  ======  ========================================================
check        result  figure
===========  ======  ========================================================
slack        pass    setup +0.049 ns at slow, hold +0.023 ns at fast
bench        pass    16 runs, 2,048 cycles per range sample, 34.8 s of
                     simulation
coverage     pass    lines 99.66%, branches 99.34%
mutants      pass    28 of 30, control 19 of 20
ir, power    pass    0.22%, 203.6 mW
levels       pass    the lane's whole run ``lane_signoff_8`` on this GDS
goals        pass    die area 10,624,437 um2 against 10,626,000
rebuilt      pass    six constraint views equal to fresh ones
===========  ======  ========================================================

``runs/signoff.csv`` came out unchanged.

To hold the top to the lanes' transition and load budgets, the lane's
views can carry them as pin limits (``make views-limits``, with
``flow/lane_views/pin_limits.py``): ``max_transition`` of 0.5 ns on every
input (0.4 ns on ``clk``) and ``max_capacitance`` of 20 fF on every
output, plus the lane's own net that the view puts on the pin. The first
try (``top_limits_demo``) left that own net out and failed 660 outputs on
it alone, up to 456.7 fF on ``cfg_rdata[21]``, whose view pin carries
425 fF. With those views, ``top_limits_demo2`` ran the top's electrical
check (``-D lane_views=build/views_limits``)::

    fail slew/func/slow_1p08V_125C: 563 pins over; worst u_lane0/scan_in[3] 2.402 ns (at most 0.5)
    fail capacitance/func/slow_1p08V_125C: 359 pins over; worst u_lane3/scan_out[1] 264 fF (at most 41.1)

so the check holds the top to the budgets once the views carry them, and
today's top breaks them where the measurement said. The committed views
carry no limits until the top's nets have repeaters.


Repeaters for the lane pin budgets, a first probe (``top_rep_probe_1``)
-----------------------------------------------------------------------

To see what meeting the budgets costs, ``flow/top/repeater_probe.tcl``
took the routed top before fill (``5_14_hold.odb`` with ``top_final_8``'s
extraction), read the lane's views with the budget limits
(``LANE_VIEWS=build/views_limits``), removed the fill and ran
``repair_design`` (10% slew and capacitance margins), then legalized only
the new cells. It stopped there: nothing was routed, so the result is
judged on placement estimates. ``flow/top/estimate_check.tcl`` then timed
the database before and after on placement estimates alone, one session
each. (The committed probe prints the number of added cells; the run
printed the change in instance count, which the removed fill made
meaningless.)

::

    [INFO RSZ-0034] Found 228 slew violations.
    [INFO RSZ-0036] Found 457 capacitance violations.
    [INFO RSZ-0038] Inserted 1031 buffers in 682 nets.

=================================  ================  =====================
figure, placement estimates        before            after
=================================  ================  =====================
lane pin items over their limit    905               256
inputs over their transition       554               6 (two each of
                                                     ``test_mode``,
                                                     ``scan_in``, ``clk``)
outputs over their load            351               250 (165
                                                     ``out_data``, 64
                                                     ``cfg_rdata``)
setup at slow                      -0.061 ns         -0.061 ns
hold at fast                       -0.078 ns         -0.133 ns
=================================  ================  =====================

Of the 1,031 buffers (322 ``sg13g2_buf_8``, 340 ``buf_4``, 347
``buf_2``, 22 ``buf_1``), 1,027 landed in the spine and 4 in the
channel, along the nets rather than at their drivers. The inputs then
meet their budget but for six: ``test_mode``, which case analysis holds,
so the resizer leaves it, and two each of ``scan_in`` and ``clk``, which
were not looked into. The outputs mostly still miss. A lane output needs
a buffer within about 80 um of wire of its pin, and why the resizer left
them was not looked into either. Placement estimates read setup and hold worse than the
extraction does (-0.061 and -0.078 ns here against +0.049 and +0.023 ns
signed off), so only the change counts: setup is unchanged and hold
loses 55 ps at fast. This is the start of the repeater stage; a real one
routes the changed nets, repairs hold, and is judged again on the
extraction.

The repeater stage (``top_rep_1`` to ``top_rep_6``), not converged
------------------------------------------------------------------

``flow/top/eco_repeaters.tcl`` (``make repeaters-top``) is the stage that
the probe ``top_rep_probe_1`` called for. It starts from ``5_14_hold.odb``
of ``top_final_8``, reads the stage's own extraction (with the corrected
fast factor) and the lane's views with the budget limits
(``make views-limits``). It then finds the 959 nets that reach a lane pin
by query and holds every other signal net with dont_touch.
``repair_design`` buffers the lane nets, with ``test_mode``'s case
analysis lifted so that its nets are repaired too. A lane output still
over its load gets a buffer beside its pin. Lane inputs, and the gates
that lane outputs drive, keep an antenna diode within 20 um. The new
cells are legalized with the others locked, and the changed nets are
routed again. On the extraction of ``5_14_hold`` with the limits, the top
breaks 563 input transitions and 351 output loads at lane pins.

``top_rep_1`` read the limits through the first ``views-limits`` copies,
and ``repair_design`` left 240 lane outputs over their load. Two causes
came out of it. ``pin_limits.py`` gave bit 0 of each bus the bus's own
capacitance of 0, so ``cfg_rdata[0]`` (134 fF of its own) had a limit of
20 fF (fixed). And the repair does not seem to count the lane's own net,
which the view puts on the output pin and which the limit includes. The
stage therefore puts a buffer beside each output that is still over its
limit. With both changes (``top_rep_2`` and ``top_rep_3``, one
``repair_design`` pass, the pin buffers, then a second pass), the stage
added 1,194 buffers (246 ``sg13g2_buf_2``, 617 ``buf_4``, 331 ``buf_8``;
965 by the first pass, 229 beside output pins) and 557 diodes. No lane
pin was over its limit on placement estimates. Setup at slow stayed at
+0.049 ns and hold at fast went from +0.028 to -0.015 ns, for the hold
round that follows the stage. The legalizer moved one new cell by
225.9 um (0.6 um on average). ``top_rep_2`` stopped after its global
route: its script was edited while it ran, and the timer reads a stage's
script as it goes. Stages now run from a clone of the commit.

The changed nets did not route:

==============  ==========================================  ============================
run             routing of the 1,864 changed nets           detailed router violations
==============  ==========================================  ============================
``top_rep_3``   incremental global route, box guides for    23,654 after the first pass,
                the 184 nets away from the lanes            259 at the 23rd, 366 at the
                                                            26th; stopped
``top_rep_4``   as ``top_rep_3``, with the global route     29,359, 7,899, 7,234; stopped
                stage's layer and channel adjustments
``top_rep_5``   as ``top_rep_4``, and the pins' box added   44,713 at 90% of the first
                to the guides of the 1,680 nets by a lane   pass; stopped
``top_rep_6``   as ``top_rep_3``, and the pins' box added   73,297 after the first pass;
                to the guides of the nets by a lane         stopped
==============  ==========================================  ============================

In ``top_rep_3``'s report after ten passes, 780 of the 870 violations were
shorts against lane 2's abstract, on Metal2 to Metal5, in the lane's
corner beside the channel (x 1,400 to 1,800 um, y 1,700 to 1,900 um;
lane 2 spans y 1,704.8 to 2,857.7 um). That is up to 200 um inside the
lane, where the abstract blocks every layer, so the incremental global
route sent some nets of the configuration bus and new repeater nets
across the lane's corner. After 25 passes, 314 of 366 were still there.
The adjustments of the global route stage cost capacity everywhere
(``top_rep_4``). Wider guides let the router spread, and its first pass
got worse (``top_rep_5``, ``top_rep_6``). The committed stage is
``top_rep_3``'s.

A probe, ``top_rep_guides_1``, ran the stage from a clone up to its
global route (with ``make views-limits`` copies, the same counts as
``top_rep_3``) and listed every guide of a changed net that reaches over
40 um into a lane. There are 1,030 such guides on 65 nets: 584 in lane 2,
267 in lane 0 and 179 in lane 3. The deepest are on Metal3, up to 203 um
inside, beside the channel: lanes 0 and 2 at x 1,400 to 1,800 um and
lane 3 at x 1,807 to 2,045 um. They belong to ``in_data`` nets of one to
four lanes and to new repeater nets that feed lane-edge diodes and gates.
So the incremental global route treats the lanes' inside as routable
there, and the detailed router cannot legalize those wires. The lane's
master in the top's database does block it: it holds one obstruction per
layer from Metal1 to Metal5, 8 um inside each edge, as the abstract
writes it (read from the probe's database). The stage now writes these
guides to a report (``5_15_rep_routed_lane_guides.txt``). A second probe, ``top_rep_guides_2``, blocked the lanes' inside for the
incremental global route explicitly, with a region adjustment of 1.0 on
Metal2 to Metal5 over each lane's box less 8 um. It left 223 such guides
on 22 nets, 208 of them on Metal2 and Metal3 in lane 2, 44 to 145 um
in. They are overflow, not free capacity. ``net2017`` is a 140 um net
between two spine cells at y 1,690 to 1,697 um: the new repeater
``wire493`` at the channel's mouth, and ``_76693_``, the IFFT collector's
gate that takes lane 3's ``out_data[89]``. Its guides go up into lane 2.
The global router leaves the spine's top row at the channel's mouth
through the lane, where lane 3's outputs meet their gates below lane 2,
and where the stage adds repeaters and diodes too. The next run has to
relieve that area first (fewer or other cells at the channel's mouth,
or more room for the spine's top row), with the lanes' inside blocked,
and check the report before it routes.

So the final top is still ``top_final_8``, finished from
``5_14_hold``, and the committed lane views carry no limits. The
transition and load budgets stay open (``signoff/pending``,
``lane_pin_transition``). The hold round after the stage and the make
rules from the repeaters to the final stage are in ``flow/top/top.mk``
(``make repeaters-top``), outside the final layout's chain.

The corrected fast view (``top_signoff_12``, ``top_release_2``)
---------------------------------------------------------------

``top_signoff_12`` is a whole run on ``top_final_8`` after the lane's
whole run ``lane_signoff_9``, from a clean clone of commit 4be992e
(``-j 7 --record``). It reads the lane's committed views, whose fast
Liberty now comes from the corrected fast extraction, and the views
carry no pin limits. The verdict is SIGNOFF PASS with 31 checks passing:

===========  ======  ========================================================
check        result  figure
===========  ======  ========================================================
slack        pass    setup +0.049 ns at slow, hold +0.027 ns at fast (was
                     +0.023 ns with the earlier fast view)
``aclk``     pass    setup +3.194 ns at slow, hold +0.075 ns at fast (the
                     path group of the run's reports)
bench        pass    16 runs
coverage     pass    lines 99.66%, branches 99.34%
mutants      pass    28 of 30, control 19 of 20
ir, power    pass    0.22%, 203.6 mW
levels       pass    the lane's whole run ``lane_signoff_9`` on this GDS
goals        pass    die area 10,624,437 um2 against 10,626,000
rebuilt      pass    six constraint views equal to fresh ones
===========  ======  ========================================================

``runs/signoff.csv`` takes the new hold figure (+0.027504 ns). The top's
two fast constraint views were then written again on the top's fast SPEF
of the corrected extraction, which moved their reference pins.
``top_release_2``, the release bars at commit d04a473, compared them
with fresh ones and passed with 32 checks, as did ``lane_release_3``
with 31 at the lane.
