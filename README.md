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

![routed top with its four lanes, after the hold stage on the lane's fourth-ECO views (top_final_8)](runs/top_final_8.png)

**Status: both levels SIGNOFF PASS** (`lane_signoff_7` on `lane_final_6`,
`top_signoff_10` on `top_final_8`). The RTL is frozen at 85cdc25 (see
below). Both levels are routed to GDS.

The lane went through a fourth ECO (`make eco-lane`,
`flow/lane/eco_drive.tcl`, `runs/lane_route.rst`) in two rounds. Clock
pins over 0.15 ns of slew at slow, on tree nets that run round a memory,
get a buffer beside them; the 18 late `cfg_rdata` port registers are
tapped from earlier tree nets nearby; every driver over its slew or
capacitance limit gets a buffer for its whole net, on the old net's route
guides; then later capture for the last setup miss and hold repair. Both
rounds routed clean. Its layout `lane_final_6` ran the whole sign-off
(`lane_signoff_7`, `runs/lane_signoff.rst`): SIGNOFF PASS with 28 checks
passing. Setup is +0.002 ns and hold +0.024 ns at fast, clock-pin slew
121 ps at typical (from 446 ps), port registers within 0.304 ns of the
mean (from 1.25 ns), and no slew or capacitance miss (from 24 and 12).
Its margins are thin: 1.7 ps of setup, and 5 ps and 1.2 fF on the
electrical limits at a memory's pins.

The lane's abstract did not change, so the top's database stands. Its
views did: the tapped `cfg_rdata` outputs leave up to 1.5 ns earlier, and
the configuration hub's read registers missed hold by up to 0.33 ns. The
top's hold stage ran again on the new views (`top_eco_25`, 4 hold
buffers, 8 nets), and its layout `top_final_8`, with the GDS streamed
again with the new lane, ran the whole sign-off after the lane's run
(`top_signoff_10`, `runs/top_signoff.rst`): SIGNOFF PASS with 30 checks
passing, levels among them. Setup is +0.049 ns and hold +0.023 ns at fast.

Flat timing of the assembled top passes in all four views (`flat_9`):
setup +0.014 ns at slow inside lane 0, hold +0.029 ns at fast. It failed
before (`flat_8`) for causes outside the layout: port budgets counted from
the flat mean, which the lanes' registers outweigh, the kit's later
standard-cell Liberty (about 5% slower than the files that the flow and
the sign-off command read), and the top's `scan_in` false path, set `-to`
pins that are hierarchical in the flat netlist. Two weaknesses stay
listed in `runs/top_signoff.rst`: the flat session may read a top-to-lane
net's parasitics from one side only, and the top drives 599 lane input
pins with more than 0.3 ns of slew at slow (up to 2.4 ns), which the
lanes' scalar timing views do not see.

