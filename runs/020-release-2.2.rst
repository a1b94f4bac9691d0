020 Release 2.2: two lane faults mended at their cause, both levels rebuilt and signed off
=========================================================================================

Release 2.2 is release 2.1 with two faults of ``bmrx_lane`` mended in one
change of the RTL (commit 3f48caf), a test for each that fails on 2.1, a
shift-mode hold stage in the lane's flow (ca69cfd), and both levels rebuilt
from RTL and signed off once. No ECO or metal change is involved, so no
script or patch of one stands in the tree for this release. Sign-off was
1.6d.

Faults and mends
----------------

Lane work after the slot's clock stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``busy`` fell 3 cycles after an early ``slot_end``, but the controller's
slot age and seed count ran to the seed check at age 12 and the acquisition
to cycle 226. With the clock gated as the top gates it, both stopped where
the clock stopped and ran on in the next opening, such as the 80 cycles of
a settings transfer. The seed check then fired in that opening (the
``lane_burst_ctrl`` assertion, or status byte 14 counting the slot), and the
search finished over stale delay-line contents and the samples at the pins,
so a later slot reported a decision of timing 40 that no slot had made.

The mend keeps each unit's work inside the slot's clock:

- the controller's slot age counts only to the seed check and then idles,
  and ``busy`` stays high through cycle 13, so the check always has its
  clock (busy low 3 cycles after ``slot_end`` and not before cycle 14);
- a registered ``slot_end`` stops the acquisition while its gate is open.
  In that cycle no decision is taken and no estimate starts, the estimate's
  sequence and its two valid flags return to idle, and ``acquiring`` and
  the mask flags clear, so the gate closes. The top's wake term passes that
  edge, so nothing of the slot is left for a later opening.

The valid flags had to be cleared as well: a first try that only returned
the sequence to idle fired the acquisition's gate assertion in the
free-running lane of ``gated_end``, because the operand and product flags
still asked for two loads with the gate closed.

Bursts at d = 0 or 1 taken at their second half at any level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

2.1 kept a found best at 62 or 63 against positions 125 and 126, and marked
a burst late when a metric at 62 or 63 had reached the threshold and the best
still ended at 125 or 126. A burst whose first half stayed below the
threshold passed both. The mend looks 64 positions past a best at 125 or
126, where a burst at d = 63 or 64 repeats its peak with its second preamble
half and a burst at d = 0 or 1 shows training symbols. The burst is marked
late when 3 x M(p + 64) < 2 x M(p), in the cycle in which position p + 64 is
compared, so its failure beat comes in cycle p + 71 (196 or 197). The lane
model carries the same rule. ``model/arrivals.py`` adds the table "repeat"
to ``doc/lane_arrivals.inc``, and its other tables are unchanged:

.. list-table:: ``model/arrivals.py``, table "repeat", 24 bursts of 11 cases at 12 pairs of gains
   :header-rows: 1

   * - found bursts with their best at 125 or 126
     - count
     - repeat ratio
     - marked late by an earlier rule
     - marked late by the repeat
   * - d = 63 and 64
     - 5,228
     - 0.880 to 14.936
     - 1,294
     - 0
   * - d = 0 and 1
     - 2,969
     - 0.180 to 1.457
     - 2,401
     - 568, ratios up to 0.539

With 2.1's rule the 568 bursts were taken at timing 63 or 64 and written
back. The bound of 2/3 sits 1.32 below the smallest ratio of a burst at its
own timing and 1.24 above the largest that only the repeat marks.

Tests
-----

``tb/extra/bmrx_lane_slots_tb.sv`` gains ``slot_clock`` and
``second_half``, and ``gated_end`` now compares every status byte of the
gated lane and its free-running twin (``tb/extra/README.rst``). On 2.1's
RTL (1ce3c5b) all three fail at three and at six taps, and on 2.2's they
pass:

