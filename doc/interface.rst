Interface
=========

Heron-BMRX is seen from outside at the ports of ``heron_bmrx`` and, as a
hardened partition, at the ports of ``bmrx_lane``. This manual gives every
port, the word formats of the grant stream and the register ring, the register
maps, the leaf store layout, and the outcome wherever two requests can meet on
one address or resource.

Conventions
-----------

Resets are active low. At the top they are asynchronous ports that are
synchronized where they enter. Every register inside uses a synchronous reset,
so a reset takes effect only while its clock runs. A reset must be held low for
at least 8 cycles of its own clock.

Signals in the lane interface are synchronous to the named clock and are
registered inside the lane on both directions. A pulse lasts exactly one cycle.

A burst occupies one slot on one lane. Times on the timebase are counted in
``dsp_clk`` cycles. A symbol is two cycles long.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``dsp_clk``
     - in
     - 1
     -
     - 941 ps sample clock, south-west corner
   * - ``mac_clk``
     - in
     - 1
     -
     - 2.56 ns MAC clock, grant stream only
   * - ``ring_clk``
     - in
     - 1
     -
     - 10 ns register ring clock
   * - ``scan_clk``
     - in
     - 1
     -
     - 10 ns shift clock, selected in shift mode
   * - ``dsp_rst_n``
     - in
     - 1
     - async
     - reset of the ``dsp_clk`` domain
   * - ``mac_rst_n``
     - in
     - 1
     - async
     - reset of the ``mac_clk`` domain
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - reset of the ``ring_clk`` domain
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` on every clock tree and opens the top's
       clock gates (the lanes' gates open on ``scan_en``)
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - shift enable
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - 18
     - scan_clk
     - chains 2k and 2k+1 in lane k, chains 16 and 17 in the top
   * - ``smp_valid[7:0]``
     - in
     - 8
     - dsp_clk
     - sample valid, bit k for lane k
   * - ``smp_xi[47:0]``, ``smp_xq[47:0]``, ``smp_yi[47:0]``, ``smp_yq[47:0]``
     - in
     - 4 x 48
     - dsp_clk
     - signed 6-bit samples, bits 6k+5 to 6k for lane k
   * - ``sym_valid[7:0]``
     - out
     - 8
     - dsp_clk
     - symbol valid, bit k for lane k
   * - ``sym_data[31:0]``
     - out
     - 32
     - dsp_clk
     - decisions XI, XQ, YI, YQ of lane k in bits 4k+3 to 4k
   * - ``sym_leaf[47:0]``
     - out
     - 48
     - dsp_clk
     - leaf ID of lane k in bits 6k+5 to 6k
   * - ``sym_first[7:0]``, ``sym_last[7:0]``, ``sym_error[7:0]``
     - out
     - 3 x 8
     - dsp_clk
     - burst flags of lane k
   * - ``gnt_data[31:0]``, ``gnt_valid``
     - in
     - 33
     - mac_clk
     - grant stream
   * - ``gnt_ready``
     - out
     - 1
     - mac_clk
     - grant stream ready
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - 9
     - ring_clk
     - register ring input
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - 9
     - ring_clk
     - register ring output

``test_mode`` and ``scan_en`` are 0 in the functional mode and 1 in shift mode.
A capture cycle has ``test_mode`` at 1 and ``scan_en`` at 0 (*Specification*,
"Clocks and modes").
The sample ports of lane k connect straight to the sample pins of ``u_lane<k>``
and the lane's scan ports straight to ``scan_in``/``scan_out`` bits 2k and
2k+1.

Lane ports
----------

``bmrx_lane`` has one parameter, ``EQ_TAPS``. The top instantiates it without
an override.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - function
   * - ``dsp_clk``
     - in
     - 1
     -
     - north, centre
     - gated lane clock from the regional gate
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - ring clock
   * - ``dsp_rst_n``
     - in
     - 1
     - dsp_clk
     - north
     - synchronous reset from the top's reset distribution
   * - ``ring_rst_n``
     - in
     - 1
     - ring_clk
     - north
     - synchronous reset from the top's reset distribution
   * - ``smp_valid``, ``smp_xi[5:0]``, ``smp_xq[5:0]``, ``smp_yi[5:0]``,
       ``smp_yq[5:0]``
     - in
     - 25
     - dsp_clk
     - south
     - samples from the channelizer
   * - ``slot_start``
     - in
     - 1
     - dsp_clk
     - north
     - pulse at the slot start named by the grant
   * - ``slot_leaf[5:0]``, ``slot_length[11:0]``
     - in
     - 18
     - dsp_clk
     - north
     - leaf and payload length of the slot, valid with ``slot_start``
   * - ``slot_end``
     - in
     - 1
     - dsp_clk
     - north
     - pulse at the last cycle of the slot
   * - ``seed_valid``, ``seed_index[1:0]``, ``seed_data[127:0]``
     - in
     - 131
     - dsp_clk
     - north
     - seed words from the leaf store, index and data valid only with
       ``seed_valid``
   * - ``wb_valid``, ``wb_index[1:0]``, ``wb_leaf[5:0]``, ``wb_data[127:0]``
     - out
     - 137
     - dsp_clk
     - north
     - writeback words to the leaf store, index, leaf and data valid with
       ``wb_valid``
   * - ``busy``
     - out
     - 1
     - dsp_clk
     - north
     - lane needs its clock (burst, drain, writeback, and the seed check
       up to cycle 13)
   * - ``cfg_pending``
     - out
     - 1
     - ring_clk
     - north
     - a committed setting has not yet been copied to the ``dsp_clk`` side
   * - ``sym_valid``, ``sym_data[3:0]``, ``sym_leaf[5:0]``, ``sym_first``,
       ``sym_last``, ``sym_error``
     - out
     - 14
     - dsp_clk
     - north
     - symbols and tags, to the top's output registers
   * - ``ring_in_data[7:0]``, ``ring_in_valid``
     - in
     - 9
     - ring_clk
     - west
     - ring from the previous node
   * - ``ring_out_data[7:0]``, ``ring_out_valid``
     - out
     - 9
     - ring_clk
     - east
     - ring to the next node
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - shift enable
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 4
     - scan_clk
     - south
     - the lane's two scan chains

In shift mode both clock pins carry ``scan_clk``. The scan ports stand in the
RTL with ``scan_out`` tied low, and the chains are stitched after placement.

Burst format
------------

Every burst has the same layout, in symbols at 531.25 MBd on both
polarizations.

.. list-table::
   :header-rows: 1

   * - field
     - symbols
     - content
   * - acquisition window
     - 32
     - the burst's first preamble sample reaches the lane's sample pins between
       0 and 64 cycles (inclusive) after ``slot_start``
   * - preamble
     - 64
     - the 32-symbol sequence of each polarization sent twice
   * - training
     - 256
     - known symbols, one PRBS sequence for each polarization
   * - payload
     - L
     - data, 1 to 4095 symbols, as the grant states
   * - guard
     - 32
     - no symbols; the lane drains and writes back

A slot of payload length L therefore lasts ``SLOT_CYCLES(L) = 2 x (32 + 64 +
256 + L)`` cycles from ``slot_start`` to ``slot_end`` inclusive, and the next
slot on the same lane may start no earlier than ``SLOT_CYCLES(L) + 64`` cycles
after the previous slot start (the guard).

The preamble sequences, the training sequences, their generators and the
mapping of bits to QPSK points are given in *Specification*
(specification.rst), "Lane", and the generators in ``model/sequences.py``.

Symbol output
-------------

A lane puts out one beat every second cycle while a burst's payload leaves it.
``sym_first`` marks the first payload symbol and ``sym_last`` the last, and
``sym_leaf`` holds the slot's leaf on every beat. A burst that fails (preamble
missed or late, or ``slot_end`` before the cycle of the first payload sample)
puts out a single beat with ``sym_valid``, ``sym_first``, ``sym_last`` and
``sym_error`` all 1 and ``sym_data`` 0, and writes nothing back. Decision bits
are 1 for a negative component. A ``slot_end`` in the cycle of the first
payload sample (p + 578, *Lane*, "Sample timing") or later is ignored. The
burst then puts out all L payload beats, decided on whatever the sample pins
carry after the slot's end, and writes back.

.. list-table:: outcome of a burst
   :header-rows: 1

   * - outcome
     - ``sym_`` beats
     - writeback, leaf entry and flag
     - lane status byte 1
     - lane counters
   * - received
     - payload, ``sym_first`` on the first and ``sym_last`` on the last
       beat
     - four words, the entry is replaced and the flag set
     - bits 0 and 1
     - bytes 8, 9 count it
   * - missed preamble
     - failure beat in cycle 134
     - none, entry and flag unchanged
     - bit 2
     - bytes 10, 11 count it
   * - late preamble
     - failure beat in cycle 135 to 197
     - none, entry and flag unchanged
     - bits 2 and 6
     - bytes 10, 11 count it
   * - slot ended early
     - failure beat 2 cycles after ``slot_end``
     - none, entry and flag unchanged
     - bits 2 and 5, bit 0 when the preamble had been found and the failure
       beat comes in cycle 135 or later, bit 6 instead of bit 0 when the beat
       falls in the late preamble's cycle
     - bytes 10, 11 count it

Cycles count from ``slot_start`` at the lane's pins, and *Lane* (lane.rst),
"Burst phases", gives the failure beat of a late preamble and of a slot that
ends during the late-preamble check. A failed burst never puts out more than
one beat, also when its ``slot_end`` and its decision fall together. The
status bytes of the last burst are given in *Lane*, "Status". For a missed or
late preamble bytes 2, 3 and 6 hold the burst's best metric and timing, but
bytes 4 and 5 hold the frequency estimate of an earlier slot, because a
burst's own estimate is completed only after its failure beat.

The outcome depends on where the burst's first preamble symbol is on time in
its slot (sample d, counted from ``slot_start``). The lane model's outcome for
every d from 0 to 130 is tabled in *Lane*, "Arrivals after the window".

.. list-table:: outcome by arrival
   :header-rows: 1

   * - d
     - best metric in the window
     - outcome
   * - 0 or 1
     - at least the threshold at the burst's own timing
     - received, at a timing within one sample
   * - 0 or 1
     - at least the threshold only with the second preamble half
     - late preamble
   * - 2 to 64
     - at least the threshold
     - received, at a timing within one sample
   * - 65
     - at least the threshold
     - received at timing 64, or late preamble
   * - 66 and later
     - at least the threshold
     - late preamble
   * - any
     - below the threshold
     - missed preamble

Past the window the best metric comes from the burst's first preamble symbols
at the window's end, and it falls as d grows, so a burst far enough past the
window is missed (*Lane*, "Arrivals after the window", gives the arrivals).

These outcomes hold for a threshold above the largest metric of noise alone
(about 320, below the default of 384) and were measured with noise as in the
benches. At a constant level they hold over the whole frequency range. At the
window's ends (d = 0, 1, 63 and 64) they were also measured without noise at
every offset of the range, 24 carrier phases, four polarization cases and
levels from the threshold up (*Lane*, "Arrivals after the window", table
"phase"). A lower threshold lets the search find noise, and such a burst is
not marked late and writes back a wrong payload. A burst inside the window
whose level rises steeply between the preamble halves can be marked late and
fail, with its leaf's entry and flag unchanged (*Lane*, "Peak search" and
"Arrivals after the window"). A burst at d = 0 or 1 whose first preamble half
stays below the threshold while its second half reaches it fails in the same
way at any level, because the search never takes a burst inside the window at
its second half.

Ranging must still place every burst within the window, because a burst
after it is lost. It no longer changes its leaf's entry or flag.

The top registers every lane's symbol outputs once more before its ``sym_``
ports.

Grant stream
------------

The MAC sends commands as 32-bit words on ``gnt_data`` with ``gnt_valid`` and
``gnt_ready`` (a word moves in every ``mac_clk`` cycle in which both are 1).
Every command is two words. Bit 31 is 1 on the first word and 0 on the second.

.. list-table:: first word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1, first word
   * - 30:29
     - kind: 0 grant, 1 timebase alignment, 2 and 3 reserved
   * - 28:26
     - lane
   * - 25:20
     - leaf
   * - 19:8
     - payload length L in symbols (grant), 0 for an alignment
   * - 7:0
     - bits 31 to 24 of the time T

.. list-table:: second word
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 0, second word
   * - 30:24
     - 0
   * - 23:0
     - bits 23 to 0 of the time T

For a grant, T is the slot start on the timebase. For an alignment, T is the
value that the timebase takes; it is loaded when the command is decoded on
the ``dsp_clk`` side and counts on from there.

The decoder discards second words until it sees a first word. A first word
that follows a first word drops the earlier partial command. A reset of either
the ``mac_clk`` or the ``dsp_clk`` domain drops a partial command.

Grant rules
-----------

The grant decoder checks each complete command in the order below, and the
first rule that applies decides its outcome. Dropped commands are counted in
the top's status registers (see the register map), each reason in its own
sticky flag and 8-bit saturating counter.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - reserved kind, a second word with bits 30:24 not 0, or a grant with L = 0
     - dropped as malformed
   * - alignment
     - timebase loaded with T, grants accepted from then on
   * - grant while the timebase is not aligned since the last ``dsp_clk``
       reset
     - dropped as unaligned
   * - grant whose start is less than ``LEAD_MIN`` = 128 cycles ahead of the
       timebase at decode, or in the past (T minus timebase, modulo 2^32, is
       2^31 or more)
     - dropped as late
   * - grant that starts before the end of the lane's last accepted slot plus
       the 64-cycle guard
     - dropped as overlapping
   * - grant to a lane whose queue holds 4 grants
     - dropped as queue full
   * - otherwise
     - queued for its lane

A first word followed by another first word, and a second word with no first
word before it, are counted as incomplete in their own flag and counter.

An alignment moves the timebase but not the grants already queued: each keeps
the slot start, in cycles from its decode, that its T meant when it was
decoded.

``gnt_ready`` is 0 while either the ``mac_clk`` or the ``dsp_clk`` domain is in
reset, while the grant FIFO is flushed after either reset, and while the FIFO
is full. The FIFO holds 8 words. A ``dsp_rst_n`` reaches ``gnt_ready`` through
the reset synchronizer and the flush crossing, so ``gnt_ready`` falls up to
20 ns after the port falls. Words taken in that time are dropped by the flush.
A ``mac_rst_n`` clears ``gnt_ready`` once it has passed its synchronizer
(*Top*, "Grant FIFO"). Words taken before ``gnt_ready`` falls are decoded or
dropped by the flush, depending on whether the ``dsp_clk`` side has read them,
and no command pairs words from both sides of the flush.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - reset
     - what it does
   * - ``dsp_rst_n`` alone
     - clears the timebase (grants refused until the next alignment), every
       grant queue, every lane's burst and output, the leaf valid flags and the
       ``dsp_clk`` side of the grant FIFO, which flushes the ``mac_clk`` side
       through the flush handshake. The lanes' ``dsp_clk`` copies of their
       settings return to defaults and are then sent again from the ring side,
       so the lanes use the committed settings again without a ring access.
       Ring accesses go on; a leaf store access waits until the reset ends.
   * - ``mac_rst_n`` alone
     - clears the ``mac_clk`` side of the grant FIFO and flushes the ``dsp_clk``
       side through the flush handshake. Queued grants and bursts go on.
   * - ``ring_rst_n`` alone
     - clears every ring node, the holding registers and the committed
       settings; the defaults are then sent to the ``dsp_clk`` side, and every
       lane takes them at its next slot start. A burst in progress ends with
       the settings it started with.

No port accepts a transfer while the logic behind it is in reset: the grant
stream holds ``gnt_ready`` low, the ring drops input bytes and holds
``ring_out_valid`` low, and a lane ignores samples and slot events.

Leaf store
----------

Each lane has one ``fakeram_256x128``. Leaf n of the lane occupies addresses
4n to 4n+3.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0 to 2
     - taps 8w to 8w+7, tap s of the word in bits 16s+15 to 16s (I in the low
       byte, Q in the high byte, signed, 64 is 1.0)
   * - 3
     - frequency offset, timing phase and polarization state, laid out in
       *Lane* (lane.rst), "Seed load and writeback"

Tap t belongs to filter t / 6 (0 ``hxx``, 1 ``hxy``, 2 ``hyx``, 3 ``hyy``)
at index t mod 6. Indices from ``EQ_TAPS`` to 5 are 0.

A leaf whose valid flag is 0 is seeded with the default taps (64 at index
``EQ_TAPS/2`` rounded down on ``hxx`` and ``hyy``, every other tap 0) and a
word 3 of 0, and its SRAM words are not read. A burst that reached tracking
writes its four words back at the end of the slot and sets its leaf's flag.

At ``slot_start``, as seen at the leaf store, the store sends the four seed
words to the lane. The lane holds all four at most 12 cycles after
``slot_start``.

Clock gates
-----------

The top clocks its SRAMs and most of its register banks through ICG cells,
each in the domain of the registers it drives, with ``test_mode`` on its test
enable. A gate on a register bank is open in every cycle in which a register
of the bank loads, and in every cycle of the reset of its unit, because the
registers reset synchronously. Ports see the gates only in the words that are
valid with a strobe, which hold their last value between strobes:

- ``seed_data`` at a lane changes only in a cycle with ``seed_valid`` or with
  a ring access result of its store, and ``slot_leaf`` and ``slot_length``
  only with ``slot_start``.
- The leaf store takes ``wb_index``, ``wb_leaf`` and ``wb_data`` only in a
  cycle with ``wb_valid``.

.. list-table::
   :header-rows: 1

   * - gates (k lane, e entry, s stage, i word)
     - domain
     - registers driven
     - enable
     - open in the cycles
   * - ``u_leaf_store<k>.u_sram_gate``
     - ``dsp_clk``
     - the SRAM's ``clk`` pin
     - the SRAM's chip enable
     - that end an SRAM access
   * - ``u_leaf_store<k>.u_writeback_gate``
     - ``dsp_clk``
     - 136, the registered writeback word with its index and leaf
     - ``wb_valid`` at the lane pin, or reset
     - with ``wb_valid``, and reset
   * - ``u_leaf_store<k>.u_flag_gate``
     - ``dsp_clk``
     - 64, the leaf valid flags
     - a ring request at the store, the fourth writeback word, or reset
     - of those, and reset
   * - ``u_leaf_store<k>.u_seed_gate``
     - ``dsp_clk``
     - 128, the word on ``seed_data`` and the access result
     - a seed word or an access result in the read stage, or reset
     - one before each ``seed_valid`` and each ``acc_done``, and reset
   * - ``u_scheduler.g_lane[k].g_entry[e].u_entry_gate``
     - ``dsp_clk``
     - 50, the wake cycle, leaf and length of queue entry e
     - a grant pushed into the entry, or reset
     - of the push, and reset
   * - ``u_scheduler.g_lane[k].u_end_gate``
     - ``dsp_clk``
     - 32, the free time of lane k's last slot
     - a grant pushed for lane k, or reset
     - of the push, and reset
   * - ``u_scheduler.u_offset_gate``
     - ``dsp_clk``
     - 32, the timebase offset
     - an alignment, or reset
     - of the alignment, and reset
   * - ``u_event_pipe<k>.g_stage[s].u_stage_gate``
     - ``dsp_clk``
     - 18, a stage of ``slot_leaf`` and ``slot_length``
     - the start event entering the stage, or reset
     - one a slot, and reset
   * - ``u_grant_decoder.u_first_gate``, ``u_command_gate``,
       ``u_check_gate``, ``u_push_gate``
     - ``dsp_clk``
     - 31, 88, 154 and 117, the held first word and the three command stages
     - a first word taken, a command completed, the stage before valid, or
       reset
     - in which a first word is taken, d, d + 1 and d + 2 of a command, and
       reset
   * - ``u_grant_ingress.u_read_gate``
     - ``dsp_clk``
     - 32, the FIFO's word register
     - a word read from the FIFO, or reset
     - of the read, and reset
   * - ``u_grant_ingress.g_word[i].u_word_gate``
     - ``mac_clk``
     - 32, FIFO word i
     - a write of word i
     - of the write, and never in reset, so that the ``dsp_clk`` side can
       still read the word until it sees the flush
   * - ``u_ring_node.u_holding_gate``, ``u_field_gate``
     - ``ring_clk``
     - 64 holding registers, 141 access fields
     - a ring write to them, or reset
     - of the write, and reset

The SRAM gate has no reset term, because the SRAM holds no reset state. It
passes the edge that ends every cycle with the chip enable high, and the SRAM
holds its read data while the chip enable is low, so the gate changes no word
read or written. The order of writeback, seed read and ring access, the seed
load (at most 12 cycles from ``slot_start`` at the store to the lane holding
all four words) and the cycle in which a writeback word is written are those
of "Leaf store" above.

Register ring
-------------

The registers of the top and of every lane are reached over a ring that is 8
bits wide with a valid, on ``ring_clk``. The ring runs from ``ring_in`` through
the top's node, then through lanes 0 to 7, and back through one more register
in the top to ``ring_out``. Each node registers every byte once, so a byte
leaves ``ring_out`` 10 ``ring_clk`` cycles after it enters ``ring_in``. Nodes
never hold or reorder bytes, and the replies leave in the order in which the
frames were sent.

Frame format
~~~~~~~~~~~~

A frame is 4 bytes on 4 consecutive cycles with ``ring_in_valid`` high. Frames
may follow each other with no idle cycle between them.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - content
   * - 0
     - 7
     - 1 write, 0 read
   * - 0
     - 6:4
     - 0, passed on unchanged
   * - 0
     - 3:0
     - hop count
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data, or the read result filled in by the addressed node
   * - 3
     - 7:0
     - status, sent as 0 and set by the addressed node

A node that receives a hop count of 0 takes the frame and passes it on with the
hop count set to 15, so no later node takes it. A node that receives a hop
count from 1 to 14 passes the frame on with the count reduced by 1, and a count
of 15 is passed on unchanged. The top's node is therefore reached with hop
count 0 and lane k with hop count k + 1. A frame sent with a count from 9 to 14
is taken by no node and leaves the ring with its count reduced by 9 and its
status byte 0.

The node that takes a read puts the register value into byte 2. The node that
takes a write passes byte 2 on unchanged. Both set bits 2:0 of byte 3 and pass
bits 7:3 on unchanged.

.. list-table:: status byte
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - taken
     - The frame reached the node named by its hop count.
   * - 1
     - refused
     - The register is busy. This is a write to a setting or ``COMMIT`` while
       a commit is pending, a write to an access register while an access is
       busy, or a read of ``ACC_RDATA`` while an access is busy. Nothing is
       changed, and a refused read returns 0.
   * - 2
     - no such register
     - Nothing is at the address, or a write was sent to a read-only
       register. Nothing is changed, and a read returns 0.

A frame whose valid falls before its fourth byte is cut short. Every node
passes its bytes on with the hop count handled as above, and the addressed node
fills in byte 2 of a read, but no node writes a register, starts a commit, a
snapshot or an access, or sets a status byte.

Settings and commit
~~~~~~~~~~~~~~~~~~~

Every node holds 8 setting bytes in three copies. Ring writes go to the holding
registers, which read back at once. A write to ``COMMIT`` copies the whole
holding set into the committed set and sends the committed set to the
``dsp_clk`` side, where it is loaded in one ``dsp_clk`` cycle. The ``dsp_clk``
side therefore only ever shows a whole committed set or the defaults. A lane
uses its ``dsp_clk`` copy from the next slot start on (doc/lane.rst).

``COMMIT`` reads 1 from the commit until the ``dsp_clk`` side holds the set
and the transfer has returned to idle. While it reads 1, writes to the settings
and to ``COMMIT`` are refused. Software therefore writes the settings, writes
``COMMIT`` and polls ``COMMIT`` until it reads 0 before it writes the next set.
While ``dsp_clk`` runs, ``COMMIT`` reads 0 again no later than 10 ``ring_clk``
cycles after the commit frame's last byte has reached the node. A lane whose
clock is gated keeps the commit pending until its clock runs again.

``COMMIT`` also reads 1 while the node sends the defaults after a ring reset and
while it sends the committed set again after a ``dsp_rst_n`` reset. Writes to
the settings are refused during these transfers as well, which includes the
first frames after a ring reset. While ``dsp_clk`` runs, ``COMMIT`` reads 0
again no later than 12 ``ring_clk`` cycles after the reset has ended at the
node, 15 after the reset port of ``heron_bmrx`` rises.

Status snapshots
~~~~~~~~~~~~~~~~

Status bytes are read from a snapshot that the ``dsp_clk`` side captures as a
whole in one ``dsp_clk`` cycle and that the node then copies to the ring side.
A snapshot is requested by a write to ``SNAPSHOT`` (any data) or by a read of
status byte 0. A status read always returns the last complete snapshot at once
and never waits for ``dsp_clk``.

``SNAPSHOT`` bit 0 (done) reads 1 when no request is open, and bit 1 (valid)
reads 1 once a snapshot has been taken since the last ring reset. Status bytes
read 0 while valid is 0. While ``dsp_clk`` runs, done returns to 1 no later
than 6 ``ring_clk`` cycles after the request reaches the node, or 12 cycles if
the request arrives while the previous transfer is still ending. With the lane
clock gated, the request stays open, done stays 0 and reads return the
previous snapshot.

The bytes of one pass come from one snapshot when the pass waits for done to
read 1 and reads the status bytes from the highest down, so that byte 0 is
read last. The read of byte 0 then requests the snapshot for the next pass.

Indirect access
~~~~~~~~~~~~~~~

The top's node gives the ring access to the leaf stores. Software writes
``ACC_LANE``, ``ACC_CMD``, ``ACC_ADDR`` and, for a write, ``ACC_WDATA0`` to
``ACC_WDATA15`` (byte k is bits 8k+7 to 8k of the word). It then writes
``ACC_GO`` (any data) and polls ``ACC_GO`` until bit 0 (busy) reads 0. While
``dsp_clk`` runs and no reset comes between, busy reads 0 again no later than
10 ``ring_clk`` cycles after the ``ACC_GO`` frame's last byte has reached the
node. The result is then in ``ACC_RDATA0`` to ``ACC_RDATA15``, in the same
byte order.

.. list-table::
   :header-rows: 1

   * - ``ACC_CMD``
     - access
     - ``ACC_RDATA`` afterwards
   * - 0
     - read SRAM word ``ACC_ADDR`` of lane ``ACC_LANE``
     - the word
   * - 1
     - write ``ACC_WDATA`` to SRAM word ``ACC_ADDR`` of lane ``ACC_LANE``
     - 0
   * - 2
     - clear the 64 leaf valid flags of lane ``ACC_LANE``
     - 0
   * - 3
     - read the 64 leaf valid flags of lane ``ACC_LANE``
     - flag n in bit n, bytes 8 to 15 are 0

While busy reads 1, writes to the access registers, ``ACC_GO`` included, are
refused and reads of ``ACC_RDATA`` are refused. The other access registers can
be read at any time.

On the ``dsp_clk`` side the node raises ``acc_req`` and holds it high until
the cycle that follows the ``acc_done`` pulse. ``acc_lane``, ``acc_cmd``,
``acc_addr`` and ``acc_wdata`` come from ``ring_clk`` registers. They are
stable from at least two ``dsp_clk`` cycles before ``acc_req`` rises until at
least two ``ring_clk`` cycles after it falls, because the ring refuses writes
to them until the transfer back to ``ring_clk`` has ended. They are undefined
while no access is busy. The leaf store pulses ``acc_done`` once for each
access, with ``acc_rdata`` valid in the same cycle (0 for commands 1 and 2).
``acc_req`` is low during ``dsp_rst_n``.

An access and a lane's writeback can meet on one entry. A writeback word is
written in the cycle it reaches the leaf store, and an access that reaches the
store in that cycle waits for the next free cycle (*Top*, "Writeback and
flags"). The four words of a writeback come in consecutive cycles, so an
access that meets any of them is served once, after the fourth word and the
leaf's flag have been written. A read therefore returns a word either as it
stood before the writeback or as the writeback wrote it. A write served before
the writeback's first word is overwritten by the writeback, and a write that
waited replaces the written word. A clear served before the fourth word leaves
that writeback's flag set.

Reset behaviour of the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a node's ``ring_rst_n`` is low, it drops its input bytes and holds
``ring_out_valid`` low. A frame whose first byte arrives in the first cycle
after the reset is taken, provided that ``ring_in_valid`` was low in the last
cycle of the reset. A node that leaves reset in the middle of a frame drops
bytes until it has seen ``ring_in_valid`` low for one cycle, so it never reads
a frame from its middle. For this reason the ``ring_rst_n`` of a node must
rise no later than that of the node before it on the ring.

.. list-table::
   :header-rows: 1

   * - reset
     - effect on the ring nodes
   * - ``ring_rst_n``
     - Holding and committed settings return to the defaults, and each node
       then sends the defaults to its ``dsp_clk`` side by itself. The
       snapshot is cleared, and each node requests a new one by itself.
       ``ACC_RDATA`` reads 0 until the next access ends. The access registers
       return to 0, except while an access that was started before the reset
       is still running on the ``dsp_clk`` side. That access ends normally and
       keeps its registers, and ``ACC_GO`` reads busy until it has ended. An
       access that the ``dsp_clk`` side has not taken, such as one that waits
       through a ``dsp_rst_n``, is dropped, and its registers return to 0.
   * - ``dsp_rst_n``
     - The node's ``dsp_clk`` copy of the settings returns to the defaults
       during the reset. The committed set is then sent again by itself, so
       the settings return without a ring access. An open snapshot request is
       served after the reset ends. An indirect access that the leaf store
       had not finished is issued again after the reset, so a write or a
       clear can be done twice. An access started during the reset waits
       until the reset ends, unless a ring reset drops it first.

Register map of the top
~~~~~~~~~~~~~~~~~~~~~~~

The top's node is reached with hop count 0. The meaning of its settings and
status bytes is given in doc/top.rst. Reset values are those after
``ring_rst_n``. ``CFG_DEFAULTS`` is the node's parameter, with setting k in
bits 8k+7 to 8k.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00 to 0x07
     - ``SETTING0`` to ``SETTING7``
     - read, write
     - ``CFG_DEFAULTS``
     - holding registers of the settings
   * - 0x08
     - ``COMMIT``
     - read, write
     - 0x01
     - a write commits the holding set, and bit 0 reads 1 while a commit is
       pending
   * - 0x09
     - ``SNAPSHOT``
     - read, write
     - 0x00
     - a write requests a snapshot, bit 0 is done and bit 1 is valid
   * - 0x0A
     - ``ACC_LANE``
     - read, write
     - 0x00
     - lane of the access, bits 2:0, and bits 7:3 read 0
   * - 0x0B
     - ``ACC_CMD``
     - read, write
     - 0x00
     - command of the access, bits 1:0, and bits 7:2 read 0
   * - 0x0C
     - ``ACC_ADDR``
     - read, write
     - 0x00
     - SRAM word address of the access
   * - 0x0D
     - ``ACC_GO``
     - read, write
     - 0x00
     - a write starts the access, and bit 0 reads 1 while it is busy
   * - 0x20 to 0x3F
     - ``STATUS0`` to ``STATUS31``
     - read
     - 0x00
     - status bytes of the last snapshot, and a read of ``STATUS0`` requests
       the next one
   * - 0x40 to 0x4F
     - ``ACC_WDATA0`` to ``ACC_WDATA15``
     - read, write
     - 0x00
     - write data of the access
   * - 0x50 to 0x5F
     - ``ACC_RDATA0`` to ``ACC_RDATA15``
     - read
     - 0x00
     - result of the last access

Register map of a lane
~~~~~~~~~~~~~~~~~~~~~~

Lane k is reached with hop count k + 1. The meaning of its settings and
status bytes is given in doc/lane.rst.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00 to 0x07
     - ``SETTING0`` to ``SETTING7``
     - read, write
     - ``CFG_DEFAULTS``
     - holding registers of the settings
   * - 0x08
     - ``COMMIT``
     - read, write
     - 0x01
     - a write commits the holding set, and bit 0 reads 1 while a commit is
       pending
   * - 0x09
     - ``SNAPSHOT``
     - read, write
     - 0x00
     - a write requests a snapshot, bit 0 is done and bit 1 is valid
   * - 0x10 to 0x1F
     - ``STATUS0`` to ``STATUS15``
     - read
     - 0x00
     - status bytes of the last snapshot, and a read of ``STATUS0`` requests
       the next one

Every other address of either node has no register. The ``dsp_clk`` copy of
the settings is the ``cfg`` port of the node, with setting k in bits 8k+7 to
8k. The lane's ``cfg_pending`` port is a ``ring_clk`` register that follows
``COMMIT`` bit 0. It rises together with the bit on a write to ``COMMIT``,
otherwise one cycle after it, and falls one cycle after it.
