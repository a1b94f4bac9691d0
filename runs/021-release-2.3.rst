021 Release 2.3: the peak search's repeat check on a metric that follows the correlations' moduli
==================================================================================================

Release 2.3 is release 2.2 with one fault of ``bmrx_lane`` mended in the RTL
(commit 067d4a5), a test that fails on 2.2, and both levels rebuilt from RTL
and signed off once. No ECO or metal change is involved, so no script or
patch of one stands in the tree for this release. Sign-off was 1.6d.

Fault
-----

2.2 marked a best position p of 125 or 126 late when 3 x M(p + 64) <
2 x M(p). M sums the absolute real and imaginary parts of the four
correlations, and that sum of one correlation moves between 1 and 1.41 times
its modulus with its phase. An offset near 1/512 turn per sample turns every
correlation by about 45 degrees over the 64 samples between the preamble
halves, so a burst at d = 63 or 64 whose first-half correlations lie near 45
degrees has its repeat near 0 or 90 degrees, and M(p + 64)/M(p) falls to
about 0.71 at any level. Near the threshold the rounding of the samples to 6
bits takes it lower. The fault case, a burst at d = 63 at a constant 1.85
steps per component, -2.0 x 10^-3 turn per sample and a carrier phase of
5.105 rad without noise, gives M(125) 408 and M(189) 252, a ratio of 0.618,
and 2.2 fails it in slot cycle 196 (cycle 197 at d = 64). 2.2's table
"repeat" (smallest ratio 0.880) had no offset near 1/512 with a carrier
phase near 45 degrees.

Mend
----

The repeat check now compares the repeat metric R(n), which adds to M(n) the
larger of the absolute real and imaginary parts of each correlation. The sum
of both parts and the larger one lies between 2 and 2.24 times the modulus,
so R follows the moduli within 12% at any phase. ``lane_acq_peak`` adds the
sum of the larger parts to its metric stage, keeps it with the best, and
marks the burst late when 8 x R(p + 64) < 5 x R(p), formed as 19-bit
integers. The cycle of the mark and of the failure beat (p + 71) are those
of 2.2. The lane model carries the same rule, and the locked case files and
the slot bench's file of 2.2 are written unchanged by it.

The metric and the bound were chosen on sweeps of the lane model's search
over constant-level bursts without noise built from their symbols: d = 0, 1,
63 and 64, 41 offsets over the frequency range, 24 carrier phases, four
polarization cases and 16 levels from 1.5 to 12 steps per component:

.. list-table::
   :header-rows: 1

   * - ratio at p + 64 over p
     - d = 63 and 64, smallest
     - d = 0 and 1 taken at 125 or 126, largest
   * - M, 2.2's check
     - 0.639
     - 0.438
   * - R
     - 0.722
     - 0.449 (0.515 with the channels and level steps of table "repeat")

Counted over the same bursts by a one-off script that was not kept, 2.2's
check would mark 64 of the 68,960 bursts at d = 63 and 64 late, all at 1.9
to 2 steps. A bound of 2/3 on R would leave a margin of 1.08 at d = 63 and
64, and 5/8 lies near the geometric mean of the two sides and leaves 1.16 and
1.21. The smallest ratio comes from a burst at the threshold's level, where
the rounding of the samples, not the metric, sets it. ``model/arrivals.py``
adds the table "phase" of these bursts to ``doc/lane_arrivals.inc``: all
68,960 bursts at d = 63 and 64 that are found are found at their own timing
and none is marked late, and all 4,000 bursts at d = 0 and 1 found at 125 or
126 are marked late by the repeat check. Table "repeat" now gives R ratios
(0.918 and up at d = 63 and 64, and at most 0.515 where only the repeat
marks), and every other table of the file is unchanged.

The change costs the lane 488 cells and 28 registers in synthesis (27,824
against 27,336).

Tests
-----

The slot bench ``tb/extra/bmrx_lane_slots_tb.sv`` gains the run
``repeat_phase`` (``tb/extra/README.rst``), from bursts that
``tests/gen_slots.py`` builds from their symbols without noise:

- the fault case at d = 63 and 64, which the generator checks against the
  fault's figures (M(62) 8, M(63) 16, M(125) 408 with D 352 and X 56, M(189)
  252; M(126) 404 and M(190) 252 at d = 64);
- twelve bursts at 1.85, 1.9 and 2 steps, +-2 x 10^-3 turn per sample, d =
  63 and 64, each at the carrier phase that puts the first half's direct
  correlations near 45 degrees (M ratios 0.593 to 0.630);
