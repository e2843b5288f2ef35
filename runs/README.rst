Runs
====

One row per run that reached a stage, newest last. Timing is the slow
corner (1.08 V, 125 C) in mode ``func`` with 5% OCV and 0.26 ns setup
uncertainty. Before the clock tree the clocks are ideal and parasitics are
placement estimates, so hold figures there are not meaningful. Overflow and
DRC come from the router's own reports, not from the kit's deck.

======================  ========  ============  =========  =========  =========  ========  =====  ===================================
run                     RTL       stage         WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC    area
======================  ========  ============  =========  =========  =========  ========  =====  ===================================
``lane_place_1``        001677a   placement     -1.852     -153.388   -0.694     -         -      1800.96 x 1152.90 um, 60% utilized
``lane_place_2``        85cdc25   placement     -0.275     -1.711     -0.686     -         -      1800.96 x 1152.90 um, 60% utilized
``lane_cts_1``          85cdc25   clock tree    -0.066     -0.066     +0.038     -         -      slow setup, fast hold, propagated clocks
``lane_route_1``        85cdc25   global route  -1.018     -92.034    -0.317     0         0      detailed route 0 violations, 8 antenna
``lane_final_1``        85cdc25   extracted     -2.205     -104.4     -0.448     0         0      GDS written, 8 antenna nets,
                                                                                                   193 slew and 84 capacitance misses
``top_place_1``         85cdc25   placement     +0.497     0.000      -          -         -      3640.80 x 2918.16 um
``top_place_2``         85cdc25   placement     +0.217     0.000      -          -         -      3641.28 x 2918.16 um, 35.7% of the
                                                                                                   area outside the macros
``lane_signoff_1``      85cdc25   sign-off      -2.942     -353.1     -0.499     0         0      ``lane_final_1`` by the command: DRC,
                                                                                                   LVS, grid, routing, IR, power, gatesim
                                                                                                   and equiv pass
``lane_route_2``        85cdc25   global route  -0.438     -6.657     +0.035     0         0      gate clusters within 100 um, repair
                                                                                                   at global route; 66% utilized
``lane_final_2``        85cdc25   extracted     -1.364     -190.55    -0.163     0         0      0 antenna nets after one repair round,
                                                                                                   GDS written; clock spread 1.333 ns
``top_cts_1``           85cdc25   clock tree    -0.223     -2.926     -0.036     -         -      scan stitched (8 chains of 681), lanes'
                                                                                                   clk pins 2.94 ns ahead of the mean
``lane_eco_1``          85cdc25   ECO           -0.162     -0.2       +0.050     -         -      repair on extracted lane_final_2;
                                                                                                   incremental global route stopped
                                                                                                   after 40 min, not converging
``top_grt_1``           85cdc25   global route  -          -          -          yes       -      stopped after 50 extra iterations
                                                                                                   and a second round, not converging
``lane_eco_2``          85cdc25   ECO           -          -          -          yes       2594   incremental route with default rules:
                                                                                                   detailed route stalled near 2,600
                                                                                                   violations after 12 iterations, stopped
``lane_eco_3``          85cdc25   ECO           -          -          -          yes       -      full global route of the repaired lane
                                                                                                   began dropping clock rules, stopped
``lane_signoff_2``      85cdc25   sign-off      -1.364     -190.5     -0.188     0         0      ``lane_final_2`` by the command; see
                                                                                                   runs/lane_signoff.rst
``top_place_3``         85cdc25   placement     -0.387     -10.255    -          -         -      delay lines staggered; 40.5% of the
                                                                                                   area outside the macros
``top_cts_2``           85cdc25   clock tree    -0.228     -1.576     -0.080     -         -      lanes by ``lane_final_2``'s views;
                                                                                                   clk register spread 0.980 ns
``top_grt_2``           85cdc25   global route  -          -          -          yes       -      50 iterations, then dropping clock
                                                                                                   rules; stopped
``top_place_4``         85cdc25   placement     -0.563     -20.861    -          -         -      soft blockages over the lane
                                                                                                   channels: 20 cells left there
``top_cts_3``           85cdc25   clock tree    -0.870     -21.985    -0.345     -         -      clk register spread 1.223 ns
``top_grt_3``           85cdc25   global route  -          -          -          yes       -      50 iterations, then dropping clock
                                                                                                   rules; stopped
