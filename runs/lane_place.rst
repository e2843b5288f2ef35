Lane placement
==============

.. image:: lane_place.png

The lane was synthesized by ORFS (ABC area script, Kogge-Stone adders,
buffers from ABC removed at the floorplan) and taken through the project's
floorplan, scan replacement, power grid and placement stages
(``make place-lane``, 4 threads). The floorplan sizes the core for 54%
utilization from the synthesized area, which gave a die of 1800.96 x
1152.90 um (1.56:1). The three memories sit in a column on the west edge,
weights R0 at the top, covariance MX below it and steering MX at the
bottom, and the 334 signal pins sit on the north edge east of the column.

First placement
---------------

The placer's own report on RTL 001677a::

    cells 46955 without buffers (5380 sequential), 5613 buffers, 3 macros
    worst slack max -1.852
    tns max -153.388

Grouping the failing endpoints by start and end register showed a single
cause::

    -1.852    60 u_solver.cov_word_index[*] -> u_solver.g_factor[*].upper_held_im[*]
    -1.781    48 u_solver.cov_word_index[*] -> u_solver.g_diagonal[*].pivot_held[*]
    -1.647    48 u_solver.cov_word_index[*] -> u_solver.g_diagonal[*].diagonal_held[*]
    -0.072     1 u_solver.u_cmac.operand_left1[*] -> u_solver.u_cmac.partial_low1[*]

The worst path (9.83 ns) runs from the returned covariance word through the
word select, the 63-bit normalize shift, its saturation test (mapped by ABC
as a chain of about 30 nor2 and inverter stages) and the loading add into
the factor registers. That is logic depth, not placement, so we fixed it in
the RTL: the normalizer now registers its saturated result, and the loading
add and the destination select follow one cycle later (commit 85cdc25). A
solve takes one cycle more, 202 to 225 cycles against the 256-cycle bound.

Second placement
----------------

On RTL 85cdc25::

    cells 46732 without buffers (5435 sequential), 5000 buffers, 3 macros
    worst slack max -0.275
    tns max -1.711

==================  ============  ============
figure              first         second
==================  ============  ============
WNS (ns)            -1.852        -0.275
TNS (ns)            -153.388      -1.711
failing endpoints   157           11
utilization         60%           60%
==================  ============  ============

The 11 remaining endpoints are in the solver's divider, within the
trial-netlist aim of -0.43 ns (5% of the period). The memory reads had
+0.81 ns and the ports at least +1.9 ns in an earlier placement of the same
floorplan. Placed hold (-0.686 ns) sits at the memories' data inputs, whose
hold time is 0.94 ns at the slow corner; it needs repair after the clock
tree. The planned early memory clock eases it, at a cost in setup at those
inputs.

The floorplan check (``make check-floorplan-lane``) passes all 16 items on
this database and fails on a copy with the covariance memory turned R0::

    FAIL  macro u_cov_port.u_cov_mem.u_macro: R0 (planned MX), inside the core 1, flush west 1

Not checked yet: the clock tree, routing, overflow and DRC. The lane is 2.6
times the plan's 16,000 cells (41,331 without buffers at synthesis), so its
outline is 1.48 times the planned area.