- a burst at d = 63, -0.4 x 10^-3 turn per sample and 45 degrees;
- four bursts at d = 0 that the search takes at position 126, which must
  fail in slot cycle 197;
- four bursts at d = 63 and 64 whose level falls to about 0.62 at the second
  preamble half, two at 8 x R(p + 64) - 5 x R(p) = 0, which must be
  received, and two at -4 and -2, which must fail in cycle p + 71.

The bursts at the bound were added after a first sign-off run of the mended
lane (below) left a mutant of the new register alive. The run goes on after
a wrong burst, so one run shows every outcome. On 2.2's lane RTL (2e60cff)
it fails at three and at six taps, first at d = 63 and then at d = 64:

.. code-block:: text

   ERROR burst 64 at d = 63, 1.85 steps, -2.0 x 10^-3 turn per sample, carrier phase 5.105 rad:
         1 failure beats, the last in slot cycle 196, 0 payload beats and 0 writeback words,
         expected its payload received at timing 63
   ERROR burst 65 at d = 64, 1.85 steps, -2.0 x 10^-3 turn per sample, carrier phase 5.105 rad:
         1 failure beats, the last in slot cycle 197, 0 payload beats and 0 writeback words,
         expected its payload received at timing 64

All 14 fixed and diagonal bursts fail in the same way there. On 2.3's RTL
the run passes at three and six taps in the four-state simulator, and in
Verilator as sign-off builds the bench. It also fails on copies of 2.3's
lane with bit 2 of the stored sum of larger parts inverted where it is
loaded, with <= in place
of < in the comparison, and with the bound at 2/3, each first at the kept
burst at the bound at d = 63. The locked lane and top benches pass
unchanged, and ``tests/gen_cases.py`` writes every locked case file byte for
byte.

First sign-off runs and the added tests
---------------------------------------

The mended lane was laid out once beside the work on the tests (the same
flow inputs as the release, so the same DEFs) and signed off alone with
``signoff run signoff/bmrx_lane.toml -j 6`` (07:40 to 07:51). Every check
passed but ``record``, which compares the run's figures with
``runs/signoff.csv`` as 2.2 left it: the wire length fell 3.1% (237,010 um
against 244,580), and a release run writes the record instead. The top's
``slack`` and ``electrical`` checks on that layout passed (setup +99.4 ps,
hold +5.2 ps).

The lane's mutant check there left one mutant of the new code alive, bit 2 of
the stored sum of larger parts inverted. A first release run from commit
982b6bc (08:05 to 09:35), which already had the bursts at the bound, left it
alive again and also left the top's mutant of the repeat comparison in lane 2
(stuck at 0) alive:

.. code-block:: text

   survivor 9 (all): rtl/lane/lane_acq_peak.v:122: u_acquisition.u_peak.best_larger[2] inverted (Yosys's $dff, pin Q, bit 2 of 14)
   survivor 104 (control): rtl/lane/lane_acq_peak.v:108: 'repeat_eightfold < best_fivefold' stuck at 0, in the logic of u_lane2.u_acquisition.u_peak.repeat_missing

The mutant check inverts the register's output, which also feeds its own
hold path, so the bit toggles in every cycle after a load. The repeat check
reads it 63 clock edges after the load, where the inverted read gives the
loaded value, and the bursts at the bound, which catch the bit inverted at
the load, pass with it. No input moves that distance: the search loads the
best at slot age p + 66 and the check compares at p + 130, the acquisition
clock runs without a break between them, and a slot start or end in between
takes the check away. The proof of equivalence over ``lane_acquisition``
(``tools/mutant_equiv.sh`` with ``SCOPE=lane_acquisition``, mode reset,
``tests/mutants/lane_acq_peak_best_larger.patch``) ended undecided after its
budget of 1,200 s, with no relation found between the registers
(``tools/excerpts/mutant_equivalence.txt``). The survivor is listed.

The top's survivor needed a top run that reaches the check, which no top
bench had. The access bench gains ``+test=second_half`` (commit 9dcea93):
every lane receives a burst at d = 0 of the phase table, taken at position
126, which must fail as a late preamble with its leaf's words and flag
unchanged, and then a burst at d = 63, which must be received and written
back. On a copy whose check never marks it fails at lane 0, where every lane
receives its burst at d = 0 at timing 64 and writes it back.

Lane mutant 109, ``wb_issue`` with ``slot_start`` held at 0, was proved
equivalent again on 2.3's sources in the harness
``lane_control_idle_start`` (6 s), under the assumption of slot starts only
while ``busy`` is low. The first run's other survivors are those of 2.2.

Release run
-----------

``make signoff THREADS=8`` from a clean checkout of commit 9dcea93 with an
empty build folder, from 09:36 to 11:05 on 2026-12-23, built both levels, DEF
for DEF and netlist for netlist those of the first run from 982b6bc, and
gave SIGNOFF PASS at both levels.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.2
     - 2.3
   * - lane verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks (09:39 to 09:48)
   * - lane setup, hold (sign-off)
     - +18.1 ps, +7.6 ps
     - +15.0 ps (functional, SS), +8.3 ps (shift, FF)
   * - lane power, TT, ``test=bursts``
     - 12.609 mW
     - 12.533 mW
   * - lane cells (synthesis), registers
     - 27,336, 4,815
     - 27,824, 4,843
   * - lane wire length, utilization placed and routed
     - 244,580 um, 57.45%, 59.03%
     - 237,010 um, 58.31%, 59.74%
   * - lane mutants, with the extra benches
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20 (27 and 15 by the locked benches alone)
   * - top verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (09:48 to 10:27)
   * - top setup, hold (sign-off)
     - +78.0 ps, +11.2 ps (functional and shift, FF)
     - +99.4 ps, +5.2 ps (functional, FF)
   * - block power, top's own cells, TT, ``test=workload``
     - 125.45 mW, 7.50 mW
     - 124.83 mW, 7.48 mW
   * - top cells (synthesis), payload
     - 23,114, 17.003 Gb/s
     - 23,086, 17.003 Gb/s
   * - top static drop, DRC
     - 0.86% (VDD), 0.79% (VSS), clean on 365 windows
     - 0.86% (VDD), 0.78% (VSS), clean on 365 windows
   * - top coverage, lines and branches
     - 99.88%, 99.88%
     - 99.88%, 99.88%
   * - top mutants, with the extra benches
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20 (27 and 15 by the locked benches alone)

In this run the access bench's ``second_half`` catches the top's mutant
of the repeat comparison in lane 2. The top's survivors are 5 and 11 (all)
and 95, 102, 103 and 105 (control), where 105 is 2.2's 104, and the lane's
are 9 and 10 (all) and 109 (control), where 10 is 2.2's 9. Sign-off set
aside lane mutant 1 by its rule.

The lane's 488 new cells take its routed utilization to 59.74%, 0.74 points
above the band of 58% within one point (placed 58.31%). The die area goal of
8,450 um2, a locked limit, leaves the outline 40 um2 to grow, worth 0.3
points, so the outline stays as it is and the item stays open. The lane's
setup slack falls by 3.1 ps, on a path from an LMS tap register to the
equalizer, and the top's hold by 6.0 ps, on a path into the grant decoder
(``u_scheduler.timebase_q[31]`` to ``u_grant_decoder.check_lead[31]``); both
keep their margins, and no constraint or layout script changed.

The views pass their check at both levels. The project's checks
(``runs/excerpts/checks-021.txt``) pass but for the ``tool:`` row:
``check-top-clock`` reads 651.3 ps of insertion on sign-off's extraction,
whose SS parasitics give trunk_run1_out 1,937.1 ohm against 560.9 ohm in the
flow's. The flow's extraction gives 571.8 ps, with 70.4 ps of domain skew at
SS. Flat timing of both levels, on sign-off's extraction:

.. code-block:: text

   mode    corner   setup WNS     setup TNS    hold WNS      hold TNS  no parasitics   partial  unclocked  result
   func    SS            15.0           0.0        24.8           0.0              0         0          0  ok
   func    FF           326.1           0.0         5.2           0.0              0         0          0  ok
   shift   SS           763.5           0.0        24.8           0.0              0         0          0  ok
   shift   FF           847.3           0.0         8.9           0.0              0         0          0  ok

On the flow's extraction the functional SS figures and the shift hold are the
same, the functional FF hold is +8.9 ps, and the other setup figures are
340.3, 758.7 and 845.1 ps.

``make ci`` from clean clones with an empty build folder and an empty HOME
passed at reduced width beside the release runs: 982b6bc in 8 min 37 s and
9dcea93 in 7 min 38 s. ``.ci/run`` from a clean clone of 9f6c9ca, which adds to
9dcea93 documents, run records, log excerpts and a mutant patch only, passed
with an empty HOME in 5 min 18 s at full width with nothing else running.
