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

![placed top with its four lanes](runs/top_place.png)

**Status: trial netlist, not signed off.** Both levels are synthesized at
full size and placed. The lane has a first routed layout and GDS
(0 router violations, 8 antenna nets) that misses setup by 2.2 ns and hold
by 0.45 ns after extraction (run `lane_final_1`). Clock trees, routing, GDS and the full
sign-off run are open (see `signoff/pending`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput | at most 2,048 cycles per range sample | 2,048 | top bench `workload`, 3488633 |
| solve latency | at most 256 cycles | 202 to 225 cycles (assertion live in every bench run) | solver unit bench, 85cdc25 |
| lane to IFFT | at most 3 cycles | assertion live, never fired (DMA stalls of 1 to 300 cycles) | top bench `dma_stall`, 3488633 |
| core clock | 116 MHz (8.62 ns), slow corner | lane WNS -0.275 ns at placement, ideal clocks | `lane_place_2`, 85cdc25 |
| top core clock | 116 MHz (8.62 ns), slow corner | top WNS +0.217 ns at placement, ideal clocks, lanes by their placed view | `top_place_2`, RTL 85cdc25 |
| AXI4-Lite clock | 58 MHz (17.24 ns) | top `aclk` paths +2.70 ns at placement | `top_place_2`, RTL 85cdc25 |
| scan shift | 25 MHz (40 ns) | constrained (early run passes), not timed yet | |
| hold, fast corner | 50 ps uncertainty | lane +0.038 ns after the clock tree, -0.448 ns extracted | `lane_final_1`, RTL 85cdc25 |
| snapshot, DMA, AXI port budgets | 5.6, 3.9, 8.6 ns | in the SDC, not timed on a layout yet | |
| lane outline | rectangle up to 1.6:1, 54% starting | 1800.96 x 1152.90 um, 1.56:1, 54.0% | `lane_place_2` |
| lane layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified (floorplan check) | `lane_place_2` |
| top outline | rectangle up to 1.4:1, channels at most 40 um | 3641.28 x 2918.16 um, 1.25:1, channels 39.84 um | `top_place_2` |
| static IR drop | 3% (1.5% per level) | not measured | |
| grid current density | technology LEF DC limits | not measured | |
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
| `make flat-timing` | flat timing of the assembled top (needs routed levels) |

Documents: `doc/plan.rst` (the plan, with its floorplan and clocking),
`doc/interface.rst` (ports, registers, packing and bit-exact arithmetic),
`doc/design_review.rst` (review findings and the tests that cover them).
Run records are in `runs/`.