RTL freeze: the RTL is frozen at commit 85cdc25, the RTL of every layout in
`runs/`. Later RTL changes need a reason from a report, a review or a
failing test. The size miss below is not a reason by itself, since both
levels are inside the sign-off size limit.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2,048 cycles per range sample | 2,048 | top bench `workload`, 3488633 |
| solve latency | at most 256 cycles | 202 to 225 cycles (assertion live in every bench run) | solver unit bench, 85cdc25 |
| lane to IFFT | at most 3 cycles | assertion live, never fired (DMA stalls of 1 to 300 cycles) | top bench `dma_stall`, 3488633 |
| core clock | 116 MHz (8.62 ns), slow corner | lane WNS +0.002 ns by the sign-off command (-0.025 ns before the fourth ECO, `lane_signoff_6`) | `lane_signoff_7` on `lane_final_6`, 85cdc25 |
| top core clock | 116 MHz (8.62 ns), slow corner | top WNS +0.049 ns by the sign-off command (lanes by `lane_final_6`'s views); flat +0.014 ns, inside lane 0 | `top_signoff_10` on `top_final_8`, `flat_9`, 85cdc25 |
| AXI4-Lite clock | 58 MHz (17.24 ns) | top `aclk` paths +2.70 ns at placement | `top_place_2`, RTL 85cdc25 |
| scan shift | 25 MHz (40 ns) | lane 8 chains, 5,358 flops; top 40 chains, 26,880 flops, shift correctly in the final netlists; timed in sign-off mode shift | `make scan-shift-lane`, `make scan-shift-top` on `lane_final_6` and `top_final_8` |
| hold, fast corner | 50 ps uncertainty | lane +0.024 ns; top +0.023 ns by the sign-off command; flat +0.029 ns | `lane_signoff_7`, `top_signoff_10`, `flat_9`, 85cdc25 |
| snapshot, DMA, AXI port budgets | 5.6, 3.9, 8.6 ns | in the SDC, and timed with every other path in each sign-off run (`top_signoff_10` passes slack) | `top_signoff_10` |
| lane outline | rectangle up to 1.6:1, 54% starting | 1800.96 x 1152.90 um, 1.56:1, 54.0% | `lane_place_2` |
| lane layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified (floorplan check) | `lane_place_2` |
| top outline | rectangle up to 1.4:1, channels at most 40 um | 3641.28 x 2918.16 um, 1.25:1, channels 39.84 um | `top_place_4` |
| static IR drop | 3% (1.5% per level) | lane 0.097%, top 0.22% worst (sign-off ir check passes) | `lane_signoff_7`, `top_signoff_10`, 85cdc25 |
| grid current density | technology LEF DC limits | lane worst 30.9%, top 63.1% of the limit (Metal1 rails) | `lane_signoff_7`, `top_signoff_10`, 85cdc25 |
| lane size | about 16,000 cells | 41,331 cells at synthesis, buffers aside | `make synth-lane`, 85cdc25 |
| top size | about 18,000 cells of its own | 37,877 cells at synthesis, buffers aside | `make synth-top`, 85cdc25 |

## Using the repository

Tools that the project needs: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs a level off), OpenROAD and
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make test`: the model's self-tests, the four-state
reset checks, and `signoff run --only lock,design,bench,coverage,mutants`
at both levels. CI runs `.ci/run`, which adds the lane's flow through
placement with its floorplan and flow checks, and `signoff run --early` on
the placed lane and the synthesized top.

| target | does |
|---|---|
| `make vectors` | writes the bench vectors from the reference model |
| `make synth-lane place-lane` | lane synthesis, floorplan, scan replacement, grid, placement |
| `make check-floorplan-lane` | holds the placed lane to the floorplan and scan targets |
| `make synth-top place-top` | top synthesis and placement with the lane as a hard macro |
| `make route-lane eco-lane finish-lane` | lane clock tree, routing, four ECOs (the second on the routed lane's extraction, the third with later capture clocks and a buffer for one long net, the fourth in two rounds with buffers at far clock pins, taps for late port registers and buffers for drivers over their limits), extraction and GDS |
| `make cts-top grt-top route-top eco-top finish-top` | the top's scan, clock tree, routing, four timing ECOs (the second on the routed top's extraction, with useful skew at the IFFT rotators; the third with the lane's current abstract and `end_step`'s clock taken earlier; the fourth with register-level useful skew and faster read-address buffers; the last three each followed by hold alone, and hold once more on the lane's current views) and GDS |
| `make scan-shift-lane fourstate-netlist-lane` | scan shift and four-state reset simulations on the lane's netlists |
| `make netlist-checks-demo` | the netlist checks, each failing on a broken copy |
| `make flat-timing` | flat timing of the assembled top (needs routed levels) |
| `make signoff` | every level to GDS, then the sign-off command and the own checks |

Documents: `doc/plan.rst` (the plan, with its floorplan and clocking),
`doc/interface.rst` (ports, registers, packing and bit-exact arithmetic),
`doc/design_review.rst` (review findings and the tests that cover them).
Run records are in `runs/`.
