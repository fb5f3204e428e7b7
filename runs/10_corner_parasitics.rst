Run 10: RC corners in the flow's timing
=======================================

The flow extracted one nominal set of parasitics for every corner, with the database's via resistance. Sign-off extracts the final layout with the kit's rules, sets each cut layer to the technology LEF's resistance and scales capacitance by 1.12 at the slow corner (max RC) and 0.88 at the fast corner (min RC). The database holds the platform's setRC.tcl values, 2.0 ohm for Via1 to Via4, 0.4 for TopVia1 and 0.22 for TopVia2, a tenth of the LEF's. The routed repair, the stage reports, the hand-off views and the wd-slack check therefore read the slow corner's setup about 0.5 ns better than sign-off on the finder paths, and the routed repair carried 0.7 ns of setup margin to cover that.

Run 12 later moved the hand-off SPEF to OpenROAD's extraction, which sign-off runs, because the router's extraction differs from sign-off's by net size and one hand-off report missed sign-off's worst slack by 0.101 ns; the routed repair and the own timing scripts stay on the router's extraction described here.

What changed
------------

- flow/corner_parasitics.tcl extracts each corner as sign-off states it. It sets the cut layers to the technology LEF's resistance, writes a copy of the kit's rules with every capacitance table (coupling and fringe) scaled by 1.12 or 0.88 into the build folder, extracts with the router and writes the corner's SPEF. Sessions with several corners read each SPEF with read_spef -corner. The router's extraction did all of it, so openroad is not used.
- The routed repair (tools/post_route.tcl) repairs setup, load and slew on the slow corner's extraction, then hold on the fast corner's, and reports both corners on their own SPEF.
- The extracted stage report, the ECO scripts' timing and wd-slack on a routed stage use the corner extraction. The hand-off writes each Liberty view and SPEF from its own corner's extraction, one session per corner.
- The hand-off reports, the Liberty views, interface_slack.tcl and path_slack.tcl read the SPEF before the SDC as well as after it. The port budgets count from the register nearest the mean clock arrival (at_mean_arrival), and the SDC picks that register by the timing it sees. Read only after the SDC, the flow picked another register than sign-off, and the slow corner's worst hold (seed_data[0] into u_slots.seed_word[0]) read 0.226 ns against sign-off's 0.310 ns.
- check.txt of the hand-off now also checks that the slow and fast SPEF hold 1.12 and 0.88 times the typical SPEF's capacitance. ``make handoff-signoff`` compares each hand-off report with sign-off's timing of the same mode and corner.

Flow against sign-off, release 1.0 layout
-----------------------------------------

Both measurements are scripts/endpoint_slack.tcl on release 1.0's final database, one corner a session, func mode, compared by scripts/compare_slack.py with sign-off's endpoint table (signoff/timing/func/CORNER/sta.tsv). Before is the nominal extraction with the database's vias and the SPEF read after the SDC, as post_route.tcl and stage_timing.tcl did. After is the corner extraction. Difference is the flow's slack less sign-off's, in ns.

Sign-off's 20 worst setup endpoints at slow_1p08V_125C:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Before
     - Difference
     - After
     - Difference
   * - ``u_finder.next_second_found$_DFFE_PP0P_/D``
     - 0.193
     - 0.763
     - +0.571
     - 0.149
     - -0.043
   * - ``u_finder.next_first[8]$_DFFE_PP0P_/D``
     - 0.337
     - 0.859
     - +0.522
     - 0.284
     - -0.053
   * - ``u_finder.next_first[5]$_DFFE_PP0P_/D``
     - 0.347
     - 0.867
     - +0.520
     - 0.293
     - -0.054
   * - ``u_finder.next_second[5]$_DFFE_PP0P_/D``
     - 0.356
     - 0.875
     - +0.520
     - 0.302
     - -0.054
   * - ``u_finder.next_second[1]$_DFFE_PP0P_/D``
     - 0.363
     - 0.878
     - +0.516
     - 0.316
     - -0.046
   * - ``u_finder.next_second[4]$_DFFE_PP0P_/D``
     - 0.365
     - 0.882
     - +0.517
     - 0.311
     - -0.054
   * - ``u_finder.next_second[6]$_DFFE_PP0P_/D``
     - 0.368
     - 0.887
     - +0.519
     - 0.314
     - -0.054
   * - ``u_finder.next_first[4]$_DFFE_PP0P_/D``
     - 0.372
     - 0.890
     - +0.518
     - 0.318
     - -0.055
   * - ``u_finder.next_second[7]$_DFFE_PP0P_/D``
     - 0.374
     - 0.893
     - +0.520
     - 0.321
     - -0.053
   * - ``u_finder.next_first[1]$_DFFE_PP0P_/D``
     - 0.374
     - 0.893
     - +0.519
     - 0.321
     - -0.053
   * - ``u_finder.next_first[6]$_DFFE_PP0P_/D``
     - 0.383
     - 0.905
     - +0.522
     - 0.332
     - -0.050
   * - ``u_finder.next_first[2]$_DFFE_PP0P_/D``
     - 0.384
     - 0.900
     - +0.516
     - 0.329
     - -0.055
   * - ``u_finder.next_first[7]$_DFFE_PP0P_/D``
     - 0.385
     - 0.906
     - +0.522
     - 0.333
     - -0.051
   * - ``u_finder.next_second[3]$_DFFE_PP0P_/D``
     - 0.390
     - 0.912
     - +0.522
     - 0.339
     - -0.051
   * - ``u_finder.next_first[3]$_DFFE_PP0P_/D``
     - 0.393
     - 0.909
     - +0.516
     - 0.340
     - -0.053
   * - ``u_finder.next_second[2]$_DFFE_PP0P_/D``
     - 0.420
     - 0.934
     - +0.514
     - 0.373
     - -0.047
   * - ``u_finder.next_second[8]$_DFFE_PP0P_/D``
     - 0.430
     - 0.942
     - +0.512
     - 0.383
     - -0.047
   * - ``u_finder.next_bin[6]$_DFFE_PP0P_/D``
     - 0.464
     - 0.787
     - +0.324
     - 0.407
     - -0.057
   * - ``u_finder.head_bin[1]$_DFFE_PP_/D``
     - 0.483
     - 0.766
     - +0.283
     - 0.370
     - -0.112
   * - ``u_finder.next_second[0]$_DFFE_PP0P_/D``
     - 0.504
     - 0.916
     - +0.412
     - 0.459
     - -0.046

