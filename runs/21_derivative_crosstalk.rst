Run 21: the derivative's crosstalk bound closed
===============================================

Release 1.3 left the derivative with five func setup endpoints and two scan hold endpoints under the crosstalk bound (run 18). This run closes both in the routed sizing stage, for the derivative alone, and traces why its link_clk insertion delay is 1.3 ns longer than the base's. The derivative's figures are from its release 1.3 build folder (build/rel13/s16), rebuilt from the sizing stage onwards. Synthesis, floorplan, placement, tree and routing were kept, and their stamps did not change.

Cause
-----

The five setup endpoints were the state update's write data behind u_state.state_word[220] and u_state.state_word[18], both sg13g2_sdfrbpq_1 in the sort channel on 153 and 213 fF of wire. The stage wanted a size-6 or size-8 buffer beside each, found no free site within 10 um and left them with a warning (16 drivers in its second round).

The two hold endpoints were scan paths. Each runs from a flop on the main core_clk tree into a state word flop on the sort channel's own tap, whose clock reaches the flop about 0.25 ns later at the fast corner through a tree of its own:

::

    u_state.state_word[12] -> u_state.state_word[13]/SCD   plain   launch 1.146  capture 1.412  CRPR 0.019  slack +0.062
                                                            bound   launch 1.140  capture 1.479  CRPR 0.019  slack -0.030
    u_state.write_data[302] -> u_state.state_word[108]/SCD  plain   launch 1.183  capture 1.429  CRPR 0.073  slack +0.124
                                                            bound   launch 1.147  capture 1.511  CRPR 0.099  slack -0.003

Under the bound the capture clock comes 67 to 82 ps later and the data 24 to 71 ps earlier, while the two clock paths part near the root, so the CRPR credit stays small. The scan path has over 6 ns of setup to spare, so a delay cell at the SCD pin is the least change that fits. The flop and its clock are left as they are.

Changes
-------

- ``CROSSTALK_SIZE_FALLBACK``: a crosstalk driver whose buffer has no free site within ``CROSSTALK_BUFFER_REACH_UM`` takes the size of its own cell that comes nearest to what its net needs (sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2), placed as the other sized cells and within the same reach. Where that size does not fit either, it drives the strongest weaker buffer that has a site in reach, as long as that buffer is stronger than the driver.
- ``CROSSTALK_HOLD``: a last round of the stage (flow/crosstalk_hold.tcl) times hold under the bound at the slow and the fast corner and gives each data pin under 20 ps the first of sg13g2_buf_1, sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd3_1 that brings it over 20 ps in both corners, while its setup under the bound without CRPR credit also stays over 20 ps. The cell takes a free site within 20 um of the pin.
- Both are set in flow/derivative.mk for the derivative alone. With neither set, the stage runs the same commands as before. The base's stage will run again on its next build, since its script changed, and repeats its layout (see Open).

The hold round is timed on sign-off's extractor, run on a DEF of the sized layout as for the hand-off SPEF. A first trial on the router's own extraction read 425 pF of coupling on the derivative, where sign-off's reads 267 pF, and under the bound it failed 2,960 hold endpoints (worst -0.808 ns at slow, smp_data[4] into u_fifo.input_data[4]) that the bound itself passes. On sign-off's extraction of the release 1.3 layout the round reads exactly the bound's -0.030 and +0.002 ns.

Attempts
--------

The first attempt sized flops in place only. It took 12 drivers to their larger size in round 1 (six state word flops, three seed word flops and three gates), and the hold round added 8 cells. One setup endpoint was left::

    func   slow_1p08V_125C  setup u_state.write_data[29]$_DFFE_PP_/D   plain 1.705  credit 0.311  no CRPR -0.372  bound -0.061  u_state.state_word[8]  0.1002 pF  share 0.61

u_state.state_word[8] is an sg13g2_sdfrbpq_1 with cells on both sides and the nearest free gap of 17.28 um over 24 um away, so neither the larger flop nor its size-8 buffer (6.24 um) fitted. A gap of 5.3 um lies 4 um from its Q pin, so the second attempt added the weaker buffer fallback. It put an sg13g2_buf_4 there, and six more weaker buffers in the two rounds. The second attempt's layout was built by the summary target's dependencies (the changed stage script restarted the stage) and then completed with ``make s16-layout``, which redid only the GDS and the final timing.

Results
-------

Worst slack in ns. The bound is counted in both modes, and the hold rows are the same in func and shift.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - First attempt
     - Second attempt
   * - Bound, func setup, slow
     - -0.225, 5 failing
     - -0.061, 1 failing
     - +0.090
   * - Bound, hold, slow
     - +0.002
     - +0.097
     - +0.098
   * - Bound, hold, fast
     - -0.030, 2 failing
     - +0.022
     - +0.022
   * - Bound, shift setup, slow
     - +1.942
     - +1.944
     - +1.942
   * - Sign-off setup, slow
     - +0.642
     - +0.643
     - +0.643
   * - Sign-off hold, fast
     - +0.061
     - +0.074
     - +0.074
   * - Workload power
     - 59.101 mW
     - 59.112 mW
     - 59.110 mW
   * - Cells sized by the stage (in place of a buffer)
     - 1,395 (0)
     - 1,414 (12)
     - 1,417 (12)
   * - Buffers added by the stage (weaker than wanted)
     - 328 (0)
     - 328 (0)
     - 336 (7)
   * - Hold cells of the stage
     - 0
     - 8
     - 8
   * - Hold buffers, share of cell area
     - 542 cells, 0.55%
     - not run
     - 550 cells, 0.56%
   * - Drivers left after round 2
     - 16
     - 12
     - 7
   * - Endpoints failing the bound
     - 7
     - 1
     - 0

