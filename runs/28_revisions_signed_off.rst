Run 28: the third and crosstalk revisions signed off
====================================================

Run 27 signed off five of the seven levels laid out from the mended RTL. The third revision missed setup by 0.290 ns where its cone loads entry 12's flag register, the crosstalk revision's rounds moved 1,146 cells against the change bound of 400, and the grade's clock-tree self-test no longer found a bad input. This run mends the three causes in the scripts and records a whole make signoff of the result, which signs off all seven levels. A fault of the derivative's routed sizing stage, which run 27 listed, was mended after the record run and is shown in development only.

The third change
----------------

Entry 12's flag register, u_state.state_word[233] (an sg13g2_sdfrbpq_1), drives a single repair buffer about 96 um away, and the chain of repair buffers behind it is the base's worst path, into the result unit's saturated counts (+0.125 ns on the second revision's extraction, in a report by hand on run 27's build). The cone took the flag at the register's own net, so about 130 um more of Metal2 and Metal3 hung on the weak flop, and the path fell to -0.290 ns.

The script now takes each flag from the register's net or from any net that a chain of buffers drives from it and that has room for the cone's load, and picks the net and pin whose distance to a channel group, divided by the driver's drive strength, is least, since the added wire slows every path through the net by about that much. On this run's base four flags moved:

.. list-table::
   :header-rows: 1

   * - Flag
     - Taken from
     - Driver
     - Distance to a channel group (um)
   * - entry 4
     - net15616, 2 cells from the register
     - sg13g2_buf_1
     - 42.9
   * - entry 11
     - net13201, 2 cells from the register
     - sg13g2_buf_4
     - 37.5
   * - entry 12
     - net16613, 5 cells from the register
     - sg13g2_buf_4
     - 104.4
   * - entry 14
     - net16583, 4 cells from the register
     - sg13g2_buf_2
     - 85.4

The other twelve stay at their registers. The third revision's worst path is still entry 12's into the saturated counts, now at +0.060 ns (sign-off, below). The track flag's own path reads +1.896 ns setup and +0.771 ns hold at the slow corner (run 27: +1.890 ns). Entry 4's tap now lies beside channel group 3, the group that takes it.

The distances of entries 7, 8 and 9, which join the cone east of the channel, are measured to the channel groups as well (324 to 480 um). Their taps stayed at their registers, but for them the rule ranks the candidates by a distance that is not their wire's.

The crosstalk revision
----------------------

Each sized cell or added buffer is placed by trying every site within reach and pushing its row neighbours aside. The place that gave the smallest largest shift won, then the one that moved the fewest cells, so a cell that grew by two sites often pushed a dozen neighbours by a fraction of a site each. The rounds sized 414 cells and moved 1,146, against sign-off's bound of 400 moved cells, which counts cells and not distance.

- The place that moves the fewest cells now wins, then the smallest largest shift, still with no shift over 15 um.
- A sized cell that leaves its own place counts as moved.
- A cell that an earlier round moved or added counts no more, since sign-off compares with the third revision.
- A round that changes nothing and plans what the round before it planned, on the same layout, ends the rounds. In run 27 one victim's buffer, with no room within reach, came back unchanged from round 11 to the guard at 16.

In the record run the rounds went as follows (setup under the bound at the slow corner, endpoints below the target of 0.03 ns, and hold under the bound). Round 11 changed nothing, and round 12 planned the same and ended the rounds:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Endpoints
     - Hold, slow / fast (ns)
     - Sized, added, shifted
   * - start
     - -2.123
     - 514
     - +0.181 / +0.003
     -
   * - round 1
     - -1.624
     - 175
     - +0.182 / +0.003
     - 154, 22, 24
   * - round 5
     - -0.534
     - 17
     - +0.182 / +0.002
     - 30, 6, 6
   * - round 9
     - -0.121
     - 5
     - +0.182 / +0.002
     - 10, 1, 3
   * - round 10
     - +0.037
     - 0
     - +0.182 / +0.002
     - 4, 0, 0

In all, 384 cells were sized and 70 added, and 260 cells were recorded as moved or added by the rounds' own count. Sign-off counts 301 moved cells, and the project's move check (eco-moves) the same, against at most 400 (run 27: 414 sized, 73 added, 1,146 moved). No shift exceeds 15 um. The rounds close the bound in func mode at +0.037 ns.

