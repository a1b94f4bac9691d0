018 Release 2.1: four lane faults mended, both levels rebuilt and signed off
============================================================================

Release 2.1 is release 2.0 with four faults of ``bmrx_lane`` mended in one
change of the RTL (commit 653fa5f), tests for each, and both levels rebuilt
from RTL and signed off once. No ECO or metal change is involved, so no
script or patch of one stands in the tree for this release. Sign-off was
1.6d.

Faults and mends
----------------

Acquisition after an early ``slot_end`` with the clock gated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``busy`` falls 3 cycles after a ``slot_end`` that ends a slot early, while
the acquisition runs from cycle 1 to 226. A gate that follows ``busy``, as
the top's does, froze the acquisition, and the clock edges at S - 1 and S of
the next slot advanced its frozen age to the decision. Slot B's controller
took slot A's decision in cycle 2 and started the stream before the
frequency estimate was ready (the ``acq_frequency_ready`` assertion in
``lane_burst_ctrl``).

The registered ``slot_start`` now takes no decision in its cycle
(``lane_acq_polarization``) and returns the frequency estimate's counter and
start to idle (``lane_acq_frequency``). The peak search and the late mark
start again at position 62 as before. ``busy`` is unchanged at the ports.
The slot bench's ``gated_end`` run compares a gated lane with a
free-running twin, cycle by cycle, after slot A ends in cycle 126 (the
reported case, with three forms of slot B) and in 33 other cycles from 40 to
673, the training included (where ``busy`` falls 14 cycles after
``slot_end``). No output or status byte that the documents fix differs, so
the back end and the controller need no change for that case.

LMS loop check after a cut stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``loop_pending`` in ``lane_lms`` was set by a Y step and cleared only by the
next Y products, so a stream cut after a Y step left it armed with an old
stamp for the next burst. It is now cleared at ``burst_start``. The back
end's other assertion state, ``stream_hold`` in ``lane_backend``, was
already cleared there. The fault shows only with ``EQ_TAPS`` 6, and
sign-off builds the bench with the default of 3, so ``make ci-bench-wide``
(``scripts/bench_wide.py``) runs the bench on copies of the lane and the
cases with six taps.

``cfg_pending`` from logic
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port was the OR of ``start``, ``req`` and two synchronizer outputs, and
the top samples it on ``dsp_clk``. It is now ``pending_held`` in
``lane_ring_node``, a ``ring_clk`` register loaded with the settled pending
level or a write to ``COMMIT``, so it rises with ``COMMIT`` bit 0 on a write
and falls one cycle after it. ``COMMIT`` reads the internal level as before.
``scripts/check_port_driver.py`` (``make check-lane-ports``) requires a
register behind the port in the synthesized and the final netlist. It fails
on release 2.0's synthesized lane::

   fault: cfg_pending in 1_synth.v is driven by a logic cell, not by a register

and passes on 2.1's, through ``u_ring_node.pending_held$_SDFF_PP1_``.

Bursts at d = 0 or 1 taken at their second half
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window of 65 positions is one longer than a preamble half, so a burst
at d = 0 or 1 repeats its peak at position 125 or 126, and only 126 had a
guard. Positions 125 and 126 now replace a best position of 62 or 63 only
when its metric is below the threshold, and a burst whose metric reached the
threshold at 62 or 63 but whose best position still ends at 125 or 126 is
marked late at the window's end (*Lane*, "Peak search"). The lane model
follows, and ``model/arrivals.py`` rewrote ``doc/lane_arrivals.inc``.

.. list-table:: ``model/arrivals.py``, 24 bursts of every case
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - found inside the window at a wrong timing, marked late
     - 736 of 780
     - 775 of 775
   * - found within one sample at d = 0 to 64, leaf, offset, range+
     - 1559, 1559, 1557 of 1560
     - 1560 of 1560 each
   * - rising case at d = 0 and 1
     - received at timing 63 or 64, 39 of 48 written back
     - every one a late preamble

Tests
-----

``tb/extra/bmrx_lane_slots_tb.sv`` holds the runs ``gated_end``,
``training_cut`` and ``window_repeat`` (``tb/extra/README.rst``), with its
bursts from ``tests/gen_slots.py``. On release 2.0's RTL ``gated_end`` and
``window_repeat`` fail at the reported faults, and ``training_cut`` fails at
six taps only. All three pass on 2.1, at three taps in sign-off and at six
in ``make ci-bench-wide``. The locked lane and top benches pass unchanged,
and ``tests/gen_cases.py`` writes every locked case file byte for byte as
committed.

The first mutant check on the mended RTL, before ``window_repeat`` judged
each burst against the model, left four new survivors of the mends (lane 15,
90, 98 and 109). The sharper run catches all four, each also seen failing on
a copy with the mutation applied by hand.

