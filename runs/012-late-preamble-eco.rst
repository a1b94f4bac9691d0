012 Late-preamble ECO (release 1.1)
====================================

Release 1.1 fixes design review finding A13, a burst that starts just past
the acquisition window and writes back spoiled state (*Lane*, "Late
preamble"). The change is an ECO on release 1.0's routed databases. 1.0's
RTL, testbenches, constraints and scripts are unchanged, and ``make lane
top`` still builds 1.0. The RTL and test changes are the patches in ``eco/``,
which ``make eco-src`` applies to a copy under the build folder.

Rule
----

A first rule compared the best metric with its repeat 64 positions on. It
was measured in the model and dropped, because the window at p + 64 holds the
same product as at p for a burst k symbols late, so the ratios inside and
past the window overlapped (0.908 to 5.95 against 0.379 to 3.09). The search
now goes on over a guard after the window and marks a found burst late when
a guard metric exceeds a bound times the best. A bound of 2 was reviewed and
failed at the ends of the frequency range (17 of 2,195 bursts at
+-7.2e-3 turn per sample unmarked, smallest ratio 1.887). The bound is 1.5:
no burst past the window stays unmarked in any constant-level case, and no
burst found within one sample inside the window is marked
(``doc/lane_arrivals.inc``). The rising case of the benches, a level that
rises 6.6-fold between the preamble halves, loses 241 of 785 bursts inside
the window as late preambles, its bench slot among them.

Estimate
--------

Before the first ECO run the change was estimated from the RTL patch: the new
register with its guard comparison (a 15-bit sum, a 17-bit comparison and
the guard's age comparison) at about 100 cells, and the replaced next-state
cones of the burst controller's state, result, counters and status fields
and of the failure beat at about 250, so about 350 cells added and 250
removed. The configuration's goals bound the ECO at 500 added, 400 removed,
none resized or moved, and 2,000 nets rerouted. The top was expected to
change nowhere, because the lane keeps its outline, pins and port timing.

How the ECO is made
-------------------

``make eco`` synthesizes the patched RTL as 1.0's lane was synthesized and
compares both syntheses on random patterns of several densities, which
finds 86 registers with a new next state and one new register
(``u_acquisition.u_peak.late``). Their cones are taken from the patched
synthesis, shared where they share, and connected to 1.0's routed lane at
its register pins and ports. The 1.0 cells that drove only the replaced
logic are removed. The new cells are placed with every other cell locked,
repaired alone, routed incrementally, and the lane is filled again by 1.0's
final stage. The new register joins scan chain 1 between
``u_backend.u_lms.step_imag[2]`` and
``u_acquisition.u_delay_line.x_stage[47][3]``, which makes that chain 2,402
flops long with a true output.

Three first tries failed. The router's own functional ECO, given the
patched synthesis, turned every scan flop back into a plain one, inserted
662 buffers, resized 2,691 cells and took the wires off 12,446 nets, with
hold then 132 ps short (``tools/README.rst``). The repair of the new cells at
its normal effort left the guard comparison 51.9 ps short at SS; it runs at
high effort (a tool setting in ``tools/eco/``). The first random-pattern
comparison missed four registers whose change shows only in rare input
states (``failed[6]`` to ``[8]`` and ``state[1]``), which a gate-level
simulation caught; the comparison now uses patterns of several densities and
takes every register that depends on the new one as changed.

Equivalence
-----------

The one equivalence job of the patched RTL against the final netlist ended
without an answer after its 1,800 s budget, because outside the new cones
the netlist keeps 1.0's logic, which the patched synthesis's hints do not
describe. The proof is made in jobs that chain: the patched RTL against its
synthesis, that synthesis against the final netlist, and that synthesis
against ``eco_synth.v``, which is 1.0's synthesized netlist with the ECO's
change applied, and ``eco_synth.v`` against the final netlist. A copy of the
final netlist with one gate changed fails the gate-level job. Sign-off's
``equiv`` compares the layout with ``eco_synth.v``: against the patched
synthesis it had left 48 multiplier product registers undecided, because
that synthesis builds the unchanged multipliers in another structure.

Tests and mutants
-----------------

The tests of release 1.1 are the patches ``eco/02`` to ``eco/04``, written
from the specification. The lane run ``late_arrival`` sweeps one leaf's burst
over every arrival from 56 to 130 between on-time bursts of the same leaf,
and ``late_end`` replays six late bursts with ``slot_end`` between the
decision and the late mark. The top run ``late_burst`` sends a late burst on
every lane and then an on-time burst of the same leaf, which must be seeded
from the entry as it stood, and ``same_leaf`` steps a leaf store access one
``dsp_clk`` cycle at a time across lane 5's writeback. On 1.0's RTL with
these tests the lane fails ``exact``, ``late_arrival`` and ``late_end`` and
the top ``late_burst`` and ``exact``; the other runs pass. The exact runs
expect the benches' rising burst at d = 64 to fail as a late preamble, which
is release 1.1's specified cost.

Two drawn lane mutants lie in the changed logic and both are caught. The top
survivor ``top_leaf_store.v:123`` of 1.0 is caught by ``same_leaf``. The
survivors of release 1.1, each with its reason:

.. list-table::
   :header-rows: 1

   * - survivor
     - reason
   * - lane, ``lane_slicer.v:29`` and ``lane_carrier.v:123``
     - both act only on the training and payload stream, which a late burst
       never starts; the reasons of ``runs/008-ring-mutants.rst`` hold
   * - lane, ``lane_burst_ctrl.v:261`` (258 in 1.0), ``slot_start`` in
       ``wb_issue``
     - a writeback happens only in drain, a late burst goes from acquisition
       to idle, and a ``slot_start`` outside idle fires an assertion
   * - top, ``lane_burst_ctrl.v:171`` in lanes 1 and 4, the offset term of
       ``abort``
     - a late preamble fails by cycle 195 and a found burst has its first
       payload sample by cycle 704, while the shortest top slot ends in
       cycle 705; the lane run ``late_end`` catches the mutant when applied
       by hand, but the lane's draw does not hold it
   * - top, ``lane_equalizer.v:70`` in lane 4
     - needs an abort that puts a tail sample after a phase-0 sample, which
       the top cannot reach (above)
   * - top, ``top_grant_decoder.v:79``
     - the grant path, which late bursts do not touch; the ``mac_clk``
       spacing argument of ``runs/008-ring-mutants.rst`` holds

Sign-off of release 1.1
-----------------------

``make signoff`` from a clean checkout of commit 846b3c8 with an empty build
folder, at eight threads (from 12:16 on 2026-12-21), built 1.0's layouts
(12:16 to 12:24), made the ECO (to 12:31), signed off the ECO'd lane (12:31
to 12:49) and the ECO'd top (12:49 to 14:36), wrote the hand-off views and
ran the project's checks. An earlier run of the same flow, whose commits did
not reach the repository, had stopped at the start of the top's sign-off,
because the configuration named a synthesized netlist in the ECO's top
folder, where the ECO writes none; ``signoff/heron_bmrx_eco.toml`` names
1.0's synthesized netlist, since the top's own logic is unchanged. The lane
columns of 1.0 below are from 1.0's release run; the top columns of 1.0 and
1.1 agree, since the top's layout is 1.0's.

::

   SIGNOFF PASS bmrx_lane_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS heron_bmrx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane 1.0
     - lane 1.1
     - top 1.0
     - top 1.1
   * - worst setup, sign-off
     - +19.2 ps
     - +19.9 ps
     - +85.7 ps
     - +85.7 ps
   * - worst hold, sign-off
     - +8.8 ps
     - +8.8 ps
     - +10.0 ps
     - +10.0 ps
   * - setup and hold, flow extraction, functional SS
     - +11.8, +27.2 ps
     - +12.4, +27.1 ps
     - +81.8 ps, +10.6 ps (FF)
     - unchanged
   * - static drop
     - 0.076%
     - 0.077%
     - 1.19%, 1.01%
     - 1.20%, 1.01%
   * - power at the workload
     - 17.169 mW
     - 17.184 mW
     - 194.0 mW
     - 194.2 mW
   * - cells added, removed, resized, moved
     -
     - 262, 131, 0, 0
     -
     - 0, 0, 0
   * - nets rerouted
     -
     - 1,309
     -
     -

The top's ``[frozen]`` table takes 1.0's final netlist as its start, because
sign-off refuses a start that equals the final DEF ("frozen.start is the
final layout itself"), and the ECO writes the top's DEF byte for byte as
1.0's. Its placement, pins and wires are held by ``make
check-top-eco-layout``, a byte comparison of the two DEFs, which is part of
``make checks`` and passed in the run above; on a copy of the ECO'd top's DEF
with its last 20 lines cut it fails (run of 15:05 on 2026-12-21). Release
1.0's own configurations on the same build are in the last section.

The project's checks (``runs/excerpts/heron_bmrx_eco-checks.txt``) pass on
both levels but for the clock script's insertion on sign-off's extraction of
the top (640.9 ps against 600), as for 1.0 (``signoff/pending``,
``clock-skew-top-eco``); on the flow's extraction it reads 552.3 ps.

Release 1.0's configurations on the same build
----------------------------------------------

After ``make signoff``, release 1.0's own configurations were run once on the
same build folder, one after the other at eight threads, for the release
record: ``signoff run signoff/bmrx_lane.toml -j 8 --record`` gave SIGNOFF PASS
(27 checks, 14:49 to 15:09) and ``signoff run signoff/heron_bmrx.toml -j 8
--record`` SIGNOFF PASS (29 checks, 15:09 to 16:55)
(``runs/excerpts/bmrx_lane-signoff-rerun.txt``,
``runs/excerpts/heron_bmrx-signoff-rerun.txt``). Their figures equal 1.0's
release run: lane setup +19.2 ps, hold +8.8 ps, 17.169 mW, drop 0.076%; top
setup +85.7 ps, hold +10.0 ps, 194.0 mW, drop 1.19%. 1.0's views (``make views
VIEW_RELEASE=1.0 VIEWS=build/views-1.0``, 15:33 to 15:35) passed their check
at both levels. 1.0's checks were run as the targets of ``make checks-1.0`` in
three calls (the lane's from 15:49, the top's floorplan, four-state and
equivalence from 15:52, and its clock, scan and flat timing from 16:56 to
17:22): all passed but the clock script's insertion on sign-off's extraction
of the top (640.9 ps, ``clock-skew-top``); flat timing read setup +19.2 ps and
hold +4.6 ps on sign-off's extraction, +19.2 ps and +8.8 ps on the flow's.
``make signoff-1.0`` as one command was not run.