Before: mean +0.494 ns, from +0.283 to +0.571 ns, worst slack 0.592 against 0.193 ns. After: mean -0.054 ns, from -0.112 to -0.043 ns, worst slack 0.149 ns.

Sign-off's 20 worst hold endpoints at fast_1p32V_m40C:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off
     - Before
     - Difference
     - After
     - Difference
   * - ``u_cbuf.u_row_buffer1.u_ram/A_DIN[2]``
     - 0.106
     - 0.127
     - +0.022
     - 0.110
     - +0.005
   * - ``u_state.u_state_ram0.u_ram/A_DIN[39]``
     - 0.106
     - 0.131
     - +0.025
     - 0.114
     - +0.008
   * - ``u_finder.map_fill[433]$_DFFE_PP_/SCD``
     - 0.107
     - 0.102
     - -0.005
     - 0.109
     - +0.002
   * - ``u_state.u_state_ram0.u_ram/A_DIN[16]``
     - 0.108
     - 0.121
     - +0.013
     - 0.112
     - +0.004
   * - ``u_slots.seed_word[0]$_DFF_P_/D``
     - 0.109
     - 0.102
     - -0.007
     - 0.108
     - -0.000
   * - ``u_finder.map_fill[457]$_DFFE_PP_/SCD``
     - 0.109
     - 0.106
     - -0.003
     - 0.109
     - +0.000
   * - ``u_finder.map_fill[239]$_DFFE_PP_/SCD``
     - 0.109
     - 0.103
     - -0.006
     - 0.110
     - +0.001
   * - ``u_slots.seed_word[3]$_DFF_P_/D``
     - 0.110
     - 0.105
     - -0.006
     - 0.111
     - +0.001
   * - ``u_state.u_state_ram0.u_ram/A_DIN[50]``
     - 0.111
     - 0.135
     - +0.024
     - 0.118
     - +0.007
   * - ``u_cbuf.u_row_buffer1.u_ram/A_DIN[8]``
     - 0.111
     - 0.126
     - +0.015
     - 0.116
     - +0.004
   * - ``u_cbuf.u_row_buffer1.u_ram/A_DIN[7]``
     - 0.112
     - 0.129
     - +0.017
     - 0.117
     - +0.005
   * - ``u_slots.seed_word[1]$_DFF_P_/D``
     - 0.112
     - 0.105
     - -0.007
     - 0.112
     - +0.000
   * - ``u_slots.seed_word[4]$_DFF_P_/D``
     - 0.112
     - 0.106
     - -0.006
     - 0.112
     - -0.000
   * - ``u_slots.seed_word[22]$_DFF_P_/D``
     - 0.113
     - 0.106
     - -0.007
     - 0.112
     - -0.000
   * - ``u_state.u_state_ram0.u_ram/A_DIN[47]``
     - 0.113
     - 0.132
     - +0.018
     - 0.119
     - +0.006
   * - ``u_cbuf.u_row_buffer1.u_ram/A_DIN[15]``
     - 0.114
     - 0.123
     - +0.009
     - 0.118
     - +0.004
   * - ``u_state.u_state_ram0.u_ram/A_DIN[45]``
     - 0.114
     - 0.134
     - +0.020
     - 0.118
     - +0.004
   * - ``u_cbuf.u_row_buffer1.u_ram/A_DIN[10]``
     - 0.114
     - 0.123
     - +0.009
     - 0.117
     - +0.003
   * - ``u_cbuf.u_row_buffer1.u_ram/A_DIN[6]``
     - 0.115
     - 0.128
     - +0.013
     - 0.118
     - +0.003
   * - ``u_finder.map_fill[427]$_DFFE_PP_/SCD``
     - 0.115
     - 0.108
     - -0.007
     - 0.116
     - +0.001

