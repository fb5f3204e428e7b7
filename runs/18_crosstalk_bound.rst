Run 18: crosstalk bound
=======================

No layout of this block had measured crosstalk delay. The bound (specification, Crosstalk bound) times each routed layout on its hand-off SPEF, with the coupling kept, counted twice on late paths and not at all on early paths. Setup is bounded at the slow corner, hold at the slow and the fast corner, in both modes. It is pessimistic by construction and is a measurement, not a sign-off. The figures of the base, the ECO revision and the third revision are from the record run of release 1.3 (run 20), whose layouts are those of release 1.2. The derivative's are from the same run, and its uncured figures from a trial build of commit 1a509ea with the cure switched off (``CROSSTALK_SIZING=``), which is otherwise the same layout up to the sizing stage.

Method and its checks
---------------------

Each session checks the SPEF for coupling capacitors first and fails on none. It times the plain layout (factor 1 on both sides), then the bound, then factor 1 again, which must give the plain figure back, and then the early side alone at factor 0, which must move an early arrival and leave the late one. For setup, launch and capture are different clock edges, so crosstalk on their common clock path gets no CRPR credit: the bound is timed with CRPR off and each launch and capture pair gets back only its plain credit. Hold keeps its full credit. The summary fails where the plain figure lies more than 0.05 ns from sign-off's worst slack, since the bound would then rest on other timing than sign-off's.

A first version credited the common path's crosstalk back. On release 1.2's base that read -1.969 ns of setup under the bound, against -2.039 ns with the credit limited. ``make crosstalk-selftest`` runs the session on a SPEF with every coupling capacitor removed and the summary on a report cut short and without sign-off's tables, and each fails with its own message. The side check was seen to fail on a copy of the script that reads the SPEF with -max for both sides.

Released layouts
----------------

Worst slack in ns, sign-off / plain / bound, and the endpoints that fail under the bound:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Base
     - ECO revision
     - Third revision
   * - func, slow, setup
     - 0.388 / 0.389 / -2.039, 360 failing
     - 0.388 / 0.389 / -2.039, 361 failing
     - 0.388 / 0.389 / -2.085, 362 failing
   * - func, slow, hold
     - 0.265 / 0.265 / 0.077
     - 0.265 / 0.265 / 0.077
     - 0.265 / 0.265 / 0.077
   * - func, fast, hold
     - 0.129 / 0.129 / 0.033
     - 0.091 / 0.091 / 0.032
     - 0.092 / 0.092 / 0.032
   * - shift, slow, setup
     - 1.348 / 1.357 / 0.443
     - 1.339 / 1.347 / 0.429
     - 1.338 / 1.347 / 0.428
   * - shift, slow and fast, hold
     - as func
     - as func
     - as func

Hold holds under the bound on every released layout, and so does scan shift. Setup fails in func mode only. Of the 100 worst failing endpoints of the base, 42 are the state update's write data, 16 slot registers, 24 cluster finder registers and 8 the result unit's saturated count. The ten worst are write data registers behind one net::

    func   slow_1p08V_125C  setup u_state.write_data[208]$_DFFE_PP_/D   plain 0.972  credit 0.231  no CRPR -2.270  bound -2.039  net3261  0.1290 pF  share 0.62
    func   slow_1p08V_125C  setup u_state.write_data[215]$_DFFE_PP_/D   plain 0.885  credit 0.231  no CRPR -2.168  bound -1.938  net3261  0.1290 pF  share 0.62
    func   slow_1p08V_125C  setup u_finder.next_second_found$_DFFE_PP0P_/D plain 0.389 credit 0.036 no CRPR -1.644 bound -1.608  _01508_  0.0659 pF  share 0.56

net3261 is driven by an sg13g2_inv_1 repair buffer (rebuffer5337) with 208 fF of wire in the sort channel, 62% of it coupling, and it is the worst net of 17 of the 20 worst endpoints on all three layouts. The base and its revisions are released as they were, and these failures are listed, not cured. In the third revision net3261 has 133 fF of coupling where it had 129 fF, the only wires that changed being the third change's on Metal1 to Metal3, and its worst endpoint reads 46 ps worse.

Derivative
----------

The derivative's layout is new, so its sizing stage cures the nets behind the failures at their cause: weak drivers on long coupled wires get a stronger size, or a buffer next to them where the cell has none (specification, Crosstalk bound). The trials that led there were judged on the same bound:

.. list-table::
   :header-rows: 1

   * - Trial
     - Cure
     - Plain setup (ns)
     - Bound, func setup (ns), failing
   * - Commit 1a509ea, cure off
     - none
     - 0.069
     - -3.102, 421
   * - dev13b to dev13d
     - next size of the drivers on each failing endpoint's worst path, twice
     - 0.601
     - -2.06, 113 (full CRPR credit)
   * - dev13e
     - every coupled driver that misses, at least one size for each 50 fF
     - 0.507
     - -1.207, 36
   * - dev13f, dev13g
     - the same, and a buffer behind every driver without a larger size
     - -1.96 in the flow (a size-2 buffer behind an sg13g2_inv_16 on scan_en)
     - not measured
   * - dev13h
     - only drivers weaker than one size for each 50 fF of their wire, buffers within 10 um of the pin
     - 0.642
     - -0.422, 14
   * - Commit 3c79187 (runs 17 and 20)
     - the same, each net's load counted as under the bound (coupling twice)
     - 0.642
     - -0.225, 5

The trials dev13b to dev13h were read with the session of their day: before commit 3569b6b it gave the full CRPR credit, and the dev13e figure above is that trial's layout measured again with the corrected credit (it read -1.118 ns with the full one).

The derivative as released, worst slack in ns, sign-off / plain / bound, with the trial without the cure beside it:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Derivative
     - Without the cure
   * - func, slow, setup
     - 0.642 / 0.642 / -0.225, 5 failing
     - 0.069 (plain) / -3.102, 421 failing
   * - func, slow, hold
     - 0.220 / 0.220 / 0.002
     - 0.220 (plain) / 0.056
   * - func, fast, hold
     - 0.061 / 0.062 / -0.030, 2 failing
     - 0.074 (plain) / -0.019, 2 failing
   * - shift, slow, setup
     - 2.421 / 2.424 / 1.942
     - 1.731 (plain) / -0.780, 2 failing
   * - shift, slow and fast, hold
     - as func
     - as func

The cure took the derivative from -3.102 ns on 421 endpoints to -0.225 ns on 5, and scan shift from -0.780 ns to +1.942 ns. It sized 1,395 drivers and added 327 buffers in two rounds. Its power is about 0.27 mW of the workload: a trial sign-off of the layout without the cure read 58.827 mW, and the derivative reads 59.101 mW (run 17). The endpoints that still fail::

    func   slow_1p08V_125C  setup u_state.write_data[237]$_DFFE_PP_/D   plain 1.750  credit 0.278  no CRPR -0.503  bound -0.225  u_state.state_word[220]  0.1109 pF  share 0.73
    func   slow_1p08V_125C  setup u_state.write_data[220]$_DFFE_PP_/D   plain 1.962  credit 0.278  no CRPR -0.462  bound -0.184  u_state.state_word[220]  0.1109 pF  share 0.73
    func   slow_1p08V_125C  setup u_state.write_data[35]$_DFFE_PP_/D    plain 1.931  credit 0.319  no CRPR -0.496  bound -0.177  u_state.state_word[18]   0.1323 pF  share 0.62
    func   slow_1p08V_125C  setup u_state.write_data[232]$_DFFE_PP_/D   plain 2.129  credit 0.278  no CRPR -0.388  bound -0.110  u_state.state_word[220]  0.1109 pF  share 0.73
    func   slow_1p08V_125C  setup u_state.write_data[30]$_DFFE_PP_/D    plain 1.909  credit 0.319  no CRPR -0.352  bound -0.033  u_state.state_word[18]   0.1323 pF  share 0.62
    func   fast_1p32V_m40C  hold  u_state.state_word[13]$_DFF_P_/SCD    plain 0.062                            bound -0.030  u_state.state_word[12]   0.0426 pF  share 0.58
    func   fast_1p32V_m40C  hold  u_state.state_word[108]$_DFF_P_/SCD   plain 0.124                            bound -0.003  u_state.write_data[302]  0.0146 pF  share 0.56

The setup failures sit behind two state-word flops in the sort channel, sg13g2_sdfrbpq_1 cells driving 153 and 213 fF of wire, of which 73% and 62% is coupling. Their cell has no size strong enough, and the channel had no free site within 10 um for a buffer, so the stage left them with a warning (30 such drivers in round 1, 16 in round 2). Sizing them to sg13g2_sdfrbpq_2 as a fallback, spacing their nets or moving them to Metal4 and Metal5 would be the next cure, and none was tried. The two hold failures are scan paths between neighbouring state-word flops, timed in both modes, whose capture clock is late under the bound; the cure treats setup only, and they stay listed. Sign-off's hold on them is +0.062 and +0.124 ns.

Open
----

- Setup under the bound on the released base and revisions: -2.039 to -2.085 ns on 360 to 362 endpoints, listed and not cured.
- Five setup and two hold endpoints of the derivative (above).
- The bound is one pessimistic corner of the problem. No timing window or aggressor alignment is modelled, and no noise (glitch) analysis was run.
