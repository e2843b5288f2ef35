Clydesdale-ARF plan
===================

Clydesdale-ARF is the adaptive azimuth reconstruction filter of a
four-channel wide-swath SAR payload processor. It takes range-Doppler
snapshots from the azimuth FFT and corner-turn block, forms four sub-band
outputs per Doppler bin with minimum-variance weights that adapt along
range, and inverse-transforms each range sample's 1,024-point spectrum for
the DMA. It is built in IHP SG13G2 at 116 MHz as two levels: the lane
``arf_lane``, hardened once and placed four times, and the top ``arf_top``.
Ports, registers and the arithmetic of every unit are in the interface
document (Clydesdale-ARF interface and arithmetic).

Rates
-----

A snapshot carries the four channels of one Doppler bin (12-bit I and Q
each, 96 bits). With 256 bins, 10,000 range samples per pulse interval
and a PRF of 1,450 Hz, the input runs at 14.5 M snapshots per second,
which is one snapshot every 8 cycles of 116 MHz. A range sample is
therefore 256 x 8 = 2,048 cycles.

The top deals bin ``b`` to lane ``b mod 4``, so each lane sees one
snapshot every 32 cycles. The output carries 1,024 samples per range
sample at one sample every 2 cycles, which is also 2,048 cycles. Input
and output are both fully loaded at full rate, so no stage may add a
bubble in steady state, and a DMA stall must reach back to the snapshot
port. The bench measures this as the mean number of cycles between the
first output samples of consecutive range samples (at most 2,048).

Lane
----

Each lane owns 64 bins and numbers them ``j = b div 4``. It has three
units around three single-port 512x64 memories (covariance, weights,
steering), eight words per bin.

The updater reads a bin's eight covariance words, adds the snapshot's
outer product with exponential forgetting (``2**-k``), and writes them
back. That is 8 reads and 8 writes in the 32-cycle slot, which leaves
16 port cycles of the covariance memory free for the solver.

The solver loads the diagonal, factors ``R = L D L^H``, solves for the
four sub-band steering vectors and writes sixteen normalized weights. It
refactors from the covariance every time, because a recursively updated
inverse drifts in fixed point. The work per bin is about 112 complex
multiply-accumulates (16 for the factorization and 24 per sub-band) and
8 reciprocals. One complex multiply-accumulate unit does it in well under
the 256 cycles that a solve may take, so we plan ``SOLVER_CMACS = 1``.
Only that one unit is built. The parameter stays for a later two-unit
solver, whose schedule does not exist, so elaboration stops on any other
value.

Solves start at every eighth lane snapshot (slots ``j = 0, 8, ..., 56``)
and take bin ``(j + (r mod 8) - 16) mod 64`` in range sample ``r``. Starts
are therefore at least 8 x 32 = 256 cycles apart, every bin is solved once
per 8 range samples, and the solved bin was last updated 9 to 16 snapshots
earlier and is next updated at least 48 snapshots (1,536 cycles) later.
A snapshot thus never sees weights from two solves, stalls included,
because a stall only stretches the slots.

The combiner reads a bin's eight weight words and forms the four
sub-band outputs ``y_s = w_s^H x`` (16 complex products per snapshot).

The memories are not cleared by reset and hold arbitrary data after scan
shift. The lane keeps a covariance-written and a weights-written flag per
bin (128 flops), cleared by ``rst_n``. The updater starts an unwritten bin
from zero, the solver skips a bin whose covariance was never written, and
the combiner outputs zero for a bin without weights.

Top
---

A skid register at the west pins takes ``snap_data``, ``snap_first`` and
``snap_valid`` and drives ``snap_ready`` from a flop, because the 5.6 ns
budgets leave about 2.8 ns inside the die (8.62 - 5.6 - 0.26 ns of
uncertainty). After reset the input discards snapshots until
``snap_first`` marks bin 0, so that a reset in mid-traffic cannot shift
the bin numbering.

