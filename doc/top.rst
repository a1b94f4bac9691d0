Top
===

``heron_bmrx`` holds the eight lanes (``u_lane0`` to ``u_lane7``), one
``fakeram_256x128`` for each lane and the logic that the lanes share. The top's
own logic runs on ``dsp_clk`` after the scan clock multiplexer, except the
write side of the grant FIFO (``mac_clk``) and the ring side of the ring nodes
(``ring_clk``). In each domain the register banks that load only a few times a
slot, and each SRAM, are clocked through gates (see "Clock gates"). Ports and
protocols are those of *Interface*
(interface.rst). The reference model of the grant path and the leaf store is
``model/top.py``.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - place
     - function
   * - ``u_grant_ingress``
     - ``top_grant_ingress``
     - spine, west half
     - grant FIFO of 8 words from ``mac_clk`` to ``dsp_clk``, flush handshake
   * - ``u_grant_decoder``
     - ``top_grant_decoder``
     - spine, west half
     - word pairing, grant rules, drop flags and counters
   * - ``u_scheduler``
     - ``top_scheduler``
     - spine, west half
     - timebase, cycle counter, a queue of 4 grants for each lane, slot events
   * - ``u_event_pipe0`` to ``7``
     - ``top_event_pipe``
     - along the spine
     - four register stages from the scheduler to each lane column
   * - ``u_leaf_store0`` to ``7``
     - ``top_leaf_store``
     - lane column
     - SRAM, arbiter, 64 leaf valid flags, seed and writeback registers
   * - ``u_access_stage0`` to ``3``
     - ``top_access_stage``
     - above lanes 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - leaf store access request eastwards, result westwards
   * - ``u_output_regs0`` to ``7``
     - ``top_output_regs``
     - lane column
     - symbol port registers
   * - ``u_clock_control``
     - ``top_clock_control``
     - gates at the lane taps
     - scan clock multiplexers, regional gates and their enable registers
   * - ``u_reset_control``
     - ``top_reset_ctrl``
     - along the spine
     - reset synchronizers and distribution
   * - ``u_ring_node``
     - ``top_ring_node``
     - spine, west half
     - top registers, settings and status crossings, access requests
   * - ``u_ring_return``
     - ``top_ring_return``
     - north-west
     - register between ``u_lane7`` and the ``ring_out_`` ports

The registers that run along the spine (event stages, access stages, reset
distribution) are separate for every lane or pair of lanes, so that placement
can spread them about one stage every 200 um.

The plan puts the grant ingress, the scheduler and the ring node at the
north-west end. They are placed by the placer in the west half of the spine
(about x = 220 to 530 um in the layout of 09:21), because a region at the
north-west end overflowed global routing at its east edge and made the ring
node's access words miss their 941 ps bound; the ports stay at the
north-west end (*Floorplan*, floorplan.rst).

Grant path
----------

Grant FIFO
~~~~~~~~~~

The FIFO holds 8 words. Its pointers are 4-bit Gray counts, and each side sees
the other's pointer through two-flop synchronizers. ``gnt_ready`` is
combinational from ``mac_clk`` registers: it is 1 when the ``mac_clk`` side is
out of reset, not flushing and not full. The ``dsp_clk`` side reads one word a
cycle into a word register, which the decoder takes.

A reset of either side flushes both. The steps are these, for side A reset
and side B running:

1. A holds its pointer, raises its flush request and refuses transfers. It
   raises the request only after B's acknowledgement of any earlier request
   has fallen, so that B sees every request as a new one.
2. B sees the synchronized request, stops reading A's pointer, clears its own
   pointer and raises its acknowledgement.
3. A sees the acknowledgement, so B no longer reads A's pointer, and clears its
   own pointer.
4. A drops its request when the acknowledgement is high, B's synchronized
   pointer is 0 and its own pointer has been 0 for a settle time (2 cycles on
   the ``mac_clk`` side, 5 on the ``dsp_clk`` side). The settle time is longer
   than one period of the other clock, so B sees the cleared pointer no later
   than the falling request.
