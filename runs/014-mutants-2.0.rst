014 Mutants of release 2.0
==========================

Release 2.0 clocks most register banks of both levels through gates (the
architecture plan, section "Release 2.0: power"), so the mutant check was
drawn again on the gated RTL, with the locked benches and the extra benches
of ``tb/extra``. All times are of 2026-12-21, and sign-off was 1.6d.

Runs
----

Each run was ``--only mutants`` into a folder of its own under
``/var/cache/h-mut``, the lane first and then the top.

.. list-table::
   :header-rows: 1

   * - level
     - command
     - time
     - all 30
     - control 20
   * - lane
     - ``signoff run signoff/bmrx_lane.toml --only mutants -j 4 --out /var/cache/h-mut/lane``
     - 19:06 to 19:10 (check 263 s)
     - 27 caught, 90 % (3 proved equivalent, 1 set aside)
     - 19 caught, 95 % (2 proved equivalent)
   * - top
     - ``signoff run signoff/heron_bmrx.toml --only mutants -j 4 --out /var/cache/h-mut/top``
     - 19:11 to 19:20 (check 580 s)
     - 27 caught, 90 %
     - 16 caught, 80 %

Both checks passed their bars (85 % and 70 %). At the top, sign-off tried
no survivor for equivalence or for differences that no output uses, because
its prover found no model for the top's memory cells (``$mem_v2``), so every
survivor there stands until a test or a proof of our own answers it.

::

   all 90 % (at least 85), 27 of 30 caught (3 others proved equivalent, 1 set aside)
   control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

   all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The first block is the lane's and the second the top's.

Survivors
---------

Eleven mutants survived, four in the lane and seven at the top. The numbers
are those of ``mutants/mutants.csv`` in each run's folder.

.. list-table::
   :header-rows: 1

   * - level, number
     - place and change
     - answer
   * - lane 32
     - ``lane_burst_ctrl.v:349``, bit 8 of the failed count's sum held at
       0
     - caught by the new lane run ``fail_count``
   * - top 8
     - ``lane_ring_node.v:96`` in lane 2, bit 59 of ``holding`` held at 1
       on the hold path of byte 7
     - caught by the new top run ``setting_bytes``
   * - top 11
     - ``top_event_pipe.v:53`` in the pipe of lane 0, the gate enable of
       stage 0 held at 1
     - proved in part, as no change of the pipe's leaf and length in any
       cycle with a slot start
   * - top 95
     - ``top_grant_decoder.v:228``, ``rst_n`` inverted in the push gate
       enable
     - proved in part, as no change of the push fields with ``push`` or of
       the alignment time with ``align``
   * - lane 6
     - ``lane_acquisition.v:113``, the mask flag of entry 12 is not cleared
       at age 225
     - open in the mutant check, proof undecided. Caught on the RTL by the
       acquisition mask check, which that check cannot run
   * - lane 9
     - ``lane_slicer.v:29``, ``z_pol`` held at 0 in ``!z_pol``, so
       ``decision_x`` also loads on Y samples
     - open, proof undecided
   * - lane 105
     - ``lane_burst_ctrl.v:276``, ``slot_start`` held at 0 in the
       writeback issue
     - open, proof undecided
   * - top 5, top 103
     - ``lane_burst_ctrl.v:186`` in lanes 4 and 1, the offset term of
       ``abort`` held at 0
     - open, neither test nor proof
   * - top 104
     - ``lane_equalizer.v:86`` in lane 4, the condition of ``history0``
       inverted
     - open, neither test nor proof
   * - top 102
     - ``top_grant_decoder.v:80``, ``command_valid || check_valid`` held at
       0 in ``stall``
     - open, neither test nor proof

New tests
---------

The ring node's survivor lost its cover to the bank gates. Before 2.0 the
holding bytes of a node took their hold path in every cycle, so a stuck hold
bit showed right after reset, and the top's ``test=ring`` caught it
(``runs/008-ring-mutants.rst``). Now the bytes are clocked only while a
setting byte is written, and the hold path of a byte is taken only while
another byte of the same lane is written, which no run did.
``setting_bytes`` in ``bmrx_access_tb`` writes every byte of every lane in
turn and reads all eight back after each write.

