Benches, coverage and mutants
=============================

Both benches are written from the interface document and compare every
output with vectors from the reference model (``model/gen_vectors.py``).
All runs below are ``signoff run --only ...`` on the RTL, at 3 or 4 jobs.

Benches
-------

The lane bench has seven runs (basic, ill-conditioned, disabled, stalls,
eight mid-traffic resets, reset from random state, configuration port) and
passes in about 20 s. The top bench has ten runs and passes with::

    figures: bench_range_sample_cycles=2048

which is the specification's goal of at most 2,048 cycles per range sample.
Its runs first took 119 s of simulation, against the tool's aim of 40 s,
because nine runs loaded all 4,096 steering halves over AXI (18 cycles each)
and ran ten range samples. Runs that check a protocol now use two or three
range samples and load only the steering words their solves read. The
runs now take 388,000 cycles, about 32 s.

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
``arf_top``       99.437% (1,766 of     98.942% (748 of 756)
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
pass the mutant bar and leave survivors that this file does not yet
explain, and no test was written for them: a lost reset of
``u_lane2.u_cov_port.solver_pending``, ``u_lane1.u_solver.u_cmac.acc_re[0]``
stuck at 1, ``u_cfg_bridge.dropped`` stuck at 0, an inverted constant bit in
the divider's saturation value, ``memory_write_enable`` of IFFT stage 7
stuck at 1 and an inverted bit of the sequencer's phase increment. They
are open.