5. B sees the request fall, drops its acknowledgement and resumes.

Both sides do the same when both are reset. A pointer therefore changes only
by one step or while the other side ignores it, and no word written before
the reset is read after it. A side is flushing from its reset until its
request and its acknowledgement are both low, and ``gnt_ready`` is 0 while the
``mac_clk`` side is flushing.

``gnt_ready`` falls with the ``mac_clk`` reset. After a ``dsp_clk`` reset it
falls when the ``mac_clk`` side acknowledges, about 14 ns after
``dsp_rst_n`` falls (2 synchronizer and 4 distribution cycles of ``dsp_clk``,
then 2 to 3 ``mac_clk`` cycles). Words taken in that time are discarded by the
flush. In simulation ``gnt_ready`` rose 17 ns after all three reset ports were
released at power-up.

Decoder
~~~~~~~

The decoder takes a word from the FIFO in cycle d. A first word (bit 31 set)
is held. A first word that meets a held one replaces it, and a second word
without a held first word is discarded. Both count as incomplete. A second
word that completes a command starts the checks:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - d
     - second word taken, fields assembled, malformed test, lane's record
       selected
   * - d + 1
     - lead T - timebase, start on the cycle counter, distance to the lane's
       free time, lane's queue level
   * - d + 2
     - rules in the order of *Interface*, "Grant rules"
   * - d + 3
     - outcome register: queue push, timebase load or drop count
   * - d + 4
     - queue, timebase and counters show the outcome

The timebase at decode is the timebase in cycle d + 1. A second word waits in
the word register while a command is in cycles d + 1 to d + 3, so the next
command's checks see the previous one's outcome. The decoder takes at most one
command every 4 cycles, against one command every 5.4 ``dsp_clk`` cycles that
the ``mac_clk`` side can deliver. A flush of the ``dsp_clk`` side drops a held
first word and is not counted.

The rules work on the scheduler's cycle counter, which counts ``dsp_clk``
cycles from the end of a ``dsp_clk`` reset and is never aligned:

- malformed: reserved kind, bits 30:24 of the second word not 0, or a grant
  with L = 0. The lane, leaf and length of an alignment are ignored.
- late: the lead T - timebase (modulo 2\ :sup:`32`) is less than 128 or 2\ :sup:`31`
  or more.
- overlapping: the lane's last accepted slot still holds its free time (its
  start plus ``SLOT_CYCLES(L)`` plus the 64-cycle guard), and the lead is less
  than the distance from the cycle counter to that free time.
- queue full: the lane's queue holds 4 grants in cycle d + 1. A grant leaves
  its queue 7 cycles before its slot start.

An alignment loads the timebase so that it shows T in cycle d + 4 and counts
on from there. Grants already queued keep the cycle that their T named when
they were decoded, so an alignment moves the timebase but not them. From the
``mac_clk`` edge that takes the second word of an alignment to the first cycle
in which the timebase shows T is 6 to 7 ``dsp_clk`` cycles (5.7 to 6.6 ns), and
one cycle more if a synchronizer resolves late.

Scheduler
---------

The scheduler keeps the 32-bit timebase, the cycle counter, their difference
(set at each alignment) and a flag that an alignment has been taken since the
last ``dsp_clk`` reset. Each lane has a queue of 4 grants, each holding its
wake cycle (slot start minus 7 on the cycle counter), leaf and length, and a
record of the free time of its last accepted slot.

For a slot that starts at the lane pins in cycle S (the cycle in which the
timebase shows T) and lasts ``SLOT_CYCLES(L)`` cycles, the events run as
follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - S - 7
     - the queue head's wake cycle equals the cycle counter: the grant leaves
       its queue and the wake term is set
   * - S - 5
     - start event decided
   * - S - 4
     - start event in the scheduler's issue register
   * - S
     - ``slot_start``, ``slot_leaf`` and ``slot_length`` at the lane pins and at
       the leaf store
   * - S + ``SLOT_CYCLES(L)`` - 1
     - ``slot_end`` at the lane pins, and the wake term falls after it

