# Clydesdale-ARF

Clydesdale-ARF is the adaptive azimuth reconstruction filter of a
four-channel wide-swath SAR payload processor, in IHP SG13G2 at 116 MHz.
It takes range-Doppler snapshots over valid/ready, keeps a 4x4 covariance
per Doppler bin with exponential forgetting, solves minimum-variance weights
for four sub-bands by an LDL^H factorization, combines each snapshot into
four sub-band outputs and inverse-transforms each range sample's 1,024-point
spectrum for the DMA. Four identical lanes (`arf_lane`, one layout placed
four times) do the adaptive filtering, and the top (`arf_top`) holds the
input dealer, the IFFT, the DMA port and the AXI4-Lite registers.

![routed top of the current RTL with its four lanes, diodes and spaced TopMetal2 pairs (top_rebuild_13)](runs/top_rebuild_13.png)

**Status: the lane of the current RTL is signed off (`lane_final_9`,
`lane_signoff_15`, SIGNOFF PASS); the flow's final layouts of both
levels with the antenna diode and TopMetal2 spacing stages
(`lane_final_10`, `top_rebuild_13`) are finished but not signed off,
and release 1.0 is not cut.**
Commit 0503c2a fixes three RTL faults found after sign-off: `snap_ready`
stayed high at the first `clk` edge of `rst_n`, the updater's floored
forgetting biased every covariance value low, and a `FORGET` write could
split an update between two shifts (doc/design_review.rst, Faults found
after sign-off). The benches test each fix, and both levels' benches,
coverage and mutants pass on the new RTL.

The last finished layouts were built from synthesis by the flow of
commit 67ab16d (the earlier stages at 69fde73, whose scripts differ
only by a margin that those stages do not set): the lane
`lane_final_10` and the top `top_rebuild_13`, on the lane views
committed from `lane_final_9`, its GDS merged with `lane_final_10`'s
(runs/antenna.rst, Finished layouts).

- `top_rebuild_13` reads setup +0.056 ns at slow and hold +0.016 ns at
  fast, and sign-off's clocks, slack and electrical groups pass on it
  (`top_slack_7`), as do 14 more checks run on it before the lane's GDS
  was there (`top_partial_1`). No whole sign-off run has judged it. The
  own TM2.bR check passes on its merged GDS.
- `lane_final_10` reads setup +0.012 ns at slow and hold +0.058 ns at
  fast, but sign-off's electrical group fails on it: 19 steering-memory
  inputs over their slew limit at slow, worst `A_BM[63]` at 0.6254 ns
  against 0.5952 ns, where the diode stage added a diode beside each of
  a `sg13g2_buf_1`'s 8 memory pins (`lane_slack_1`). Its views differ
  from the committed ones, so the top must be built again on them once
  the lane passes.
- The signed-off layouts: the lane `lane_final_9` (flow of 0c781e9,
  built again as `rebuild_6` from c8926ac with byte-equal views); the
  top's last signed-off layout is of the RTL before the fixes (below).
  `top_rebuild_12` (f86b372), the hand-off's top, has no diodes and
  breaks the two rules under Known issues.

