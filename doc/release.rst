Clydesdale-ARF release 1.0
==========================

Release 1.0 is the hand-off of ``arf_top`` with its hardened lane: both
levels' GDS, the lane's abstract, Liberty, pin order and budgets, each
level's netlist, SPEF and constraints, built by ``make handoff`` from
layouts that pass the sign-off command's release bars. It has not been
cut. The last candidate was the pair of layouts ``lane_final_6`` and
``top_final_8`` at commit d04a473, the RTL as at 85cdc25 but for the
solver's elaboration check, which passed both release bars. Since commit
33d6b05 the lane's views carry the budget table's limits on their pins,
and ``top_final_8`` fails the top's electrical check on them
(``top_signoff_13``). The top's final layout is now ``top_pins_3``, with
buffers beside the lane pins; its sign-off is SIGNOFF OPEN on 35 lane outputs and two pins of one repeater net (``top_signoff_14``), so there is no top
layout that the release bars can pass yet.

Release bars
------------

``signoff run --release`` leaves out the extra benches and, at more than
10,000 cells, the kit's extra design rules, and allows nothing open among
its own checks.

==========  ====================  ====================================================
level       run                   verdict
==========  ====================  ====================================================
lane        ``lane_release_1``    SIGNOFF FAIL: 30 pass, ``record`` failed on the
                                  longest max delay (20.31 ns against 24.31 recorded),
                                  which the measured budgets had moved
lane        ``lane_release_2``    SIGNOFF PASS: 31 pass, after ``lane_record_9``
                                  renewed that figure
top         ``top_release_1``     SIGNOFF PASS: 32 pass, the lane's whole run
                                  ``lane_signoff_8`` read for levels
lane        ``lane_release_3``    SIGNOFF PASS: 31 pass, commit d04a473, with the
                                  constraints read from the budget table
top         ``top_release_2``     SIGNOFF PASS: 32 pass, commit d04a473, the lane's
                                  whole run ``lane_signoff_9`` read for levels
==========  ====================  ====================================================

What blocks the release
-----------------------

* ``make handoff`` refuses the layouts in ``build/``, because they were
  built before the flow kept content records of each stage's inputs, and
  the lane's constraints and the flow's extraction have changed since.
  Both release bars pass on them, but a hand-off needs layouts that the
  checkout's flow builds, and the clean rebuild (runs/rebuild.rst) has not
  been run again from the current commit. There is therefore no hand-off
  folder and no manifest to give checksums from.
* The closure items that ``signoff/pending`` lists stay open: the top
  breaks the lanes' transition and load budgets, which the lane's views
  now carry (``top_signoff_13``: 563 inputs and 351 outputs on
  ``top_final_8``; the final layout ``top_pins_3`` still breaks the load budget at 35 outputs (``top_signoff_14``)), and the clock report fails on
  the plan's limits.
* The top built alone by the committed flow reaches its global route far
  from closure (``top_rebuild_2``), so the clean rebuild needs the top's
  flow closed again first.

Contents, when cut
------------------

==========================================  ==============================================
file                                        content
==========================================  ==============================================
``arf_lane.gds``, ``arf_top.gds``           each level's final GDS, the top with its
                                            lanes and memories
``arf_lane.v``, ``arf_top.v``               each level's final netlist
``LEVEL_slow.spef``, ``_fast``, ``_typ``    each level's extracted parasitics by corner
``arf_lane.lef``                            the lane's abstract
``arf_lane_slow.lib``, ``_fast``, ``_typ``  the lane's timing views
``LEVEL.MODE.CORNER.sdc``                   each level's constraints for ``func`` and
                                            ``shift`` at each corner
``arf_lane_pins.csv``                       the lane's signal pins in order along its edge
``arf_lane_budgets.csv``, ``.sdc``          the lane's port budgets
``MANIFEST.csv``                            every file with its size, sha256, source run
                                            and commit
==========================================  ==============================================

The text views are committed under ``views/`` and compared with fresh
ones at every sign-off run, so their content is fixed by the commit. The
integration notes (Clydesdale-ARF integration notes) describe each view
and the figures a chip team needs.