The slot event pipeline is 5 cycles deep, from the decision to the lane pins:
the issue register and the four stages of ``top_event_pipe``, the same for
every lane. The wake term starts N = 5 + 2 = 7 cycles before the slot start.
The lane's record stops counting for the overlap rule when its last slot ends
with no grant queued. A grant decoded later has a lead of at least 128 and so
starts after that slot's free time in any case.

Leaf store
----------

Each lane's store has one ``fakeram_256x128`` behind ``bmrx_sram_256x128``.
Leaf n occupies addresses 4n to 4n + 3. The store serves one SRAM access a
cycle, in the order writeback, seed read, ring access. The lane's ``wb_``
outputs are registered at the boundary, and a registered writeback word is
written in the next cycle. The seed and ring results leave through one output
register, which drives the lane's ``seed_`` pins and the access result. The
SRAM's clock pin is driven through a gate that passes only the edges that end
a cycle with the chip enable high.

Seed
~~~~

``slot_start`` reaches the store in the same cycle as the lane pins (cycle 0).

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - ``slot_start``, and the store takes the leaf
   * - 1
     - leaf valid flag read, word 0 read (or default word 0)
   * - 2 to 4
     - words 1 to 3
   * - 3 to 6
     - ``seed_valid`` with words 0 to 3 at the lane pins
   * - 7
     - the lane's input register holds word 3

The seed latency is therefore 7 cycles. A writeback word registered in the
store takes its cycle first and moves the remaining reads by one. If the last
word of the previous burst's writeback reaches the ``wb_`` pins in the cycle
of ``slot_start``, the latency is 8 cycles. A ring access never delays a seed.

A leaf whose flag is clear gets the default words without an SRAM read: 64 at
index ``EQ_TAPS/2`` of ``hxx`` and ``hyy`` and 0 elsewhere, with word 3 zero. The
store takes ``EQ_TAPS`` from ``LANE_EQ_TAPS`` in ``heron_bmrx``, which must equal
the default of ``bmrx_lane``.

Writeback and flags
~~~~~~~~~~~~~~~~~~~

Every writeback word is written at ``4 x wb_leaf + wb_index``. The fourth word
of a writeback (counted since the store left reset) sets the flag of its leaf
as it is written. A ring write never sets a flag.

When requests meet, the outcome is this.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - writeback word and seed read in one cycle
     - the word is written, the read moves to the next cycle
   * - writeback word and ring access
     - the word is written, the access waits
   * - seed read and ring access
     - the four reads go first, the access takes the next free cycle
   * - writeback of leaf n reaching the ``wb_`` pins no later than the
       ``slot_start`` of a new slot of leaf n
     - all four words and the flag are written before the seed's first read,
       so the new slot is seeded with what the previous burst wrote
   * - writeback word reaching the ``wb_`` pins after ``slot_start``
     - written in its turn, and the seed may have read the older words. The
       guard between slots keeps the lane's writeback ahead of the next slot.
   * - ring clear and a writeback in progress
     - served in order, and a flag set by a fourth word written after the clear
       stays set
   * - dsp reset
     - flags cleared, the SRAM keeps its words

Ring access
~~~~~~~~~~~

``acc_req`` passes one register in each access stage, so stores 2s and
2s + 1 see it s + 1 cycles after the ring node raises it. The fields
``acc_lane``, ``acc_cmd``, ``acc_addr`` and ``acc_wdata`` are not staged. They
come from ``ring_clk`` registers that the ring node holds from before the
request until after ``acc_done``, and the store reads them only while its copy
of the request is high. The store serves the request in the first cycle that
no writeback or seed read needs, once per request, and serves the next only
after its copy of ``acc_req`` has been low. Its result returns with the done
pulse through the same stages.

.. list-table::
   :header-rows: 1

   * - ``acc_cmd``
     - action
     - ``acc_rdata``
   * - 0
     - read word ``acc_addr``
     - the word
   * - 1
     - write ``acc_wdata`` at ``acc_addr``
     - 0
   * - 2
     - clear the lane's 64 flags
     - 0
   * - 3
     - read the flags
     - flag n in bit n