The top's last signed-off layout is of the RTL before the fixes:
`top_clock_1` (d2b1588) passed the whole top sign-off (`top_signoff_17`,
SIGNOFF PASS, 31 checks) and flat timing in all four views (`flat_14`),
judged then on setup at slow and hold at fast only. The top's figures
below are still that run's, except where a row names `top_rebuild_12`.
The lane's views carry the budget table's limits on their pins
(`max_transition` on each input, `max_capacitance` on each output), so
the top's own sign-off holds the top to the lanes' budgets; `out_valid`
and `out_data` have a load budget of 60 fF, the other outputs 20 fF
(doc/integration.rst, Lane port budgets).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2,048 cycles per range sample | 2,048 | `bench_power_top`, 02110e3 |
| solve latency | at most 256 cycles | 202 to 225 cycles (assertion live in every bench run) | solver unit bench, 85cdc25 |
| lane to IFFT | at most 3 cycles | assertion live, never fired (DMA stalls of 1 to 300 cycles) | top bench `dma_stall`, `bench_power_top`, 02110e3 |
| core clock, lane | 116 MHz (8.62 ns), slow corner | setup +0.011 ns; +0.013 ns with the budget's 0.5 ns transition at every input | `lane_signoff_15` on `lane_final_9` (`rebuild_6`), c8926ac; `lane_sdc_retry8` |
| core clock, top | 116 MHz (8.62 ns), slow corner | current RTL: setup +0.056 ns (lanes by their views), hold +0.016 ns at fast, sign-off's slack group; no flat run yet. RTL before the fixes: setup +0.001 ns, flat +0.001 ns | `top_slack_6` on `top_rebuild_12`, f86b372; `top_signoff_17` on `top_clock_1`, `flat_14`, d2b1588 |
| AXI4-Lite clock | 58 MHz (17.24 ns) | `aclk` paths: setup +3.194 ns at slow, hold +0.075 ns at fast (path group `aclk` of the run's reports) | `top_signoff_17`, d2b1588 |
| scan shift | 25 MHz (40 ns) | lane 8 chains, 5,363 flops; top 40 chains, 26,900 flops, shift correctly in the final netlists; timed in mode shift | tests/scan/run.sh (the commands of `make scan-shift-lane` and `make scan-shift-top`) on `lane_final_9` and `top_rebuild_12` |
| hold, fast corner | 50 ps uncertainty | lane +0.058 ns; top of the current RTL +0.016 ns; RTL before the fixes: top +0.033 ns, flat +0.033 ns | `lane_signoff_15`, `top_slack_6`, `top_signoff_17`, `flat_14` |
| lane pin budgets | 0.5 ns transition at each lane input (0.4 ns on `clk`); 60 fF of the top's load on `out_valid` and `out_data`, 20 fF on the other outputs | `top_clock_1`: no lane pin over its limit in the top's sign-off; in the flat session every data input inside 0.5 ns (worst 0.413 ns) and the four `clk` pins 0.303 to 0.306 ns (`top_final_8`: 563 inputs up to 2.402 ns and 351 outputs over) | `top_signoff_17`, `lane_pin_slew_3`; `top_signoff_13` |
| snapshot, DMA, AXI port budgets | 5.6, 3.9, 8.6 ns | in the top's constraints, timed in every sign-off run | `top_signoff_17` |
| lane outline | rectangle up to 1.6:1, 54% starting, at most 2,076,400 um2 | 1800.48 x 1152.90 um, 1.56:1, core at 54% from synthesis, 2,075,773 um2 | `lane_signoff_14` |
| top outline | rectangle up to 1.4:1, channels at most 40 um, at most 10,626,000 um2 | 3640.80 x 2918.16 um, 1.25:1, channels 39.84 um, 10,624,437 um2 | `top_place_4`, `top_signoff_17` |
| lane layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified (floorplan check) | `lane_place_2` |
| static IR drop | 3% (1.5% per level) | lane 0.09%, top 0.22% | `lane_signoff_14`, `top_signoff_17` |
| grid current density | technology LEF DC limits | lane worst 40.7%; top of the current RTL worst 47.1% (VSS), 41.0% (VDD) of the limit | `make current-density-lane` and `-top`'s commands on `lane_signoff_14` and on the IR results of the top's sign-off run on `top_rebuild_12` |
| lane size | planned about 41,000 cells (the specification estimated 16,000) | 41,331 cells at synthesis, buffers aside | `make synth-lane`, 85cdc25 |
| top size | planned about 38,000 cells of its own (the specification estimated 18,000) | 37,877 cells at synthesis, buffers aside | `make synth-top`, 85cdc25 |

The planned size and its split by unit are in the plan (Clydesdale-ARF
plan, Size): the lane's solver register file and its one
multiply-accumulate unit are 65% of the lane, and the IFFT's rotators 56%
of the top (`unit_sizes_1`). Only one solver unit is built, and
`SOLVER_CMACS` other than 1 stops elaboration.

## Closed and open

Done in this round:

- The three RTL faults above, each with a bench test that fails on the
  RTL before its fix (`white_noise` in the lane bench; `reset_edge` and
  `forget_change` in the top bench, whose runs now also check every ready
  and valid output at the clock edge in reset). The interface document
  gives the rounded forgetting, `k` taken once per update, and
  `snap_ready` and `dma_valid` falling when `rst_n` asserts (runs/benches.rst).
- Flat timing judges setup and hold in every view, and fails on a hand-made
  case with a hold miss at slow that it used to pass (`flat_small`).
- The interface document states the choice between a read and a write,
  the latencies of register writes and events, `STATUS[0]` after the
  release of `rst_n`, steering writes cut by `aresetn`, and test mode's
  undefined results.
- The top's placement and clock-tree stages: cells placed far from all
  their pins are pulled back, and chains of repair buffers come out. On
  the new RTL the top reaches its global route at setup -0.431 ns with
  204 units of overflow (`top_rebuild_7`), against -3.041 ns and 592 with
  the flow before (`top_rebuild_6`).
- The lane's global route: the clock rules come off before the route,
  where it had stalled dropping them one at a time, and the updater's
  rounding goes in as an adder's carry (113 cells less in the channel
  between two memories), and antennas wait for the detailed routes. The
  lane's global route ends at setup -0.740 ns and hold -0.274 ns with 46
  units of overflow (`rebuild_5`, against -1.089 and -3.939 ns and 98 units
  in `rebuild_4`). It routes with no violations, and its first ECO's
  repair on the routed lane's extraction takes setup from -2.000 ns to
  +0.034 ns. After six ECOs, each routed with no violations, the lane's
  final layout `lane_final_8` reads setup +0.011 ns at slow and hold
  +0.058 ns at fast in the flow; its views are the committed ones
  (`views/arf_lane`).
