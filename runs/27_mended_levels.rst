Run 27: the mended levels laid out again
========================================

Run 26 laid out every level from the mended RTL, and its two record runs left the base and its first two revisions over the workload power goal, stopped the third change on a fanout limit, and failed a handful of the project's own checks. This run finds the cause of each, mends it in the flow, and records a whole make signoff of the result, which signs off five of the seven levels.

Workload power of the base
--------------------------

The second record run's base drew 57.506 mW against the locked goal of 57.0 mW, and the first run's 57.020 mW. Between the two, and against release 1.5, almost all of the change sat in the clock network (10.87, 10.40 and 10.33 mW). The builder's tree on that base was 26 to 35 cells deep, with trunk buffers every 151 um, and it drove 183 of its leaves with sg13g2_buf_2. Trying the builder's options on the second run's placement, and timing the clock cells' power on placement estimates, showed that the spread between layouts came from two of the builder's choices more than from any setting:

- the drive of each leaf, which it picks itself (a leaf on sg13g2_buf_2 draws about 7 uW at the workload, one on sg13g2_buf_1 about 4 uW), and
- the number of trunk repeaters, which follows the buffer spacing.

With trunk buffers 600 um apart, the base with the association tree's leaves at 7 sinks within 50 um, a reasoned saving, drew 0.85 mW more than without, because the builder then gave 522 leaves an sg13g2_buf_2 (below). The tree's other options (no timing, a skew bound of 0.5 ns, useful skew bounded at 0.3 ns, buffers 300 um apart) each read more than the flow's settings on placement estimates.

Each try below is the base laid out from an empty build folder at 7 threads, with sign-off's power and slack checks on the final layout:

.. list-table::
   :header-rows: 1

   * - Try
     - Workload power (mW)
     - Clock network (mW)
     - Combinational (mW)
     - Setup (ns)
     - Kept
   * - second record run of run 26
     - 57.506
     - 10.866
     - 5.470
     - +0.111
     -
   * - trunk buffers up to 600 um apart
     - 57.262
     - 10.437
     - 5.720
     - +0.312
     - yes
   * - and a repair margin of 0.3 ns behind the tree, in place of 0.5 ns
     - 57.013
     - 10.434
     - 5.477
     - +0.105
     - yes
   * - trunk buffers up to 600 um apart and association leaves of 7 within 50 um at 0.19 ns
     - 58.109
     - 11.353
     - 5.453
     - +0.066
     - no
   * - 600 um, 0.3 ns, and every leaf on sg13g2_buf_1
     - 55.807
     - 9.307
     - 5.436
     - +0.135
     - yes

With buffers up to 600 um apart the tree reaches the registers through 9 to 12 clock cells (2,052 core_clk buffers and inverters, against 2,278), as on the speed grade, whose tree already used that spacing and sg13g2_buf_1 leaves. The margin of 0.5 ns behind the tree had sized up about 5,700 cells for paths that sign-off then read 0.3 ns above zero. The grade keeps its own margin of 0.5 ns. The derivative takes the same settings and passed sign-off on them in development.

The third change
----------------

The cone takes the complements of the result unit's three phase bits. On the new bases every inverter of them was at the fanout limit, so the script now takes each complement from any net of the design that carries it and has room for the cone's loads (an inverter of the bit, or a buffer or inverter further along its tree), and where none has room, a spare inverter added to the cone makes it from a copy of the bit with room. On both bases of this run phase_n[2] comes from a spare inverter on phase[2].

The cone's grouping of the entry flags follows where their registers lie. On the second record run's base entry 4's nearest load lay 351 um from channel group 2 and entry 9's 323 um from group 3, over the script's 300 um, so entry 4 joins group 3 and entry 9 the gates east of the channel.

The second change
-----------------

The second change adds three loads to report_ctx, whose register drove six, and sign-off's electrical check failed the ECO revision on nine. A signal whose register net has no room now comes from a copy that the repair made of it, through buffers or pairs of inverters (report_ctx from its repair buffer, with room for four), or else from a buffer of the change's own.

The crosstalk revision
----------------------