The buffer counts include the port buffer at smp_valid. In the first attempt seven hold cells were sg13g2_buf_1 named outside the hold-buffer count, so the second attempt names them hold_crosstalk_N.

The hold round of the second attempt::

    crosstalk hold: before, bound hold slow 0.017 ns, fast -0.026 ns, setup slow -0.372 ns without CRPR, 8 hold endpoints under 0.020 ns
    crosstalk hold: u_state.state_word[13]$_DFF_P_/SCD gets hold_crosstalk_0 (sg13g2_dlygate4sd1_1), hold slow 0.017 -> 0.251, fast -0.026 -> 0.067, setup 6.579 -> 6.366 ns
    crosstalk hold: u_state.state_word[108]$_DFF_P_/SCD gets hold_crosstalk_1 (sg13g2_buf_1), hold slow 0.173 -> 0.263, fast -0.004 -> 0.035, setup 6.296 -> 6.194 ns
    crosstalk hold: u_state.u_state_ram0.u_ram/A_DIN[53] gets hold_crosstalk_3 (sg13g2_buf_1), hold slow 0.060 -> 0.289, fast 0.007 -> 0.087, setup 6.148 -> 6.163 ns
    crosstalk hold: 8 delay cells added, 0 endpoints left

Two of the eight cells mend the failing scan paths. The other six serve endpoints that passed the bound by less than the margin, four SRAM data inputs of the state memory and two scan inputs. The bound on the final layout::

    mode   corner           check sign-off   plain   bound  change failing full CRPR
    func   slow_1p08V_125C  setup    0.643   0.643   0.090  -0.553       0     0.090
    func   slow_1p08V_125C  hold     0.220   0.220   0.098  -0.122       0         -
    func   fast_1p32V_m40C  hold     0.074   0.074   0.022  -0.052       0         -
    shift  slow_1p08V_125C  setup    2.421   2.425   1.942  -0.483       0     1.942
    crosstalk summary: 6 checks, worst bound slack 0.022 ns, 0 failing endpoints

Sign-off of the second attempt, with the derivative's locked limits::

    PASS  electrical   19 of 19 items passed, 178 s
    PASS  slack        39 of 39 items passed, 180 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=9.6779e+05 wire_length_um=3.9369e+06 power_mw=59.11 period_ns=8.333 setup_slack_ns=0.64278 hold_slack_ns=0.073642 ...
    SIGNOFF PASS medlar_dedx_s16: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks pass: the floorplan check on the final layout (53.7% utilization), the hand-off views, whose reports lie within 0.004 ns of sign-off in every mode and corner, and the write data slack (+1.369 ns, was +1.366 ns). The fallbacks and the hold cells cost 9 uW of workload power and 0.03% of cell area.

link_clk insertion delay
------------------------

Measured on the final layouts of release 1.3 (the base in its record build, the derivative before this run), at the slow corner on each hand-off SPEF with the func constraints:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Derivative
   * - link_clk pin
     - west edge, y = 538 um
     - west edge, y = 536 um
   * - link_clk registers, x range, centroid
     - 538, 15 to 2,282 um, x = 1,859 um
     - 538, 15 to 2,742 um, x = 2,444 um
   * - Sample FIFO registers by x (536)
     - 31 at the pins, 285 at 1,500 to 2,000 um, 220 at 2,000 to 2,500 um
     - 31 at the pins, 75 at 2,000 to 2,500 um, 430 at 2,500 to 3,000 um
   * - Clock cells (clock gates included), deepest level
     - 311, 25
     - 229, 27
   * - Clock wire
     - 26,769 um
     - 18,140 um
   * - First ten trunk stages from the pin
     - sg13g2_inv_8, to x = 1,183 um, 0.505 ns
     - sg13g2_inv_16 and sg13g2_inv_2 in turn, to x = 1,413 um, 1.160 ns
   * - Register arrival, mean
     - reference
     - +1.263 ns

The link_clk pin stays on the west edge, but the derivative's sample FIFO was placed about 500 um further east (its link_clk registers' centroid at 2,444 um against 1,859 um). The tree builder spans the longer distance with a trunk of alternating sg13g2_inv_16 and sg13g2_inv_2 stages at 0.116 ns each, against 0.056 ns for the base's sg13g2_inv_8 stages, and two more levels, so the insertion grows by 1.26 ns although the tree has fewer cells and less wire. Sign-off's port skew check passes on both levels, since the port budgets follow the mean register arrival.

Open
----

- The hold round picks its cell on timing with the new cell's wires unrouted, and only the bound on the final layout confirms it. The worst hold under the bound there is +0.022 ns at the fast corner, at data inputs of the state memory (u_state.u_state_ram3.u_ram/A_DIN[59] and others near +0.03 ns), which the round left alone since they were already over its margin. The bound passes, but the SRAM data inputs have little room under it.
- u_state.state_word[108] (already sg13g2_sdfrbpq_2) and six gates still have no room for the buffer their nets want. None of them fails the bound now.
- The base's build was not rerun. Both rounds of its stage, run by hand on release 1.3's routed base with the new script, wrote DEF files and netlists byte for byte equal to those of release 1.3's record build. Its later stages and the revisions were not run.
- The stage's own extraction reads 59% more coupling than sign-off's on the derivative. The setup side of the stage is still judged on it, which sizes more than the bound needs.