.. code-block:: text

   slot_clock   ERROR slot B ended in cycle 2 with seed words from cycle 3: busy high in slot cycle 2
                and low in 5, expected 2 and 14
   second_half  ERROR burst 30 at d = 0, rise 100%, first half at 1.70 steps: 0 failure beats, the
                last in slot cycle -1, and 18 payload beats, expected a late preamble failing in slot
                cycle 197
   gated_end    ERROR slot A at d = 34 ended in cycle 126, slot B at d = 10 with L = 5 ended in cycle
                127: status byte 6 reads 00 in the gated lane and 22 in the free-running one

``second_half`` plays the two bursts of the fault report, rebuilt by
``tests/gen_slots.py`` from the report's channel (M(62) 356 and 326 below
the threshold, M(126) 408 and 2,202), and 32 bursts at d = 0, 1, 63 and 64
around the threshold, each judged against the lane model. The run
``late_seed``, a slot ended in cycle 2 whose seed word 3 comes in cycle 13,
fails on both RTLs at the seed-load assertion, as specified, before status
byte 14 can be read, and is not listed for sign-off. The locked lane and top
benches pass unchanged, and ``tests/gen_cases.py`` writes every locked case
file byte for byte as committed.

The lane's flow
---------------

With 2.2's placement sign-off's shift mode failed one hold path of the lane
(``signoff run signoff/bmrx_lane.toml -j 8`` on the first layout):

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by scan_clk)
   Endpoint: u_ring_node.u_status.copy[125]$_DFFE_PP_
                                          -0.0031   slack (VIOLATED)

The chain head sits on the ``ring_clk`` tree, about 26 ps behind the mean
arrival that the port budget counts from, and its input wire was short. The
functional constraints cut hold between the two trees, so the flow never
timed it. In 2.1 the same input reached a head behind a longer wire (+22.6
ps). The lane now repairs hold in the shift mode at global routing in a
session with that mode's constraints alone (``flow/lane/6_groute_shift.tcl``,
196 cells at a margin of 10 ps, 0.3% of the cell area), as the top does. A
sign-off run of the lane on that layout, which is the release run's DEF for
DEF, then passed. The stage's cells take the lane's routed utilization to
59.03% (``scripts/check_floorplan.py`` on the final DEF; 57.99% in 2.1),
0.03 points above the band of 58% within one point, while placement stays at
57.45%. A lane laid out with a margin of 5 ps (outside the release run)
took 172 cells and reached 59.01%, so the margin stays at 10 ps.

Release run
-----------

``make signoff THREADS=8`` from a clean checkout of commit f69e810 with an
empty build folder, from 03:50 to 05:25 on 2026-12-23, gave SIGNOFF PASS for
the lane (27 checks) and SIGNOFF FAIL for the top on one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 356 s
           fail slew/func/SS: 33 pins over; worst u_leaf_store3.u_writeback_gate.u_icg_copy1/SE 0.4019 ns (at most 0.32), rebuffer9/A 0.3971 ns (at most 0.32)
           fail slew/shift/SS: 33 pins over; worst u_leaf_store3.u_writeback_gate.u_icg_copy1/SE 0.4019 ns (at most 0.32), rebuffer9/A 0.3971 ns (at most 0.32)

Every pin over the limit is a test enable of a top clock gate, or a buffer on
that net, behind a BUFx2 that drove 33 loads. ``test_mode`` is a constant in
both modes, so the flow's timing gave the net no slew, and its electrical
repair passed over it: with the constant lifted, the flow's own check of the
same layout showed 417.5 ps on the worst pin. The top's placement and global
routing now run electrical repair a second time with the constant lifted
(one cell resized and one buffer added at global routing), and the final
stage reports slew and load with it lifted
(``build/top/reports/8_final_electrical.rpt``, empty). Sign-off's
``electrical`` and ``slack`` checks then passed on the new top layout. The
rest of that run passed: the views, and every project check but the
``tool:`` row.

