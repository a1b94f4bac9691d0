011 Release bars on the top
===========================

The release layouts of commit 30094a1 (``runs/010-top-closure.rst``) were
kept in the release run's build folder and judged again. The commits after
30094a1 touch documents, the project's checks, the equivalence targets, one
top testbench run and a coverage reason. The RTL, the constraints and the
layout scripts are unchanged, and of ``design.json``, whose file list
synthesis reads, only the testbench's list of runs changed.

Release bars, first run
-----------------------

``signoff run signoff/heron_bmrx.toml --release -j 8`` ran from a checkout
of 15754ae on the release layout (23:09 to 00:49, 98 minutes). Every check
but ``record`` passed, 29 in all, with the release run's figures to the last
digit. ``record`` failed on 8 of its 17 figures because that checkout's
``runs/signoff.csv`` still held the figures from before the release run
(setup -37.0 ps, hold -78.7 ps, 56.6 mW), which a56569b replaced.

::

   FAIL  record       9 of 17 items passed, 0 s
           fail setup_slack_ns: 0.085706, recorded as -0.037018 (within 0.0188)
   SIGNOFF FAIL heron_bmrx (not signed off): 29 passed; failed: record

Trunk wires in sign-off's extraction, tried again
--------------------------------------------------

The parasitics of that run give ``trunk_run1_out`` 1,919 ohm, where the
flow's extraction of the router's database gives 592 ohm, as in
``runs/007-top-rounds.rst``. Read alone in the same OpenROAD, the DEF keeps
the ``trunk_wide`` rule at 160 nm on M6 and M7, but every routed path of the
trunk nets points at a layer rule of 21 to 40 nm, so the wires lose the
rule's width as they are read. Sign-off can also take a database in place
of the DEF, but the router's database has a newer schema (0.139 against the
0.129 that sign-off reads), and the run stops at once. The ``tool:`` row in
``signoff/pending`` stays, with this try added to its reason.

Equivalence of the placed top
-----------------------------

``make top-equiv`` had never passed: its reference stopped at the first
instantiated cell of the RTL (the clock multiplexer's inverter). The
reference now reads the level's slow cell libraries and macro views, so the
clock cells, the SRAMs and the lanes stand as cells. On the release layout's
placed netlists the top is proved equal to its RTL in 11 s (16 boxes
compared at their pins, the 17,359 tap cells dropped) and the lane in 43 s.
A copy of the top's netlist with one AND2 gate made an OR2 gets no proof
(exit 2), which fails the target. Both targets are now part of ``make
checks``. The closing lines are in ``tools/excerpts/placed_equivalence.txt``.

Late bursts at the top
----------------------

The top survivors at ``lane_burst_ctrl.v:170`` (the offset term of
``abort``) and ``lane_equalizer.v:70`` need a slot that ends before the first
payload sample of a burst that the lane has found. The top run
``late_burst`` places each lane's burst at the window's last timing (d = 64),
so that its slot of one block ends one cycle after the payload sample, in
the training state. It then sends two bursts far past the window, one whose
slot ends in the burst's preamble and one in its training, which must end
as missed preambles with the failure beat in cycle 134, and receives the
first leaf again from its stored state. The shortest slot lasts 706 cycles
and a found burst's first payload sample arrives by cycle 704, so no
stimulus at the top ends a slot before it. The mutant at line 170 passes
every top run, and a raised bound (``PAYLOAD_ARRIVAL + 2``) applied by hand
fails only ``late_burst``. Sign-off's bench takes at most 12 runs, so
``late_burst`` replaces ``missed_preamble`` and repeats its checks.

The mutation score of the top is unchanged (29 of 30, 16 of 20 control), with
the same survivors. The coverage exclusion of ``if (abort)`` stands, with its
reason corrected: slots do end while a lane trains, but never before the
first payload sample. A burst 66 to about 100 samples into its slot is
found at a wrong timing and writes back wrong state. The specification
states nothing for it, and ``doc/design_review.rst`` lists it as A13.

Release bars at the final commit
--------------------------------

``signoff run signoff/heron_bmrx.toml --release -j 8`` ran from a clean
checkout of 17753d0 on the release layout (00:50 to 02:30 on 2026-12-21,
100 minutes, most of it in the DRC deck). It gave SIGNOFF PASS with 30 checks
passed, ``record`` included, and ``levels`` read the lane's verdict from
the release run. The figures equal the release run's, and the mutation draw left the
same five survivors (``runs/excerpts/heron_bmrx-release.txt``).

::

   PASS  bench        18 of 18 items passed, 622 s
   PASS  gatesim      24 of 24 items passed, 1015 s
   PASS  mutants      2 of 2 items passed, 3013 s
   PASS  drc          3 of 3 items passed, 5981 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS heron_bmrx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - top, sign-off
     - release run (30094a1)
     - release bars (17753d0)
   * - setup, worst (functional, SS)
     - +85.7 ps
     - +85.7 ps
   * - hold, worst (functional, FF)
     - +10.0 ps
     - +10.0 ps
   * - power with the lanes
     - 194.0 mW
     - 194.0 mW
   * - top runs in the bench, gate-level runs
     - 12 (``missed_preamble``), 24 items
     - 12 (``late_burst``), 24 items
   * - mutants caught (all, control)
     - 29 of 30, 16 of 20
     - 29 of 30, 16 of 20
   * - checks passed
     - 29
     - 30 (the release bars add ``record``)

The project's other checks were not run again at 17753d0, since the
layouts did not change. The clock script's reading of sign-off's extraction is therefore
still 640.9 ps of insertion, the one open row.
