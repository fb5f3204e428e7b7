Run 23: crosstalk revision closed, and release 1.4
===================================================

Run 22 left the crosstalk revision one endpoint short of its bound target, because the rounds gave each endpoint the CRPR credit of its worst path's launch point where the bound weighs up to 20 launch points. Commit abeeaf2 makes the charge take each endpoint's slack as the bound does, and times every layout of the rounds under the bound on both sides (specification, Crosstalk revision). This run records the crosstalk revision built from that commit, first in a development build and then in the record run, and the release run of release 1.4.

The development build is the release 1.3 build folder, in which the base and its three revisions match release 1.2's final DEF files (``release-digest``), with the crosstalk revision made again on top of it at 7 threads (``make eco4-layout crosstalk-eco4 eco4-selftest``, then ``eco4-signoff-run``, ``eco4-checks`` and ``handoff-signoff-eco4``). Its final DEF has SHA-256 925176c5...213170a.

The charge
----------

On run 22's final layout and its final extraction, the old charge read u_state.write_data[77] at -0.118 ns without CRPR and passed it with the 0.261 ns credit of that path's launch point. The new charge (flow/crosstalk_charge.tcl) lists the endpoint's first 20 paths without CRPR, keeps the worst path from each launch point, gives each pair its own plain credit as the bound does, and reads::

    endpoint                            bound   plain  charged  credit  failing  slack   pairs
    u_state.write_data[77]$_DFFE_PP_/D  -0.088  1.772  1.854    0.075   1        -0.013  2

which is the bound's row for that endpoint (-0.088 ns without CRPR, credit 0.075 ns, -0.013 ns). The charge now also gives hold under the bound at the slow corner, 0.076 ns there, the bound's figure.

On the third revision the charge reads 389 endpoints below the rounds' aim of 0.03 ns and 362 below zero, the bound's count, worst -2.085 ns; 137 of the 362 have more than one launch point among their paths, and one endpoint's slack is set by its 20th path. 1,896 distinct nets lie on the failing pairs of the 362 endpoints, 626 of them adding 0.02 ns or more to some failing pair and 219 adding 0.1 ns or more (run 22 counted 1,719, 496 and 166 on each endpoint's worst path alone). By class:

.. list-table::
   :header-rows: 1

   * - Class
     - Failing endpoints, third revision
     - Nets on their failing pairs
     - Failing endpoints, crosstalk revision
   * - Cluster finder (u_finder)
     - 189
     - 842
     - 0
   * - State write data (u_state.write_data)
     - 106
     - 722
     - 0
   * - Track slots (u_slots)
     - 57
     - 294
     - 0
   * - Result unit (u_result)
     - 10
     - 169
     - 0

A net on the paths of several classes is counted in each.

Rounds
------

Each row is a layout timed under the bound before the next round: setup and hold at the slow corner in the charge, and hold at the fast corner by the bound's own session on the layout's fast extraction, func mode (rounds.tsv of the build). Slack in ns; "below 0.03" counts the endpoints under the rounds' aim.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, slow
     - Below 0.03 / below 0
     - Hold, slow
     - Hold, fast
     - Made in the next round
   * - third revision
     - -2.085
     - 389 / 362
     - +0.077
     - +0.032
     - 61 sized, 10 buffers, 117 shifted
   * - 1
     - -1.004
     - 87 / 87
     - +0.078
     - +0.032
     - 21 sized, 2 buffers, 44 shifted
   * - 2
     - -0.665
     - 40 / 36
     - +0.078
     - +0.032
     - 10 sized, 1 buffer, 20 shifted
   * - 3
     - -0.360
     - 12 / 11
     - +0.078
     - +0.032
     - 3 sized, 1 buffer, 2 shifted
   * - 4
     - -0.360
     - 12 / 11
     - +0.078
     - +0.032
     - 6 sized, 2 buffers, 5 shifted
   * - 5
     - -0.271
     - 7 / 4
     - +0.073
     - +0.031
     - 6 sized, 1 buffer, 4 shifted
   * - 6
     - -1.211
     - 38 / 36
     - +0.073
     - +0.031
     - 4 sized, 4 buffers, 44 shifted
   * - 7
     - +0.028
     - 1 / 0
     - +0.073
     - +0.031
     - 1 buffer, 9 shifted
   * - 8
     - +0.033
     - 0 / 0
     - +0.073
     - +0.031
     - none needed; the rounds end

