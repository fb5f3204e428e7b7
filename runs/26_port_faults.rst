Run 26: three port faults mended, every level laid out anew
==========================================================

Three faults were found at the ports of release 1.5's RTL, which every level shares. The RTL was mended, the bench took a test for each, and the seven levels were laid out anew from the mended RTL: the base, its four revisions (the first three changes again as scripts on the new base, the crosstalk revision's rounds again), the 16-slot derivative and the 133 MHz speed grade. The development builds dev and dev2 found what the new layouts needed in the scripts, and the record run below is one make signoff from a clean clone. That run did not build the third and crosstalk revisions, and it found the base's pins moved, so the mended levels are not signed off.

The faults and their mends
--------------------------

- Seed sets after a link reset (design review P1). A frame start waiting in the sample FIFO was discarded by a link reset, while the set closed for it stayed, so the next frame took it and every later frame ran on the set of the frame before. The track slots now drop the set being loaded and a closed set while the core sees the link reset, and count the frames that the parser opened and that are not yet activated. Those opened before the reset, all aborted frames, activate with no slot and take no set. The seeding block sends the sets again after the release (interface note, Seeds).
- An abort behind a closed row (P2). The finder took an abort at the head of its queue ahead of the flush of the closed row's last pad and its row-end marker, and the cluster buffer then cleared the buffer that held that row. The abort now waits while a row-end marker is pending.
- Table controls over a core reset (P3). The gain and drift tables' enable, write enable and address were decoded from registers that the core reset cleared asynchronously, so they could move inside the SRAM's setup window during a table write. The core logic now takes a reset copy whose assertion also follows two core_clk edges (reset_sync_clocked). seed_ready and res_valid take the asynchronously asserted copy in registers of their own, so the ports still close at once.

Tests
-----

