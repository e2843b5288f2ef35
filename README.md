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

![routed top with its four lanes, after the fourth timing ECO (top_final_7)](runs/top_final_7.png)

**Status: the top passes every sign-off check of its own; not signed off,
because the lane is open.** The RTL is frozen at 85cdc25 (see below). Both
levels are routed to GDS. The lane went through a third timing ECO
(`make eco-lane`, `runs/lane_route.rst`), in which 49 failing registers
take their clock later where their hold allows it and one slow register
gets a buffer for its long net. Its layout `lane_final_4` ran the whole
sign-off (`lane_signoff_6`, `runs/lane_signoff.rst`) with the verdict
SIGNOFF OPEN: 25 checks pass, among them the RTL comparison, DRC, LVS,
IR drop and power. Setup is -0.025 ns on one endpoint (from -0.435 ns on
49) and hold -0.008 ns at fast on two. Clocks (clock-pin slew on gated
tree nets that run round a memory, and port-register skew) and electrical
(slew and capacitance on memory read nets) stay open, because the ECOs
keep the nets at the memories as routed.

The top went through a fourth timing ECO (`make eco-top`,
`runs/top_route.rst`), which uses useful skew where the registers' windows
allow it. The lowest product bits of two IFFT rotators are clocked from a
buffer beside their step gate, some capture registers take their clock
later through short buffer chains, seven buffers on IFFT stage 4's
read-address chains go one size up, and one delay-line memory output gets
a buffer. Only 65 nets change, and the route ends clean. The top's layout
`top_final_7` (`top_eco_24`) went through the whole sign-off after the
lane's run, first with `lane_final_3`'s views (`top_signoff_8`) and again
with `lane_final_4`'s (`top_signoff_9`, `runs/top_signoff.rst`). Its
verdict is SIGNOFF OPEN with 29 checks passing. Setup is +0.049 ns
(from -0.309 ns on 30 endpoints), hold +0.028 ns at fast, and electrical,
clocks, macros, DRC and LVS pass. The only open check is levels, since the
lane's own run is OPEN. Flat timing runs and fails (`flat_8`): setup
-0.638 ns on a scan input path into lane 0 and hold -0.582 ns on
`snap_valid`, both against port budgets that count from the flat mean
clock arrival. Every open item is in `signoff/pending`.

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
| core clock | 116 MHz (8.62 ns), slow corner | lane WNS -0.025 ns on one endpoint by the sign-off command (-0.435 ns before the third ECO, `lane_signoff_5`) | `lane_signoff_6` on `lane_final_4`, 85cdc25 |
| top core clock | 116 MHz (8.62 ns), slow corner | top WNS +0.049 ns by the sign-off command (lanes by `lane_final_4`'s views), -0.309 ns before the fourth ECO (`top_signoff_7`); flat -0.638 ns on a scan input path into lane 0 | `top_signoff_9` on `top_final_7`, `flat_8`, 85cdc25 |
| AXI4-Lite clock | 58 MHz (17.24 ns) | top `aclk` paths +2.70 ns at placement | `top_place_2`, RTL 85cdc25 |
| scan shift | 25 MHz (40 ns) | lane 8 chains, 5,358 flops; top 40 chains, 26,880 flops, shift correctly in the final netlists; timed in sign-off mode shift | `make scan-shift-lane`, `make scan-shift-top` on `lane_final_4` and `top_final_7` |
| hold, fast corner | 50 ps uncertainty | lane -0.008 ns on two endpoints; top +0.028 ns by the sign-off command | `lane_signoff_6`, `top_signoff_9`, 85cdc25 |
| snapshot, DMA, AXI port budgets | 5.6, 3.9, 8.6 ns | in the SDC, and timed with every other path in each sign-off run (`top_signoff_9` passes slack) | `top_signoff_9` |
| lane outline | rectangle up to 1.6:1, 54% starting | 1800.96 x 1152.90 um, 1.56:1, 54.0% | `lane_place_2` |
| lane layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified (floorplan check) | `lane_place_2` |
| top outline | rectangle up to 1.4:1, channels at most 40 um | 3641.28 x 2918.16 um, 1.25:1, channels 39.84 um | `top_place_4` |
| static IR drop | 3% (1.5% per level) | lane 0.097%, top 0.22% worst (sign-off ir check passes) | `lane_signoff_6`, `top_signoff_9`, 85cdc25 |
| grid current density | technology LEF DC limits | lane worst 30.9%, top 63.1% of the limit (Metal1 rails) | `lane_signoff_6`, `top_signoff_9`, 85cdc25 |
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
| `make route-lane eco-lane finish-lane` | lane clock tree, routing, three timing ECOs (the second on the routed lane's extraction, the third with later capture clocks and a buffer for one long net), extraction and GDS |
| `make cts-top grt-top route-top eco-top finish-top` | the top's scan, clock tree, routing, four timing ECOs (the second on the routed top's extraction, with useful skew at the IFFT rotators; the third with the lane's current abstract and `end_step`'s clock taken earlier; the fourth with register-level useful skew and faster read-address buffers; the last three each followed by hold alone) and GDS |
| `make scan-shift-lane fourstate-netlist-lane` | scan shift and four-state reset simulations on the lane's netlists |
| `make netlist-checks-demo` | the netlist checks, each failing on a broken copy |
| `make flat-timing` | flat timing of the assembled top (needs routed levels) |
| `make signoff` | every level to GDS, then the sign-off command and the own checks |

Documents: `doc/plan.rst` (the plan, with its floorplan and clocking),
`doc/interface.rst` (ports, registers, packing and bit-exact arithmetic),
`doc/design_review.rst` (review findings and the tests that cover them).
Run records are in `runs/`.
