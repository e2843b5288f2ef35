Clydesdale-ARF design review
============================

The plan was reviewed twice by reading only, against the requirements, with
concrete cases worked through it. Each row gives the failing case, its
severity, the fix taken into the plan and the interface document, and the
test or run that covers it. Bench runs are named as ``bench:run``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A solve schedule on the global bin (``b mod 8 = r mod 8``) gives lane 0 all 32 solves of range sample 0 (8,192 cycles in 2,048) and idles the others.
     - blocking
     - Schedules are written on the lane's own bin ``j = b div 4``.
     - ``arf_lane`` assertion that starts are at least 256 cycles apart, live in every lane and top bench run
   * - 2
     - With a data-tied trigger, bin 63 and bin 0 are taken 32 cycles apart at the range-sample boundary, and after a stall two catch-up snapshots bring triggers 224 cycles apart.
     - serious
     - A solve starts at every eighth lane snapshot, on bin ``(j + (r mod 8) - 16) mod 64``, and a lane takes at most one snapshot per 32 cycles.
     - the same assertion, plus the assertion that no weight write meets the combiner's reads of the same bin; ``lane:stall``, ``top:dma_stall``
   * - 3
     - Two 685.5 um delay-line macros per spine edge in the east half leave about 89 um beside the east lanes' pin clusters.
     - blocking
     - The macros sit at the spine's ends and the spine centre stays clear.
     - placed top floorplan and its floorplan check
   * - 4
     - AXI4-Lite with clock, reset and interrupt is about 155 wires against 166 tracks in the 40 um channel between the upper lanes.
     - serious
     - A north strip holds the AXI pins and slave; only the ``clk``-domain configuration bus runs down the channel.
     - placed top floorplan and its floorplan check
   * - 5
     - ``rst_n`` alone during an AXI read of a steering word loses RVALID; an access after ``aresetn`` is taken while ``rst_n`` is held; a toggle handshake sees a false request after ``aresetn``; a one-cycle event is missed by ``aclk``.
     - blocking
     - Level request and acknowledge, each reset seen by the other domain through a synchronizer, SLVERR while ``rst_n`` is asserted or if it asserts during an access, sticky events.
     - ``top:reset_clk``, ``top:reset_axi``, ``top:reset_both`` (each reset in each cycle of a read and a write)
   * - 6
     - After scan shift a covariance diagonal can read -2**31; with ``k = 8`` the pivots stay negative for about 1,420 range samples and outputs depend on the start state.
     - serious
     - Per-bin covariance-written and weights-written flags cleared by ``rst_n``; macro control flops also clear on a clock edge.
     - ``lane:reset_start``, ``top:reset_both``, and the gate-level runs from random starts
   * - 7
     - A lane output loaded while ``out_ready`` is on its way down waits out the whole DMA stall, S + 3 cycles.
     - serious
     - A lane loads its output register only while its registered ``out_ready`` is high, and the top grants one lane at a time with an entry reserved.
     - ``arf_ifft`` assertion of the 3-cycle bound, live in ``top:dma_stall`` with stalls of 1 to 300 cycles
   * - 8
     - The top's macro grid used Metal5, which the top keeps for signals.
     - minor
     - TopMetal2 straps cross the macros' Metal4 supply pins with stacked vias.
     - top power-grid script
   * - 9
     - The two-port macro's clock-to-output was quoted as 6.4 to 6.7 ns; its slow library gives up to 6.86 ns.
     - minor
     - The plan quotes 6.86 ns and sets the early macro clock from it.
     - slow-corner timing of the top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - In range sample 0 the solves of bins 48 and 56 factor covariance words that were never written, and mark the arbitrary weights valid.
     - serious
     - The solver skips a bin whose covariance-written flag is clear and leaves its weights-written flag clear, in the RTL and the reference model.
     - ``lane:basic`` (the first solves are skipped, so those bins output zero), ``lane:reset_start``
   * - 2
     - After one range sample the IFFT holds 1,020 results, and no rule lets them out without more input.
     - serious
     - Every feedback stage keeps a fill and a drain position, so its stored results leave without new input and a new range sample can start during a drain.
     - ``top:gap`` (range sample 8 must leave completely during a 4,000-cycle pause), ``top:workload`` (the last range sample drains)
   * - 3
     - After a 200-cycle DMA stall several lanes load their outputs at once and overrun the single spare entry.
     - serious
     - The top grants ``out_ready`` to one lane at a time, in bin order, and only with an IFFT input entry reserved.
     - ``arf_ifft`` 3-cycle assertion in ``top:dma_stall``
   * - 4
     - ``aresetn`` falling just before a ``clk`` edge clears the held request, address and data flops at slightly different times, so the ``clk`` side can write a wrong steering word.
     - serious
     - Flops that feed the other domain or a macro's control pins also clear synchronously on their own domain's synchronized reset.
     - RTL structure, and ``top:reset_axi`` at the logic level (simulation clears all bits together, so the race itself is not simulated)
   * - 5
     - ``rst_n`` asserted while bin 100 is offered makes it bin 0 after the reset, and every later spectrum mixes two range samples.
     - serious
     - A ``snap_first`` input marks bin 0; after ``rst_n`` the top discards snapshots until it arrives.
     - ``top:framing``, ``top:reset_clk``