Each test was written from the interface note apart from the RTL, and run on release 1.5's RTL and on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.5's RTL
     - Mended RTL
   * - Fault 1, seeds run (the sequence of frames 7 and 8, B partly loaded, frame 7's start alone)
     - frame 8 reports slots 0 and 1 with count 0 (set A)
     - frame 8 took its own set, 64 clusters on slots 0 and 1, in each case
   * - Fault 1, fifo run (seed_ready after link_rst_n falls)
     - seed_ready high 6 core edges after link_rst_n fell
     - passes
   * - Fault 2, abort run (gaps of 0 to 100 link cycles, early frame end, row start out of order, frame start)
     - PERF_CLUSTERS 12 up to a gap of 30, 18 at 100
     - 18 at every gap and for each kind of abort
   * - Fault 3, table-reset-sim (64 core resets 0.20 to 3.95 ns ahead of an edge during table writes)
     - controls moved before the edge in 64 of 64
     - 0 of 64; the self-test's copy with the asynchronously asserted reset moves in 64 of 64

A config run check, two frames under a TIME_WINDOW of 16 with even and odd time steps on every slot, catches mutant survivor 4 (slot 3's time step bit 0 stuck at 1), which the mended RTL's draw brought. The other four survivors (12, 29, 90 and 109) are the known ones that tests/README.rst traces.

The mends were then read by a reviewer who had no part in them (design review rows M1 to M3), with 1,700 random runs and swept cases in simulations of their own. No functional fault was found. The first form of the port reset, an AND gate at seed_ready and res_valid, gave core_rst_n a path through the scan-mode bypass to both outputs, which the grade's shift-mode rounds read 4.9 ns short of the reset bound. Both became registers of their own. The finder's assertions now wait for a known reset, since the clocked copy is unknown until its second edge in four-state simulation.

Throughput of shifted clusters
------------------------------

A short simulation of the mended RTL at the rated clocks (core_clk 8.333 ns, link_clk 10 ns), outside the bench, sent frames of 16 clusters a row, each 3 pads by 5 time bins, with smp_valid high whenever a word waited, and counted link cycles from the frame start's transfer to the frame end's:

.. list-table::
   :header-rows: 1

   * - Shape
     - Words a link cycle
     - Core cycles a cluster
     - PERF_CLUSTERS
   * - pads aligned in time (bins 100 to 104 on all three)
     - 1.000 and 0.997
     - 18.1 (15.1 with a faster link, where the core limits)
     - 1024
   * - each pad 3 bins later than the one before
     - 0.782 and 0.782
     - 23.1
     - 1024

The specification's cost section and the interface note's throughput sentence take these figures.

Development builds
------------------

The development builds laid out every level and found these in the scripts, each fixed before the record run:

- The base's outline followed its synthesized area and came out at 3,144.96 x 786.24 um, under the locked die area and off the integration socket. The base and the derivative keep their released outlines.
- The routed clock-slew stage mapped free sites only near the cells it sized, so a port whose buffer the repair had folded into a gate (smp_valid into an sg13g2_and3_1) found no site by its pin. Its box now takes the port's pin too.
- The third change's grouping of the entry flags follows where the base places their registers. It was derived again from the new base (entries 0, 1 and 11 at the first channel group, 2, 10, 12 and 13, 3, 4 and 14, 5, 6, 9 and 15, and 7 and 8 east of the channel).
- On the new base a tie net of channel group 3 jumps a row on Metal4, and the cone took every spare below the jump, so the stub to remove reached a frozen layer. The wire step now names the spares that reach the tie cell only over the frozen layers, and the build leaves one out and maps again. A via that stays keeps a wire on each layer (a bare Metal2 landing failed the minimum area). A 500 um cone net routed through the band at the routing window's edge, where markers are not counted, and the final extraction found six nets shorted, so the window is 40 um round the pins.
- The crosstalk revision's charge missed 0.14 ns of the state memories' enables and 0.103 ns of a scan flop's SCD pin under the bound, their setup growth with slew, which now goes to the net at the pin. Its plan stopped on a charge of 0.01995 ns printed as 0.0200, and now keeps a growth only above the bound, as it does for launch pairs. The rounds took the bound from -1.431 ns on 308 endpoints to +0.032 ns in five rounds.
- The speed grade's SRAM advance table was derived again from each new placement.
- The base drew 57.462 mW in the workload against the locked goal of 57.0 mW (below).

Workload power of the base
--------------------------

scripts/power_by_unit.py on sign-off's instance tables of release 1.5's base, rebuilt from commit 697071b (56.698 mW, as recorded), and of the new base before power recovery (dev)::

    group                       cells         mW    cells         mW          mW
    u_finder                    23848     25.513    23782     25.743      +0.230
    u_slots                      4891      2.239     5189      2.303      +0.063
    u_fifo                       1774      1.641     1932      1.709      +0.068
    clock network                2468     10.334     2546     10.594      +0.261
    spares                        945      0.460     1200      0.575      +0.114
    total                      135280     56.698   134841     57.462      +0.764

The bench's activity is not the cause: release 1.5's base with the new bench reads 56.698 mW again. The new placement takes more clock cells (1,595 leaf nets against 1,551, and 313 sg13g2_buf_2 against 177), 60 spare groups against 49 (the cover takes more groups for stray registers, 112 spare flops against 90), and 745 load buffers against 193. The RTL's own new registers (12) add about 0.06 mW.

Tries, each on the base in dev2:

.. list-table::
   :header-rows: 1

   * - Try
     - Workload power
     - Sign-off setup slack
     - Kept
   * - none (dev)
     - 57.462 mW
     - +0.701 ns
     -
   * - cells on paths above the 0.5 ns setup margin slowed after global routing (990 down, 238 up)
     - 57.248 mW
     - +0.304 ns
     - yes
   * - the same, and area given back in the routed repair
     - 57.270 mW
     - +0.445 ns
     - no
   * - the first, with size-1 clock leaves
     - 57.467 mW
     - +0.154 ns
     - no
   * - the first at a 0.3 ns margin (1,458 down, 365 up)
     - 57.251 mW
     - +0.104 ns
     - no

The routed repair, which holds 0.1 ns on sign-off's extraction, takes back what a smaller margin gives, and size-1 leaves made the builder add levels. None of the three other tries reached the goal.

Record run
----------

``make signoff BUILD=build/rel16 SIGNOFF_ARGS=--record THREADS=7 SIGNOFF_JOBS=8`` in a clean clone of commit da2fbe6, from an empty build folder, ran all 74 steps in 88 minutes: 54 passed and 20 failed. It renewed the rows of runs/signoff.csv for the levels that it signed off or failed, and the committed record stays release 1.5's, since the third and crosstalk revisions have no rows of the mended RTL.

- Sign-off verdicts::

    SIGNOFF FAIL medlar_dedx (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, rebuilt, levels, faults, record
        fail power_mw: 57.02 (at most 57)
    SIGNOFF FAIL medlar_dedx_eco1 (not signed off): 28 passed; failed: goals; not applicable: lock, rebuilt, levels, faults, record
        fail power_mw: 57.022 (at most 57)
    SIGNOFF FAIL medlar_dedx_eco2 (not signed off): 28 passed; failed: goals; not applicable: lock, rebuilt, levels, faults, record
        fail power_mw: 57.094 (at most 57)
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
       - +0.227
       - +0.098
       - 57.020
       - 10.40
       - 43,592
     * - medlar_dedx_eco1
       - +0.227
       - +0.098
       - 57.022
       - 10.40
       - 43,526
     * - medlar_dedx_eco2
       - +0.227
       - +0.098
       - 57.094
       - 10.42
       - 43,519
     * - medlar_dedx_s16
       - +0.752
       - +0.090
       - 59.05
       - 10.69
       - 46,499
     * - medlar_dedx_f133 (7.5 ns)
       - +0.331
       - +0.087
       - 62.81
       - 12.40
       - 43,666

- Own checks of the base: scan shift through all 16 chains (7,235 flops), the four-state simulation, the table reset check (0 of 64 resets moved the controls), hold buffers 0.96% of the cell area, write data at +0.688 ns (need 0.5), 503 free leaf sinks near association (need 18), the floorplan check (46.5% at the floorplan, 50.6% placed, 52.4% final), hand-off reports within 0.002 ns of sign-off at the slow corner, core_clk skew 0.515 ns at the registers (22 to 31 clock cells from the pin).
- The derivative: the same checks pass (46.4%, 50.3% and 53.7%, hold buffers 1.57%, write data +1.600 ns). Its crosstalk bound now fails setup by 0.410 ns on 24 endpoints at the slow corner (release 1.4: +0.090 ns), since its routed sizing stage left them; hold and shift mode pass under the bound. core_clk skew 0.658 ns.
- The speed grade: its checks pass (46.7% at the floorplan, 50.8% placed, 55.5% final, hold buffers 2.74%, write data +0.916 ns, the advance table is the one derived from the placed layout) but for its clock-tree check::

    clock tree: FAIL core_clk slow register skew 0.634 ns over 0.400 ns
    clock tree: core_clk clock cells from root to register 8 to 11, spread 3 (8:154 9:5477 10:1072 11:11)
    clock tree: FAIL core_clk registers lie 3 clock cells apart in depth, over 2

  The channel tap was hung 2 cells from the pin to match depth, and its registers arrive 0.5 ns before the main tree's mean (1.301 against 1.799 ns in the tree's own log); the main tree itself spreads 8 to 11 cells. Its crosstalk bound passes in both modes (func setup +0.041 ns, 0 failing).
- The first and second changes: 20 and 96 cells added, none moved, no clock cell changed; the second alone on the base also passes but for power (57.093 mW).
- The third change's script stopped before it mapped anything, so the third revision, the crosstalk revision and their checks did not run::

    Error: eco3_track_flag.tcl, 362 eco 3: u_result.phase\[0\] (phase[0]) would drive 9 loads, over the fanout limit of 8

  The repair on this base left phase[0] at 8 loads, where the cone's own inverter made a ninth. Commit a2c572c takes the phase complements from the inverters that the design already has on the three bits. It has not been run through the whole flow.
- The speed grade's pin check found 104 of the base's pins moved against the pin table of the released base, which the grade keeps, for example::

    lef pins: FAIL pin smp_valid moved: Metal3 RECT 0 509.36 0.72 509.56 in the base only, Metal3 RECT 0 528.68 0.72 528.88 in the other only

  The base's pins follow its placement, which the mended RTL moved. Commit c92673f places them from that table. It has not been run through the whole flow. No check compares the derivative's pins with release 1.5's.
- Crosstalk bound of the base and the ECO revision at the slow corner: setup -2.300 and -2.301 ns on 407 endpoints (release 1.5: -2.039 ns on 360), hold +0.064 ns at the fast corner, as in earlier releases listed and not cured.
- CI on a clean clone of da2fbe6 passed 25 of 25 steps in 13.9 minutes, at low priority beside this run.

Second record run
-----------------

The fixes after the first run were run through the whole flow in a clean clone of commit 3aa5948: the base's pins from the released base's table (c92673f), the derivative's from a table of release 1.5's derivative (3aa5948), and the third change's cone on the design's own inverters of the phase bits (a2c572c). ``make signoff BUILD=build/rel16b SIGNOFF_ARGS=--record`` ran 74 steps in 91 minutes, of which 53 passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - medlar_dedx
     - FAIL, goals (power)
     - +0.111
     - +0.119
     - 57.506
   * - medlar_dedx_eco1
     - FAIL, goals (power)
     - +0.111
     - +0.119
     - 57.507
   * - medlar_dedx_eco2
     - FAIL, goals (power) and electrical (u_result.report_ctx drives 9 pins, limit 8)
     - +0.111
     - +0.119
     - 57.582
   * - medlar_dedx_s16
     - PASS
     - +0.761
     - +0.101
     - 58.88
   * - medlar_dedx_f133
     - PASS
     - +0.331
     - +0.087
     - 62.81

- The speed grade's pin check now passes: the base's pins are the released ones again. The grade's layout is the first run's, and its clock-tree check fails as there.
- The third change stopped again, on the other inverter that it now takes::

    Error: eco3_track_flag.tcl, 378 eco 3: net2638 (phase_n[2]) would drive 9 loads, over the fanout limit of 8

  so the third and crosstalk revisions were again not built. On this base every phase signal that the cone can take is at the fanout limit, and the cone would need a spare buffer on one of them, which the metal-only change can place only where a spare stands.
- The base's room check for the second change fails (gaps for 35 registers near association, where it asks 36). The second change was still made and passed its own checks, but its revision draws 0.08 mW more and its report_ctx register drives 9 pins.
- The crosstalk bound of the base stopped on its own check that the early side takes the minimum parasitics (u_assoc.s1_word[39] SCD, 1.160 against 1.161 ns), so the bound was not measured on this base.

Held to the released pins, the base draws 0.49 mW more than in the first run. Neither run's base meets the power goal.

Not checked and open
--------------------

- The base and the first two revisions miss the locked workload power goal of 57.0 mW (57.020 to 57.094 mW) and are not signed off; three tries after the first did not close it (above). A pending row for it would fail the lock, whose list of allowed rows is empty, so it stands here and in the README.
- The speed grade's clock-tree check fails (0.634 ns, spread 3). No fix was tried in this run.
- The derivative's crosstalk bound fails setup by 0.410 ns on 24 endpoints. No further round was tried.
- The third and crosstalk revisions were built in neither record run, since the third change's cone finds no phase signal under the fanout limit on the new bases.
- The base's room check for the second change and the base's crosstalk bound fail on the second run's base.
- Not run on the new layouts: the kit's extra DRC rules and its stricter antenna deck, and a --release run beside the locked limits.
- The bench's model takes every frame that waits for a set at a link reset as an aborted one, which rests on the specification's argument that a whole frame is activated before its frame end reaches the parser.
- table-reset-sim reads the tables' enables, write enables and addresses only, not their write data or masks, and only around core resets.
- The model holds PERF_BUSY only to its lower bound, so survivor 109, which moves it by a few cycles, stays; survivors 12, 29, 90 and 109 are those that tests/README.rst traces.
- The track slots' comment puts the frames between the parser and activation at about a dozen; the specification derives at most 10.
