Benches, coverage and mutants
=============================

Both benches are written from the interface document and compare every
output with vectors from the reference model (``model/gen_vectors.py``).
All runs below are ``signoff run --only ...`` on the RTL, at 3 or 4 jobs.

Benches
-------

The lane bench has seven runs (basic, ill-conditioned, disabled, stalls,
eight mid-traffic resets, reset from random state, configuration port) and
passes in about 20 s. The top bench has eleven runs and passes with::

    figures: bench_range_sample_cycles=2048

which is the specification's goal of at most 2,048 cycles per range sample.
Its runs first took 119 s of simulation, against the tool's aim of 40 s,
because nine runs loaded all 4,096 steering halves over AXI (18 cycles each)
and ran ten range samples. Runs that check a protocol now use two or three
range samples and load only the steering words their solves read. The ten
runs then took 389,000 cycles, 27.7 s of simulation (``top_bench_h1``). The
slow range sample in ``gap`` and the ``weak_steering`` run below bring this
to 424,000 cycles and 30.7 s (``top_bench_h3``).

A random start state found one RTL fault: ``dma_valid`` stayed high at the
first ``clk`` edge of ``rst_n``, because the DMA head register sits behind
a clock gate that was closed, so the asynchronous clear never saw an edge in
simulation. The head gate now also opens while reset is asserted (commit
d3d41c1).

Coverage
--------

================  ====================  ====================
level             lines                 branches
================  ====================  ====================
``arf_lane``      99.763% (843 of 845)  99.476% (380 of 382)
``arf_top``       99.437% (1,766 of     99.074% (749 of 756)
                  1,776)
================  ====================  ====================

Mutants
-------

========================  =========  ==========  ==========  =======
run                       RTL        all (26)    control     time
                                                 (14)
========================  =========  ==========  ==========  =======
lane, first               cfd5916    26 of 30    10 of 20    66 s
lane                      001677a    27 of 30    14 of 20    579 s
lane                      3488633    27 of 30    14 of 20    315 s
top, first                1bed0e2    25 of 30    17 of 20    1,324 s
top                       3488633    26 of 30    18 of 20    849 s
lane, ``lane_mutants_6``  85cdc25    27 of 30    14 of 20    198 s
top, ``top_mutants_h1``   85cdc25    28 of 30    19 of 20    616 s
========================  =========  ==========  ==========  =======

The first top run missed the bar by one. The ``regs`` run now feeds a range
sample of zero snapshots with every lane enabled, so every lane faults, and
checks ``IRQ_STATUS``, its clearing and ``irq`` under each enable. That
catches the ``IRQ_EN`` bit and the solver's abort mutants that survived.

The lane's control figure sits exactly on its bar. Its survivors are listed
here because no short test reaches them or the ports cannot show them:

* lost resets of ``u_solver.u_sequencer.phase``, ``u_solver.cov_word_valid``,
  ``u_output.finished`` and ``u_combiner.stepping``, and an inverted bit of
  ``u_combiner.step``: each flop is rewritten by its own logic on the first
  edge in reset or at the next solve or slot start, so eight resets at
  spread phases did not expose them;
* the saturation branch of the covariance normalizer: it needs an
  off-diagonal at least twice the largest diagonal, which the updater reaches
  only through floor rounding after thousands of updates of a fading input;
* the covariance macro's read enable stuck high during writes (the
  write-through data is never captured) and a stuck ``peak_strobe`` (the shift
  it loads is reloaded before use). Both are invisible at the ports.
* an inverted ``u_solver.peak_bad`` flips on every cycle after the peak is
  taken, but the load always ends ten cycles after the peak, even when the
  next slot's first updater read delays the last covariance read, so the
  abort sees the true flag.
* ``!wgt_wr_req && state == STATE_SOLVE`` stuck at 1 only reloads the weight
  request from ``word_ready``, which is low outside a solve (every start and
  abort clears the reciprocal count, and the last write sets
  ``write_word[3]``) and stays high while a request waits for its grant, so
  the request never changes.

The top's whole runs ``top_signoff_6`` and ``top_signoff_7`` (RTL 85cdc25)
passed the mutant bar with six survivors. Two test changes catch three of
them in ``top_mutants_h1`` (bench as in ``top_bench_h3``), which catches 28
of 30 and 19 of 20 in control logic:

* ``memory_write_enable`` of IFFT stage 7 stuck at 1 writes the word at the
  stage's fill position in every step without input. In the second half of
  a block that word still holds the first-half point, so a pause of two
  steps or more before the next butterfly corrupts it. At full rate no such
  pause reaches stage 7. The ``gap`` run now feeds range sample 1 at 16 to
  40 cycles per snapshot. Range sample 0 does not serve, because its output
  is zero before the first solves and the stage then overwrites zero with
  zero.
* An inverted bit 11 of the divider's saturated quotient in lane 3, and
  ``u_lane1.u_solver.u_cmac.acc_re[0]`` stuck at 1. The new run
  ``weak_steering`` uses the case ``top_weak_steering``, whose steering
  vectors have a norm of 1/16, so every solve saturates the reciprocal of
  ``a^H R^-1 a`` and each weight is eight times ``v_i``. The saturated
  reciprocal of the divider mutant is 2,048 low, which moves each weight by
  ``v_i/512`` LSB before its rounding. The stuck bit adds one LSB to a
  partial sum whose low bit is 0, which changes the rounded result only
  when the exact sum lies one LSB below a rounding step. The generator
  moves some vectors so that the sum of ``v_0.re`` lies exactly there
  (``model/README.rst``).

The other three cannot show at the ports under inputs that the interface
document allows. The cycle counts below were read from a copy of the top
bench with probes on the signals named, which is not kept:

* The lost reset of ``u_lane2.u_cov_port.solver_pending``, a three-stage
  shift of the covariance read grant. The grant is low throughout reset,
  because ``cov_rd_req`` clears asynchronously, so three edges in reset
  clear the shift. The shortest allowed reset gives the lane 16 cycles and
  its synchronizer two more.
* ``u_cfg_bridge.dropped`` stuck at 0 matters only if the request falls
  while a steering access runs and rises again before that access ends.
  Only ``aresetn`` can make it fall. A new request then reaches the bridge
  after at least 16 cycles of reset, the slave's reset synchronizer and its
  handshake (24 cycles at the least in ``reset_axi``). A steering access
  takes 8 cycles, and at most 16 when it waits for the solver's eight
  steering reads (13 seen in ``axi_vs_solver``).
* The inverted bit 0 of the phase increment after the last weight phase of
  lane 2's sequencer sends the phase from 23 to 25 instead of 24. Phase 25
  is another weight phase, and it repeats the weight terms from sub-band 0
  on with the same norms and back-substitution results, so the weight
  registers get their own values again. The last weight write follows the
  last weight term by 6 cycles in every run (the combiner's reads, one in
  four cycles, can delay a write by one), so the solve ends within the 16
  terms of that phase, and the next start clears the phase.