- The bound's check that the early side takes the -min parasitics read the worst hold endpoint only. On the second run's base that was a scan hop whose arrival fell 0.9 ps, under the check's 1 ps, and the bound stopped. It now reads the 20 worst hold endpoints and counts the largest fall (0.277 ns there).
- The charge missed the wire from an output port's register buffer to the pin, since an output port is not a cell input. On the third revision it fell 0.143 ns short of the slack that smp_ready lost, and the charge's own check stopped the rounds. The port at a path's end now counts as the net's load.
- On the new base the rounds stalled at -0.257 ns on ten finder endpoints whose loss was spread over nets of 0.02 to 0.07 ns, each driver already at the load rule's strength. The plan now gives a net that adds 0.05 ns to an open endpoint at least the next drive strength, as the speed grade's rounds do. The rounds then reached -0.223 ns at the tenth round on one write data path, which gave up one coupled net per round, and +0.022 ns at the thirteenth, so the guard on the count of rounds is 16. In the record run below the rounds went as follows (setup under the bound at the slow corner, endpoints below the target of 0.03 ns, and hold under the bound), and the last two rounds found nothing to change:

  .. list-table::
     :header-rows: 1

     * - Layout
       - Setup (ns)
       - Endpoints
       - Hold, slow / fast (ns)
     * - start
       - -2.123
       - 512
       - +0.181 / +0.003
     * - round 1
       - -1.709
       - 194
       - +0.181 / +0.004
     * - round 5
       - -0.527
       - 19
       - +0.181 / +0.004
     * - round 10
       - -0.223
       - 3
       - +0.182 / +0.004
     * - round 12
       - +0.014
       - 1
       - +0.182 / +0.004
     * - round 14
       - +0.039
       - 0
       - +0.182 / +0.004

  In all, 414 cells were sized, 74 added and 847 shifted.

The speed grade's clock tree
----------------------------

The grade's clock-tree check failed on run 26's layout at 0.634 ns of core_clk skew (goal 0.40 ns) and clock cells 8 to 11 deep (spread 3, goal 2). The main tree spends about 0.2 ns a level, with buffers up to 600 um apart, while the sort channel's six cells below its tap take 0.73 ns, so the tap needs a net 3 or 4 cells from the pin. Within the old reach of 400 um only nets at levels 1, 2 and 6 qualified, and the best hang left the channel's 443 registers 0.47 ns early on sign-off's extraction (1.469 against 1.936 ns). The spread came from 154 registers on about 20 leaves that the builder hung a level higher than their neighbours and 11 under one clock gate.

- The inverter pairs are merged before the tap is hung, so that step sees the main tree alone.
- While the registers span more than two cells, each leaf buffer over a shallowest register gets a buffer of its own strength in front of it (20 leaves).
- The tap may hang within 700 um, and each candidate is timed with the tap on it. It went on clknet_leaf_0_core_clk, 4 cells from the pin and 687 um away.
- With the channel on time the mean register arrival rose, and CB0's read port came out 0.065 ns early with its one trim buffer. An early pin now takes as many sg13g2_buf_1 as come nearest its plan at about 0.1 ns each, and none when it is less than 0.05 ns early (CB0 takes two).
- A leaf still over the slew bound after the sizing rounds takes the next drive strength (four leaves). Sign-off had read 162.5 ps at the typical corner on a leaf whose wire the rounds' routing had lengthened from 280 to 381 um.

The grade's placement did not move, so its advance table stands.

Review
------

The changes were then read by a reviewer who had no part in them, against the development builds' logs and netlists. The findings, and what became of each:

.. list-table::
   :header-rows: 1

   * - Finding
     - Done
   * - The trim's one-buffer minimum could leave a pin 0.041 to 0.052 ns early more than 0.05 ns late, and a pin 0.135 to 0.153 ns early took two buffers where one fits.
     - Fixed: 0.1 ns a buffer, none below 0.05 ns. The grade's three trimmed pins (0.158, 0.069 and 0.054 ns early) take 2, 1 and 1 buffers under both rules.
   * - The second change's own buffer could hang on a register net that already drove 8.
     - Fixed: it hangs on a copy with room, or the change stops, and a closing check holds every signal that the logic takes to the limit. No layout of this run takes that path.
   * - The 16-round guard was set from a development run that was ended at round 14.
     - The record run below finished them.
   * - The comment on the repair margin left out the global-route repair's 0.5 ns.
     - Fixed in the comment. The margin there is unchanged and listed below.
   * - The specification said every leaf is an sg13g2_buf_1, which the routed clock-slew stage changes on a few, and gave the grade's channel hang rule and trim as before.
     - Fixed.
   * - The tap's trials compare with the main mean taken before any hang.
     - Listed below. Sign-off's skew passed.
   * - Entry 4's nearest load lies nearer channel group 2 on this run's base.
     - Listed below. It stays within the script's 300 um.
   * - The rounds' leaf-slew step runs once and is not timed again.
     - Listed below. Sign-off's clock-pin slew passed.

Record run
----------

``make signoff BUILD=build/rel27 SIGNOFF_ARGS=--record THREADS=7 SIGNOFF_JOBS=8`` in a clean clone of commit f9c29f0, from an empty build folder, ran all 74 steps in 148 minutes, of which 70 passed. The four that failed are the third and crosstalk revisions' sign-off, the crosstalk revision's move check and the grade's clock-tree self-test. The commits after it change comments, documents and two scripts whose changed paths no layout of this run takes: the speed grade's trim gives its three pins the same buffers under both rules, and the second change finds a copy with room for report_ctx, so its fallback buffer is not used.

- Sign-off verdicts::

    SIGNOFF PASS medlar_dedx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF FAIL medlar_dedx_eco3 (not signed off): 28 passed; failed: slack; not applicable: lock, rebuilt, levels, faults, record
        fail setup/func/slow_1p08V_125C: -0.29015 ns (at least 0), u_state.state_word[233]$_DFF_P_/Q to u_result.saturated[0]$_DFFE_PP0P_/D; 7 of 15096 endpoints miss, by 1.784 ns in all
    SIGNOFF FAIL medlar_dedx_eco4 (not signed off): 28 passed; failed: goals; not applicable: lock, rebuilt, levels, faults, record
        fail cells_moved: 1146 (at most 400)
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
       - Clock network (mW)
       - Synthesized cells
     * - medlar_dedx
       - +0.135
       - +0.118
       - 55.807
       - 9.31
       - 43,592
     * - medlar_dedx_eco1
       - +0.137
       - +0.118
       - 55.809
       - 9.31
       - 43,526
     * - medlar_dedx_eco2
       - +0.137
       - +0.112
       - 55.884
       - 9.33
       - 43,519
     * - medlar_dedx_eco3
       - -0.290
       - +0.112
       - 55.888
       - 9.33
       - 43,687
     * - medlar_dedx_eco4
       - +0.347
       - +0.111
       - 55.984
       - 9.33
       - 43,687
     * - medlar_dedx_s16
       - +0.735
       - +0.078
       - 58.365
       - 10.09
       - 46,499
     * - medlar_dedx_f133 (7.5 ns)
       - +0.269
       - +0.089
       - 62.769
       - 12.45
       - 43,666

- The base's own checks pass: the scan shift, the four-state simulation, the table reset check, hold buffers 1.02% of the cell area, write data at +0.847 ns (need 0.5), 469 free leaf sinks near association (need 18), the floorplan check (46.5% at the floorplan, 50.5% placed, 52.3% final), hand-off reports whose worst slacks lie within 0.006 ns of sign-off's in every mode and corner, the flow's own timing within 0.019 ns of sign-off's worst setup slack, and the room check for the second change (whole gaps for 37 registers, need 36). core_clk skew at the registers is 0.386 ns at the slow corner, 9 to 12 clock cells from the pin.
- The derivative's checks pass (46.4%, 50.3% and 52.8%, hold buffers 0.72%, write data +1.481 ns, core_clk skew 0.391 ns). Its crosstalk bound fails setup by 0.103 ns on 2 endpoints (run 26: 0.410 ns on 24).
- The speed grade's checks pass, its clock-tree check among them::

    clock tree: core_clk slow register skew 0.355 ns
    clock tree: core_clk clock cells from root to register 9 to 11, spread 2 (9:5188 10:1072 11:454)

  Its crosstalk bound passes in both modes (worst +0.003 ns, 0 failing), and its pins match the base's.
