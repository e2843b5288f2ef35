# Clydesdale-ARF

Clydesdale-ARF is the adaptive azimuth reconstruction filter of a
four-channel wide-swath SAR payload processor, in IHP SG13G2 at 116 MHz.
It takes range-Doppler snapshots over valid/ready, keeps a 4x4 covariance
per Doppler bin, solves minimum-variance weights for four sub-bands,
combines each snapshot into four sub-band outputs and inverse-transforms
each range sample's 1,024-point spectrum for the DMA. Four identical lanes
(`arf_lane`, one layout placed four times) do the adaptive filtering and
the top (`arf_top`) holds the input dealer, the IFFT, the DMA port and the
AXI4-Lite registers.

Status: trial netlist. Nothing is signed off yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 116 MHz (8.62 ns) | not yet measured | |

## Using the repository

Tools that the project needs: the `signoff` command (the project's
sign-off), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT`.

The test command is `make test`. CI runs `.ci/run`.

Documents: `doc/plan.rst` (the plan), `doc/interface.rst` (ports, registers
and arithmetic), `doc/design_review.rst` (review findings and their tests).
Run records are in `runs/`.
