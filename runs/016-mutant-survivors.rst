016 Mutant survivors of release 2.0
===================================

The survivors that ``runs/014-mutants-2.0.rst`` left open were taken up
again. Each was first searched for a run within the interface that reaches
it, and then given to the equivalence checker in two steps: the synthesized
sources against the RTL, and the synthesized mutant against the synthesized
sources. Lane 105 was proved equivalent in a harness of the lane's
controller, and no other survivor was closed. All times are of 2026-12-22
(UTC), with sign-off 1.6d, the checker at 0.14.0 and synthesis at 0.19.0
(``tools/README.rst``).

The mutant checks
-----------------

Both mutant checks were run again with ``-j 2``, beside the proofs, because
the records of 014 were not kept on this machine. Both gave the scores and
survivors of 014 after its new runs, and each patch of ``tests/mutants``
makes the change that ``mutants.csv`` gives for its mutant. The patches act
on a module, so the mutants of top 5, 103 and 104, which sign-off draws in
one lane, and of top 11, drawn in the pipe of lane 0, stand in every
instance of a harness.

.. list-table::
   :header-rows: 1

   * - level
     - command
     - time
     - all 30
     - control 20
   * - lane
     - ``signoff run signoff/bmrx_lane.toml --only mutants -j 2 --out /var/cache/h-mut3/so-lane``
     - 02:19 to 02:24 (check 266 s)
     - 28 caught, 93.3 % (3 proved equivalent, 1 set aside)
     - 19 caught, 95 % (2 proved equivalent)
   * - top
     - ``signoff run signoff/heron_bmrx.toml --only mutants -j 2 --out /var/cache/h-mut3/so-top``
     - 02:24 to 02:31 (check 409 s)
     - 28 caught, 93.3 %
     - 16 caught, 80 %

::

   survivor 103 (control): rtl/lane/lane_burst_ctrl.v:186: '$signed(offset) < $signed(PAYLOAD_ARRIVAL)' stuck at 0,
     in the logic of u_lane1.u_burst_ctrl.abort
   survivor 104 (control): rtl/lane/lane_equalizer.v:86: 'in_valid && !in_phase' inverted as the condition of
     'end else if (in_valid && !in_phase) begin', in the logic of u_lane4.u_backend.u_equalizer.history0

Top 8 and lane 32 are caught by the extra runs of 014. The survivors are
lane 6, 9 and 105 and top 5, 11, 95, 102, 103 and 104.

Reach
-----

No survivor can be caught by a run that keeps to the interface and checks
its outputs against the specification, so no extra bench was added. The
reasons follow, one survivor or group at a time.

Top 5 and 103. The scheduler loads its slot counter with 2L + 703 at the
launch, and the end event reaches the lane 2L + 703 cycles after
``slot_start``, through the same event pipe. A grant with L = 0 is dropped
as malformed, so ``slot_end`` comes 705 cycles after ``slot_start`` at the
earliest. The lane's decision comes at age 132, and the tap offset is then
loaded with 34 - d, where the timing d is at most 64, whether measured or
stored. At age 705 the offset is therefore at least 542, and the term
``offset < PAYLOAD_ARRIVAL`` (541) can only be 1 with ``decided`` low, where
the mutant does not change ``abort``. The lane bench reaches the case with
its own early ``slot_end``, but these mutants lie in the top's lanes.

Top 104. The mutant loads ``history0`` in every cycle but the on-time
sample's, so the tag that the X product takes at the window close is that
of the second sample of the pair instead of the first. Kind, first and last
change only at even offsets, a stream starts at offset 58 and ends after an
odd sample, and only ``abort`` cuts it at another place. At the top
``abort`` never rises (above), so both samples of every pair carry the same
tag.

Top 102. At the stated clocks a word reaches the decoder at most every 2.7
cycles, and a grant's second word comes 5 cycles or more after the second
word before it, past the 3 cycles in which the design holds a second word.
The mutant holds a second word only in the outcome cycle, so it differs
where a stray second word arrives 2 cycles after a completing one. It takes
that word at once, the incomplete count rises 2 cycles earlier, and the
FIFO's read pointer moves on a cycle earlier. A random simulation of both
designs side by side in the harness ``top_grant_paced`` (the FIFO and the
decoder on one clock, a word written at most every second cycle, new random
words offered in each cycle) showed these effects at the outputs:

.. list-table::
   :header-rows: 1

   * - harness outputs compared
     - resets
     - first difference
   * - all, push fields and ``align_time`` raw
     - ``dsp_rst_n``, 1 in 300 cycles
     - ``align_time``, which both designs load during a reset, from
       different words
   * - push fields with ``push``, ``align_time`` with ``align``
     - ``mac_rst_n`` and ``dsp_rst_n``, each 1 in 200 cycles
     - ``gnt_ready``, risen 8 cycles earlier in the mutant after a
       ``dsp_rst_n`` and two ``mac_rst_n`` pulses within 9 cycles, because
       the read pointer stood one word further on at the reset
   * - the same, without ``gnt_ready`` and the incomplete count and flag
     - ``mac_rst_n`` and ``dsp_rst_n``, 1 in 200, 2,000 and 50,000, and
       words offered in 60 and 100 % of the cycles
     - none in 120 runs of 2,000,000 cycles (seeds 21 to 40), but seed 15
       differs at the drop counts in the same reset sequence: the mutant
       took words in those 8 cycles that the design never saw

The comparison was a scratch bench in the simulator, not kept, with the
harness as it stands beside a copy whose decoder carries the mutant. With
the pacing taken out of the harness, each of three seeds showed a
difference within the first 40 cycles. The mutant therefore changes when a
stray word is counted and, after resets that meet a held word, how long the
FIFO refuses words. The specification fixes neither to the cycle, so no
test against it can catch the mutant, and the mutant is not equivalent to
the design.

Lane 9. The equalizer forms the Y product only in the cycle after the X
product, and a burst start or a reset clears both. Two window closes in a
row would need two valid samples of the same phase in a row, and the tap
offset counts up by one in every cycle while samples flow. Every Y beat at
the slicer therefore follows its X beat, which reloads ``decision_x``.

Lane 105. With d = 64 the lane is idle 56 cycles after ``slot_end`` and its
last writeback word leaves at 57, and the guard puts the next ``slot_start``
65 cycles after ``slot_end`` at the earliest. A slot start in the writeback
fails the slot start assertion.

Lane 6 is unchanged from 014: the acquisition mask check catches it on the
RTL, and the mutant check's flat copy cannot carry that check.

Proofs
------

``tools/mutant_equiv.sh`` gained ``AGAINST=netlist``. The sources as they
stand are synthesized once for each scope and proved against their
reference (each base passed in under a minute), and each mutant is
synthesized with the same choices and compared with that netlist. Both
netlists start from the same power-up, registers that no reset sets
included, and are compared after a reset of 4 cycles, with 2 to 4 threads
and the budget given (``tools/README.rst`` gives the job). Times are the
checker's own.

As a check of the new form, the partial proof of top 11 in the harness
``top_event_pipe_started`` of 014 was run in it again, from equal power-ups
and in the job of 014. Each time the mutant was proved equivalent and the
fault of stage 2 refused, within seconds.

Each proof job was first run on a fault that a run catches, which it must
refuse. The fault in the acquisition is new. The lane bench was built for
it as sign-off builds it, with a plain model of the clock gate cell, and
``+test=exact`` failed on it and passed on the RTL as it stands, while
``+test=bursts`` passed on it.

.. list-table::
   :header-rows: 1

   * - scope
     - fault a run catches
     - result
   * - ``bmrx_lane_top_slots``
     - lane 106, ``wb_final`` inverted (``+test=early_end``)
     - not equivalent at ``busy``, 25 s
   * - ``lane_control_idle_start``
     - lane 106
     - not equivalent at ``status[10]``, 50 s
   * - ``lane_acquisition``
     - flag of entry 12 never set (``+test=exact``, 132 errors, first
       ``status byte 2 is 50, expected ac`` in slot 0)
     - not equivalent at ``metric[1]``, 2 s
   * - ``bmrx_lane``
     - lane 110, ``!rst_n`` inverted in ``y_loop_enable`` (``+test=exact``)
     - not equivalent at ``sym_data[0]``, 9 s
   * - ``top_grant_schedule``
     - top 25 (``+test=grants``)
     - not equivalent at ``drop_counts[0]``, 2 s
   * - ``top_event_pipe_lane``
     - stage 2 loading only in reset (``+test=single_burst``)
     - not equivalent at ``leaf_out[5]``, 5 s, and 6 s with clock gates
       taken as enables
   * - ``top_grant_paced``
     - top 25
     - not equivalent at ``drop_flags[0]``, 2 s