With the store idle, ``acc_done`` reaches the ring node 2s + 4 cycles after
``acc_req`` rises (4 for lanes 0 and 1, 10 for lanes 6 and 7). An access
waits while the store is in reset and is served after it.

Clock control
-------------

A multiplexer of kit cells at the entry of ``dsp_clk``, ``mac_clk`` and
``ring_clk`` selects ``scan_clk`` when ``test_mode`` is 1. Each lane's regional
gate is an ICG cell behind ``bmrx_clock_gate``, clocked by the ungated
``dsp_clk`` at the lane's tap. Its enable register is placed beside it. The
gate passes the edge that ends every cycle in which the enable register is 1.

.. list-table::
   :header-rows: 1

   * - term
     - enable register high
   * - slot of the lane (wake term)
     - from S - 1 to the cycle after ``slot_end``
   * - lane ``busy``
     - from one cycle after ``busy`` rises at the lane pin to one cycle after
       it falls
   * - lane ``cfg_pending``
     - from three cycles after it rises (two-flop synchronizer on the ungated
       clock) to three cycles after it falls
   * - ``dsp_clk`` reset
     - from the cycle after the lane's ``dsp_rst_n`` pin falls to 8 cycles
       after it rises
   * - setting 0, bit 1
     - while it is 1, from 5 cycles after it changes
   * - ``test_mode``
     - the gate's test enable, with no register

Clock gates
-----------

A register bank of 16 bits or more that loads only under one condition is
clocked through an ICG cell behind ``bmrx_clock_gate`` instead of holding its
value through multiplexers. Each leaf store also clocks its SRAM through such a
gate. A gate takes the clock of its domain after the scan clock multiplexer and
its enable from that domain, and has ``test_mode`` on its test enable, so every
gate passes the clock in shift mode and in capture. Synthesis inserts no gates
of its own, and the regional gates, their enable logic and the trunk are not
gated. Where each gate sits in the clock tree is given in "Placement in the
tree".

The table lists every gate, with k the lane (0 to 7), e the queue entry (0 to
3), s the event stage (0 to 3) and i the FIFO word (0 to 7). "Reset" is the
reset of the unit, the same register that resets the bank's own registers.