- The third change maps 42 gates and a flop onto spares, phase_n[2] from a spare inverter on phase[2]. Its wiring, DRC and own path checks pass (the track flag at +1.890 ns), but it loads entry 12's flag register (u_state.state_word[233], an sg13g2_sdfrbpq_1) with a wire of about 130 um to channel group 1, and that flag starts the base's worst path, into the saturated counts. Those seven endpoints were at +0.136 to +0.204 ns on the second revision and are at -0.222 to -0.291 ns on the third.
- The crosstalk revision's rounds close its bound in func mode (+0.039 ns, 0 failing; the rounds above), and with it the third revision's failing paths, at +0.347 ns setup and 55.984 mW. Its move check and sign-off's change bound both fail: 1,146 cells moved against at most 400 (release 1.4's rounds moved 287). The load rule alone had stalled at -0.257 ns in development, and the added drive rule sized 414 cells, each of whose neighbours the rounds shift to make room. Its final layout's crosstalk bound (crosstalk-eco4) failed shift-mode setup by 0.119 ns on one endpoint, the reset pin of u_fifo.input_valid, which this record at first left out (run 28).
- The grade's clock-tree self-test runs the grade's check on the base's tree and expects its skew bound to fail. The base's tree now reads 0.386 ns, within the grade's 0.40 ns, so the check failed on the spread alone, and the self-test reports that it failed for another reason. The skew bound was not seen to fail on a bad input in this run.
- The crosstalk bound of the base, the ECO revision and the third revision fails setup by 2.108, 2.108 and 2.123 ns on 461, 479 and 486 endpoints, as on every release's base.
- The kit's extra DRC rules and its stricter antenna deck on the base's final GDS: 272 rules, 0 markers, and 31 rules, 0 markers. They were not run on the other levels of this run.
- CI on a clean clone of f9c29f0 passed 25 of 25 steps in 13.9 minutes, at low priority beside this run.

Not checked and open
--------------------

- The third revision fails sign-off's setup check by 0.290 ns on 7 endpoints, from entry 12's flag register into the saturated counts, which its cone's wire loads (above). No fix was tried in this run. The flag could be taken from a copy of it off the base's worst path, or the base could keep more slack on that path (the repair behind the tree kept 0.5 ns before this run, which cost about 0.25 mW). The crosstalk revision's rounds cure those paths (+0.347 ns on it).
- The derivative's crosstalk bound fails setup by 0.103 ns on 2 endpoints, and the base, the ECO revision and the third revision's by about 2.1 ns, as on every release's base.
- The repair after global routing keeps 0.5 ns of setup margin against the 0.3 ns behind the tree. That setting was not tried.
- The speed grade's tap trials compare with the main registers' mean taken before any hang, and at up to 700 um the tap also slows the hang net's own registers. The rounds' leaf-slew step sizes once and is not timed again. Sign-off's skew and clock-pin slew passed on this layout.
- The crosstalk revision moves 1,146 cells against the change bound of 400, so it is not signed off. A plan that counts the neighbours that each size shifts, and stops short of the bound, was not written.
- The grade's clock-tree self-test needs a tree whose skew exceeds 0.40 ns, since the base's no longer does. It was not rewritten in this run.
- The crosstalk revision's rounds stop on their guard without failing when an endpoint is still under the target; the bound then reports it.
- Entry 4's nearest load lies nearer channel group 2 than group 3 on this run's base. The cone still takes it within the script's 300 um.
- The speed grade's SRAM advances land within 0.048 ns of the table (gain table, 0.442 ns against 0.49), inside the 0.05 ns tolerance.
- The extra DRC rules and the stricter antenna deck ran on the base only. No --release run was made, so release 1.5 stays the last release.
