Run 22: crosstalk revision
==========================

The third revision fails setup under the crosstalk bound by 2.085 ns on 362 endpoints (run 18). The crosstalk revision medlar_dedx_eco4 cures it on the third revision's final database (specification, Crosstalk revision). This run is a development build: the release 1.3 build folder of commit 03ef484, rebuilt from the changed scripts, in which the base and its three revisions still match release 1.2's final DEF files (``release-digest``), and the crosstalk revision made on top of it at 7 threads from commit 3a266e2. It is not a record run.

Cause
-----

Each of the 362 failing endpoints was charged to the nets on its worst path (flow/crosstalk_charge.tcl). The charge makes up the slack lost on every endpoint within 0.081 ns, the rest being the endpoints' setup time. 1,719 distinct nets lie on their paths, 496 of them adding 0.02 ns or more to some failing path and 166 adding 0.1 ns or more. The launch and capture clock paths add at most 0.111 ns to any endpoint, on no endpoint enough to fail it alone, so no endpoint is listed for clock coupling and no clock wire was touched.

By class, the failing endpoints were 189 cluster finder registers, 106 state write data, 57 slot registers and 10 of the result unit. Two nets covered most of them:

- u_finder.map_near[498], an sg13g2_sdfrbpq_1 on 191 fF of wire with 128 fF of coupling, on the paths of 165 endpoints (up to 0.606 ns each),
- net3261, the sg13g2_inv_1 rebuffer5337 on 210 fF with 133 fF of coupling, on 36 write-data paths (up to 0.791 ns each).

Most of the rest are repair inverters and buffers of size 1 or 2 on 150 to 250 fF of sort-channel wire, whose drivers the routed repair sized for plain slack only.

Rounds
------

Each round charges the failing endpoints on sign-off's extraction of the round's layout, plans, sizes and buffers, and routes incrementally (flow/eco4.mk). Worst slack is the bound's, with the plain CRPR credit, at the slow corner in func mode.