- The top's floorplan puts the two delay memories at each end side by
  side on the spine's south side, which removes the neck between them:
  the top from the committed lane views reaches its global route with 14
  units of overflow, setup -0.302 ns and hold met, routes with no
  violations, and reads setup -0.324 ns after its first ECO
  (`top_rebuild_9`).
- ECO routes no longer crash in the router's pass over tiles of guides:
  guides wider than one cell both ways become one-cell strips before the
  route (flow/common/reroute.tcl); the lane's drive route and the top's
  detour pass then ended with no violations.
- The top's later ECO stages repair what each extraction shows
  (electrical misses, later capture clocks) in place of the signed-off
  history's named cells, which `flow/top/history.mk` keeps with the commit
  at which they run.
- The lane's final stage moves its east edge in to 8.16 um past the core,
  where nothing is placed or routed, and stops if anything lies beyond
  it. The lane of the current RTL, `lane_final_9`, is then 1800.48 x
  1152.90 um, inside the die area goal, and passes the whole sign-off
  (`lane_signoff_14`, SIGNOFF PASS, 30 checks) and the own checks on its
  layout (runs/rebuild.rst).
- The top from synthesis on `lane_final_9`'s views (`top_rebuild_12`)
  reaches its global route at setup -0.013 ns with hold met and runs the
  whole ECO chain, each route with 0 violations, to a setup round on the
  clock pins' extraction (flow/top/eco_ports.tcl). That round reads the
  port budgets as sign-off reads them, takes out three named repeaters,
  copies two tree buffers over the fanout limit, gives two late port
  registers a leaf buffer of their own, buffers two lane pins at their
  limits and sizes up port buffers. The final layout reads setup
  +0.056 ns at slow and hold +0.016 ns at fast (from -0.098 ns before the
  round), its GDS is merged with the lane's, and sign-off's clocks, slack
  and electrical groups pass on it (`top_slack_6`; runs/rebuild.rst).
- The lane, built again from synthesis on a new machine (`rebuild_6`),
  gives views, constraints and pin order byte-equal to the committed ones
  and passes the whole sign-off (`lane_signoff_15`, SIGNOFF PASS).