Before: mean +0.007 ns, from -0.007 to +0.025 ns. After: mean +0.003 ns, from -0.000 to +0.008 ns, worst slack 0.108 against 0.106 ns.

With sign-off's own SPEF read the same way, the flow's timer gives sign-off's slack on the 200 worst setup and hold endpoints within 0.009 ns, so what remains after the change is the extraction. The router's extraction gives 2.6% more total capacitance than sign-off's on this layout (631.2 against 615.0 pF nominal) and the same wire resistance within 0.5%.

Calibration
-----------

The first release 1.1 layout (run 11's chosen tree, built with these scales) showed the rest of the gap. The flow's typical SPEF held 628.3 pF against sign-off's 612.6 pF on the same nets (1.0256, and 1.026 on release 1.0's layout), and the slow SPEF 703.7 against 686.1 pF. Sign-off's 20 worst setup endpoints read from 0.116 to 0.071 ns worse in the flow (mean 0.089 ns), and the hand-off's func slow setup report missed sign-off's worst slack by 0.073 ns, over the 0.05 ns that the hand-off check allows. The flow's extractor reads about 2.6% more capacitance than sign-off's from the same rules, so flow/corner_parasitics.tcl divides every scale by 1.0256: 1.092 at the slow corner, 0.975 at the typical corner and 0.858 at the fast corner. The corners keep sign-off's ratios of 1.12 and 0.88 to typical. On the same layout the 20 worst setup endpoints then read from 0.040 ns worse to 0.041 ns better (mean 0.006 ns worse), with the worst slack at +0.318 against sign-off's +0.288 ns, and the 20 worst hold endpoints within 0.005 ns.

Routed setup margin
-------------------

The routed repair keeps ROUTED_SETUP_MARGIN = 0.1 ns (from 0.7).

- The margin has to cover the paths that the flow reads better than sign-off. On the calibrated extraction that is at most 0.041 ns on sign-off's 20 worst setup endpoints, and at most 0.026 ns before calibration on release 1.0's 200 worst.
- The remaining 0.06 ns is an allowance for the repair's quick pricing of the nets that it does not price exactly (about 2% by its own log) and for the fill after it. That share was not measured.
- Release 1.1 (run 12) is routed with this margin, and its sign-off figures are in that run's record.

Hand-off against sign-off
-------------------------

The views of release 1.0's layout, built into a folder of their own before the calibration above. Worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, sign-off
     - Setup, hand-off before
     - Setup, hand-off after
     - Hold, sign-off
     - Hold, hand-off before
     - Hold, hand-off after
   * - func slow_1p08V_125C
     - 0.193
     - 0.592
     - 0.149
     - 0.293
     - 0.236
     - 0.295
   * - func typ_1p20V_25C
     - 3.074
     - 3.044
     - 3.056
     - 0.175
     - 0.188
     - 0.175
   * - func fast_1p32V_m40C
     - 3.709
     - 3.681
     - 3.700
     - 0.106
     - 0.102
     - 0.109
   * - shift slow_1p08V_125C
     - 2.747
     - 3.258
     - 2.705
     - 0.293
     - 0.236
     - 0.295
   * - shift typ_1p20V_25C
     - 5.056
     - 5.121
     - 5.032
     - 0.175
     - 0.188
     - 0.175
   * - shift fast_1p32V_m40C
     - 6.241
     - 6.224
     - 6.226
     - 0.106
     - 0.102
     - 0.109

Every report now lies within 0.05 ns of sign-off, the largest gap being func slow setup at -0.044 ns. The slow and fast SPEF hold 706.9 and 555.4 pF against 631.2 pF typical (1.1200 and 0.8800). The views' clock-to-output moved from 4.38, 2.76 and 1.82 ns (latest, slow, typical, fast) to 4.71, 2.85 and 1.82 ns.

Not checked
-----------

- The ECO revisions were not rebuilt. The ECO scripts' extraction lines were run alone on the release layout.
- Only sign-off's slack check ran on the rebuilt layout. Electrical, and with it the load and slew limits, did not run. The routed repair now sees the slow corner's heavier wires itself, so ROUTED_LIMIT_MARGIN (15%) counts them twice. The rebuilt layout's repair ended with 2 pins inside that margin, which were not checked further.
- The 0.1 ns margin rests on one rebuilt layout.
- Hold repair on the fast corner's extraction is a second repair call. It added hold repairs on the rebuilt layout (0.083 to 0.119 ns in its own extraction), and its effect on setup was not measured apart.