.. list-table::
   :header-rows: 1

   * - Round
     - Failing endpoints
     - Worst slack (ns)
     - Made in the round
   * - 1
     - 362
     - -2.085
     - 57 sized, 18 buffers, 149 neighbours shifted
   * - 2
     - 93
     - -0.989
     - 20 sized, 4 buffers, 66 shifted
   * - 3
     - 38
     - -0.455
     - 12 sized, 3 buffers, 24 shifted (one a victim's driver)
   * - 4
     - 17
     - -0.213
     - 4 sized, 7 shifted (two victims' drivers)
   * - 5
     - 8
     - -0.213
     - nothing: u_finder.map_near[194] found room neither for sg13g2_sdfrbpq_2 nor for a buffer
   * - 6
     - 8
     - -0.213
     - 1 buffer on the next net of the same paths, 4 shifted
   * - 7 to 9
     - 7, 2, 1
     - -0.093, -0.044, -0.006
     - 3 sized, 1 buffer, 1 shifted
   * - 10
     - 0
     - +0.001
     - none needed

A first development run stopped after six rounds with 7 endpoints failing by up to 0.093 ns, and one after eight with 1 endpoint at -0.006 ns. Each later round found a new net on the same finder paths, so the limit was raised to ten rounds. The first try also left every fill cell and new cell without supply pins: the third revision's database was read back from DEF and holds no global connection rules, which sign-off's grid check found (155,784 pins). The round script now adds them. Sized loads also put seven size-1 drivers over 0.9 of their Liberty load limit, one over sign-off's 300 fF (rebuffer19682, 313.6 fF), so each round sizes such drivers too.

Coupled pairs
-------------

After each round, every victim with at least 20 fF of coupling to a strengthened net is listed with both transitions. Three victims had a transition over twice their neighbour's (net14717 and net11694 at 0.85 and 0.88 ns beside net16429 at 0.27 ns, and _05364_ at 0.51 ns beside _05388_ at 0.23 ns), and their drivers were sized or buffered. The final list, worst transition at the slow corner:

::

    victim                  aggressor               coupling_ff  victim_ns  aggressor_ns  ratio
    u_finder.map_near[357]  u_finder.map_near[498]  29.3         0.951      0.693         1.37
    _05364_                 _05388_                 26.4         0.252      0.226         1.11
    net14233                net14253                22.7         0.478      0.457         1.05
    net14717                net16429                22.0         0.531      0.274         1.94
    net2371                 u_finder.map_near[498]  20.9         0.872      0.693         1.26
    net11694                net16429                20.1         0.458      0.274         1.67

Changes
-------

The crosstalk revision against the third revision (scripts/eco4_picture.py, changes.tsv beside the picture):

.. list-table::
   :header-rows: 1

   * - Change
     - Sort channel
     - Band
     - All
   * - Cells sized (start cells)
     - 55
     - 41
     - 96
   * - Buffers added
     - 15
     - 12
     - 27 (goal at most 150)
   * - Neighbours shifted
     - 120
     - 104
     - 224
   * - Spares used
     - 0
     - 0
     - 0

The project's move check against the third revision (``eco4-checks``)::

    eco moves: cells added 27 (0 on the clock network), removed 0, resized 96, moved 283 (limit 400)
    eco moves: largest displacement 6.66 um (limit 15.0 um, Manhattan) at rebuffer17833
    eco moves: new cells on existing clock cells 0

The 283 moved cells are the 224 shifted neighbours and the sized cells that took a new place.

The sizes used most are sg13g2_inv_8 (21), sg13g2_inv_4 (13), sg13g2_inv_16 (8), sg13g2_buf_8 (10), sg13g2_inv_2 (10), sg13g2_buf_2 (8) and sg13g2_sdfrbpq_2 (9 flops, 5 in the sort channel). The added buffers are sg13g2_buf_2 (14), sg13g2_buf_4 (10) and sg13g2_buf_8 (3). The rounds use no spare. The sort channel has no spare buffer, and a spare group was not tried elsewhere either, since every driver but one took a size or a buffer. That one, u_finder.map_near[194], had room for neither, and its endpoints were cured at other nets of the same paths. Every net whose driver was already as strong as its net needs (for instance net8548, an sg13g2_inv_1 on 15 fF whose delay grows from its slow input) was listed, and the bound reached zero without routing any net again, so no net was routed with spacing or on Metal4 and Metal5.

.. image:: 22_crosstalk_revision.png

Resized drivers in red, added buffers in blue and shifted neighbours in orange, with lines from each changed driver to its loads. The dashed box is the sort channel.

Results
-------

Sign-off of the crosstalk revision (``eco4-signoff-run``) passed 30 checks, frozen (ports, pins, pin order, outline, clock tree, logic) and goals (27 cells added, 283 moved) among them. Its verdict is SIGNOFF FAIL on the record check alone, because runs/signoff.csv has no row for medlar_dedx_eco4 until a run with ``--record``::

    PASS  frozen       6 of 6 items passed, 257 s
    PASS  power        4 of 4 items passed, 484 s
    PASS  drc          3 of 3 items passed, 846 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for medlar_dedx_eco4: run once with --record, and commit it

Before and after, the third revision's figures from release 1.3 (run 20) and the crosstalk revision's from this build. Slack in ns, bound at the plain CRPR credit for setup:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third revision
     - Crosstalk revision
   * - Bound, func setup, slow
     - -2.085, 362 failing (189 finder, 106 write data, 57 slots, 10 result)
     - -0.015, 1 failing (write data)
   * - Bound, func hold, slow / fast
     - +0.077 / +0.032
     - +0.077 / +0.032
   * - Bound, shift setup, slow
     - +0.428
     - +0.424
   * - Bound, shift hold, slow / fast
     - +0.077 / +0.032
     - +0.077 / +0.032
   * - Sign-off setup, slow / hold, fast
     - +0.388 / +0.092
     - +0.524 / +0.092
   * - Workload power (goal at most 57.0 mW)
     - 56.779 mW
     - 56.806 mW
   * - Hold buffers (under 8% of cell area)
     - 1.81%
     - 1.81%
   * - Write data setup slack (at least 0.5 ns)
     - +0.728
     - +1.401
   * - Hand-off reports against sign-off
     - within 0.009
     - within 0.009
   * - Scan shift through every chain, four-state simulation
     - pass
     - pass

The one endpoint left fails on the final extraction only::

    func   slow_1p08V_125C  setup u_state.write_data[207]$_DFFE_PP_/D   1.552   0.075  -0.090  -0.015 u_state.state_word[190]      0.1112  0.64

The rounds' last charge read +0.001 ns there. The rounds and the bound read the same extraction (the SPEF files have the same 403,794 coupling capacitors and 247.63 pF), so the difference is in the CRPR credit. The charge gives each endpoint the plain credit of its worst path's launch point alone, while the bound takes the worst corrected slack over up to 20 launch points of the endpoint, each with its own credit. Where a second launch point has a smaller credit, the charge reads the endpoint better than the bound does. The target of zero on every endpoint is therefore missed by 0.015 ns on one endpoint in this build.

Second build
------------

A second build from 214bb00 made the rounds aim at 0.03 ns, on the reading then that the final stage extracted worse. Its rounds went from 389 endpoints under 0.03 ns to none, with the worst at +0.044 ns on the charge, in ten rounds (91 cells sized, 33 added, 285 moved, largest 6.66 um). The bound then read -0.013 ns on one other endpoint::

    func   slow_1p08V_125C  setup u_state.write_data[77]$_DFFE_PP_/D   plain 1.723  credit 0.075  no CRPR -0.088  bound -0.013  _09176_  0.0421 pF  share 0.60

The charge had read the same endpoint at -0.118 ns without CRPR and +0.143 ns with a credit of 0.261 ns, the credit of another launch point. That build's sign-off passed 30 checks with only the record row missing (56.807 mW, setup +0.524 ns, hold +0.092 ns), its hold and shift figures under the bound are those of the first build, and its own checks passed (``eco4-checks``, including the four-state simulation; hold buffers 1.81%, write data +1.401 ns), as did ``eco4-selftest`` and the hand-off comparison (within 0.009 ns). The margin does not address the cause. The charge must take the bound's corrected slack, over all the launch points that the bound weighs, and that is not done yet.

The scan shift simulation, the four-state simulation (on the third revision's synthesized netlist, which the crosstalk revision shares), the hold buffer area and the write data slack were run on the crosstalk revision's files. ``eco4-checks`` as committed stopped at the four-state simulation, which looked for a synthesized netlist in the crosstalk revision's own folder, so the last three were run by hand with the third revision's netlist named. On a copy of the final GDS, the kit's stricter antenna deck (``strict-antenna``) found 0 markers in 31 rules. The extra DRC rules (``extra-drc``) had not finished when this record was written.

Open
----

- Hold under the bound is timed on the final layout, not between rounds. The rounds time setup only.
- u_finder.map_near[194] had room neither for its larger size nor for a buffer within 10 um, and load_slew14765 no room for its larger size. Their endpoints were cured at other nets of the same paths.
- One endpoint fails the bound, by 0.015 ns in the first build and by 0.013 ns in the second, because the charge's CRPR credit is that of one launch point where the bound weighs up to 20 (above).
- ``eco4-checks`` as committed in 3a266e2 fails at the four-state simulation for want of a netlist path, which 214bb00 mends.
- The extra DRC rules had not finished on this layout.
- The record run and the release run were not made.