- The flow ends each level with antenna diodes beside the inputs that
  cross a hardened block's or a memory's edge, which the flow's own
  antenna check cannot judge: the lane's stage `5_11_diodes` gives every
  memory input pin but the clock a diode in the pin's column, and the
  top's stage `5_23_diodes` every lane input but `clk` and the tied ones
  and every delay-line memory input but the clocks. Their antenna rounds
  run first at limits 10% below the kit's. The top's stage `5_24_grid`
  then sets its TopMetal2 pairs 5.0 um apart, with the narrow vias moved
  or patched. Both levels' final layouts `lane_final_10` and
  `top_rebuild_13` have these stages (runs/antenna.rst, Finished
  layouts); the lane's diodes push 19 memory inputs past their slew
  limit (Open, below). Own checks stand in where the sign-off command does not look:
  `make antenna-lane` and `make antenna-top` (the kit's antenna deck with
  diodes and drivers counted only where they join) and `make
  drc-top-metal` (rule TM2.bR, which the kit's deck as run reports on no
  layout); `make checks-demo`, in CI, shows each pass and fail on
  hand-made cases.

Open, each listed in `signoff/pending` with its figure:

- Neither level's final layout with the diode and grid stages is signed
  off. `lane_final_10` fails sign-off's electrical group on 19
  steering-memory input slews (worst 0.6254 ns against 0.5952 ns,
  `lane_slack_1`): the diode stage must size up a driver whose load its
  diodes raise past a limit, and the lane be signed off again with its
  views committed. `top_rebuild_13` was built on the old views and must
  be built again on the new ones; its whole sign-off, flat timing in the
  four views, the clock report, the lane pin slews and the current
  density have no result yet. `make handoff` names `lane_final_9` and
  `top_rebuild_12`, whose views are committed (`views/arf_lane`,
  `views/arf_top`); `top_rebuild_12`'s whole sign-off run
  (`top_signoff_18`) fails only `record`, whose stored figures are
  `top_clock_1`'s, and its GDS breaks the two rules under Known issues.
- The clock report fails on the plan's limits in five of its six views
  on `top_clock_1` (`clock_report_3`). The top's clock-tree stage now feeds
  the lanes' pins by a trunk of their own, balanced on the lane's register
  mean (`views/arf_lane/arf_lane_clock.csv`); no final layout has that tree
  yet.
