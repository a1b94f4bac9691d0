019 Release 2.1 signed off again: the flat timing check corrected, the COMMIT bound measured
============================================================================================

Release 2.1's run (``runs/018-release-2.1.rst``) left one of the project's
checks failing: flat timing in the shift mode, where the hold of the top's
112 ``sym_`` outputs missed by up to 80.4 ps at SS. The miss came from the
check, not from the layout. This record traces it, states the two changes
that correct the check, and records the whole sign-off run of the corrected
tree, whose layouts are release 2.1's, DEF for DEF. The ``COMMIT`` bound of
10 ``ring_clk`` cycles, which runs/018 did not measure again, is measured
here.

Cause
-----

``scripts/flat_timing.tcl`` times both levels at once in OpenSTA's own
session, from sign-off's netlists and parasitics, with the top's
constraints. The probes below ran on release 2.1's sign-off outputs (clean
checkout of 3a66bbc, ``/var/cache`` build of runs/018) in sessions outside
the repository.

1. The shift mode's port budgets stand against ``at_mean_arrival scan_clk``,
   the register nearest the mean ``scan_clk`` arrival. In the check's
   session that mean was 719.2 ps at SS and 464.2 ps at FF, taken over 3,933
   of the 46,960 registers of both levels (2,373 of the top's 8,352 and
   1,560 of the lanes' 38,608). The reference register was
   ``u_reset_control.g_lane[2].lane_ring`` at SS, 779.8 ps late, which is
   where the ``sym_`` outputs missed.
2. The registers left out had no clock arrival when the constraints were
   read. One of them, ``u_event_pipe0.g_stage[0].leaf_q[0]``, was traced
   back through its clock gate ``u_event_pipe0.g_stage[0].u_stage_gate``:
   scan_clk reached the gate's CLK pin at 616.2 ps and nothing left GCLK.
   The check read the kit's own views of the sequential cells, in which the
   clock gates' falling arc from CLK to GCLK carries the condition
   ``(ENA) + (!ENA * SE)``, and read the constraints before the
   parasitics. Sign-off reads copies of those views in which that condition
   is the only change (ten lines a file, one for each clock gate cell), and
   reads the parasitics first; on the same layout sign-off's top session
   counts 8,344 of its 8,368 register clock pins in the same mean.
3. With sign-off's copies, the constraints still read first, the session
   timed the registers behind the gates in the shift mode, and showed what
   the partial count had hidden: the hold of the lanes' D pins behind their ``ring_clk`` registers
   missed by up to 270.3 ps at SS and 124.5 ps at FF (for example
   ``u_lane6/u_ring_node.u_status.held[46]`` to ``copy[46]``), because the
   top's shift-mode ring tree stands at least 150 ps after the ``dsp_clk``
   tree. No D pin captures in the shift mode, and the top's shift-mode
   constraints cut those checks for the top's scan flops on those grounds
   (with the proof of ``scripts/scan_shift_sim.py``), but the search for
   the scan flops did not enter the lanes' instances.

Changes
-------

- ``scripts/flat_timing.tcl`` reads the sequential cells' views from the
  copies in the top's sign-off folder (``SEQ_LIB_DIR`` to override), reads
  the parasitics before the constraints, and fails where a register takes
  no clock or no clock edge arrives at it. New self-test case
  ``tests/checks/flat/top_unclocked.v`` (a flop clocked from a data input):
  ``CHECK FAIL flat_timing: func SS: 1 registers reached by no clock, such
  as sym_reg_7/CLK``; ``scripts/selftest.sh`` passes its 41 cases.
- ``constraints/heron_bmrx.shift.sdc`` finds the scan flops with
  ``get_cells -hierarchical``, so that in the flat session the lanes' D pins
  are cut on the same grounds as the top's. The top's own netlist is flat
  below the lanes' instances, so nothing else changes: the top's layout
  stages that read these constraints (global-route and routed shift-mode
  hold repair) gave databases byte-equal to runs/018's, and the whole run
  below gave both levels' DEFs and netlists byte-equal to runs/018's.

The flow's shift-mode hold repair is unchanged.

Check on release 2.1's layout
-----------------------------

``scripts/flat_timing.tcl`` with both changes on runs/018's sign-off outputs
(sign-off's extraction) and with the flow's extraction of the top:

.. code-block:: text

   extraction  mode   corner   setup WNS   hold WNS   unclocked
   sign-off    func   SS           13.6       20.6        0
   sign-off    func   FF          290.2        7.2        0
   sign-off    shift  SS          786.2       20.6        0
   sign-off    shift  FF          855.1        7.2        0
   flow        func   SS           13.6       20.6        0
   flow        func   FF          307.7        7.2        0
   flow        shift  SS          788.5       20.6        0
   flow        shift  FF          861.7        7.2        0

Each change was also run alone against the other's old state, at shift SS
on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - views of the sequential cells, order, scan flop search
     - hold WNS
     - unclocked
   * - kit's, constraints first, through the hierarchy
     - -21.8 ps at FF, the ``sym_`` outputs, as in runs/018 (not run at SS)
     - 0
   * - kit's, parasitics first, through the hierarchy
     - +30.9 ps
     - 0
   * - sign-off's, constraints first, through the hierarchy
     - +20.6 ps (+7.2 ps at FF)
     - 0
   * - sign-off's, parasitics first, top level only (release 2.1's
       constraints)
     - -270.3 ps, the lanes' D pins
     - 0

So either of the first two changes alone gives the mean over every register,
and the slacks differ by the views: the kit's views give 30.9 ps where
sign-off's give 20.6 ps, on the SI pins of the lanes' ``u_cfg.committed[8]``
and ``imag_late[10]`` registers respectively. The check keeps both changes,
so that it times the cells as sign-off does. The new guard against
unclocked registers does not see a partial mean: in every row above all
registers take their clock by the time the slacks are read. How many
registers the mean counted is not checked; the check rests on reading the
parasitics first and sign-off's views for it.

COMMIT bound
------------

The slot bench's ``window_repeat`` run now counts, over its four
``COMMIT`` writes, the ``ring_clk`` cycles after the write's last byte in
which ``COMMIT`` reads 1, in the gated lane and in its free-running twin, and
fails above 10 (``tb/extra/README.rst``). On 2.1's RTL it measures at most 6
in both lanes. A copy of the bench outside the repository with the bound at
5 fails at its first commit (``ERROR commit after 0 idle cycles: COMMIT of
the free-running lane reads 1 for 6 ring_clk cycles after the write's last
byte, more than 5``).

The same run at ``EQ_TAPS`` 6 (``scripts/bench_wide.py --taps 6 --run
window_repeat``) fails: the eight bursts at d = 0 and 1 whose level rises 2-
or 3-fold at the second preamble half are received at their own timing with
no failure beat, but with 7 to 18 of their 27 payload symbols wrong. The
bench judges against the lane model's outcomes at the default of three taps,
and the model was not run at six, so this stays open as a weakness.

Release run
-----------

``make signoff THREADS=8`` from a clean checkout of commit 3402081 with an
empty build folder, from 23:27 on 2026-12-22 to 00:54 on 2026-12-23, sign-off
1.6d:

- layouts 23:27 to 23:31. Both levels' ``final.def`` and ``final.v`` are
  byte-equal to those of runs/018's run from 3a66bbc;
- SIGNOFF PASS bmrx_lane, 27 checks, 23:31 to 23:40
  (``runs/excerpts/bmrx_lane-signoff-019.txt``);
- SIGNOFF PASS heron_bmrx, 29 checks, 23:40 to 00:21
  (``runs/excerpts/heron_bmrx-signoff-019.txt``);
- the views, whose check passes at both levels, and ``make -k checks``, to
  00:54 (``runs/excerpts/checks-019.txt``). Every line passes but
  ``check-top-clock``, the ``tool:`` row: 641.0 ps of insertion at SS on
  sign-off's extraction, 568.6 ps on the flow's. Flat timing passes on
  both extractions with the figures of the table above. Make stops with an
  error on that one line.

Every sign-off figure equals runs/018's, and ``--record`` left
``runs/signoff.csv`` unchanged: lane setup +13.6 ps, hold +5.2 ps, 12.433
mW, 27,285 cells; top setup +53.7 ps, hold +12.2 ps, block 124.32 mW, top's
own cells 7.785 mW, 23,114 cells, 17.003 Gb/s.

Mutants differ from runs/018's in one draw. Sign-off set aside lane mutant 1
by its rule, where runs/018's run set aside 1 and 6, so lane 6 (the
acquisition's mask, ``lane_acquisition.v`` line 113, caught on the RTL by the
mask check, ``runs/016-mutant-survivors.rst``) counts as a survivor here:
lane 28 of 30 (26 by the locked benches alone) and 19 of 20, survivors 6, 9
and 107; top 28 of 30 (27) and 16 of 20, survivors 5, 11, 95, 102, 103 and
104, as before. Both pass their limits of 85% and 70%.

``make ci`` from a clean clone of 3402081 with an empty build folder and an
empty HOME passed in 9 min 3 s at reduced width (``CI_TOP_JOBS=3
CI_THREADS=2``), beside the run; its self-test passed its 41 cases and
``make ci-bench-wide`` both six-tap runs. ``.ci/run`` from a clean clone of
e371ef1, which adds documents and run records to 3402081, with an empty
HOME and build folder, passed in 6 min 13 s at full width with nothing else
running.

Not run or not checked:

- the proof of lane 107 on 2.1's sources, as in runs/018;
- the lane model at six equalizer taps;
- release 2.0's layouts under the corrected flat timing check;
- sign-off with ``--release``.