.. list-table::
   :header-rows: 1

   * - gate
     - module
     - domain
     - registers driven
     - enable
     - open in the cycles
   * - ``u_leaf_store<k>.u_sram_gate``
     - ``top_leaf_store``
     - ``dsp_clk``
     - none, the SRAM's clock pin
     - ``sram_enable``, the SRAM's chip enable
     - of every SRAM access: a writeback word, a seed read of a leaf whose flag
       is set, a ring read or write
   * - ``u_leaf_store<k>.u_writeback_gate``
     - ``top_leaf_store``
     - ``dsp_clk``
     - 136: ``wb_q_index``, ``wb_q_leaf``, ``wb_q_data``
     - reset or ``wb_valid``
     - with ``wb_valid`` at the lane pin, and reset
   * - ``u_leaf_store<k>.u_flag_gate``
     - ``top_leaf_store``
     - ``dsp_clk``
     - 64: ``leaf_valid``
     - reset, ``acc_req``, or ``wb_q_valid`` with ``wb_count`` = 3
     - of the fourth word of each writeback, of every ring request held at
       the store, and reset
   * - ``u_leaf_store<k>.u_seed_gate``
     - ``top_leaf_store``
     - ``dsp_clk``
     - 128: ``seed_data``
     - reset, ``read_seed`` or ``read_access``
     - of the read stage of each seed word and of each ring access, and reset
   * - ``u_scheduler.g_lane[k].g_entry[e].u_entry_gate``
     - ``top_scheduler``
     - ``dsp_clk``
     - 50: ``entry_wake``, ``entry_leaf``, ``entry_length``
     - reset, or ``push`` for lane k with ``write_index`` = e
     - of a push into the entry, and reset
   * - ``u_scheduler.g_lane[k].u_end_gate``
     - ``top_scheduler``
     - ``dsp_clk``
     - 32: ``end_time``
     - reset, or ``push`` for lane k
     - of a push into lane k's queue, and reset
   * - ``u_scheduler.u_offset_gate``
     - ``top_scheduler``
     - ``dsp_clk``
     - 32: ``offset_q``
     - reset or ``align``
     - of an alignment, and reset
   * - ``u_event_pipe<k>.g_stage[s].u_stage_gate``
     - ``top_event_pipe``
     - ``dsp_clk``
     - 18: ``leaf_q``, ``length_q``
     - reset, or the start event entering the stage (``start_in`` for stage
       0, ``start_q[s-1]`` after it)
     - of the slot's start event at the stage, once a slot, and reset
   * - ``u_grant_decoder.u_first_gate``
     - ``top_grant_decoder``
     - ``dsp_clk``
     - 31: ``first``
     - reset, or ``word_valid`` with bit 31 of the word
     - in which a first word is taken, and reset
   * - ``u_grant_decoder.u_command_gate``
     - ``top_grant_decoder``
     - ``dsp_clk``
     - 88: ``command_`` fields
     - reset or ``complete``
     - d of every command (see "Decoder"), and reset
   * - ``u_grant_decoder.u_check_gate``
     - ``top_grant_decoder``
     - ``dsp_clk``
     - 154: ``check_`` fields
     - reset or ``command_valid``
     - d + 1 of every command, and reset
   * - ``u_grant_decoder.u_push_gate``
     - ``top_grant_decoder``
     - ``dsp_clk``
     - 117: ``push_lane``, ``push_leaf``, ``push_length``, ``push_wake``,
       ``push_end``, ``align_time``
     - reset or ``check_valid``
     - d + 2 of every command, and reset
   * - ``u_grant_ingress.u_read_gate``
     - ``top_grant_ingress``
     - ``dsp_clk``
     - 32: ``word_q``
     - reset or ``take``
     - in which the ``dsp_clk`` side reads a FIFO word, and reset
   * - ``u_grant_ingress.g_word[i].u_word_gate``
     - ``top_grant_ingress``
     - ``mac_clk``
     - 32: ``memory[i]``
     - ``push`` with ``write_pointer[2:0]`` = i
     - in which ``gnt_valid`` and ``gnt_ready`` write word i
   * - ``u_ring_node.u_holding_gate``
     - ``top_ring_node``
     - ``ring_clk``
     - 64: ``holding``, with its byte enables
     - reset, or a ring write to a setting byte
     - of every such write, and reset
   * - ``u_ring_node.u_field_gate``
     - ``top_ring_node``
     - ``ring_clk``
     - 141: ``lane_q``, ``cmd_q``, ``addr_q``, ``wdata_q``, with their
       enables
     - reset, or a ring write to an access field
     - of every such write, and reset (in a ring reset the fields are cleared
       only once no access runs on the ``dsp_clk`` side, as in release 1.1)

These are 120 gates, which drive 5,971 of the top's 8,340 registers: 5,510 on
``dsp_clk``, 256 on ``mac_clk`` and 205 on ``ring_clk``. A bank gate replaces
the bank's hold multiplexers, except for the holding bytes and the access
fields, which keep their byte enables behind one gate each. Every enable
holds, for each register, the condition on which it loaded before, and an
assertion beside each gate checks this in every simulation.

Three banks loaded in every cycle before and are now loaded only when their
value will be read, because nothing reads them at other times. The store
writes its registered writeback word only in a cycle with ``wb_q_valid``, the
lane takes ``seed_data`` only with ``seed_valid`` and the access stage takes a
store's result only with its ``acc_rdata_valid``, and the lane and the leaf
store take ``slot_leaf`` and ``slot_length`` only with ``slot_start``
(*Interface*, "Lane ports"). Between those cycles the lane pins hold the last
word instead of following the SRAM output or the scheduler.

Reset and shift mode
~~~~~~~~~~~~~~~~~~~~

