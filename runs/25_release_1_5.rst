Run 25: release 1.5
===================

Release 1.5 adds the 133 MHz speed grade medlar_dedx_f133 (run 24) to the six levels of release 1.4, which stay as they were. This run is the record run and the release run of it, the kit's extra DRC rules and stricter antenna deck on the record run's GDS of the grade, and a directed bench for the grade's surviving mutants.

Two chains of steps
-------------------

One after another, the steps of make signoff would take close to three hours with the grade, most of it in sign-off runs (release 1.4's 55 steps took 144 minutes). make signoff now runs them as two chains side by side at the pinned 7 threads. The first chain holds the base and its four revisions, the second the derivative and the grade, which read nothing of the first chain's build. The grade's pin, congestion and tree self-test steps read the base's build, so they run after both chains, with the digest check of the released layouts. Every sign-off run takes one lock (flock on the build folder's signoff.lock), so only one runs at a time and each --record writes runs/signoff.csv alone. With SIGNOFF_JOBS=8, a sign-off run and the other chain's layout stay within the 15 cores.

The sign-off runs are the chain's critical path (about 14 minutes each, eight of them with the second change alone on the base), so the run takes about two hours. Results do not depend on the order: the grade's final DEF in the record run is the development build's byte for byte (3b22809a...), and release-digest shows the six released levels unchanged.

Record run
----------

``make signoff BUILD=build/rel15 SIGNOFF_ARGS=--record THREADS=7 SIGNOFF_JOBS=8`` in a clean clone of commit 51c205b, from an empty build folder, passed all 75 steps in 118 minutes. The step times add up to 176 minutes, the lock waits included. It renewed runs/signoff.csv: the rows of the six released levels are unchanged, and the speed grade has its first rows.

- Sign-off verdicts::

    SIGNOFF PASS medlar_dedx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_s16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS medlar_dedx_f133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

- The speed grade's figures::

    figures: bench_sample_rate=1 bench_cluster_interval=1.9812 synth_cells=43617 die_area_um2=2.5081e+06
    core_area_um2=2.4206e+06 cell_area_um2=9.2413e+05 wire_length_um=3.6889e+06 power_mw=62.234 period_ns=7.5
    setup_slack_ns=0.48414 hold_slack_ns=0.11017 timed_endpoints=31585 exceptions=10 excepted_endpoints=1594 max_delays_ns=7.5

- Its crosstalk bound on the final extraction (f133/crosstalk/summary.txt)::

    mode   corner           check sign-off   plain   bound  change failing full CRPR
    func   slow_1p08V_125C  setup    0.484   0.481   0.034  -0.447       0     0.041
    func   slow_1p08V_125C  hold     0.299   0.299   0.180  -0.119       0         -
    func   fast_1p32V_m40C  hold     0.110   0.110   0.023  -0.087       0         -
    shift  slow_1p08V_125C  setup    2.599   2.603   2.102  -0.501       0     2.102
    shift  slow_1p08V_125C  hold     0.299   0.299   0.180  -0.119       0         -
    shift  fast_1p32V_m40C  hold     0.110   0.110   0.023  -0.087       0         -

- Its clock tree (f133-clock-tree)::

    clock tree: core_clk slow register skew 0.286 ns
    clock tree: core_clk clock cells from root to register 9 to 11, spread 2 (9:2662 10:2817 11:1223)
    clock tree: sram advance u_cbuf.u_row_buffer0.u_ram/A_CLK planned 0.22 built 0.181 ns
    clock tree: sram advance u_finder.u_line_buffer.u_ram/B_CLK planned 0.61 built 0.603 ns
    clock tree: sram advance u_gain.u_drift_table.u_ram/A_CLK planned 0.30 built 0.253 ns
    clock tree: sram advance u_gain.u_gain_table.u_ram/A_CLK planned 0.47 built 0.448 ns
    clock tree: clock network power 11.989 mW, 19.3% of the workload

- Its congestion beside the base's (f133-congestion)::

    congestion: base first global route 35.06% used, overflow 3961; 0 gcell edges over after repair
    congestion: base tightest edge at the channel opening under ST2 175% (21 of 12 tracks) at 1850 706 um
    congestion: f133 first global route 35.88% used, overflow 5047; 0 gcell edges over after repair
    congestion: f133 tightest edge at the channel opening under ST2 153% (26 of 17 tracks) at 1843 605 um

- The other grade steps passed as in run 24: the floorplan check (46.6% at the floorplan, 50.8% placed, 55.0% final; base 46.5%, 50.5%, 52.8%), the pins (158 of 158 match the base's), the advance table, scan shift through all 16 chains, the four-state simulation, 2.26% hold buffers, write data at +0.744 ns, 213 free leaf sinks near association, and hand-off reports within 0.007 ns of sign-off.
- release-digest: the rebuilt base, its four revisions and the derivative match release 1.2's and release 1.4's final DEF files, and the self-test failed on copies with one cell moved (in the third revision's DEF, and in the derivative's) and on a missing crosstalk revision DEF.

Extra DRC rules and the stricter antenna deck
---------------------------------------------

Both were run on the record run's GDS of the grade (``make f133-extra-drc`` and ``make f133-strict-antenna`` in another build folder, with EXTRA_DRC_GDS and STRICT_ANTENNA_GDS pointing at it)::

    extra-drc (67 minutes at 4 threads):  drc markers: 272 rules checked, 0 markers
    strict-antenna (13 minutes):          drc markers: 31 rules checked, 0 markers

Directed bench for the grade's survivors
----------------------------------------

Sign-off's mutant check on the grade's RTL left five survivors in run 24. Survivor 95, a tag of the finder's next-visit search (leaf 245 of 512) stuck at 1, is new on the grade. The other four are the base's known ones (run v01), whose earlier directed tests in the bench did not catch them.

tests/f133_survivors_tb.sv is an extra bench of the grade, written from the specification apart from the RTL, and listed under [[extra_bench]] in the grade's sign-off configuration. Its search run puts the search on every bin from 1 to 511 with the near tag clear and set; its drain, abort and overlap runs try the other four. Each mutant was applied by hand to a copy of the generated RTL and the bench was built as sign-off builds it. The search run fails on survivor 95 and on every other node tag of the search forced to 0 or 1, except leaf 0's, which no search can select. The bench's four runs take about 2 s together. From the scratch runs (unchanged RTL, then survivor 95)::

    orig   search   BENCH PASS   0.15 s
    orig   drain    BENCH PASS   1.09 s
    orig   abort    BENCH PASS   0.25 s
    orig   overlap  BENCH PASS   0.47 s
    m95    search   BENCH FAIL   0.06 s  71081.2 ns ERROR: output differs from the model: frame word 2:
                    expected 59800002 (trailer frame 2 aborted 0 unmatched 204 ...), got 59a00002 (... unmatched 205 ...)

The runs on survivors 13, 29, 90 and 108 all passed. tests/README.rst gives what each run drives and the reasoning for each survivor that it does not catch.

``signoff run signoff/medlar_dedx_f133.toml --only coverage,mutants`` with the extra bench, on the grade's generated sources::

    PASS  coverage     3 of 3 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 293 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: survivor 13 (all): ... '~write' stuck at 1 at pin A_REN of u_state.u_state_ram3.u_ram
            note: survivor 29 (all): ... '!s1_write' stuck at 1 in 'assign finder_idle = !head_valid', in the logic of u_finder.finder_idle
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
            note: survivor 90 (control): ... bit 0 of a constant inverted in 'if (credit_ok) begin', in the logic of u_finder.reader_start
            note: survivor 108 (control): ... 's1_valid | s2_valid' stuck at 0, in the logic of u_assoc.assoc_idle

Control mutants caught rise from 17 of 20 to 18 of 20; all mutants stay at 28 of 30. At a release only the locked bench counts, so the release run's figures are the bench's alone. The extra bench does not run in CI, since CI's bench check does not run extra benches.

The four that remain were traced through the RTL, without a proof. None changes a word on the result port or the order of words. Survivor 13 changes only a state word that is captured after a write and never used. Survivor 29 differs only when the parser cannot start a configuration word. Survivor 90 changes only state that the next reader start loads again, or marker fields that nothing downstream reads. Survivor 108 sends the same words in the same order up to 23 core cycles earlier, and neither the specification nor the interface note gives the cycle in which a readback leaves.

Release run
-----------

Release 1.5 is commit 697071b. ``make signoff BUILD=build/rel15 SIGNOFF_ARGS=--release THREADS=7 SIGNOFF_JOBS=8`` in a clean clone of it, beside the locked limits and from an empty build folder, passed all 75 steps in 111 minutes. Every configuration passed its lock check and its record check (17 of 17 figures within their bounds)::

    SIGNOFF PASS medlar_dedx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco3: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_eco4: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_s16: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS medlar_dedx_f133: 30 passed; not applicable: frozen, rebuilt, levels, faults

The steps included every own check, release-digest and its self-test, the hand-off views and their comparison with sign-off, and the crosstalk bound of every layout. The grade's final DEF is the record run's byte for byte, and its bound again failed no endpoint. At the release the grade's mutant check counts the bench alone and lists survivor 95 with the other four, as this record expects. CI on a clean clone of 697071b passed 23 of 23 steps in 9.3 minutes, at low priority beside the release run. The later commits change only this record, the README and the design review.

Open
----

- The speed grade's floorplan check reads 46.6% starting utilization against the base's 46.5% (1,401 um2 more), although its scan-counted synthesized area (776,506 um2) is under the about 781,000 um2 asked. No smaller synthesis was tried.
- DRIFT's advance lands 0.047 ns under its table entry, 3 ps inside the 0.05 ns tolerance, since the trim's only step is one buffer.
- Synthesis infers no clock gate under the policy that keeps every register, so the planned gates on enabled registers (design review G1) are not used. The power goal is met without them.
- Survivors 13, 29, 90 and 108 remain on the grade, as on the base and the derivative. The reasoning in tests/README.rst rests on reading the RTL, not on a proof, and the extra bench does not count at a release.
- Metal density fill was not run, and scan capture is not tested (the chains are only shifted).
- The two-chain make signoff has been run twice, as this record run and this release run. A step that a later change makes read the other chain's build would race with it; the chains are kept apart by the step lists in the Makefile alone.