Release run
-----------

``make signoff THREADS=8`` from a clean checkout of commit 3a66bbc with an
empty build folder, from 20:36 on 2026-12-22.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - lane verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 27 checks (20:40 to 20:50)
   * - lane setup, hold (sign-off)
     - +14.4 ps, +7.6 ps
     - +13.6 ps, +5.2 ps
   * - lane power, TT, ``test=bursts``
     - 12.424 mW
     - 12.433 mW
   * - lane cells (synthesis)
     - 26,942
     - 27,285
   * - lane mutants, with the extra benches
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20 (27 and 16 by the locked benches alone)
   * - top verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks (20:49 to 21:28)
   * - top setup, hold (sign-off)
     - +32.5 ps, +6.2 ps (functional, FF), +13.6 ps (shift, FF)
     - +53.7 ps, +12.2 ps (functional, FF), +14.1 ps (shift, FF)
   * - block power, top's own cells, TT, ``test=workload``
     - 124.58 mW, 8.11 mW
     - 124.32 mW, 7.79 mW
   * - top cells (synthesis), payload
     - 23,083, 17.003 Gb/s
     - 23,114, 17.003 Gb/s
   * - top static drop, DRC
     - 0.85% (VDD), 0.79% (VSS), clean on 365 windows
     - 0.85% (VDD), 0.79% (VSS), clean on 365 windows
   * - top mutants, with the extra benches
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20, the same survivors

The lane's survivors are 9 (all) and 107 (control). Mutant 107 is the line
that 2.0's check drew as lane 105, ``wb_issue`` masked by ``slot_start``,
proved equivalent in the harness ``lane_control_idle_start``
(``runs/016-mutant-survivors.rst``). The harness's modules
(``lane_input``, ``lane_burst_ctrl``, ``lane_output``) and the harness are
unchanged since that proof, which was not run again. Mutant 6 was set aside
by sign-off's rule in this run.

The views pass their check at both levels. The project's checks
(``runs/excerpts/checks-2.1.txt``) pass but for three lines:

- ``check-top-clock``, the ``tool:`` row: 641.0 ps of insertion on
  sign-off's extraction, whose SS parasitics give trunk_run1_out 1,946.5
  ohm against 572.3 ohm in the flow's. The flow's extraction gives 568.6
  ps, with 81.2 ps of domain skew at SS.
- ``check-top-flat`` and ``check-top-flat-flow``, shift mode, hold:

.. code-block:: text

   shift   SS           786.2           0.0       -80.4       -5671.3              0         0  MISS
   shift   FF           855.1           0.0       -21.8        -759.7              0         0  MISS

The 112 endpoints that miss at SS are the top's ``sym_`` output ports, from
``u_output_regs*``. Both levels together put the mean ``scan_clk`` arrival at
about 719 ps at SS. The lanes' ``ring_clk`` registers stand at about 833 ps,
because the shift mode's ring tree floor puts that tree 150 ps after the
trunk, and the top's own registers at about 644 ps, so the register nearest
the mean, which the port budget takes as the reference, lies in the gap
(``u_reset_control.g_lane[2].lane_ring``, 779.8 ps with derates). Sign-off
times the top with the lanes as timing views, so its reference is the top's
own, and it gives the same path +112.9 ps
(``u_output_regs2.sym_data[2]`` to ``sym_data[10]``). The layout's
shift-mode hold repair (``flow/top/7_route_shift.tcl``) works against the
top's reference. Release 2.0 passed this check (+34.4 ps at SS), and the
change between the two layouts was not traced further. Repairing these
outputs against the later reference would take up to about 140 ps of hold
delay on paths whose functional setup slack is about 250 ps in the flat view
but less in sign-off's top, so it was not tried in this release.

The reading above is withdrawn in ``runs/019-flat-timing-check.rst``: the
check took that mean over only 3,933 of the 46,960 registers, those whose
clock arrival its session had found when the constraints were read. With the
check corrected, this layout passes flat timing in both modes.

``make ci`` from a clean clone of 3a66bbc with an empty build folder and an
empty HOME passed in 9 min 23 s at reduced width
(``CI_TOP_JOBS=3 CI_THREADS=2``), beside the release run. ``.ci/run`` from
a clean clone of dd9a798, which adds documents and run records only, passed
in 6 min 3 s at full width with nothing else running.

Not run or not checked:

- the proof of lane 107 on 2.1's sources;
- the COMMIT bound of 10 ``ring_clk`` cycles was not measured again. The
  mend leaves the internal pending level that ``COMMIT`` reads as it was,
  and the slot bench checks ``cfg_pending`` against it around each write;
- release 2.1's sign-off with ``--release``.
