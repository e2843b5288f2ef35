Lane sign-off, first run
========================

``lane_signoff_1`` is ``signoff run signoff/arf_lane.toml --only
logic,layout,decks,timing,gatesim`` on the first routed lane
(``lane_final_1``, RTL 85cdc25, 4 jobs). The function checks (bench,
coverage, mutants) pass in CI and were left out. The kit's DRC deck took
108 minutes of the run.

========================  =======  =============================================
check                     result   note
========================  =======  =============================================
size                      pass
structure, equiv          pass     equiv compared with scan_en and test_mode low
gatesim                   pass     synthesized and final netlists
placement, macros, grid   pass
routing, lvs, drc         pass     the memories are black boxes to LVS and DRC
power, ir                 pass     39.4 mW on the bench workload
corners, parasitics       pass     the kit's RC rules are nominal, scaled +-12%
sdc, constrained,         pass
exceptions
crossings                 fail     rst_n into the reset synchronizer had no entry
rtl                       fail     50 registers paired wrongly, see below
antenna                   fail     8 nets, ratio up to 363 against 200
slack                     fail     setup -2.942 ns (790 endpoints), hold -0.499 ns
clocks                    fail     clock-pin slew 576 ps at typical (69 pins)
electrical                fail     244 slew and 98 capacitance misses
========================  =======  =============================================

The crossing now has its entries (reset scheme in ``func``, the
synchronizer bypass in ``shift``), and the antenna, slack, clock and
electrical misses belong to the first layout. The second layout
(``lane_final_2``) has no antenna violation, and its ECO is described in
``lane_route.rst``.

The ``rtl`` miss is a naming problem. Synthesis names four flops of the
multiplier's registered control word ``u_solver.u_cmac.acc_init_group[1]``
to ``[4]`` (the wire has bits 2 to 0, and the flop named ``[1]`` holds bit
2), while the RTL as the check reads it names them after
``u_solver.acc_init_group``. The pairing by name then matches the wrong
flops, and the 48 ``partial_init`` registers that they steer differ too.
The same netlist passes ``equiv`` against the synthesized netlist and the
bench at gate level (``gatesim``), but this has not been proved against the
RTL. Keeping register names through synthesis is the fix for the next
synthesis.

The grid's current density, checked by ``signoff/scripts/current_density.py``
on this run's ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, passes on
both nets. The worst segment is a 0.16 um Metal1 rail at 30.1% of its
limit::

    VSS: 290895 segments and vias, worst at 30.1% of its limit
    CURRENT DENSITY PASS: VDD
    CURRENT DENSITY PASS: VSS