``top_grt_4``           85cdc25   global route  -1.467     -261.7     -          11828     -      clock rules off beforehand; nets over
                                                                                                   the upper lanes; stopped in repair
``top_grt_5``           85cdc25   global route  -          -          -          3338      -      adjustments 0.3, 0.3, 0.1, 0.1;
                                                                                                   repair buffer over a lane failed
                                                                                                   to legalize, stopped
``lane_eco_4``          85cdc25   ECO           -          -          -          80        -      antenna repair on global routes had
                                                                                                   not ended after an hour, stopped
``lane_eco_5``          85cdc25   ECO           -          -          -          74        0      detailed route 0 violations, 59
                                                                                                   antenna nets; the repair round's
                                                                                                   route stopped (DRT-0352), not saved
``top_place_5``         85cdc25   placement     -0.609     -34.103    -          -         -      feedthrough buffers at both ends of
                                                                                                   the channel, inside it (139 nets)
``top_cts_4``           85cdc25   clock tree    -0.710     -14.611    +0.028     -         -      clk spread 0.846 ns, clock-pin slew
                                                                                                   up to 0.744 ns
``top_grt_6``           85cdc25   global route  -          -          -          9673      -      78 vertical tracks in the channel
                                                                                                   for 142 nets, the rest over the
                                                                                                   upper lanes; stopped
``lane_eco_6``          85cdc25   extracted     -0.597     -19.729    -0.117     2         0      antenna rounds in a session of their
                                                                                                   own (first: DRT-0352), 0 antenna
                                                                                                   nets; no GDS yet; clk spread 1.556 ns
``lane_eco6_timing``    85cdc25   sign-off      -0.597     -19.73     -0.169     -         -      timing group only, on lane_eco_6:
                                                                                                   clock slew 514 ps, port skew 1.24 ns,
                                                                                                   24 slew and 12 capacitance misses
``top_place_6``         85cdc25   placement     -          -          -          -         -      channel rows removed: the placement
                                                                                                   check crashed
``top_pdn_1``           85cdc25   power grid    -          -          -          -         -      TopMetal1 pair on the channel's
                                                                                                   edges: VSS grid open (PSM-0069)
``top_place_7``         85cdc25   placement     -0.506     -26.826    -          -         -      39 shared gates copied, 100 nets
                                                                                                   cross; channel empty, no rails
``top_cts_5``           85cdc25   clock tree    -0.237     -4.717     +0.041     -         -      clk spread 1.214 ns, clock-pin slew
                                                                                                   up to 0.563 ns
``top_grt_7``           85cdc25   global route  -0.865     -221.9     -0.025     145       -      overflow only at the west delay
                                                                                                   lines (x 600 to 800 um), none over
                                                                                                   the lanes; diode on a dont_touch
                                                                                                   net stopped it (ODB-0373)
``top_grt_8``           85cdc25   global route  -0.865     -221.9     -0.025     145       -      as top_grt_7; antenna repair (119
                                                                                                   nets, 81 diodes) reruns 50 overflow
                                                                                                   iterations a round; ended unsaved
``lane_signoff_3``      85cdc25   sign-off      -0.597     -19.73     -0.169     2         0      ``lane_eco_6`` by the command: 24
                                                                                                   pass (DRC, LVS); open slack, clocks,
                                                                                                   electrical, rtl
``top_place_8``         85cdc25   placement     -0.133     -0.762     -          -         -      spine 580 um, ECO lane's views;
                                                                                                   3640.80 x 2948.40 um
``top_cts_6``           85cdc25   clock tree    -0.460     -2.729     +0.034     -         -      clk spread 0.941 ns
``top_grt_9``           85cdc25   global route  -          -          -          1178      -      over the upper lanes beside the
                                                                                                   channel; stopped in repair
``top_grt_10``          85cdc25   global route  -1.026     -75.68     -0.025     145       -      from top_cts_5 with the ECO lane's
                                                                                                   views; antennas left to the route
``top_route_1``         85cdc25   detailed      -          -          -          -         0      0 violations after 8 iterations;
                        route                                                                      antenna round stopped (DPL-0036),
                                                                                                   unsaved
``lane_eco_r1``         85cdc25   detailed      -          -          -          -         3634   second ECO round, changed nets only;
                        route                                                                      shorts over a memory; stopped
