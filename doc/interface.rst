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
     - 1 selects ``scan_clk`` on every clock tree and opens every
       regional clock gate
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
     - seed words from the leaf store
   * - ``wb_valid``, ``wb_index[1:0]``, ``wb_leaf[5:0]``, ``wb_data[127:0]``
     - out
     - 137
     - dsp_clk
     - north
     - writeback words to the leaf store
   * - ``busy``
     - out
     - 1
     - dsp_clk
     - north
     - lane needs its clock (burst, drain, writeback)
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
       0 and 64 cycles after ``slot_start``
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
mapping of bits to QPSK points are given in the specification, lane section.

Symbol output
-------------

A lane puts out one beat every second cycle while a burst's payload leaves it.
``sym_first`` marks the first payload symbol and ``sym_last`` the last, and
``sym_leaf`` holds the slot's leaf on every beat. A burst that fails (preamble
not found, or slot ended before training finished) puts out a single beat
with ``sym_valid``, ``sym_first``, ``sym_last`` and ``sym_error`` all 1 and
``sym_data`` 0, and writes nothing back. Decision bits are 1 for a negative
component.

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

``gnt_ready`` is 0 while either the ``mac_clk`` or the ``dsp_clk`` domain is in
reset, while the grant FIFO is flushed after either reset, and while the FIFO
is full. The FIFO holds 8 words.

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
     - frequency offset, timing phase and polarization state, laid out in the
       specification, lane section

Tap t belongs to filter t / 6 (0 ``hxx``, 1 ``hxy``, 2 ``hyx``, 3 ``hyy``)
at index t mod 6. Indices from ``EQ_TAPS`` to 5 are 0.

A leaf whose valid flag is 0 is seeded with the default taps (64 at index
``EQ_TAPS/2`` rounded down on ``hxx`` and ``hyy``, every other tap 0) and a
word 3 of 0, and its SRAM words are not read. A burst that reached tracking
writes its four words back at the end of the slot and sets its leaf's flag.

At ``slot_start``, as seen at the leaf store, the store sends the four seed
words to the lane. The lane holds all four at most 12 cycles after
``slot_start``.