- The lane's committed constraints cannot state the input transition:
  the sign-off command's `sdc` check wants a driving cell on every input,
  and the timer then ignores `set_input_transition` (a `tool:` item, tried
  again with signoff 1.6d in `lane_sdc_retry` to `lane_sdc_retry10`; the
  command's own timing with `-D input_drive=transition` stands in).

## Known issues

Faults in the GDS of `top_rebuild_12`, the top that `make handoff`
names, that the sign-off command does not show, under the names by
which they were reported:

- `arf_top:drc:rule/TM2.bR`: 48 of 'Min. space beside a line wider than
  5.0 um, over a run of more than 50.0 um, is 5.0 um' at (1820.40, 63.92)
  in arf_top, (1820.40, 123.92) in arf_top, (1820.40, 183.92) in arf_top
  and 45 more: one at the gap of each TopMetal2 pair, whose 8 um straps
  stand 4.0 um apart.
- antenna: `u_lane3/cfg_forget_shift[3]` (net `net15837`): 220 on
  Metal2, against 200, with diodes and drivers counted only from the metal
  that joins them and the lanes' metal and gates included.

The flow's final layouts with the diode and grid stages have neither.
On the GDS of `top_rebuild_13` merged with `lane_final_10`'s, `make
drc-top-metal`'s check finds no TM2.bR marker (`top_final_checks_2`),
and the strict antenna check had not ended when these records were written; on the same top streamed with a trial lane GDS it passes with 0 markers (`top_final_checks_1`). On `lane_final_10`'s own
GDS the strict antenna check passes with 0 markers (`lane_gds_checks_1`).
These layouts are not signed off (Open, above); sign-off's LVS passes on the lane (`lane_decks_1`) and fails on the merged top at two lane pins, since the top was routed on the old lane abstract (`top_lvs_1`).

## Using the repository

Tools that the project needs: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make test`: the model's self-tests, the four-state
reset checks, and `signoff run --only lock,design,bench,coverage,mutants`
at both levels. CI runs `.ci/run`, which adds the lane's flow through
placement with its floorplan and flow checks, `signoff run --early` on
the placed lane and the synthesized top, and `make checks-demo`, beside
the test command. On
this project's machine, with layout runs beside it, a clean-checkout
run with an empty HOME took 13 minutes, the test step 760 s (commit
00450ff).

The top reads the lane's committed views (`views/arf_lane`), so the two
levels build independently. `make signoff` builds both side by side to
GDS, writes the views afresh, and then runs the sign-off command at the
lane and the top, flat timing, the clock report and our other checks. It
takes several hours, and every failure is the next work.

| target | does |
|---|---|
| `make vectors` | writes the bench vectors from the reference model |
| `make synth-lane place-lane` | lane synthesis, floorplan, scan replacement, grid, placement |
| `make check-floorplan-lane` | holds the placed lane to the floorplan and scan targets |
| `make synth-top place-top` | top synthesis and placement with the lane as a hard macro |
| `make route-lane eco-lane finish-lane` | lane clock tree, routing, four ECOs (the second on the routed lane's extraction, the third with later capture clocks and a buffer for one long net, the fourth in three rounds with buffers at far clock pins, taps for late port registers, buffers for drivers over their limits, copies of tree buffers over the fanout limit and, last, hold to 0.12 ns), extraction and GDS |
| `make cts-top grt-top route-top eco-top finish-top` | the top's scan, clock tree, routing, four timing ECOs (the second on the routed top's extraction, with useful skew at the IFFT rotators; the third with the lane's current abstract and `end_step`'s clock taken earlier; the fourth with later capture clocks and buffers at the electrical misses found on its extraction; the last three each followed by hold alone, and hold once more on the lane's current views) and GDS; the named edits of the signed-off history are kept in `flow/top/history.mk`, which no make file includes and which names the commit at which they run |
| `make scan-shift-lane fourstate-netlist-lane` | scan shift and four-state reset simulations on the lane's netlists |
| `make netlist-checks-demo` | the netlist checks, each failing on a broken copy |
| `make flat-timing` | flat timing of the assembled top (needs routed levels) |
| `make clock-report` | clock trees over the assembled top against the plan's limits |
| `make lane-pin-slew` | slew and load at every lane pin in the flat session |
| `make flat-parasitics-demo` | flat loading on its two-level case, passing, and failing on a lane SPEF without the pin's net |
| `make views-lane` | the lane's abstract and Liberty, with the budgets as pin limits, from its final layout, one corner per session |
| `make lane-budgets` | lane pin measurements in both levels' sessions and the lane's budget views |
| `make lane-clock` | the lane's clock table alone (`views/arf_lane/arf_lane_clock.csv`), from the lane side of a new lane layout, before the top is built on it |
| `make repeaters-top` | the top's repeater stage for the lane pin budgets, the buffers beside the lane pins, the detour passes, the hold rounds, lane 1's clock leaf and the setup round on the extraction, the final layout's chain up to `5_22_ports` |
| `make check-routed` | fails on any signal net of either final layout without a wire |
| `make antenna-lane antenna-top` | the kit's antenna deck on each level's GDS with diodes and drivers counted only where they join, macros' metal and gates included (about half an hour on the top) |
| `make drc-top-metal` | rule TM2.bR, the least space beside a wide TopMetal2 line, on the top's GDS |
| `make checks-demo` | the antenna, TopMetal2 and current-density checks on hand-made cases, each failing case seen to fail |
| `make handoff-views` | each level's constraints by mode and corner and the lane's pin order |
| `make handoff` | the hand-off folder with its manifest, after the stage records' content check |
| `make unit-sizes` | cells by unit at synthesis |
| `make signoff` | both levels to GDS, then the sign-off command and the own checks |

The hand-off is described in the integration notes
(`doc/integration.rst`): both levels' GDS, netlists and SPEF by corner,
the lane's abstract, Liberty, pin order and budgets, and each level's
constraints as the timer writes them. The small text views are
committed under `views/`.

Documents: `doc/plan.rst` (the plan, with its floorplan and clocking),
`doc/interface.rst` (ports, registers, packing and bit-exact arithmetic),
`doc/design_review.rst` (review findings and the tests that cover them),
`doc/integration.rst` (for the team that places the top). Run records are
in `runs/`.