``lane_eco_r2``         85cdc25   detailed      -          -          -          -         2278   Metal4 obstruction over memories;
                        route                                                                      stopped
``top_route_2``         85cdc25   detailed      -          -          -          -         0      routed database saved; antenna round
                        route                                                                      stopped again (DPL-0036)
``lane_eco_r3``         85cdc25   detailed      -          -          -          -         6819   obstruction for global route only:
                        route                                                                      as lane_eco_r1; stopped
``top_route_3``         85cdc25   detailed      -          -          -          -         0      3 antenna rounds, own diodes: 112
                        route                                                                      nets to 1
``top_final_1``         85cdc25   extracted     -1.032     -115.42    -0.075     -         0      GDS written; clk spread 0.827 ns;
                                                                                                   aclk chain nets renamed, finish rerun
``top_signoff_1``       85cdc25   sign-off      -1.032     -50.4      -0.054     -         -      partial (no drc, bench, coverage,
                                                                                                   mutants); see top_signoff.rst
``top_drc_1``           85cdc25   sign-off      -          -          -          -         -      drc alone; not finished, stopped
``flat_1``              85cdc25   flat timing   -1.252     -          -0.559     -         -      slow/func; fast/func hold -0.317 ns
``lane_eco_r4``         85cdc25   detailed      -          -          -          -         4424   guides over the memories moved to
                        route                                                                      Metal5; Metal4 shorts; stopped
``top_eco_1``           85cdc25   ECO           -0.832     -30.262    +0.050     -         68     repair on top_final_1's extraction;
                                                                                                   lane's one-box abstract: shorts
                                                                                                   at its edge; stopped
``top_eco_2``           85cdc25   ECO           -0.832     -30.262    +0.050     -         0      the lane's abstract exact near its
                                                                                                   edges; 1 antenna round, 0 left;
                                                                                                   finish -15.957 ns (79 detours)
``top_eco_3``           85cdc25   ECO           -3.437     -181.412   +0.035     -         0      77 detoured nets routed in their
                                                                                                   pins' box; finish (top_final_2)
``top_eco_4``           85cdc25   ECO           -          -          -          -         18     240 nets in their boxes; third
                                                                                                   iteration over 25 min, stopped
``top_eco_5``           85cdc25   ECO           -15.925    -589.0     +0.036     -         0      178 nets in their boxes, nets by
                                                                                                   macros kept: the worst detour was
                                                                                                   kept; not used
``top_eco_6``           85cdc25   ECO           -1.711     -87.018    +0.034     -         0      second detour pass from top_eco_3,
                                                                                                   132 nets; finish (top_final_3)
``top_drc_2``           85cdc25   sign-off      -          -          -          -         -      drc alone on top_final_1: main rules
                                                                                                   5 markers; extra rules 0 in four
                                                                                                   decks, two stopped after 3.5 h
``top_signoff_2``       85cdc25   sign-off      -3.437     -152.4     +0.035     -         -      ``top_final_2`` by the command, whole
                                                                                                   run; see top_signoff.rst
``flat_2``              85cdc25   flat timing   -3.718     -525.9     -0.562     -         -      slow/func on top_final_2; the target
                                                                                                   stops there
``top_signoff_3``       85cdc25   sign-off      -          -          -          -         -      top_final_2 again with the pending
                                                                                                   rows cleaned; stopped for top_final_3
``top_signoff_4``       85cdc25   sign-off      -1.711     -62.19     +0.040     -         -      ``top_final_3`` by the command, whole
                                                                                                   run; see top_signoff.rst
``flat_3``              85cdc25   flat timing   -1.899     -426.5     -0.562     -         -      slow/func on top_final_3
``top_eco_7``           85cdc25   ECO           -0.930     -          +0.050     -         -      second ECO on top_final_3's
                                                                                                  extraction, no skew: repair
                                                                                                  figures; stopped in its detailed
                                                                                                  route by mistake
``lane_eco_7``          85cdc25   detailed      -          -          -          -         330    second lane ECO, changed nets in
                                  route                                                           their pins' box: shorts with memory
                                                                                                  Metal4 supply pins; stopped
``lane_eco_8``          85cdc25   ECO           -          -          -          -         -      hold repair with the memories'
                                                                                                  cells marked stopped (RSZ-3009)