The crosstalk revision's changes over the third revision, from the record run's final DEF (scripts/eco4_picture.py): sized drivers in red, added buffers in blue and moved neighbours in orange, with a line from each changed driver to its loads; the grey boxes are the SRAMs.

.. image:: 28_eco4_changes.png

Its routed layout (flow/route_picture.tcl):

.. image:: 28_eco4_route.png

The crosstalk bound of the final layout, which also times shift mode, fails setup in shift mode by 0.124 ns on one endpoint, the reset pin of the sample FIFO's input_valid register, whose worst net (net12685, 74 fF of coupling, 58% of its capacitance) lies on the link reset's path. The rounds charge func mode only. Run 27's crosstalk revision failed the same endpoint by 0.119 ns, which run 27's record missed: it gave the rounds' func-mode figure as the bound's. The speed grade's rounds, which charge both modes, use the same placement script; on this run's grade they found nothing to change, so its layout is run 27's.

The grade's clock-tree self-test
--------------------------------

The self-test runs the grade's tree check on the base's tree and expects each of its three limits to fail. The base's tree now meets the skew bound (0.386 ns against 0.40 ns), so the test now reads a copy of the base's layout in which the strongest core_clk tree cell over less than half of the registers becomes the weakest cell of its kind, with the base's own extraction. On this run's base that is clkbuf_1_1_0_core_clk, an sg13g2_buf_16 over 3,234 of 7,287 registers, made an sg13g2_buf_1::

    self-test slow_branch: clkbuf_1_1_0_core_clk (sg13g2_buf_16 over 3234 of 7287 registers) is now sg13g2_buf_1
    selftest clock_tree_skew: fails as it should
    clock tree: FAIL core_clk registers lie 3 clock cells apart in depth, over 2
    clock tree: FAIL sram advance of u_cbuf.u_row_buffer0.u_ram/A_CLK built 0.649 ns, planned 0.27 ns, over 0.05 ns apart

The copy read 0.873 ns of skew in development on run 27's base, which this run's base repeats.

Record run
----------

``make signoff BUILD=build/rel28 SIGNOFF_ARGS=--record THREADS=7 SIGNOFF_JOBS=8`` in a clean clone of commit 2561252, from an empty build folder, passed all 74 steps in 160 minutes. It renewed runs/signoff.csv. The base, its first two revisions and the speed grade repeat run 27's final DEF files, and the derivative's figures are run 27's.

- Sign-off verdicts::

    SIGNOFF PASS medlar_dedx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco3: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco4: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_s16: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_f133: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  The clone has no locked limits beside it, so the lock is not compared there; CI compares it.

- Figures from sign-off (slow corner setup, fast corner hold, workload power):

  .. list-table::
     :header-rows: 1

     * - Level
       - Setup (ns)
       - Hold (ns)
       - Power (mW)
       - Cells added, resized, moved
     * - medlar_dedx
       - +0.135
       - +0.118
       - 55.807
       -
     * - medlar_dedx_eco1
       - +0.137
       - +0.118
       - 55.809
       - 20, 0, 0
     * - medlar_dedx_eco2
       - +0.137
       - +0.112
       - 55.884
       - 96, 0, 0
     * - medlar_dedx_eco3
       - +0.060
       - +0.112
       - 55.887
       - 0, 0, 0
     * - medlar_dedx_eco4
       - +0.386
       - +0.111
       - 55.977
       - 70, 384, 301
     * - medlar_dedx_s16
       - +0.735
       - +0.078
       - 58.365
       -
     * - medlar_dedx_f133 (7.5 ns)
       - +0.269
       - +0.089
       - 62.769
       -

- The third revision's worst path is entry 12's flag into the saturated counts (u_state.state_word[233] to u_result.saturated[0], +0.060 ns); its own checks pass, the track flag at +1.896 ns.
- The crosstalk revision's own checks pass, the move check among them::

    eco moves: cells added 70 (0 on the clock network), removed 0, resized 384, moved 301 (limit 400)

- Every own check of the base, the derivative and the speed grade passes, as in run 27 (the base's core_clk skew 0.386 ns, the grade's 0.355 ns with 9 to 11 cells from the pin, the room check for the second change), and the grade's clock-tree self-test fails the check as it should (above).
- The crosstalk bound: the base, the ECO revision and the third revision fail setup by 2.108, 2.108 and 2.123 ns on 461, 479 and 486 endpoints, as on every release's base; the crosstalk revision fails shift-mode setup by 0.124 ns on 1 endpoint (above); the derivative fails setup by 0.103 ns on 2 endpoints, as in run 27; the speed grade passes in both modes (worst +0.003 ns).

