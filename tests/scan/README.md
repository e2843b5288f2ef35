# Scan shift simulation

The scan shift test loads every chain of a level at once through its final
netlist and checks what comes out. It runs in Icarus on the kit's cell and
memory models, which are read from the PDK at run time. The level is held
in shift mode with `test_mode` and `scan_en` high and the resets inactive.
The tester's 40 ns clock drives `clk` (and `aclk` in phase at the top).

Each chain gets its own pseudo-random sequence for the longest chain's
length plus 64 cycles. A bit applied to `scan_in[i]` before clock edge `c`
must appear on `scan_out[i]` after edge `c + L - 1`, where `L` is the
chain's length in `scan_chains.txt`. A swapped, shortened, lengthened or
broken chain therefore shows wrong bits. After the last edge, the testbench
also reads every listed flop and checks that it holds the bit of its
position, which proves the chain list itself. At the top, the lane chains
run from `scan_in[8k+i]` through lane `k` chain `i` to `scan_out[8k+i]`,
and the top's own chains are on bits 39 to 32.

The kit's flop models have no delay, so in Icarus a flop on a deeper clock
tree branch samples its scan input after the previous flop has already
changed, and the chain loses bits. The scripts therefore simulate a copy
of each netlist in which every flop and latch sits in a wrapper that delays
its outputs by 0.1 ns. Clock gates keep zero delay because their registers
would otherwise clock late. On the lane's first routed netlist, two of
the eight chains lost bits without the wrappers.

When the shift fails, the run names the input and the delay that each
failing output actually carries, for example `scan_out[0] carries
scan_in[1] after 562`.

## Targets

| target | checks |
| --- | --- |
| `make scan-shift-lane` | lane shift on `build/arf_lane/6_final.v` |
| `make scan-shift-top` | top shift on `build/arf_top/6_final.v` with the lane's final netlist |
| `make fourstate-netlist-lane` | four-state reset check on the lane's synthesized and final netlists |
| `make fourstate-netlist-top` | the same at the top, each level's netlist of the same stage |
| `make netlist-checks-demo` | three faulty copies of the lane's final netlist, each check failing |

The four-state check on a netlist leaves `scan_out` out, because the
stitched chains end on flops without a reset. The demo copies are made at
run time, with two scan inputs swapped between chains 0 and 1, one scan
input in chain 2 tied low, and the reset of the flop behind `out_valid`
tied inactive. Work files go to `build/scan_sim` unless
`SCAN_WORK` is set.