The four sub-band outputs of bin ``b`` are the spectrum points ``b``,
``256 + b``, ``512 + b`` and ``768 + b``. A radix-4 stage combines them as
they arrive and applies the twiddle that links it to a 256-point
radix-2^2 single-delay-feedback pipeline, which runs over the bins with
the four sub-streams interleaved. The interleave multiplies each feedback
delay by four: 512, 256, 128, 64, 32, 16, 8 and 4 words. The four longest
are two-port 512x32 memories and the other 60 words are flops. Each
radix-2 step halves, so the whole transform carries the inverse's 1/1,024.
The output stays in the pipeline's bit-reversed order, with each sample's
index on ``dma_index``, because reordering would cost another 1,024 words.
Each stage has its own fill and drain position, so the last range sample
leaves without further input.

The lanes send results only when the top grants them, one lane at a time
in bin order and only with an IFFT input entry reserved. A lane's output
register therefore reaches the IFFT input register in at most 3 cycles,
also after a long DMA stall.

The AXI4-Lite slave runs on ``aclk`` in a strip along the north edge.
Steering and interrupt-status accesses cross to ``clk`` by a level request
and acknowledge and reach the lanes over a ``clk``-domain configuration
bus of about 90 wires.

Clocks and resets
-----------------

=========  ==========  =========  =============================================
clock      port        period     use
=========  ==========  =========  =============================================
``clk``    ``clk``     8.620 ns   lanes, input, IFFT, output, configuration bus
``aclk``   ``aclk``    17.240 ns  AXI4-Lite slave and its registers
=========  ==========  =========  =============================================

``aclk`` is divided outside from the source of ``clk``, so its rising edges
coincide with every other rising edge of ``clk``. The two are timed
together as related clocks. A path from ``aclk`` to ``clk`` has one
``clk`` period and a path from ``clk`` to ``aclk`` has one ``clk`` period
at worst, so no synchronizer sits between them. In scan shift both clock
ports run at 40 ns.

The trees are judged over the assembled top, with each lane's tree behind
the top's, by ``make clock-report``. It holds these limits in every mode
and at every corner:

* Every pin of a clock tree, register and macro clock pins and the inputs
  of tree buffers and gates alike, has at most 150 ps of slew at typical.
  The specification sets this for clock pins, and a slower edge inside the
  tree widens the spread that the derates act on.
* The registers on port paths, the lanes' registers that a top port reaches
  among them, stay within 3% of the period or 500 ps of the top's mean
  arrival, whichever is wider, as the specification asks of one level.
* Each lane's register mean stays within 500 ps of the top's. Each side of
  a lane port counts its budget from its own level's mean, so a gap between
  the two means moves the split of every lane-port path by the gap.
* At an ``aclk``/``clk`` crossing the capture register's clock arrives
  within 500 ps of the launch register's, since the crossing has no
  synchronizer and its two ends hang on different trees.
* At slow and fast each level's register spread stays within a quarter of
  the ``clk`` period (2.155 ns). This is a guard on the tree, set just
  above the useful skew that the ECOs placed.

The top does not let its tree builder balance the lanes: the builder
takes a block's insertion delay from the latest register in the block's
view, which left the lanes' registers over a nanosecond before the top's.
The lanes' ``clk`` pins are fed instead by a trunk of their own from the
port, and their register mean, from the lane's clock view
(``views/arf_lane/arf_lane_clock.csv``), is held to the top's by buffer
stages at the root of the top's tree or at the trunk's end
(flow/top/lane_clock.tcl).

Each domain has its own reset, asserted asynchronously and released through
a synchronizer. Each lane synchronizes its own ``rst_n``. Flops that pass
a value to the other domain, and flops that drive a memory's enables,
strobes and address, also clear synchronously on their own domain's
synchronized reset. An asynchronous assertion then cannot change them
between two edges of the other clock, or inside a memory's setup window.