Every register resets synchronously and needs clock edges to do so. A bank
gate's enable therefore holds its unit's reset, and the gate is open in every
cycle of that reset. Every load of a domain's reset leaves it in the same cycle
(see "Resets"), and a bank without a reset of its own is read only with a
valid that is reset, so no gate needs to stay open after the reset. Two gates
differ:

- The SRAM gate has no reset term. The SRAM holds no reset state, and an
  edge with the chip enable low leaves it unchanged.
- The FIFO word gates stay closed during a ``mac_clk`` reset. The words have
  no reset, and the ``dsp_clk`` side can still read words written before the
  reset until it sees the flush request. A reset term would overwrite them
  with whatever ``gnt_data`` shows.

In shift mode ``test_mode`` is 1 and every gate passes ``scan_clk``. It stays 1
in a capture cycle, so every gate of the top passes the capture edge whatever
its enable.

The field gate is open in every cycle of a ring reset, so the access fields
behave as in release 1.1. They are cleared by ``access_clear`` of
``access_crossing``, which rises in a ring reset only after the request has
been low for three ``ring_clk`` cycles and the synchronized ``dsp_clk`` busy
is low. An access that the ``dsp_clk`` side is serving therefore keeps its
fields to the end, and an access that it has not taken, such as one waiting
through a ``dsp_rst_n``, is dropped with them (*Interface*, "Reset behaviour
of the ring").

Access order and seed timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The access order, the seed load and the writeback timing at the lanes' ports
are unchanged. The arbiter, its state and the read stage stay on the ungated
clock and decide in every cycle as before. The SRAM gate takes the chip enable
of the same cycle, so it passes the edge that ends every cycle in which the
SRAM is selected and no access is lost. A registered enable would open a cycle
late and lose seed word 0 and writeback word 0. With the chip enable low the
SRAM's output holds, with or without an edge, so the gated SRAM gives the same
read data in every cycle in which it is read. The seed word, the writeback
word, the flags and the event stages load in exactly the cycles whose values
are used. Every SRAM access therefore falls in the same cycle, the seed words
reach the lane pins with ``seed_valid`` in cycles 3 to 6 after ``slot_start``
(at most 12 cycles to the lane holding all four), and a writeback word is
written in the cycle after it reaches the ``wb_`` pins.

Not gated
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - registers
     - reason
   * - access stages' result words and lane flags (576)
     - They clear by loading 0 in the cycle after a word passes. Gated on the
       stage's done, a stage would keep an older word and OR it into the next
       read of another lane.
   * - cycle counter, timebase, slot counters, reset distribution, output
       registers, ring stage and ring return
     - they load in every cycle, where a gate only adds logic
   * - regional gates' enable registers and synchronizers
     - they control the lanes' gates
   * - the scheduler's current slot, ``slot_leaf`` and ``slot_length`` (18 a
       lane)
     - Their load condition is the queue head's compare with the cycle
       counter, the top's longest path, which a gate enable higher in the
       tree could not take.
   * - the crossings' words in the ring node: status snapshot (256 on each
       side), access result (128) and settings (64 on each side)
     - their load conditions lie inside the shared crossing modules
       (``status_crossing``, ``access_crossing``, ``cfg_crossing``)
   * - control registers and counters under 16 bits
     - a gate costs more than their multiplexers

Placement in the tree
~~~~~~~~~~~~~~~~~~~~~

Each bank gate is placed at the centre of the registers that it drives. Where
those registers spread more than 80 um in either direction, the gate is copied
for each cluster, with the same clock and enable. The tree builder builds each
gate's own tree first and then the tree above it, in which the gate's clock
pin is a sink with the latency of its own tree, so the gated registers are
balanced against the rest. A ``dsp_clk`` bank gate therefore hangs on the
register tree of its lane column below the tap, and a ``mac_clk`` or
``ring_clk`` gate on that clock's tree.

Each SRAM gate stands beside its SRAM's clock pin and hangs on the root of its
column's register tree through a buffer of its own, where the SRAM's clock
pin hung in release 1.1. The scripts are ``flow/common/clock_gates.tcl``,
``flow/top/trunk.tcl`` and ``flow/top/5_cts.tcl``.