.. list-table::
   :header-rows: 1

   * - survivor
     - scope
     - budget
     - result
   * - top 5, 103
     - ``bmrx_lane_top_slots``, ``lane_burst_ctrl_abort_offset.patch``
     - 1,500 s
     - undecided after 715 s
   * - top 104
     - ``bmrx_lane_top_slots``, ``lane_equalizer_history0.patch``
     - 1,500 s
     - undecided after 687 s
   * - lane 105
     - ``bmrx_lane_top_slots``
     - 1,500 s
     - undecided after 1,015 s
   * - lane 105
     - the same, with 2,100 s for the search
     - 2,400 s
     - undecided after 1,793 s
   * - lane 105
     - ``lane_control_idle_start``
     - 1,200 s
     - equivalent, 9 s
   * - lane 6
     - ``lane_acquisition``
     - 1,500 s
     - undecided after 755 s, with a difference of entry 12's flag under a
       guessed pairing only
   * - lane 6
     - ``bmrx_lane``
     - 1,500 s
     - undecided after 1,037 s
   * - lane 9
     - ``bmrx_lane``
     - 1,500 s
     - undecided after 975 s
   * - top 95
     - ``top_grant_schedule``
     - 1,500 s
     - undecided after 1,194 s
   * - top 11
     - ``top_event_pipe_lane``
     - 1,500 s
     - undecided after 872 s. The mutant's netlist has no gate for stage
       0, which the checker reported as a register without partner.
   * - top 11
     - the same, with clock gates taken as enables
     - 1,500 s
     - undecided after 876 s, with the same register without partner
   * - top 102
     - ``top_grant_paced``, first form with the push fields raw
     - 1,200 s
     - not equivalent at ``align_time[18]``, 967 s
   * - top 102
     - ``top_grant_paced``
     - 1,500 s
     - undecided after 1,072 s, where seed 15 of the simulation shows a
       difference

Every undecided run but that of lane 6 in ``lane_acquisition``, which
stopped early on a difference under a guessed pairing, ended when the
checker's search for a relation between the registers had used up its
share of the budget. For top 5 and 103 the checker named status bit
``result[5]``, the abort flag, as differing under a guessed pairing only.
The closing lines of every run are in
``tools/excerpts/mutant_equivalence.txt``.

Lane 105 was proved in ``lane_control_idle_start``, which keeps the lane's
input registers, burst controller and output registers and leaves every
signal from the rest of the lane free. Every output of these modules that
the rest of the lane reads is an output of the harness, so the proof holds
for the whole lane, for every run in which ``slot_start`` comes only while
``busy`` is low. The guard of *Interface*, "Burst format", gives that,
because ``busy`` is low from 58 cycles after ``slot_end`` (*Lane*, "Busy and
the slot gap"). The same job refused lane 106. The whole lane in
the top-slots harness, which holds the same registers and more, ended
undecided twice.

The names pair nearly every register of the two netlists, and the mutant
differs from the design only in states that no run reaches, such as a slot
end at age 600 with the preamble decided (top 5), or the controller draining
while ``busy`` is low (lane 105). Such states are ruled out only by a
property of the design itself, and the checker found no relation that
excludes them.

The first form of ``top_grant_paced`` passed the push fields and
``align_time`` out raw. The checker's difference there lies in
``align_time``, where the simulation found one as well. The form in the
repository masks them and leaves out ``gnt_ready``.

Failed tries
------------

- A job in which the checker must find a power-up of the base for each
  power-up of the mutant, as in 014, was tried first on the lane harnesses.
  Top 5 and 103 stayed undecided after 753 s. The fault of lane 106 was
  refused in the top-slots harness (73 s), but stayed undecided in the
  harness ``bmrx_lane_idle_start`` of 014 after 900 s, and again after
  521 s from equal power-ups. That harness therefore serves no proof, and
  lane 105 was run in the top-slots harness, whose slot starts are a subset
  of its own, before the controller harness was written.
- The earlier try had written top-level patches that give lanes 1 and 4 a
  parameter for the mutant. A proof of the top with its lanes inside is out
  of reach at the lane's own size, so they were replaced by patches of the
  lane's sources and the top-slots harness, which holds for every lane.
- The paced harness first took the decoder's reset as an input of its own,
  and differences then came from a decoder reset apart from the FIFO's. At
  the top both resets are registers that load the same synchronized reset
  (``top_reset_ctrl.v:78``), so one input now drives both.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - survivor
     - before (014)
     - after
   * - lane 6
     - proof undecided, caught on the RTL by the mask check
     - unchanged, proofs undecided at ``lane_acquisition`` and
       ``bmrx_lane``
   * - lane 9
     - proof undecided
     - unchanged
   * - lane 105
     - proof undecided
     - proved equivalent, for slot starts only while ``busy`` is low
   * - top 5, 103
     - neither test nor proof
     - not reached at the top (above), proof undecided with the top's slot
       timing
   * - top 104
     - neither test nor proof
     - not reached at the top (above), proof undecided with the top's slot
       timing
   * - top 102
     - neither test nor proof
     - not equivalent, moves when a stray word is counted and, after
       resets, when the FIFO takes words again
   * - top 11, 95
     - proved in part
     - unchanged, wider proofs undecided

The scores are those of 014 after its new runs: the lane 28 of 30 and 19
of 20, the top 28 of 30 and 16 of 20. They do not change, because the
mutant check replaces a survivor only on a proof of its own, so lane 105
stays a survivor there with this record as its answer. No run of this
record was made on a netlist or at other clock periods, and no whole
sign-off was run.