The derivative's routed sizing after the record run
---------------------------------------------------

The derivative's 2 failing endpoints, u_finder.next_near and u_finder.next_bin[4], share the net _003595_, which an sg13g2_nand2_2 drives with 300 fF under the bound across 640 um to four loads. The routed sizing stage found no larger size of it and no free site within its 10 um reach for a buffer, so it listed the driver and left it. Commit a240b84 gives such a driver the planned buffer on the nearest free site within 20 um (CROSSTALK_BUFFER_FAR_UM, the derivative's alone). In development on run 27's build of the derivative, from its routed layout on:

- seven drivers took a buffer 11.3 to 17.5 um from their pin, _042424_ among them at 15.8 um, and one (_041801_, an sg13g2_nand2_2 on 216 fF) still found none,
- the crosstalk bound reads +0.024 ns with 0 endpoints failing (func setup +0.236 ns),
- sign-off passes (SIGNOFF PASS medlar_dedx_s16, 29 checks, 58.374 mW).

The record run above is of commit 2561252, before that change, so its derivative is run 27's; the change awaits a record run.

The crosstalk revision's shift mode after the record run
--------------------------------------------------------

Commit 085c063 charges setup in shift mode too in each round of the crosstalk revision, with shift-mode endpoints kept apart from func mode's in the plan ("shift:" before the name). In development on this run's build, from the record run's third revision:

- the first round charged the one shift-mode endpoint (-0.128 ns on the charge) with the 514 of func mode, and the rounds ended after round 13 planned what round 12 had, on the layout of round 11,
- the bound of the final layout reads +0.001 ns with 0 endpoints failing in both modes (func setup +0.038 ns, shift setup +0.456 ns, fast-corner hold +0.001 ns),
- sign-off passes (SIGNOFF PASS medlar_dedx_eco4, 30 checks, the record compared within its bounds): setup +0.384 ns, hold +0.112 ns, 55.978 mW, 66 cells added, 381 resized and 295 moved (eco-moves reads the same), and the crosstalk revision's own checks pass.

No record run has built that commit.

Extra DRC rules and the stricter antenna deck
---------------------------------------------

After the record run, ``make extra-drc`` (the kit's 272 extra rules) and ``make strict-antenna`` (its 31-rule antenna deck) were run on copies of the final GDS files:

- the crosstalk revision of this record run: 0 markers in each,
- the third revision, the ECO revision and the speed grade: 0 markers from the extra rules; the antenna runs were still going when the build machine was replaced and gave no result,
- the first revision: the extra rules' report held 0 markers, then the layout viewer crashed on exit (a segmentation fault) and the make step failed, so it does not count as a pass; its antenna run gave no result,
- the development layouts of the two commits after the record run (above): the derivative gave 0 markers in each; the crosstalk revision gave 0 antenna markers, and its extra-rules run gave no result.

The reports were kept on the build machine, which was replaced before they were committed, so only these totals remain. Run 27 ran both on the base, which this run repeats (0 markers each).

Not checked and open
--------------------

- No --release run was made, so release 1.5 stays the last release.
- The crosstalk revision's bound fails shift-mode setup by 0.124 ns on one endpoint of the link reset's path in this record run, since its rounds charged func mode only; commit 085c063 closes it in development (above).
- The derivative's bound closes only with commit a240b84, in development.
- Neither commit has had a record run, so runs/signoff.csv holds this run's figures for the derivative and the crosstalk revision.
- The crosstalk revision's rounds time fast-corner hold under the bound in func mode only; the bound on the final layout times shift mode, which passed in development.
- For the entry flags that join the cone east of the channel (7, 8 and 9) the third change ranks its taps by the distance to the channel groups, which is not their wire's.
- The third revision keeps +0.060 ns on entry 12's path: the flag's wire now hangs on an sg13g2_buf_4, which still costs the path 0.077 ns against the second revision (+0.137 ns).
- Run 27's open items stand where this run does not name them: the repair after global routing keeps 0.5 ns of setup margin, the grade's tap trials compare with the mean taken before any hang and its leaf-slew step runs once, and the crosstalk revision's rounds stop on their guard without failing.