Enable timing
~~~~~~~~~~~~~

A gate sits higher in the tree than the registers that it drives, so its
enable, launched at a register at the end of the tree, loses the difference of
their insertions. Most enables are a register or a register through one to
three gates. The deeper ones are the SRAM gate's (the arbiter's decision, about
nine levels), the FIFO read gate's (``take``, through the synchronized pointer
compare and the decoder's ready), the decoder's command gate (``complete``)
and, on ``mac_clk``, the FIFO word gates, whose ``gnt_valid`` arrives up to
1.28 ns into the 2.56 ns cycle. The SRAM gate's enable is estimated to
arrive at about 820 ps at the slow corner, counted from the clock root with
the launching register's insertion of about 540 ps, against about 1,280 ps
required at a gate on the column root. The SRAM gate's enable takes the chip
enable's crossing rule, because both read the ring node's access fields.
Sign-off's slack check times every gating check with propagated clocks and no
exception, and it is the check that these paths must pass.

Resets
------

Each reset port passes a two-flop synchronizer in its own clock
(``bmrx_reset_sync``). The ``dsp_clk`` reset then passes three register stages
along the spine for each lane column and one last register for each load: the
lane's ``dsp_rst_n`` pin, the column's top logic and, at the north-west end,
the scheduler with the decoder, the FIFO's ``dsp_clk`` side and the ring node.
Every ``dsp_clk`` load therefore enters and leaves reset 6 cycles after the
port changes. The ``mac_clk`` and ``ring_clk`` resets reach their loads (FIFO
side, lanes' ``ring_rst_n`` pins, ring node, ring return) 3 cycles after their
ports.

.. list-table::
   :header-rows: 1

   * - reset alone
     - in the top
   * - ``dsp_rst_n``
     - The cycle counter, timebase, aligned flag, queues, records, slot
       events, decoder, counters, leaf flags, store state, output registers
       and the FIFO's ``dsp_clk`` side are cleared, and the FIFO is flushed.
       Every regional gate is open until 8 cycles after the lanes' reset
       ends. Grants
       are dropped as unaligned until the next alignment. A ring access
       waits and is served after the reset.
   * - ``mac_rst_n``
     - The FIFO's ``mac_clk`` side is cleared and both sides are flushed. A
       held first word is dropped. Queued grants, slot events and bursts go
       on.
   * - ``ring_rst_n``
     - The ring node and the ring return register are cleared and
       ``ring_out_valid`` is 0. The grant path and the bursts go on.

Ring and status
---------------

The ring runs from ``ring_in_`` through ``u_ring_node`` and ``u_lane0`` to
``u_lane7`` into the ring return register, which drives ``ring_out_``. The
top uses two bits of the ring node's setting 0 (``cfg`` bits 0 and 1), and its
other settings are unused. Their defaults are 0.

.. list-table::
   :header-rows: 1

   * - setting 0 bit
     - function
   * - 0
     - while 1, drop flags, drop counters and the accepted count are held at 0
   * - 1
     - while 1, every regional gate is open

The top gives the ring node 32 status bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - sticky drop flags in bits 0 to 5 (malformed, unaligned, late,
       overlapping, queue full, incomplete), the aligned flag of the timebase
       in bit 6 (not sticky), and 0 in bit 7
   * - 1 to 6
     - 8-bit saturating counters in the order of the flags
   * - 7
     - grants accepted, modulo 256
   * - 8 to 11
     - timebase, byte 8 least significant
   * - 12 to 15
     - queue level of lane k (0 to 4) in bits 4(k mod 2) + 2 to 4(k mod 2)
       of byte 12 + k/2
   * - 16
     - ``busy`` of lane k in bit k
   * - 17
     - enable register of lane k's gate in bit k
   * - 18 to 31
     - 0

Flags and counters are cleared by a ``dsp_clk`` reset and by setting 0, bit 0.
Bytes 16 and 17 return through the access stages and are up to 4 cycles old.

Timing
------

Every path inside the ``dsp_clk`` domain is a single cycle. The long paths
along the spine are cut by the event stages, the access stages and the reset
stages. Two sets of paths cross domains and are timed as crossings: the FIFO
words from ``mac_clk`` registers to the ``dsp_clk`` word register, and the
access fields from the ring node's ``ring_clk`` registers to the leaf stores.
The SRAM inputs are driven through the arbiter from the store's registers and
need the hold padding of the floorplan.

Synthesized at the slow corner against 941 ps, with the lanes and SRAMs as
macros, the top's own logic comes to 27,991 cells, 8,340 of them registers
(synthesis of the release run of ``make signoff`` at commit 30094a1). The leaf
stores hold 2,832 of the registers, the scheduler 2,305, the ring node 905,
the event stages 672 and the access stages 584, and the specification gives
each unit's count. An
earlier trial synthesis of the top without its ring node came to 22,600
cells, and to 20,700 with register enables turned into clock gates. Every
path met 941 ps within 10 ps by that trial's estimate, which trades area
against the clock. Built for 650 ps, the longest path was the scheduler's
queue head compare (read index, head multiplexer, 32-bit compare, queue
level) at about 810 ps, so the 32-bit arithmetic of the decoder and the
counters is not the limit.

With the gates of release 2.0, the sources of commit 9414509 synthesized in the
same way, with the lane views of release 1.1, came to 23,086 cells besides the
16 macros, 8,340 of them registers and 128 of them ICG cells (the 120 gates of
"Clock gates" and the 8 regional gates). By the synthesis estimate of the
layout every path met 941 ps, with no margin, and the gating checks were not
reported on their own. By ``scripts/unit_cells.py`` the hold multiplexers fell
from 4,441 to 1,827.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - cells, release 1.1
     - cells, release 2.0
   * - ``u_leaf_store0`` to ``7``
     - 2,832
     - 9,189
     - 8,962
   * - ``u_scheduler``
     - 2,305
     - 8,943
     - 5,185
   * - ``u_ring_node``
     - 905
     - 2,913
     - 2,864
   * - ``u_access_stage0`` to ``3``
     - 584
     - 1,612
     - 1,810
   * - ``u_grant_decoder``
     - 460
     - 2,097
     - 1,566
   * - ``u_event_pipe0`` to ``7``
     - 672
     - 1,353
     - 1,405
   * - ``u_grant_ingress``
     - 342
     - 1,184
     - 608
   * - the other units and shared logic
     - 240
     - 700
     - 686
   * - top's own logic
     - 8,340
     - 27,991
     - 23,086

Verification
------------

A unit testbench with lane stand-ins compared the slot events at the lane
pins, the drop counters, the seed words and the access results cycle by cycle
with ``model/top.py``. It covered every drop reason, the LEAD_MIN boundary
(127 late, 128 accepted), the overlap boundary, a full queue, the timebase at
every ``slot_start`` equal to the granted T, a leaf seeded with its previous
burst's words, seed latency (7, and 8 with the last writeback word in the
``slot_start`` cycle), each reset alone mid-traffic with a transfer in the
first cycle after it, and accesses during seeds and writebacks. A second
testbench fed the decoder one word a cycle with 600 random grants. A third
ran the top with the lanes and the ring node as they stood, without samples:
every lane put out its error beat and every gate closed afterwards. All three
ran in the two-state and the four-state simulator, and no control output was
unknown after reset. Not checked: scan shift, the clock multiplexers and gates
beyond behavioural models of the kit cells, register access over the real
ring, and timing after layout.

With the gates of release 2.0, the locked top testbench passes its twelve runs
unchanged, with the assertion beside each gate active in every run. The run
``test=single_burst`` writes complementary patterns to words 252 and 253 of
every lane and reads word 253 of lane 0 right after word 252 of lane 7, so a
result word held in an access stage would show in the read. A trial with the
ring request term taken out of a flag gate's enable failed ``test=late_burst``
on that gate's assertion at the ring's flag clear. Not checked for the gates:
gate-level simulation, the gating checks after layout, and scan shift through
them.