The failed count of the lane's status is 16 bits, modulo 2^16 (*Lane*,
"Status"), and no run failed more than a few bursts, so its upper bits never
rose. ``fail_count`` in ``bmrx_lane_reset_tb`` receives 260 missed preambles
and reads the count.

Each run was built as sign-off builds its benches, on the mutated copy that
the check leaves (``mutants/mutated.v``), and run with the mutant on and
with no mutant:

.. list-table::
   :header-rows: 1

   * - run
     - mutant on
     - no mutant
   * - ``bmrx_lane_reset_tb``, ``+test=fail_count``
     - lane 32 fails, with 260 missed preambles counted as 4 failed bursts
     - passes with 260 counted (55,077 cycles, 0.5 s)
   * - ``bmrx_access_tb``, ``+test=setting_bytes``
     - top 8 fails, with byte 7 of lane 2 reading 08 in place of 00 after
       each write of bytes 0 to 6
     - passes (56,023 cycles, 2.6 s)

``fail_count`` also passes with lane mutants 6, 9 and 105 on. Both runs are
listed under ``[[extra_bench]]``, and ``tb/extra/README.rst`` describes them.

Proofs
------

Each proof compares a copy of the RTL with the survivor applied by hand
(``tests/mutants/*.patch``) against the RTL as it stands, with the
equivalence checker, in the job that ``tools/mutant_equiv.sh`` writes: free
registers, every power-up of the mutant matched by one of the design, a
reset of 4 cycles at the start, ``scan_en`` or ``test_mode`` held at 0 and
every clock of the scope named. The mutant is synthesized with the
project's script, and the design is read from its sources. A harness in
``tests/mutants`` wraps the compared module in both designs where the
question is narrower than its ports.

.. list-table::
   :header-rows: 1

   * - survivor
     - scope
     - result
     - the same job on a fault that a bench catches
   * - top 11
     - ``top_event_pipe_started``, the pipe with its leaf and length passed
       out only while ``start_out`` is high
     - equivalent, 8 s
     - stage 2 loading only in reset (``top_event_pipe_stage_hold.patch``),
       not equivalent at ``leaf_out[0]``. The locked top runs
       ``single_burst`` and ``grants`` fail on it (lane 1 puts out leaf 63
       for 40), built without assertions.
   * - top 11
     - ``top_event_pipe`` alone
     - not equivalent at ``leaf_out[1]``
     -
   * - top 95
     - ``top_grant_decoder_taken``, the decoder with its push fields passed
       out only with ``push`` and its alignment time only with ``align``
     - equivalent, under a minute
     - top mutant 25 (caught by ``grants``), not equivalent at
       ``drop_counts[0]``
   * - top 95
     - ``top_grant_schedule``, the decoder and the scheduler as the top
       joins them
     - undecided after 1,137 s, and again after 1,405 s with unreset
       registers chosen after the reset
     -
   * - lane 6
     - ``lane_acquisition``
     - undecided after 1,434 s, and after 1,423 s with unreset registers
       chosen after the reset
     -
   * - lane 105
     - ``bmrx_lane_idle_start``, the lane with ``slot_start`` let through
       only while ``busy`` is low, as the slot start assertion requires
     - undecided after 1,654 s and 1,404 s
     - lane mutant 106 (caught by ``reset_dsp``), also undecided after
       1,541 s and 1,322 s
   * - lane 9
     - ``bmrx_lane``
     - undecided after 1,103 s, with unreset registers chosen after the
       reset
     -
   * - lane 110 (caught by ``exact``)
     - ``bmrx_lane``, tried first as a check of the job
     - undecided after 864 s
     -

The closing lines of each run are in ``tools/excerpts/mutant_equivalence.txt``.

The two proofs that passed are partial. The mutant of top 11 loads stage 0
of the pipe in every cycle, and a reset then shifts a different leaf and
length down the pipe, so ``leaf_out`` differs after the reset until the
next slot start passes. The harness shows that nothing else changes. The
leaf store takes ``slot_leaf`` only with ``slot_start``
(``top_leaf_store.v:120``), but the lane registers it in every cycle and
loads its own copy during its reset (``lane_burst_ctrl.v:118``), and that no
such copy is read before the next slot start rests on the RTL alone. In the
same way, the mutant of top 95 stops loading the push fields during reset.
The scheduler loads its end times from ``push_end`` during reset
(``top_scheduler.v:155``), and the decoder reads them back as
``record_end``. A first form of the pair's harness, which also passed
``record_end`` out, was not equivalent there, and the proof of the pair
without it did not end.

Every run at the lane's size ended without an answer, the one on the caught
mutant 106 included, so the checker decides nothing at that size within
half an hour. A proof of the top with its lanes inside was not tried.

Open survivors
--------------

Five places come back from release 1.1, whose records argued them
unreachable (``runs/008-ring-mutants.rst``, ``runs/011-release-bars.rst``).
They stay open with those arguments and no proof:

- Top 5 and 103, and top 104. Every slot at the top lasts at least 706
  cycles, and a lane finds a burst only at a timing of at most 64, because a
  stored timing above 64 is never kept (*Lane*, "Peak search"). No slot
  therefore ends before the first payload sample. The lane bench ends slots
  early with its own ``slot_end`` and can reach both places, but neither was
  drawn in the lane's draw. A proof would need the lane under a harness that
  holds ``slot_end`` off for 705 cycles, at the lane's size.
- Top 102. The mutant differs only when a second word reaches the decoder
  one or two cycles after the one before, which the ``mac_clk`` rate and
  the FIFO never give at the stated clocks. A run with a faster ``mac_clk``
  would reach it, but it lies outside the specification and was not
  written.
- Lane 105. A slot start in the writeback fails the slot start assertion,
  so no passing run can show it, and the harness proof above did not end.
- Lane 9. The mutant loads ``decision_x`` also on Y samples, and every Y
  sample follows its X sample in the next cycle, so the Y decision is
  overwritten before it could be read. The proof at the lane did not end.

Lane 6 is new. It leaves the correlator input of entry 12 unmasked after the
first slot, which changes only the correlators' first load at the next slot
start, before the delay line holds that slot's samples. It shows at the
lane's ports in no run, and its proof did not end.

Scores with the new runs
------------------------

The same draws were checked again with the new runs listed, the lane from
20:30 to 20:39 (check 520 s) and the top from 20:40 to 20:53 (check 726 s),
each with ``-j 3`` beside a proof on the fourth thread, into
``/var/cache/h-mut/lane-after`` and ``/var/cache/h-mut/top-after``. Lane 32
was caught by ``bmrx_lane_reset_tb.test=fail_count`` and top 8 by
``bmrx_access_tb.test=setting_bytes``, and the other survivors stayed.

.. list-table::
   :header-rows: 1

   * - level, group
     - before
     - after
   * - lane, all
     - 27 of 30, 90 %
     - 28 of 30, 93.3 %
   * - lane, control
     - 19 of 20, 95 %
     - 19 of 20, 95 %
   * - top, all
     - 27 of 30, 90 %
     - 28 of 30, 93.3 %
   * - top, control
     - 16 of 20, 80 %
     - 16 of 20, 80 %

Extra benches do not count at a release, where each design's own bench
alone binds, and there both levels keep 90 % of all mutants, the lane 95 %
and the top 80 % of the control group.

Acquisition mask check
----------------------

Lane 6 changes no port, but it breaks a rule that *Lane*, "Acquisition
gate", states. While the gate is closed, the correlator taps of the even
entries 0 to 36 are zero, and each of these 19 entries holds its own copy
(``tap_enable``) of ``acquiring``. ``tb/extra/lane_acquisition_mask_check.sv``
checks both in every cycle from the first reset on. It is bound into
``lane_acquisition`` and reads ``tap_enable``, ``x_masked`` and ``y_masked``
of each scope ``correlated[N].masked``. Every run of ``bmrx_lane_reset_tb``
carries it, and the bench adds its errors to its own and prints the number
of cycles checked.

The mutant check cannot see it. That check simulates a flat copy of the lane
written back from Yosys, whose internal nets have generated names and which
instantiates no ``lane_acquisition``. A reference into the lane from the
bench does not build against that copy, as a trial build showed::

   %Error: hier_tb.sv:4:33: Can't find definition of 'u_acquisition' in dotted scope/variable: 'dut.u_acquisition'

Such a bench would fail the whole check with no mutant on, so the mask check
is bound to the module and is absent from the flat copy. There the bench
prints ``acquisition mask not checked, the lane has no lane_acquisition
instance``.

The check was therefore shown on the RTL. The bench was built with the
simulator options of the mutant check, on the RTL and on copies with a
fault applied by hand, and run with ``+verilator+seed+1``:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``fail_count``
     - ``dsp_idle``
     - ``ring_idle``
   * - as it stands
     - passes, 55,076 cycles checked
     - passes, 36,118 cycles checked
     - passes, 20,687 cycles checked
   * - lane 6 (``tests/mutants/lane_acquisition_tap_enable.patch``)
     - fails, 1,074 errors from checked cycle 54,003
     - fails, 30,172 errors from checked cycle 390
     - fails, 18,723 errors from checked cycle 390
   * - the X taps of entry 20 left unmasked
     - fails, 948 errors from checked cycle 2
     - fails, 28,680 errors from checked cycle 2
     - not run

Each error of lane 6 reads ``entry 12 flag 1 acquiring 0``. In
``fail_count`` every slot starts again before age 225, so the gate first
closes after the last slot. The coverage check of the lane, run with the
check listed at 21:26 (check 108 s) into ``/var/cache/h-mut2/lane-coverage``,
passed, and it ran the mask check on the RTL in all three runs with no
error and the same cycle counts.

The mutant check of the lane was run again with the check listed, from 21:17
to 21:24 (check 444 s), into ``/var/cache/h-mut2/lane``. The bench built and
passed on the flat copy, and lane 6 survived as before:

.. list-table::
   :header-rows: 1

   * - group
     - before
     - after
   * - all
     - 28 of 30, 93.3 %
     - 28 of 30, 93.3 %
   * - control
     - 19 of 20, 95 %
     - 19 of 20, 95 %

Second look at the others
-------------------------

Each other open survivor was tried once more for a run that drives the
stated interface into its case. None was found, and no run was added.

- Lane 9. The equalizer forms a Y product only in the cycle after the X
  product (``y_pending`` follows ``close``), and a burst start or a dsp
  reset drops the Y product with or after its X product. ``sym_data`` is 0
  between beats, so ``decision_x`` reaches a port only with a Y payload
  beat, whose X sample came in the cycle before.
- Lane 105. The next slot may start no earlier than ``SLOT_CYCLES(L) + 64``
  cycles after the one before (*Interface*, "Burst format"), and the lane
  has written back by then. A run that starts a slot in the writeback lies
  outside the interface. It fails the slot start assertion on the RTL, in
  the coverage check, even where the flat copy, which has no assertions,
  lets it pass.
- Top 5, 103 and 104, and top 102, as argued under "Open survivors". No
  input at the top ends a slot before its first payload sample or gives the
  decoder two words within two cycles at the stated clocks.
- Top 11 and 95. What the partial proofs leave open lies in registers that
  load during reset. The lane's copy of the leaf is read only after the next
  slot start. The scheduler's end time is read for the overlap rule only
  while the lane's record is valid (``top_scheduler.v:238``), which the
  reset clears and the next accepted grant loads again with its own end
  time. Neither shows at a port in any run.

No extra bench of the top was changed, and its mutant check was not run
again.

Not done
--------

Seven survivors stay open in the mutant check (lane 6, 9 and 105, top 5,
102, 103 and 104), and top 11 and 95 are proved only in part. Lane 6 is
caught on the RTL by the mask check only, and the mask check was not run on
a netlist. No proof of the top with its lanes inside, and no run at other
clock periods, was made. The new runs were run
on the RTL only, not on a netlist or in the simulator outside sign-off. The
hand patches were written from sign-off's description of each mutant and
were not compared with its mutated copy. No whole sign-off was run.