Timing corners are the kit's: slow (1.08 V, 125 C) for setup, fast
(1.32 V, -40 C) for hold, typical for power and IR drop. Uncertainty is
0.26 ns for setup and 0.05 ns for hold, with 5% OCV.

Memory read timing
------------------

All signal pins of the macros are on one long edge, on Metal2, and the
macros block Metal1 to Metal4. At the slow corner the single-port
macro's clock-to-output is 6.42 to 6.73 ns and the two-port macro's 6.45 to
6.86 ns. With 5% OCV the worst read needs 1.05 x 6.86 + 0.26 + 0.49 =
7.95 ns of the 8.62 ns period, where 0.49 ns is the capture flop's setup
with its input slew. That leaves 0.67 ns for the wire from the pin to the
capture register, so every read goes straight into a register placed along
the macro's pin edge, with no logic in between. The macro clock pins are
clocked about 0.3 ns early by the tree (useful skew). The address and
write inputs have negative setup, so they can afford it.

Floorplan
---------

The lane's core is sized for 54% utilization, counted as OpenROAD does
(standard cells and macros over the core), and is redone from every
synthesis. The plan's 16,000 cells gave about 1,480 x 940 um. The first full
synthesis gave 597,400 um2 of cells and 450,300 um2 of macros (three
784.5 x 191.3 um memories), so the core needs 1,047,700 / 0.54 = 1,940,000
um2. At an aspect ratio of 1.56:1 that is a die of 1800.96 x 1152.90 um,
with a 10 um margin for the grid. The three macros stack in a column on the
west side. The weight macro is on the north edge with its pins down and the
covariance macro below it with its pins up, so both open into one logic
channel that holds the updater, the combiner and their memory ports. The
steering macro is on the south edge with its pins up into a second channel
for the solver. The east part of the lane, about 700 um wide, carries the
solver's datapath and joins the channels. The lane's pins are on its north
edge at its east end, with the scan pins beside them. The outline is
resized from each synthesis, keeping 54%. Nothing is placed or routed in
the east margin, so the final stage moves the east edge in to 8.16 um past
the core. The current RTL's core of 1782.24 x 1130.22 um then gives a die
of 1800.48 x 1152.90 um, inside the goal below.

The top's outline follows from the lane's. Across are two lanes and a
40 um channel, about 2 x 1,800 + 40 = 3,640 um. The east lanes' position is
rounded down to the site grid, so the channel comes out at 39.84 um. Up are two lanes, a spine about 550 um tall
and a strip about 60 um tall along the north edge, 2 x 1,152.90 + 552 + 60
= 2,918 um. On the current lane the die is 3640.80 x 2918.16 um (1.25:1,
against at most 1.4:1). A horizontal spine runs across the middle, with two lanes above it
and two below. The lanes stand 40 um
apart, placed R0 (lower west), MY (lower east), MX (upper west) and R180
(upper east). All four pin clusters then face the spine at the die centre
and every instance sees the same distances, so one set of lane budgets
serves all four. The top's four macros sit at the spine's ends, facing the
lanes' weight macros, side by side on the spine's south side with their
pins up: the 512- and 256-word delay lines at the west end, the 128- and
64-word ones at the east end. Stacked across the spine, they left their 750
pins a 109 um channel, which the west pins' nets crossed too, and the top's
first global route overflowed there (``top_grt_1`` and the probe on its
clock-tree database, in the run record of the top placement). Staggered,
the outer one on the north side and the inner one on the south side, they
left the region below the outer one joined to the rest of the spine on the
vertical layers only through 20 um beside the die edge and 20 um between
the two, and global route overflowed at that neck (``top_rebuild_7``). Side
by side, the outer one (512 west, 64 east) 20 um from the die edge and the
inner one (256 west, 128 east) 4 um beside it, so that no row lies between
them, they leave the spine's north part, about 330 um tall, free from the
west edge to the east edge, and the inner ones end 46 um short of the
lanes' pin clusters. The west and east pins sit above the memories. The centre of the
spine, between the inner delay lines (x from about 1,395 to 2,246 um),
holds the lanes' pin clusters, and the spine beside it the dealer, the lane
interfaces, the IFFT input register, the radix-4 stage and the flop delay
lines. The
input skid register is at the west pins, the DMA register at the east pins,
and the AXI slave with its pins in the north strip, so only the
configuration bus runs down the channel between the upper lanes.