No layout failed hold under the bound, so no round was stopped for it. Round 4 left the worst endpoint, u_state.write_data[18], at -0.360 ns with 12 failing launch pairs. The net with the most growth on its worst pair is _08777_ (0.639 ns, an sg13g2_o21ai_1 on 73 fF), and the plan took other nets of the endpoint instead, because it counts each net's growth against the endpoint as a whole, not against the pair that the net lies on. The endpoint came up in rounds 5 and 6 at other nets, and _08777_ took a buffer in round 7. Round 4 also tried u_finder.map_near[194], which had room neither for sg13g2_sdfrbpq_2 nor for a buffer within 10 um; round 5 cured its paths at other nets.

Round 6 went backwards, from -0.271 ns on 4 endpoints to -1.211 ns on 36, all state write data. The charge of layout 6 puts 1.18 ns of it on one net, _09916_, driven by the sg13g2_inv_1 _46403_: its coupling rose from 23 fF to 197 fF of 251 fF between layouts 5 and 6 (to net16210, 31 fF, net16280, 18 fF, _08560_, 17 fF, and others), with its ground share falling from 136 fF to 54 fF. Neither the net nor its driver was among round 6's changes or its 34 nets to route; the incremental detailed route moved its wire onto tracks beside other long wires. Round 7 sized _46403_ to sg13g2_inv_16 and its next driver, the flop u_state.state_word[191], to sg13g2_sdfrbpq_2, and the endpoints came back to +0.028 ns. This shows the rounds' weakness: an incremental route can re-track a net that the round did not touch, and only the next round's charge sees it.

The final stage (fill, the final report, GDS) changed nothing that the bound reads: on the final extraction the bound gives the rounds' +0.033 ns.

Changes
-------

Against the third revision (scripts/eco4_picture.py, changes.tsv beside the picture):

.. list-table::
   :header-rows: 1

   * - Cell
     - Change
     - Sort channel
     - Band
     - All
   * - sg13g2_inv_8
     - sized
     - 18
     - 7
     - 25
   * - sg13g2_inv_4
     - sized
     - 8
     - 7
     - 15
   * - sg13g2_sdfrbpq_2 (flops)
     - sized
     - 10
     - 5
     - 15
   * - sg13g2_buf_8
     - sized
     - 8
     - 6
     - 14
   * - sg13g2_inv_2
     - sized
     - 4
     - 6
     - 10
   * - sg13g2_buf_2, sg13g2_buf_4
     - sized
     - 8
     - 4
     - 12
   * - sg13g2_inv_16
     - sized
     - 6
     - 0
     - 6
   * - sg13g2_a21oi_2, nand2_2, nor2_2, nor2b_2, nor3_2
     - sized
     - 0
     - 12
     - 12
   * - sg13g2_buf_2 / buf_4 / buf_8
     - added
     - 2 / 4 / 2
     - 5 / 7 / 2
     - 7 / 11 / 4
   * - neighbours
     - shifted
     - 110
     - 111
     - 221
   * - spares
     - used
     - 0
     - 0
     - 0

109 cells sized (62 in the sort channel), 22 buffers added (goal at most 150). The project's move check against the third revision (``eco4-checks``)::

    eco moves: cells added 22 (0 on the clock network), removed 0, resized 109, moved 287 (limit 400)
    eco moves: largest displacement 8.52 um (limit 15.0 um, Manhattan) at rebuffer17602
    eco moves: new cells on existing clock cells 0