``top_eco_8``           85cdc25   ECO           -0.726     -15.402    +0.001     -         0      skew up to three delay cells (77
                                                                                                  cells), 650 nets in their boxes;
                                                                                                  hold cells on the adder's long
                                                                                                  paths; not used
``lane_eco_9``          85cdc25   detailed      -          -          -          -         1378   clock-slew buffers and nets across
                                  route                                                           memories in their boxes: Metal4
                                                                                                  shorts; stopped
``top_eco_9``           85cdc25   ECO           -0.876     -16.328    -0.003     -         0      skew bounded by hold at fast (45
                                                                                                  cells), 503 nets; not used
``lane_eco_10``         85cdc25   ECO           -3.050     -30.127    +0.034     -         0      nets at memories kept; a 56-buffer
                                                                                                  rebuffer chain; not used
``lane_eco_11``         85cdc25   ECO           -0.435     -9.990     +0.034     -         0      chains taken out; not used
                                                                                                  (lane_eco_12 the same with one more
                                                                                                  repair pass)
``top_eco_10``          85cdc25   ECO           -0.485     -13.926    -0.038     -         0      skew with 0.1 ns hold margin (58
                                                                                                  cells), second setup pass; 575 nets
``top_eco_11``          85cdc25   ECO           -          -          -          -         -      hold alone with 0.05 ns margin took
                                                                                                  a lane port net; stopped by the
                                                                                                  stage's check
``top_eco_12``          85cdc25   extracted     -0.485     -13.926    +0.022     -         0      hold alone, no margin: one delay
                                                                                                  cell; finish (top_final_4), timed
                                                                                                  with lane_eco_6's views
``lane_eco_12``         85cdc25   extracted     -0.435     -9.990     +0.034     -         0      repair pass after the chain removal
                                                                                                  (nothing left); finish
                                                                                                  (lane_final_3)
``lane_signoff_4``      85cdc25   sign-off      -0.435     -9.99      -0.010     -         -      ``lane_final_3`` by the command:
                                                                                                  FAIL on the stale rtl row (rtl
                                                                                                  passes); open slack, clocks,
                                                                                                  electrical
``lane_rtl_5``          85cdc25   sign-off      -          -          -          -         -      rtl alone on lane_final_3, rtl row
                                                                                                  removed: pass
``top_signoff_5``       85cdc25   sign-off      -0.485     -13.48     +0.029     -         -      ``top_final_4`` by the command
                                                                                                  while the lane's run went on: FAIL,
                                                                                                  see top_signoff.rst
``top_check_6``         85cdc25   sign-off      -          -          -          -         -      after the lane's run: lvs and
                                                                                                  clocks pass, macros fail (no row
                                                                                                  yet), levels open
``top_drc_7``           85cdc25   sign-off      -          -          -          -         -      drc alone after the lane's run:
                                                                                                  pass, the lane a black box
``top_macros_8``        85cdc25   sign-off      -          -          -          -         -      macros alone with the row
                                                                                                  arf_top:macros: open
``flat_4``              85cdc25   flat timing   -0.858     -201.0     -0.591     -         -      slow/func on top_final_4 and
                                                                                                  lane_final_3 (lane0 solver path;
                                                                                                  snap_valid hold); slow/shift passes
``lane_signoff_5``      85cdc25   sign-off      -0.435     -9.99      -0.010     -         -      ``lane_final_3`` by the command,
                                                                                                  whole run: OPEN, 25 pass; open
                                                                                                  slack, clocks, electrical
``lane_mutants_6``      85cdc25   sign-off      -          -          -          -         -      mutants alone: 27 of 30, control 14
                                                                                                  of 20; survivors 26 and 96
                                                                                                  explained
``top_eco_13``          85cdc25   detailed      -          -          -          -         76     third ECO with setup repair (212
                                  route                                                           nets); the guide-tile iteration
                                                                                                  stopped at 20 GB
``top_eco_14``          85cdc25   detailed      -          -          -          -         81     box guides up to 400 um: the same
                                  route                                                           at 22 GB; stopped
``top_eco_15``          85cdc25   detailed      -          -          -          -         81     -droute_end_iter 3 still ran the
                                  route                                                           guide-tile iteration; stopped
``top_eco_16``          85cdc25   detailed      -          -          -          -         162    rounds of three iterations: 81,
                                  route                                                           then 162; stopped