Port budgets
------------

=======================  ===========  =======  ===============================
port group               edge         budget   inside the die (8.62 - budget - 0.26)
=======================  ===========  =======  ===============================
``snap_*`` in and out    west         5.6 ns   2.76 ns
``dma_*`` in and out     east         3.9 ns   4.46 ns
``s_axi_*``, ``irq``     north        8.6 ns   8.38 ns of the 17.24 ns ``aclk``
=======================  ===========  =======  ===============================

Every lane port is registered inside the lane. We first gave each lane
port half the period outside and half inside (4.31 ns each). Measured on
the routed top, the snapshot and configuration inputs, ``out_valid`` and
``scan_out`` need more outside (the snapshot inputs run up to 2.2 mm from
the input dealer), and every output needs its data held a little past
the edge, because the top's capture registers are clocked later than the
lane's. The lane's constraints take the measured split, and the
integration notes give it with its margins (Clydesdale-ARF integration
notes, Lane port budgets). The top presents at most 0.5 ns of transition
at each lane input and at most 20 fF on each output, 60 fF on ``out_valid``
and ``out_data``.

Power
-----

The lane's grid is Metal1 rails with Metal5 straps and TopMetal1 straps,
which are its supply pins. Metal5 straps also cross each macro's Metal4
supply pins. The top's grid is TopMetal1 and TopMetal2, joined to each
lane's TopMetal1 pins from TopMetal2. The top's own macros are fed where
the horizontal TopMetal2 straps cross their vertical Metal4 supply pins,
with stacked vias. The static IR-drop limit of 3% is shared as 1.5% in the
lane and 1.5% in the top, because their drops add.

Size
----

The specification estimates 16,000 cells per lane and 18,000 of the
top's own. Synthesis of the frozen RTL (85cdc25) gives 41,331 cells per
lane and 37,877 of the top's own, buffers aside, which is the planned size
from here on: about 41,000 and 38,000, and with four lanes about 200,000
placed cells. Nothing is padded and no function is cut, and only one
solver multiply-accumulate unit is built.

The split by unit comes from a synthesis with the hierarchy kept
(``make unit-sizes``, run ``unit_sizes_1``). That run maps with Yosys's
stock script, so its totals are lower (31,406 and 32,204), but the shares
show where the cells go:

=============================================  ========  =======
lane unit                                      cells     share
=============================================  ========  =======
solver register file and operand multiplexers  10,998    35.0%
solver multiply-accumulate unit                9,519     30.3%
solver divider, normalizers and sequencer      1,632     5.2%
combiner                                       3,963     12.6%
updater                                        3,086     9.8%
memory ports, sequencer and output             2,208     7.0%
total                                          31,406
=============================================  ========  =======

=============================================  ========  =======
top unit                                       cells     share
=============================================  ========  =======
IFFT rotators (four and the link)              18,064    56.1%
IFFT butterfly stages and radix-4              8,009     24.9%
IFFT delay lines and collector                 3,520     10.9%
snapshot dealer, AXI, registers, IFFT control  2,611     8.1%
total                                          32,204
=============================================  ========  =======

The solver holds four sub-bands in flight, each with its own lower and
upper factor words, and every one of them is an operand of the single
multiply-accumulate unit, so the register file and its operand
multiplexers weigh as much as the unit. The IFFT's four twiddle rotators
are full complex multipliers at 32 bits. The estimates counted neither.

The outlines follow from these sizes at 54% starting utilization: the
lane is 1800.96 x 1152.90 um (2,076,400 um2 at most) and the top
3641.28 x 2918.16 um (10,626,000 um2 at most), which the sign-off command
holds as goals.
