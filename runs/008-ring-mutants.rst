Mutants in the ring nodes
=========================

All times are of 2026-12-20. Every sign-off run here was
``signoff run signoff/<design>.toml --only lock,design,bench,coverage,mutants -j 4``
(sign-off 1.6d), each into a folder of its own.

Cause
-----

The mutant check simulates the design as Yosys reads it and writes it back.
The byte writes of the ring nodes (``holding[8 * address[2:0] +: 8]`` in
``lane_ring_node`` and ``top_ring_node``, ``wdata_q[8 * address[3:0] +: 8]``
in ``top_ring_node``) came back as a select of the 8-bit write data at the
negated byte offset, as wide as the whole register:

::

   assign _013_ = - { \u_stage.address_q [2:0], 3'h0 };
   wire [7:0] _310_ = \u_stage.out_data_q ;
   assign _014_ = _310_[$signed(_013_) +: 64];

Verilator reads such a select as zeros for every offset but 0, so setting
bytes 1 to 7 were lost, the unmutated run ``test=settings`` failed, and both
nodes were kept out of mutation under ``[[mutants.keep]]``.

Change
------

Each byte of ``holding`` and of ``wdata_q`` now has its own write enable
(``holding_write[7:0]``, ``wdata_write[15:0]``), decoded from the address,
and a loop over the bytes writes each one at a constant offset. The registers,
their names, resets and enables are otherwise as before. The check's Yosys
steps, run on each node alone, write the changed nodes back with no negative
offset. Only the read multiplexers' selects remain, and their offset is a
zero-extended address.

Equivalence
-----------

Each node was synthesized alone from its RTL at main and from the changed RTL
(``tools/synth.tcl``, slow LVT libraries, a scratch constraint with the two
clocks), and the equivalence job of ``tools/equiv_ring.yaml`` proved each
netlist against a reference of either RTL: registers free, every power-up of
the netlist matched by one of the reference, both clocks named, no pulse rule.

.. list-table::
   :header-rows: 1

   * - node
     - RTL of the reference
     - RTL of the netlist
     - result
   * - ``lane_ring_node``
     - main
     - changed
     - equivalent
   * - ``lane_ring_node``
     - changed
     - main
     - equivalent
   * - ``lane_ring_node``
     - main
     - main
     - equivalent
   * - ``lane_ring_node``
     - changed
     - changed
     - equivalent
   * - ``top_ring_node``
     - main
     - changed
     - equivalent
   * - ``top_ring_node``
     - changed
     - main
     - equivalent
   * - ``top_ring_node``
     - main
     - main
     - equivalent
   * - ``top_ring_node``
     - changed
     - changed
     - equivalent

Each of the eight proofs found no difference, and the same job rejects
``tests/cases/equiv_ring/lane_ring_node_bad.v``, the lane node with its byte
enables reversed, against the reference of main, at ``cfg[63]``. The
checker's closing lines are kept in ``tools/excerpts/ring_node_equivalence.txt``.

Mutants
-------

Before is the check of main with the keep, run on an export of main (its lock
check had no lock file to compare there and was not run). After is the check
without the keep, first with the benches of main and then with the new tests.
The last column is the top's check after the dsp reset steps of
``test=reset_dsp`` were added (run from 18:18 to 18:36). The lane's bench
did not change and its check was not run again.

.. list-table::
   :header-rows: 1

   * - level, draw
     - before (keep)
     - after, benches of main
     - after, new tests
     - after, reset_dsp steps
   * - lane, all 30
     - 29 (1 proved equivalent)
     - 28 (4 proved equivalent)
     - 29 (4 proved equivalent)
     - not run
   * - lane, control 20
     - 16 (2 proved equivalent)
     - 17 (2 proved equivalent)
     - 17 (2 proved equivalent)
     - not run
   * - top, all 30
     - 29
     - 27
     - 29
     - 29
   * - top, control 20
     - 16 (1 proved equivalent)
     - 15 (1 proved equivalent)
     - 15 (1 proved equivalent)
     - 16 (1 proved equivalent)

Survivors and the tests written against them:

.. list-table::
   :header-rows: 1

   * - level
     - place and change
     - outcome
   * - lane
     - ``lane_ring_node.v:102``, ``write`` stuck at 1 in ``!write`` of
       ``snapshot_request``: a read of status byte 0 asks for no snapshot
     - caught by the lane's ``test=ring``, which with the gate closed reads
       status byte 0 and then expects the snapshot register to show the open
       request
   * - top
     - ``lane_ring_node.v:84`` in lane 2, ``holding[59]`` stuck at 1 on the
       hold path of byte 7
     - caught by the top's ``test=ring``, which reads every lane's eight
       holding bytes after reset against lane 0's
   * - top
     - ``cfg_crossing.v:30`` in lane 4, the reset value of ``start`` inverted:
       the node no longer sends the defaults after a ring reset
     - caught by the top's ``test=reset_ring``, which commits a threshold of
       0xFFFF to every lane, resets the ring and expects every lane's burst
   * - lane
     - ``lane_slicer.v:29``, ``z_pol`` stuck at 0 in ``!z_pol`` of
       ``decision_x``
     - not caught. Every Y product comes in the cycle after its X product,
       and both pipeline stages clear together on reset and slot start, so
       ``decision_x`` is written again at each X before the Y that reads it.
   * - lane
     - ``lane_carrier.v:123``, ``lookup_valid && lookup_pol`` stuck at 1 for
       ``cos_y``
     - not caught. Time advances one sample a cycle (a sample with
       ``smp_valid`` low counts as zero), so the phase lookups run without a
       gap from the first training symbol to the last payload symbol. Before
       them both phases are 0, and after them no Y output is used.
   * - lane
     - ``lane_burst_ctrl.v:258``, ``slot_start`` stuck at 0 in
       ``!slot_start`` of ``wb_issue``
     - not caught. The writeback runs only in the drain state, and a slot
       start outside the idle state fires the assertion in the same module,
       so no passing run can place a slot start in a writeback.
   * - lane
     - ``lane_acq_frequency.v:95``, bit 0 of the constant in ``count >= 5'd1``
       inverted
     - not caught. The count is 31 at rest and runs from 1 to 31 after a
       start, so it is never 0 once reset has acted.
   * - top
     - ``lane_burst_ctrl.v:170`` in lanes 1 and 4, the offset term of
       ``abort`` stuck at 0
     - not caught, and not reachable at the top. The shortest slot lasts 706
       cycles, and a lane finds a burst only at a timing d of at most 64, so
       its first payload sample arrives by cycle 704 (an offset of at least
       542 at the slot's end, against ``PAYLOAD_ARRIVAL`` of 541). A slot can
       end in the training state, but never before that sample, which is
       also why the top excludes ``if (abort)`` from coverage. The top run
       ``late_burst``, added after this record, places a burst at d = 64 so
       that its slot ends one cycle after the payload sample, and the mutant
       still passes it; a raised bound (``PAYLOAD_ARRIVAL + 2``) applied by
       hand fails only that run.
   * - top
     - ``cfg_crossing.v:35`` in lane 5, ``!req && !ack_sync`` stuck at 1 in
       the start of ``req``: a request starts without waiting for the
       acknowledge of the one before to fall
     - caught by the top's ``test=reset_dsp``, which steps a dsp reset of 4
       cycles across a commit of lane 5 and expects pending to clear after
       every step. A reset just after the acknowledge leaves ``resend`` and
       ``ack`` high together, the mutant then keeps ``req`` high for good, and
       the lane stays pending with its defaults.
   * - top
     - ``top_leaf_store.v:123`` in leaf store 5, ``access_wait`` inverted
       where it is read
     - not caught. The store serves an access one cycle late and then again
       in every cycle until the request falls at the store, which takes the
       done's way back through the access stages and the fall's way out. The
       crossing keeps the first done only, and a repeated read, write, clear
       or flags access gives the same result. Only a writeback of lane 5 in
       those few cycles, which a repeated clear would wipe from the flags or
       a repeated write would overwrite, could show it. No test aims an
       access at a writeback to the cycle, and the ring side, which moves in
       ``ring_clk`` steps through synchronizers, cannot do so reliably.
   * - top
     - ``top_grant_decoder.v:79``, ``command_valid || check_valid`` stuck at
       0 in ``stall``
     - not caught, and not reachable at the stated clocks. The mutant still
       stalls a second word in cycle d + 3 and differs only in d + 1 and
       d + 2. The ``mac_clk`` side writes at most one word every 2.56 ns
       (2.72 ``dsp_clk`` cycles) and the FIFO backs up only behind a stall,
       so the next command's second word reaches the decoder in d + 4 at the
       earliest, even with a synchronizer that resolves a cycle late. A stray
       second word in d + 2 is taken two cycles earlier and counted alike.
   * - top
     - ``lane_equalizer.v:70`` in lane 4, the condition of ``history0``
       inverted
     - not caught, and not reachable at the top. With three taps the window
       closes on phase 1 and ``history0`` is read in the next cycle, so it
       holds the current symbol's tags whether they came from its phase-0 or
       its phase-1 sample. Both samples of a symbol carry the same tags,
       because the stream, the training and the payload begin at even
       offsets and the tap stream has no gap. Only an abort puts a tail
       sample (kind 0) right after a phase-0 sample, and no slot ends before
       the first payload sample at the top (see ``lane_burst_ctrl.v:170``).

The survivors of the top at ``lane_burst_ctrl.v:170``,
``top_leaf_store.v:123``, ``top_grant_decoder.v:79`` and ``lane_equalizer.v:70``
were survivors of main too, and so were those of the lane but the ring node's.
Main's lane draw also left ``lane_burst_ctrl.v:328`` (``late_seeds != 8'hff``
inverted), a line that is excluded from coverage because a late seed fires the
seed-load assertion.

Both final runs ended ``SIGNOFF PARTIAL`` with every check that was run
passed (the lane's run ended at 17:27, the top's ran from 17:41 to 17:57):

::

   PASS  mutants      2 of 2 items passed
   all 96.667 % (at least 85), 29 of 30 caught (4 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

   PASS  mutants      2 of 2 items passed
   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The first block is the lane's and the second the top's.

The top's run with the dsp reset steps also ended ``SIGNOFF PARTIAL`` with
every check that was run passed:

::

   PASS  mutants      2 of 2 items passed
   all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   control 80 % (at least 70), 16 of 20 caught (1 others proved equivalent)

Not run
-------

The three survivors of the top that no test catches were analysed from the
RTL and the specification only. No run aimed a leaf store access at a
writeback, and no run used other clock periods than the stated ones.

A comparison register by register (strict mode) of the changed lane node's
netlist with main's reference ended without an answer, because no name paired
the netlist's registers with the reference's, and it counts for nothing. The
proofs above are one-way in the sense of their mode, and they do not look for
glitches on clocks and resets.

Neither level was synthesized or laid out again with the changed RTL, so the
flow's own equivalence of the placed netlist, the gate-level runs and every
layout check of sign-off wait for the next build of both levels. No whole
sign-off was run. The equivalence proofs cover each ring node alone, not the
levels that instantiate them.