``top_eco_17``          85cdc25   detailed      -          -          -          -         41     setup repair on the worst endpoint
                                  route                                                           alone (74 nets); stopped
``top_eco_18``          85cdc25   detailed      -          -          -          -         42     violating nets unrouted between
                                  route                                                           rounds: 41, then 42; stopped
``top_eco_19``          85cdc25   extracted     -0.312     -4.805     +0.025     -         0      end_step's clock, recovery and hold
                                                                                                  only (11 nets); not used
``top_eco_20``          85cdc25   extracted     -0.313     -5.029     -0.209     -         0      with the electrical buffers (29
                                                                                                  nets): a delay-line memory input
                                                                                                  misses hold
``top_eco_21``          85cdc25   extracted     -0.313     -5.029     +0.023     -         0      hold alone on top_eco_20's
                                                                                                  extraction; finish (top_final_5)
``top_signoff_6``       85cdc25   sign-off      -0.313     -5.03      +0.031     -         -      ``top_final_5`` by the command,
                                                                                                  whole run after lane_signoff_5:
                                                                                                  FAIL on one capacitance miss (300.3
                                                                                                  fF on 300); macros, DRC, LVS,
                                                                                                  clocks pass
``flat_5``              85cdc25   flat timing   -0.858     -183.9     -0.589     -         -      slow/func on top_final_5 and
                                                                                                  lane_final_3 (lane0 solver path;
                                                                                                  snap_valid hold); slow/shift passes
``top_eco_22``          85cdc25   extracted     -0.309     -5.092     +0.023     -         0      hold stage again with place14358
                                                                                                  one size up; finish (top_final_6)
``top_signoff_7``       85cdc25   sign-off      -0.309     -5.09      +0.031     -         -      ``top_final_6`` by the command,
                                                                                                  whole run: FAIL on one capacitance
                                                                                                  miss (64.14 fF on 64); macros, DRC,
                                                                                                  LVS, clocks pass
``top_electrical_8``    85cdc25   sign-off      -          -          -          -         -      electrical alone on top_final_6
                                                                                                  with the row arf_top:electrical:
                                                                                                  open
``flat_6``              85cdc25   flat timing   -0.858     -183.9     -0.585     -         -      slow/func on top_final_6 and
                                                                                                  lane_final_3, as flat_5; slow/shift
                                                                                                  passes
``top_eco_23``          85cdc25   extracted     -0.388     -5.959     -0.081     -         0      fourth ECO with the tap buffer at
                                                                                                  the registers: the step gate drives
                                                                                                  93 fF; not used
``top_eco_24``          85cdc25   extracted     +0.049     0.000      +0.029     -         0      fourth ECO (65 nets, 8 hold
                                                                                                  buffers), tap beside the gate; the
                                                                                                  hold stage changed nothing; finish
                                                                                                  (top_final_7)
``top_check_9``         85cdc25   sign-off      +0.049     -          +0.028     -         -      slack and electrical alone on
                                                                                                  top_final_7: both pass, and fail
                                                                                                  only on their stale pending rows
``top_mutants_h1``      85cdc25   sign-off      -          -          -          -         -      mutants alone with the new bench
                                                                                                  runs: 28 of 30, control 19 of 20