``make signoff THREADS=8`` from a clean checkout of commit 74c318c with an
empty build folder, from 05:12 on 2026-12-23, built the lane DEF for DEF as
the first run and the new top.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1
     - 2.2
   * - lane verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks (05:16 to 05:25)
   * - lane setup, hold (sign-off)
     - +13.6 ps, +5.2 ps
     - +18.1 ps, +7.6 ps (functional, FF)
   * - lane power, TT, ``test=bursts``
     - 12.433 mW
     - 12.609 mW
   * - lane cells (synthesis), registers
     - 27,285, 4,825
     - 27,336, 4,815
   * - lane mutants, with the extra benches
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (27 and 15 by the locked benches alone)
   * - top verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (05:25 to 06:07)
   * - top setup, hold (sign-off)
     - +53.7 ps, +12.2 ps (functional, FF), +14.1 ps (shift, FF)
     - +78.0 ps, +11.2 ps (functional and shift, FF)
   * - block power, top's own cells, TT, ``test=workload``
     - 124.32 mW, 7.79 mW
     - 125.45 mW, 7.50 mW
   * - top cells (synthesis), payload
     - 23,114, 17.003 Gb/s
     - 23,114, 17.003 Gb/s
   * - top static drop, DRC
     - 0.85% (VDD), 0.79% (VSS), clean on 365 windows
     - 0.86% (VDD), 0.79% (VSS), clean on 365 windows
   * - top coverage, lines and branches
     - 100%, 100%
     - 99.88%, 99.88%
   * - top mutants, with the extra benches
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20, the same survivors

The lane costs 0.18 mW more, mostly in the 196 hold cells of the new shift
stage and a longer wire (244,580 um against 232,260 um). The top's line and
branch coverage misses lines 47 and 48 of ``lane_acquisition.v``, the
acquisition's stop at an early ``slot_end``, which the top's slots (706
cycles and more) never reach. The lane's own bench covers them (100% and
100%).

The lane's survivors are 9 (all) and 109 (control); sign-off set aside 1 and
6 by its rule. Mutant 109 is 2.1's lane 107 and 2.0's 105, ``wb_issue``
masked by ``slot_start``. Its patch was refreshed for 2.2's controller, and
``tools/mutant_equiv.sh`` proved it equivalent again in the harness
``lane_control_idle_start`` on 2.2's sources (9 s of a 1,200 s budget),
under the same assumption as before, slot starts only while
``busy`` is low. The same job gave no proof for mutant 106 (``wb_final``
inverted, which ``+test=early_end`` catches) after about 10 minutes: no
relation between the registers was found, where 2.0's sources gave a
difference at ``status[10]``.
The closing lines are in ``tools/excerpts/mutant_equivalence.txt``.

The views pass their check at both levels. The project's checks
(``runs/excerpts/checks-020.txt``) pass but for the ``tool:`` row:
``check-top-clock`` reads 659.0 ps of insertion on sign-off's extraction,
whose SS parasitics give trunk_run1_out 1,901.0 ohm against 544.9 ohm in the
flow's. The flow's extraction gives 568.3 ps, with 71.8 ps of domain skew at
SS. Flat timing of both levels, on sign-off's extraction:

.. code-block:: text

   mode    corner   setup WNS     setup TNS    hold WNS      hold TNS  no parasitics   partial  unclocked  result
   func    SS            18.1           0.0        27.1           0.0              0         0          0  ok
   func    FF           324.6           0.0         8.7           0.0              0         0          0  ok
   shift   SS           692.2           0.0        27.1           0.0              0         0          0  ok
   shift   FF           802.5           0.0         8.7           0.0              0         0          0  ok

On the flow's extraction the hold and functional SS figures are the same,
and the other setup figures 344.8, 682.1 and 798.8 ps.

``make ci`` from a clean clone of f69e810 with an empty build folder and an
empty HOME passed in 11 min 0 s at reduced width, beside the first release
run, and ``.ci/run`` from a clean clone of 35e28cd, which adds to 74c318c
documents, run records and log excerpts only, passed in
8 min 51 s at full width with nothing else running.
