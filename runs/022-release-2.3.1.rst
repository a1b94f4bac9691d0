022 Release 2.3.1: tests for the late-seed count and the six-tap LMS gradient
=============================================================================

Release 2.3.1 is release 2.3's design with two tests added for one-line
faults of ``bmrx_lane`` that passed every test of 2.3's CI, and its sign-off
run again because the lane's sign-off now runs one more extra bench run. No
RTL, constraint or layout script changed, and no ECO or metal change is
involved. Sign-off was 1.6d.

Faults without a test
---------------------

.. list-table::
   :header-rows: 1

   * - fault
     - seen at
     - why 2.3's tests passed
   * - ``rtl/lane/lane_burst_ctrl.v`` line 361, the reset of the late-seed
       count inverted (``if (!(!rst_n))``), so the count is cleared in every
       cycle out of reset and status byte 14 reads 0
     - status byte 14 after a slot whose last seed word comes after the
       seed check, at any ``EQ_TAPS``
     - a late seed word fires the seed-load assertion in the same module,
       so the slot bench's run ``late_seed`` failed on the correct RTL and
       was listed for neither sign-off nor CI, and both levels' coverage
       excluded the count's increment
   * - ``rtl/lane/lane_equalizer.v`` line 205, bits 17 to 22 of a delay
       line place in place of 18 to 23 for the X polarization's Q component
       of the LMS gradient window
     - writeback words 0 to 2 and status bytes 12 and 13 (error power),
       with ``EQ_TAPS`` 4 to 6; at 3 the window takes no place from the line
     - sign-off builds the lane at three taps, and CI's six-tap runs judge
       outcomes and payloads against what was sent, never the written taps
       against the lane model

Tests
-----

The slot bench's run ``late_seed`` (``tb/extra/bmrx_lane_slots_tb.sv``) now
passes on the correct RTL. It switches the assertions of both burst
controllers (gated lane and free-running twin) off with ``$assertoff`` for
the one clock edge that ends slot cycle 13 of each late slot, where the seed
check is made, and on again at the next falling edge, and prints a line for
each such edge. It plays the run's slots A, B and C, then 256 slots whose
seed word 3 comes in cycle 13, and a last slot C with its seed words on
time, and reads status byte 14 after late slots 1, 2, 255 and 256 and after
that slot C (1, 2, 255, 255 and 255 in both lanes). Moving the window one
cycle earlier or later stops the run at the assertion at
``lane_burst_ctrl.v`` line 306. The four-state simulator honours the
scope, while Verilator, which sign-off runs, switches every assertion off
for those 256 edges.

``tests/gen_cases.py`` also writes ``tests/cases/lane_exact_taps6.hex``, the
exact slots of ``lane_exact.hex`` as the lane model plays them at six taps.
The reset bench's new run ``exact_slots`` (``tb/extra/bmrx_lane_reset_tb.sv``)
plays every slot of the file for the bench's ``EQ_TAPS`` without a reset and
compares symbols, the 16 status bytes and the four writeback words with the
model. Slot 8 is left out of the six-tap file, because at six taps the model
gets 17 of its 64 payload symbols wrong. With the slot put back, a one-off
run on the correct RTL at six taps gave 17 errors, all of them symbols of
that slot, and every status byte and writeback word equal to the model's, so
the six-tap lane misses that payload as the model does. The generator still
writes every other case file byte for byte.

``late_seed`` is listed for the lane's sign-off (three taps), which drops the
lane's coverage exclusion of the late-seed increment. The top keeps its
exclusion with a reason that states why no top run reaches it.
``make ci-bench-wide`` runs ``late_seed`` and ``exact_slots`` at six taps
beside the five earlier slot bench runs. Each fault is kept as a patch in
``tests/mutants``. With ``python3 scripts/bench_wide.py --taps 6`` on copies
of the sources of commit ec4096d:

.. list-table::
   :header-rows: 1

   * - sources
     - result, all seven runs
   * - as committed
     - CHECK PASS, 6 s
   * - ``lane_burst_ctrl_late_seeds_reset.patch``
     - ``late_seed`` fails, the six others pass: ``ERROR late-seed slot 1
       ended in cycle 2 with seed words in cycles 3, 4, 5 and 13: status
       byte 14 reads 0 and 0, expected 1 after 1 slots with a late seed
       word``
   * - ``lane_equalizer_window_bit.patch``
     - ``exact_slots`` fails, the six others pass: ``ERROR exact slot 0:
       status byte 12 is 27, expected 2a`` (65 errors: the error power of 15
       slots and 50 writeback words over all 17 received slots)

The late-seed patch also fails ``late_seed`` at three taps, in the four-state
simulator and in Verilator as sign-off builds the bench, while the lane
bench's 12 runs and the lane's 9 other extra runs pass with it.

Release run
-----------

``make signoff THREADS=8`` from a clean checkout of commit ec4096d with an
empty build folder, from 03:12 on 2026-12-24: the layouts to 03:16, the
lane's sign-off from 03:16 to 03:26, the top's from 03:26 to 04:11, then the
views and the project's checks (to 05:02). Both layouts are DEF for DEF
those of a build of commit c488853 made on the same machine from 02:47, and
the pictures drawn from them are byte for byte those in ``doc/img/`` that
were drawn from release 2.3's run.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.3
     - 2.3.1
   * - lane verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks
   * - lane setup, hold (sign-off)
     - +15.0 ps, +8.3 ps
     - +15.0 ps (functional, SS), +8.3 ps (shift, FF)
   * - lane power, TT, ``test=bursts``
     - 12.533 mW
     - 12.533 mW
   * - lane coverage, lines and branches
     - 100%, 100%, with the late-seed increment excluded
     - 100% (1,123 of 1,123), 100% (585 of 585), with it counted
   * - lane mutants, with the extra benches
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 9, 10 and 109 again)
   * - top verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - top setup, hold (sign-off)
     - +99.4 ps, +5.2 ps
     - +99.4 ps, +5.2 ps (functional, FF)
   * - block power, top's own cells
     - 124.83 mW, 7.48 mW
     - 124.83 mW, 7.48 mW
   * - top payload, static drop, DRC
     - 17.003 Gb/s, 0.86% and 0.78%, clean on 365 windows
     - 17.003 Gb/s, 0.86% and 0.78%, clean on 365 windows
   * - top coverage, mutants
     - 99.88%, 28 of 30 and 16 of 20
     - 99.88%, 28 of 30 and 16 of 20 (survivors 5, 11, 95, 102, 103 and 105
       again)

The views pass their check at both levels. The project's checks
(``runs/excerpts/checks-022.txt``) give every line of 2.3's run again and
pass but for the ``tool:`` row: ``check-top-clock`` reads 651.3 ps of
insertion on sign-off's extraction, where the flow's gives 571.8 ps with
70.4 ps of domain skew at SS. Flat timing of both levels on sign-off's
extraction gives functional setup +15.0 ps (SS) and hold +5.2 ps (FF), and
shift hold +8.9 ps (FF). ``runs/signoff.csv`` as the run wrote it is the
file of 2.3, figure for figure.

``make ci CI_TOP_JOBS=3 CI_THREADS=2`` from a clean clone of ec4096d with an
empty build folder and an empty HOME passed in 9 min 36 s beside the release
run, with ``make ci-bench-wide`` passing all seven runs. ``.ci/run`` from a
clean clone of c208bfd, which adds this record, the excerpts and documents,
passed with an empty HOME in 8 min 9 s at full width with nothing else
running.

Not run or still open
---------------------

- The six-tap exact run is made in the four-state simulator only, by
  ``make ci-bench-wide``. Sign-off never builds a six-tap lane, so its
  coverage and mutant checks do not see it. Only three and six taps have an
  exact file, and four and five are refused.
- ``exact_slots`` checks the beat of a late preamble against its range of
  cycles, as the locked exact run does, not against one cycle.
- At six taps the lane misses the payload of exact slot 8, a strong burst
  seeded from the taps that three weak bursts left in its leaf (17 of 64
  symbols wrong, as in the model). The slot is left out of the six-tap file.
- ``late_seed`` shows the count only with the seed-load assertion off at the
  check edge of each late slot, and in sign-off's Verilator every other
  assertion of the lane and the bench is off at those 256 edges too.