``top_signoff_8``       85cdc25   sign-off      +0.049     -          +0.028     -         -      ``top_final_7`` by the command,
                                                                                                  whole run: OPEN, 29 pass; open only
                                                                                                  levels (the lane's run)
``flat_7``              85cdc25   flat timing   -0.858     -169.7     -0.585     -         -      slow/func on top_final_7 and
                                                                                                  lane_final_3 (lane 0 solver path;
                                                                                                  snap_valid hold); slow/shift passes
``lane_eco_14``         85cdc25   extracted     -0.025     -0.025     +0.038     -         0      third ECO: 49 registers clocked
                                                                                                  later, a buffer with the old guides
                                                                                                  on normalize_second.result[1], five
                                                                                                  buffers upsized (120 nets); finish
                                                                                                  (lane_final_4)
``lane_eco_15``         85cdc25   detailed      -          -          -          -         60     second round with a 0.08 ns hold
                                  route                                                           margin (71 hold buffers, 376 nets):
                                                                                                  shorts over the memories; stopped
``lane_signoff_6``      85cdc25   sign-off      -0.025     -0.025     -0.008     -         -      ``lane_final_4`` by the command,
                                                                                                  whole run: OPEN, 25 pass; open
                                                                                                  slack, clocks (slew 446 ps),
                                                                                                  electrical
``top_signoff_9``       85cdc25   sign-off      +0.049     -          +0.028     -         -      ``top_final_7`` by the command with
                                                                                                  lane_final_4's views, whole run
                                                                                                  after lane_signoff_6: OPEN, 29
                                                                                                  pass; open only levels
``flat_8``              85cdc25   flat timing   -0.638     -61.7      -0.582     -         -      slow/func on top_final_7 and
                                                                                                  lane_final_4 (scan_in[3] into lane
                                                                                                  0; snap_valid hold); slow/shift
                                                                                                  passes
``lane_eco_16``         85cdc25   ECO           -0.014     -0.014     +0.024     -         0      fourth ECO, first round on
                                                                                                  lane_final_4: 51 far-clock buffers,
                                                                                                  3 taps for 18 cfg_rdata registers,
                                                                                                  19 drivers buffered, 24 hold
                                                                                                  buffers; 171 nets routed clean
``lane_final_5``        85cdc25   extracted     -0.014     -0.014     +0.024     -         0      ``lane_eco_16`` finished, GDS
                                                                                                  written
``lane_check_7``        85cdc25   sign-off      -0.014     -          -0.008     -         -      slack, clocks and electrical groups
                                                                                                  on ``lane_final_5`` (partial run):
                                                                                                  clocks pass (117.6 ps, 0.305 ns),
                                                                                                  one capacitance miss
``lane_eco_17``         85cdc25   ECO           +0.002     0          +0.065     -         0      second round on lane_final_5's
                                                                                                  extraction: 3 far-clock buffers, 1
                                                                                                  driver, 39 hold buffers (0.065 ns);
                                                                                                  156 nets routed clean
``lane_final_6``        85cdc25   extracted     +0.002     0          +0.065     -         0      ``lane_eco_17`` finished, GDS and
                                                                                                  views written (abstract unchanged)
``lane_check_8``        85cdc25   sign-off      +0.002     -          +0.024     -         -      slack, clocks and electrical groups
                                                                                                  on ``lane_final_6`` (partial run):
                                                                                                  all pass
``flat_9a``             85cdc25   flat timing   -1.550     -68.521    -0.026     -         -      top_final_7 with lane_final_4, top-
                                                                                                  only port budgets, kit Liberty:
                                                                                                  lane paths 5% slow
``flat_9b``             85cdc25   flat timing   -1.445     -5.696     -0.118     -         -      with the flow's Liberty; lane
                                                                                                  netlist and SPEF from two layouts
                                                                                                  (read across an install), not valid
``lane_signoff_7``      85cdc25   sign-off      +0.002     0          +0.024     0         0      ``lane_final_6`` by the command,
                                                                                                  whole run: SIGNOFF PASS, 28 pass
``top_eco_25``          85cdc25   ECO           +0.049     0          +0.019     -         0      hold stage again on lane_final_6's
                                                                                                  views: 4 hold buffers, 8 nets
                                                                                                  routed clean
``top_final_8``         85cdc25   extracted     +0.049     0          +0.019     -         0      ``top_eco_25`` finished, GDS with
                                                                                                  lane_final_6
``top_check_10``        85cdc25   sign-off      +0.049     -          +0.023     -         -      slack, electrical, clocks, sdc,
                                                                                                  constrained and exceptions groups
                                                                                                  (partial run): all pass
``flat_9``              85cdc25   flat timing   +0.014     0          +0.029     -         -      top_final_8 with lane_final_6, all
                                                                                                  four views pass
``top_signoff_10``      85cdc25   sign-off      +0.049     0          +0.023     0         0      ``top_final_8`` by the command with
                                                                                                  lane_final_6's views, whole run
                                                                                                  after lane_signoff_7: SIGNOFF PASS,
                                                                                                  30 pass
``unit_sizes_1``        85cdc25   synthesis     -          -          -          -         -      hierarchical Yosys synthesis, cells
                                                                                                  by unit: lane 31,406, top 32,204
                                                                                                  (stock script)
``lane_signoff_8``      85cdc25   sign-off      +0.002     0          +0.024     0         0      ``lane_final_6`` by the command,
                                                                                                  whole run with the SOLVER_CMACS
                                                                                                  check, committed views and the die-
                                                                                                  area goal: SIGNOFF PASS, 30 pass
``bench_power_lane``    85cdc25   benches       -          -          -          -         -      12 lane runs pass, coverage 100%
                                                                                                  lines, 99.74% branches
``bench_power_top``     85cdc25   benches       -          -          -          -         -      16 top runs pass, 2,048 cycles;
                                                                                                  mutants 28 of 30, 19 of 20
``flat_10``             85cdc25   flat timing   +0.014     0          +0.029     -         -      top_final_8 with lane_final_6,
                                                                                                  shared loading, all four views pass
``clock_report_1``      85cdc25   clock report  -          -          -          -         -      six views, five fail the plan's
                                                                                                  limits: tree-pin slew 0.833 ns,
                                                                                                  lane mean 1.105 ns before the top's
``lane_pin_slew_1``     85cdc25   flat timing   -          -          -          -         -      602 of 648 lane inputs over 0.3 ns
                                                                                                  at slow, 2.404 ns worst
``lane_budget_try``     85cdc25   sign-off      +0.002     -          +0.024     -         -      timing groups on ``lane_final_6``
                                                                                                  with the measured port budgets
                                                                                                  (partial run): all pass
``top_signoff_11``      85cdc25   sign-off      +0.049     0          +0.023     0         0      ``top_final_8`` by the command with
                                                                                                  the committed lane views, whole run
                                                                                                  after lane_signoff_8: SIGNOFF PASS,
                                                                                                  31 pass
``top_limits_demo2``    85cdc25   sign-off      -          -          -          -         -      electrical only, lane views with
                                                                                                  budget pin limits: fails, 563 slew
                                                                                                  and 359 load misses at slow
``lane_release_1``      85cdc25   sign-off      +0.002     0          +0.024     0         0      ``lane_final_6``, release bars,
                                                                                                  measured budgets: 30 pass, record
                                                                                                  failed on the longest max delay
                                                                                                  (20.31 ns, 24.31 recorded)
``lane_record_9``       85cdc25   sign-off      -          -          -          -         -      sdc, constrained, exceptions with
                                                                                                  --record: the max delay figure
                                                                                                  renewed
``lane_release_2``      85cdc25   sign-off      +0.002     0          +0.024     0         0      ``lane_final_6``, release bars:
                                                                                                  SIGNOFF PASS, 31 pass
``top_release_1``       85cdc25   sign-off      +0.049     0          +0.023     0         0      ``top_final_8``, release bars:
                                                                                                  SIGNOFF PASS, 32 pass
``rebuild_1``           85cdc25   ECO           -          -          -          0         -      make signoff from a clean clone of
                                                                                                  ae54a01: lane identical to the
                                                                                                  signed-off build through its first
                                                                                                  ECO, top different from its clock
                                                                                                  tree; stopped at 16:37
======================  ========  ============  =========  =========  =========  ========  =====  ===================================

Records
-------

* ``lane_place.rst``: the lane's first two placements, and the solver path
  that the first one exposed.
* ``benches.rst``: the benches, coverage and mutant runs at both levels.
* ``lane_route.rst``: the lane's scan stitching, clock tree and routing.
* ``top_place.rst``: the top's floorplan and placement with the lane as a
  hard macro, and its scan stitching and clock tree.
* ``lane_signoff.rst``: the sign-off runs on the routed lane.
* ``signoff.csv``: written by ``signoff run ... --record`` (run
  ``lane_signoff_2``), the figures that the check ``record`` compares with.
* ``top_route.rst``: the top's global route, and the floorplan changes that
  it called for, its detailed route and antenna rounds.
* ``top_signoff.rst``: the sign-off runs on the routed top, flat timing and
  the netlist simulations.
* ``flat_timing.rst``: flat timing across the levels, the two-level
  parasitics case, the clock report and the lane pin slews.
* ``rebuild.rst``: the clean rebuild of both levels by ``make signoff``.
* ``unit_sizes_1.txt``, ``lane_pin_slew_flat.csv``,
  ``lane_pin_slew_top.csv``: generated by ``make unit-sizes``,
  ``make lane-pin-slew`` and ``make lane-budgets``.