No clock cell was added, moved or sized, no net was routed again with spacing or on Metal4 and Metal5, and no spare was used: no endpoint was left behind a driver already as strong as its net needs, nor behind clock coupling. Four nets were listed with growth on the clock path alone and left, as the plan has it. After the last round six victims have at least 20 fF of coupling to a strengthened net, none with a transition over twice its neighbour's.

.. image:: 23_crosstalk_revision.png

Resized drivers in red, added buffers in blue and shifted neighbours in orange, with lines from each changed driver to its loads. The sort channel is the band between the two macro rows at the top; the lower group is the band of the finder and the slots.

Results
-------

Before is the third revision of release 1.3 (run 20), after the crosstalk revision of this build. Slack in ns; the bound's setup takes the plain CRPR credit of each launch pair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third revision
     - Crosstalk revision
   * - Bound, func setup, slow (plain)
     - -2.085, 362 failing (+0.388)
     - +0.033, 0 failing (+0.515)
   * - Bound, func hold, slow (plain)
     - +0.077 (+0.265)
     - +0.073 (+0.265)
   * - Bound, func hold, fast (plain)
     - +0.032 (+0.092)
     - +0.031 (+0.091)
   * - Bound, shift setup, slow (plain)
     - +0.428 (+1.338)
     - +0.428 (+1.347)
   * - Bound, shift hold, slow / fast
     - +0.077 / +0.032
     - +0.073 / +0.031
   * - Sign-off setup, slow / hold, fast
     - +0.388 / +0.092
     - +0.524 / +0.091
   * - Workload power (goal at most 57.0 mW)
     - 56.779 mW
     - 56.807 mW
   * - Hold buffers (under 8% of cell area)
     - 1.81%
     - 1.81%
   * - Write data setup slack (at least 0.5 ns)
     - +0.728
     - +1.403
   * - Hand-off reports against sign-off
     - within 0.009
     - within 0.009
   * - Scan shift through every chain, four-state simulation
     - pass
     - pass

The development build's sign-off of the crosstalk revision passed 30 checks, frozen and goals among them, and failed only the record check, since runs/signoff.csv had no row for it yet. ``eco4-selftest`` showed the charge and the coupled pairs failing on a SPEF without coupling, the plan on a charge of an unknown net, and the rounds' table on a hold miss and on a log without its figures.

Extra DRC rules and the stricter antenna deck
---------------------------------------------

Both were run on a copy of the development build's final GDS (SHA-256 13fdba77...b06552), which is equal to the record run's under strmcmp, at 2 threads (``make extra-drc`` and ``make strict-antenna`` with EXTRA_DRC_GDS, EXTRA_DRC_DIR, STRICT_ANTENNA_GDS and STRICT_ANTENNA_DIR pointing at the copy)::

    extra-drc (90 minutes):      drc markers: 272 rules checked, 0 markers
    strict-antenna (16 minutes): drc markers: 31 rules checked, 0 markers

Hand-off timing views
---------------------

Sign-off's notes on closing now say that a block's timing view must be written in a session of its own for each corner, since with several corners loaded the fast view takes the slow corner's clock-to-output and hides hold misses at the top. flow/handoff.mk already writes each corner's Liberty view in its own session of flow/write_views.tcl, which loads that corner's libraries alone, for every revision and the derivative, so no view changed. In the crosstalk revision's development views, res_valid's clock-to-output rises in 3.71 to 5.03 ns in the slow view and 1.52 to 2.06 ns in the fast view over the first row of its table.

Record run
----------