Closure findings
----------------

These came from the closure work on the signed-off layouts (``lane_final_6``
and ``top_final_8``), from runs and probes rather than from reading.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The top drives 602 of 648 lane input pins with more than 0.3 ns of slew at slow, up to 2.404 ns, while the lane was closed with an ``sg13g2_buf_2`` at each input, so no level's timing holds the top to what the lane assumed.
     - serious
     - Open, much reduced. The budgets are in the lane's constraints and in its committed views as pin limits, so the top's sign-off checks them (563 inputs and 351 outputs over on ``top_final_8``); the lane passes its timing with 0.5 ns at every input; on the final layout ``top_pins_3``, with repeaters and buffers beside the lane pins, no lane input is over and 35 outputs are (``top_signoff_14``), and the flat session finds every data input inside 0.5 ns and lanes 0 and 1's ``clk`` at 0.438 ns against 0.4.
     - ``lane_pin_slew_1``, ``lane_pin_slew_2`` (runs/lane_pin_slew_flat.csv), ``make lane-pin-slew``, ``lane_transition_1``, ``top_signoff_13``, ``top_signoff_14``
   * - 2
     - The flat timing was suspected of reading a net across a lane pin with one level's parasitics only.
     - serious
     - Both levels are read correctly (two-level case, and lane 0's ``scan_in[3]`` equal in the flat and the top's own session). The loading now stops on a driver whose loads lie partly outside its parasitics.
     - ``make flat-parasitics-demo``, ``flat_10``
   * - 3
     - From a random start, a reset synchronizer whose output starts low never falls, and a simulator then never clears the IFFT's step-gated valid flags, which get no clock edge in reset (the silicon clears them by level).
     - minor
     - The random-start runs let each reset go for two edges of its clock and assert it again; the power-up with an output already low is left unsimulated.
     - ``top:reset_random``, ``lane:power_up``
   * - 4
     - The lane's clock tree has 241 tree-buffer inputs over 150 ps at typical (0.833 ns worst), and its register mean sits 1.105 ns before the top's at slow.
     - serious
     - Open: the tree is built again with the limits of the plan's clocking section.
     - ``make clock-report`` (``clock_report_1``)
   * - 5
     - The flow writes its fast SPEF at 0.786 times the nominal wire capacitance, where the extraction asks for 0.88, so the lane's fast view and flat timing at fast read less wire than meant.
     - minor
     - Fixed: ``adjust_rc`` scales the extracted values each time, so the fast factor is 0.88 (it was 0.88 / 1.12); both levels' fast SPEF and the lane's fast views written again.
     - SPEF totals of both levels' final extraction (runs/flat_timing.rst), ``flat_11``, ``lane_signoff_9`` (rebuilt views)
   * - 6
     - ``pin_limits.py`` gave bit 0 of each bus the bus's own capacitance of 0, so ``cfg_rdata[0]``, whose view pin carries 134 fF, had a load limit of 20 fF, and the repair of the top could never meet it.
     - minor
     - Fixed: a bus group and its bit pins are read apart.
     - ``make views-lane`` (``cfg_rdata[0]`` at 154 fF in the committed views), ``top_rep_2``
   * - 7
     - The lane's constraints cannot give its inputs the budget's transition: the sign-off command's ``sdc`` check wants a driving cell on every input, and with one set the timer ignores ``set_input_transition``.
     - minor
     - Open (``tool:`` in signoff/pending): the constraints keep ``sg13g2_buf_2``, and ``-D input_drive=transition`` times the lane with the transition.
     - ``lane_trans_try``, ``lane_transition_1``
   * - 8
     - The repeater stage's incremental global route sends some changed nets across lane 2's corner beside the channel, where the abstract blocks every layer, and the detailed router does not converge (259 to 366 violations after 26 passes).
     - serious
     - Fixed: the incremental global route took the other nets' stored guides as their usage; a plain global route of the nets without wires counts their wires (overflow 1, no guide inside a lane), and without box guides, which stopped the router in its pass over tiles of guides, the route converged to 0 violations.
     - ``top_rep_3`` to ``top_rep_6``, ``top_rep_guides_1``, ``top_rep_guides_2``, ``top_rep_grt_1``, ``top_rep_7``, ``top_rep_7b``, ``top_rep_8``
   * - 9
     - The repeater stage repairs on placement estimates for the nets that it changes, and once routed 22 lane inputs and 96 outputs are over their budgets again; new neighbours also took an IFFT path 0.178 ns past setup, and upsizing buffers on estimates made the rotator paths worse (-0.157 ns).
     - serious
     - Fixed for the inputs, and for the outputs by a larger budget: a second round on its own extraction left 10 inputs and 130 outputs over, its pin buffers legalized up to 128 um from the full rows at the pin edges. The pin buffer stage (``flow/top/eco_pin_buffers.tcl``) gives each lane pin over 80% of its budget on the extraction a buffer of its own in sites freed along the pin edge; ``top_pins_3`` left 35 lane outputs over 20 fF, by up to 33 fF, and no input (914 pins on ``top_final_8``), and a second round of that stage did not converge (``top_pins_4``). ``out_valid`` and ``out_data`` now have 60 fF (finding 14), and no lane pin is over its budget on the final layout ``top_clock_1``.
     - ``top_rep_8``, ``top_rep_9``, ``top_pins_1`` to ``top_pins_4``, ``top_signoff_14``, ``top_signoff_17`` (runs/top_signoff.rst)
   * - 11
     - The pin buffer stage's first form moved the cells under its new buffers out of the way, among them the loads of other lane outputs, and once routed 70 outputs and 3 inputs that had used 38 to 80% of their budget went over it.
     - serious
     - Fixed: every cell on a lane pin's net stays, and the new cells take sites around it (37 pins over after routing, 34 after the hold round).
     - ``top_pins_1``, ``top_pins_2``
   * - 12
     - The plain global route of the changed nets sent some of them the long way across the spine: ``_34549_``, with its pins 548 um apart, took 1,781 um of wire, and two IFFT collector registers missed setup by 0.572 ns.
     - serious
     - Fixed: the detour pass routes nets over 2.5 times their pins' box again inside it (33 nets), and the hold round buffers the four weak drivers of the collector's nets across the spine; setup +0.0007 ns at slow in the sign-off of the final layout.
     - ``top_pins_2``, ``top_signoff_14``
   * - 13
     - ``net14325``, a repeater net of 6,228 um whose pins span 1,615 um, gives 3.7 ns of slew at ``wire305/A`` and ``load_slew306/A`` against the kit's 2.51 ns.
     - minor
     - Fixed: a last detour pass with boxes up to 1,700 um finds this net and ``net5277`` and no other, and routes them inside their pins' box (1,644 and 1,430 um of wire); with two nets the router converged in 6 minutes, where boxes up to 1,400 um over 39 nets had stopped it (``top_rep_7``).
     - ``top_detours_1``, ``top_signoff_16`` and ``top_signoff_17`` (electrical)
   * - 14
     - The lane's load budget of 20 fF on ``out_valid`` and ``out_data`` asks for a top buffer within about 80 um of each pin, and the spine's rows along the lanes' output edges are full: 35 outputs stayed over it (up to 53 fF of wire and pins), and a second pin buffer round left 31 over with setup at -0.131 ns.
     - serious
     - Fixed at the interface: those outputs have a budget of 60 fF (7 fF above the worst on ``top_pins_3``), the lane's views and constraints carry it, and the lane's whole sign-off with that load passes. Rows kept free beside the lanes' pins before the top is placed would let a later top keep the smaller load.
     - ``top_pins_4``, ``lane_views_1``, ``lane_signoff_11``, ``top_signoff_17``
   * - 15
     - Lanes 0 and 1's ``clk`` pins share one leaf buffer, and the flat session reads 0.438 ns of slew there against the 0.4 ns budget; the top's session reads 0.288 ns, because the lane's view leaves out most of the lane's own clock net, so neither level's sign-off sees it.
     - minor
     - Fixed: the pin buffer stage's clock rule, with a clock share of its own (0.7), gives lane 1 a copy of the leaf on the same input net; all four lanes' ``clk`` read 0.303 to 0.306 ns in the flat session.
     - ``top_clock_1``, ``flat_14``, ``lane_pin_slew_3``
   * - 10
     - The top built alone by the committed flow from the committed views reaches its global route with 1,768 units of overflow, setup -5.58 ns and hold -4.78 ns.
     - serious
     - Open: the top's flow is to be closed again from its clock tree before a clean rebuild can sign off. With the clock-tree stage of findings 16 and 17 the top reaches its global route from the committed views with 102 units of overflow, setup -1.81 ns at slow in the IFFT rotators and hold met (``top_rebuild_3``); with later capture clocks found by query at the clock tree (flow/top/useful_skew.tcl), 83 units, setup -1.35 ns in the rotator link and hold -0.135 ns (``top_rebuild_4``); with them at global route too, setup -1.28 ns and hold met, and the top's register spread at slow 0.023 ns over the plan's guard (``top_rebuild_5``). From the RTL of 0503c2a, with the stray cells of finding 19 pulled back and the chains of finding 20 taken out, setup -0.43 ns and 204 units of overflow, but hold -1.46 ns at slow (finding 22, ``top_rebuild_7``). With the side-by-side floorplan and the lane's new views, the global route stage ends at setup -0.317 ns with hold met and no overflow, and the route has 0 violations (``top_rebuild_10``). The later ECO stages repair what each extraction shows in place of the history's named cells (flow/top/history.mk); on the earlier views they read setup -2.549 ns after the second ECO (``top_rebuild_9``).
     - ``top_rebuild_2`` to ``top_rebuild_10`` (runs/rebuild.rst)
   * - 16
     - The tree builder balances each lane's ``clk`` pin on the lane's latest register (the view's maximum clock-tree path, 3.575 ns at slow) and delays the top's register tree with about 300 delay buffers to match: the lanes' registers sit 1.15 to 1.21 ns before the top's at slow, and the top's 6.2 ns after the port, 43 to 52 cells deep.
     - serious
     - Fixed in the top's clock-tree stage, not yet in a final layout: the lanes' pins leave the net before the tree is built and get a trunk of their own, balanced on the lane's register mean from the lane's clock view (``views/arf_lane/arf_lane_clock.csv``). At the clock-tree stage the lanes are +0.05 ns at slow and -0.08 ns at fast from the top's mean, and the top's registers 3.73 ns after the port; at global route the lanes drift to +0.24 ns at slow, so the balance is to be read again once routed.
     - ``clock_report_3``, ``top_cts_probe_1``, ``top_rebuild_3``
   * - 17
     - The tree builder puts 160 buffers of the delay lines' gated clocks into the channel between the lower lanes, which the floorplan keeps free only for global placement, and their nets, routed out through lanes 0 and 1, leave 5,448 units of overflow at global route.
     - serious
     - Fixed in the top's clock-tree stage: a hard blockage over that channel and a tree built around blockages; the global route then ends at 102 units of overflow.
     - ``top_cts_probe_1``, ``top_rebuild_3``
   * - 18
     - The lane rebuilt from the current commit, with the 60 fF output load, crashes in its second ECO (flow/lane/eco_extracted.tcl): OpenROAD stops with signal 11 in the stage's setup repair while it resizes a cell, inside the global router's bookkeeping of changed nets, with the incremental global route open. The same stage ran on the signed-off history's layout.
     - serious
     - Open: the cause is not traced. The same stage ran through on the lane built from the RTL of 8597aba (``rebuild_5``: setup +0.100 ns, hold -0.024 ns at fast after its repair).
     - ``rebuild_3``, ``rebuild_5`` (runs/rebuild.rst)
   * - 19
     - Timing-driven global placement of the top leaves some cells hundreds of um from every pin they connect (45 over 100 um outside their pins' box); two gates of rotator 0's adder, one 1,840 um east of its neighbours, take about 4 ns of the worst path at placement, with the long-wire buffers that the repair gives their nets.
     - serious
     - Fixed in the top's placement stage: such cells move to the median of their pins after global placement and again after the repair (flow/top/strays.tcl); placement -5.01 to -4.34 ns, clock tree -2.34 to -0.82 ns.
     - ``top_rebuild_6``, ``top_rebuild_7``
   * - 20
     - The top's setup repair at the clock tree strings single buffers in chains (288 buffers in 24 chains, up to 36 in a row), 2.3 ns of one rotator path.
     - serious
     - Fixed in the top's clock-tree stage: chains of four or more new ``rebuffer`` cells come out after the last setup repair (291 buffers in ``top_rebuild_7``), and slew and load are repaired again. The global route stage's repairs are not yet treated so.
     - ``top_rebuild_6``, ``top_rebuild_7``
   * - 21
     - The lane built from 0503c2a stalls in its first global route: after 50 iterations the router drops one clock net's non-default rule and starts 50 more, five rules in 32 minutes. Without the rules 50 iterations leave 98 units of overflow, at most two a tile, by the solver's clock gates next to the covariance memory.
     - serious
     - Open. The global route stage now takes the rules off before the route (the first ECO took them off already) and ends with what overflow is left. The route then detours the solver's band clock gate nets (0.394 pF on ``g_band[8]``'s) round the congestion in the channel between the weight and covariance memories, and hold repair starts from -3.94 ns. The updater in that channel now forms its rounding as an adder's carry rather than a third operand (113 cells less); with it the first route leaves 46 units and the stage ends at setup -0.740 ns and hold -0.274 ns (``rebuild_5``). Antenna repair on global routes with overflow left reruns the overflow iterations each round, so it now waits for the detailed routes.
     - ``rebuild_4``, ``rebuild_5`` (runs/rebuild.rst)
   * - 22
     - At the top's global route the clock gate of IFFT stage 1's ``end_clk`` reaches its tree's first buffer, 92 um away, by a route round the congested neck between ``u_delay512`` and ``u_delay256`` (0.369 pF), so the stage's registers are clocked 1.25 ns late and their scan and data inputs miss hold by up to 1.46 ns at slow; hold repair stops there.
     - serious
     - The first route gives that net 0.064 pF and hold -0.48 ns at fast; the detour comes with the stage's repairs and incremental routes, which give 115 registers later clocks, in a region west of ``u_delay256`` that holds 1,178 hold buffers. Restricting clock nets to Metal4 and Metal5 did not help (``top_rebuild_7`` probes). Delay cells at the scan inputs that hold repair leaves took hold to -0.199 ns at slow (``top_rebuild_8``), but the stage's last incremental route then put a memory enable net on a detour (7.47 ns, setup -2.676 ns): the congestion at the neck and the band's centre has to be relieved first. The floorplan makes that neck: the staggered delay memories leave the region west of ``u_delay256`` (8,137 cells) joined to the band's centre on Metal2 to Metal4 only through the 20 um between ``u_delay512`` (x to 705 um) and ``u_delay256`` (from x = 725 um), and through the 20 um strip between ``u_delay512`` and the die's west edge; the east end mirrors it. Widening those gaps moves the memories, which the plan places by the lanes' pin clusters (Clydesdale-ARF plan, Floorplan), so it is a floorplan change. Fixed in the floorplan, not yet in a final layout: the two memories at each end stand side by side on the spine's south side with their pins up, 4 um apart, so the spine's north part runs free; the first route leaves 14 units of overflow, and the global route stage ends at setup -0.302 ns and hold +0.051 ns at fast, with a register spread of 1.482 ns at slow (``top_rebuild_9``).
     - ``top_rebuild_7``, ``top_rebuild_8``, ``top_rebuild_9``
   * - 23
     - ECO stages whose changed nets have guides over their pins' whole box stop in the detailed router's fourth iteration, its pass over tiles of guides, with ``vector<bool>::_M_fill_insert`` whenever violations are left after three iterations, and save nothing: the lane's drive stage and the top's second detour pass (the repeater stage of finding 8 too). Neither a session of its own, another seed, nor routes of three iterations from the state left (with the violations' nets ripped up) mended it. The drive stage's taps also left a tree buffer with no load, which stops the router with DRT-0222.
     - serious
     - Fixed in the flow: before an ECO's detailed route every guide wider than one global-routing cell both ways becomes strips one cell wide along its layer's direction (flow/common/reroute.tcl), as the global router's own guides are; the lane's drive route then passed that iteration with 0 violations (731 nets, 30,453 strips) and so did the top's second detour pass. ECO routes of the drive stages and the detour passes run in a session of their own. A tree buffer left without loads comes out with its net.
     - ``rebuild_5``, ``top_rebuild_9`` (runs/rebuild.rst)


Faults found after sign-off
---------------------------

These reached the signed-off layouts (RTL 85cdc25) and are fixed in the
RTL of 0503c2a, which no layout carries yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``rst_n`` falls 2 ns after a ``clk`` edge while the source holds ``snap_valid`` and ``snap_ready`` is high: at the next edge ``snap_ready`` is still high, so the source counts a transfer, but the pin register is already cleared and the snapshot is lost.
     - serious
     - ``snap_ready`` clears asynchronously, as ``dma_valid`` does; the interface document says both fall when ``rst_n`` asserts. No other ready or valid output of either level had the fault.
     - ``top:reset_edge``, and the edge checks in every top run
   * - 2
     - White noise of 1 LSB rms at ``FORGET`` = 7 settles every bin's covariance indefinite, and every solve faults: the floored shift of ``R + ((T - R) >>> k)`` biases every stored value by about ``-2**(k-1)``.
     - serious
     - The update is ``R + rnd(T - R, k)`` in the interface document, the model and the RTL. At very weak noise an estimate can still stick indefinite, since differences under ``2**(k-1)`` no longer move it (model, k = 4: 0.17% of settled solves fault at 0.4 LSB, none from 0.45 LSB).
     - ``lane:white_noise``, model ``test_updater_unbiased``
   * - 3
     - A ``FORGET`` write that reaches the lanes during an update shifts the values that pass after it by the new ``k`` and the earlier ones by the old, which is no weighted mean of outer products.
     - serious
     - Each update takes ``k`` once, on its first phase; the interface document says so and gives the latency of a write to the lanes.
     - ``top:forget_change``
   * - 4
     - Flat timing kept setup only at slow and hold only at fast, so a hold miss at slow across a lane pin would have passed.
     - minor
     - Each view fails on its worst setup and its worst hold slack. Not yet run on layouts: the routed levels of the new RTL do not exist.
     - ``tests/cases/flat_small`` (``flat_top_hold.sdc``)