``make signoff BUILD=build/rel14 SIGNOFF_ARGS=--record`` in a clean clone of commit abeeaf2, from an empty build folder at 7 threads, passed all 55 steps in 142 minutes (the development build's sign-off, own checks and hand-off comparison of the crosstalk revision ran beside it for part of the time). It renewed runs/signoff.csv: the rows of the base and its three revisions are unchanged, the crosstalk revision has its first rows, and the derivative's rows carry the figures of its run 21 sign-off (setup +0.643 ns, hold +0.074 ns, 59.110 mW).

- release-digest: the rebuilt base and its three revisions match release 1.2's final DEF files, and the self-test failed on the copy with one cell moved.
- The crosstalk revision's final DEF is the development build's byte for byte (925176c5...213170a), its rounds table is the same file, and its GDS is equal to the development build's under strmcmp. Every figure of this record from the development build is therefore the record run's.
- Sign-off verdicts::

    SIGNOFF PASS medlar_dedx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_s16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- The crosstalk revision's figures::

    power_mw=56.807 setup_slack_ns=0.52416 hold_slack_ns=0.091273 cell_area_um2=8.9012e+05 wire_length_um=3.7984e+06

- Its crosstalk bound on the final extraction (crosstalk_eco4/summary.txt)::

    mode   corner           check sign-off   plain   bound  change failing full CRPR
    func   slow_1p08V_125C  setup    0.524   0.515   0.033  -0.482       0     0.033
    func   slow_1p08V_125C  hold     0.265   0.265   0.073  -0.192       0         -
    func   fast_1p32V_m40C  hold     0.091   0.091   0.031  -0.060       0         -
    shift  slow_1p08V_125C  setup    1.338   1.347   0.428  -0.919       0     0.428
    shift  slow_1p08V_125C  hold     0.265   0.265   0.073  -0.192       0         -
    shift  fast_1p32V_m40C  hold     0.091   0.091   0.031  -0.060       0         -

- The derivative's bound (s16/crosstalk/summary.txt) is run 21's: setup +0.090 ns at slow, hold +0.098 ns at slow and +0.022 ns at fast, none failing in either mode. Its sign-off figures against release 1.3's record (run 20):

  .. list-table::
     :header-rows: 1

     * - Figure
       - Release 1.3
       - Release 1.4
     * - Setup, slow
       - +0.642 ns
       - +0.643 ns
     * - Hold, fast
       - +0.061 ns
       - +0.074 ns
     * - Workload power (no goal)
       - 59.101 mW
       - 59.110 mW
     * - Cell area
       - 967,531 um2
       - 967,790 um2
     * - Crosstalk bound, func setup at slow
       - -0.225 ns, 5 failing
       - +0.090 ns, 0 failing
     * - Crosstalk bound, hold at fast
       - -0.030 ns, 2 failing
       - +0.022 ns, 0 failing

- The base, the ECO revision and the third revision keep their release 1.3 bound figures, -2.039, -2.039 and -2.085 ns on 360, 361 and 362 endpoints; they are released as they were.

Release run
-----------

Release 1.4 is commit c3e5c23. ``make signoff BUILD=build/rel14 SIGNOFF_ARGS=--release`` in a clean clone of it, beside the locked limits and from an empty build folder at 7 threads (SIGNOFF_JOBS=12), passed all 55 steps in 144 minutes. Every configuration passed its lock check (2 of 2) and its record check (17 of 17 figures within their bounds)::

    SIGNOFF PASS medlar_dedx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_s16: 30 passed; not applicable: frozen, rebuilt, levels, faults

The steps included every own check, release-digest and its self-test, the crosstalk revision's rounds, sign-off, own checks, hand-off views, comparison and bound, and the derivative's. The crosstalk revision's bound again failed no endpoint. The later commits b26666e and 77995e0 change only this record and the README.

Open
----

- The plan counts a net's growth against its endpoint, not against the launch pair that it lies on, so a round can take nets of an endpoint's better pairs and leave its worst pair as it was (round 4).
- An incremental route can re-track a net that a round did not touch (round 6); the next round's charge finds and cures it, but a revision made with fewer rounds than it needs would end worse than it began.
- u_finder.map_near[194] has room neither for its larger size nor for a buffer within 10 um, and u_slots.seed_word_valid no room for its larger size; their endpoints were cured elsewhere on their paths.
- The rounds time hold under the bound in func mode only; shift mode's hold under the bound is timed on the final layout.
- No held-window routing session exists for victims of strong drivers; none was needed.
