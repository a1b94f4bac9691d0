Specification
=============

Heron-BMRX receives the upstream bursts of eight subcarriers of a coherent
point-to-multipoint hub. Every leaf transmits in a granted time slot on its own
subcarrier, so every burst arrives cold and is acquired from its preamble. The
block is built in ASAP7 for a 1.0625 GHz sample clock. Its top level,
``heron_bmrx``, holds eight copies of the hardened lane partition ``bmrx_lane``
(``u_lane0`` to ``u_lane7``, lane 0 at the west end), eight
``fakeram_256x128`` SRAMs and the logic common to all lanes. The ports and
protocols are specified in *Interface* (interface.rst).

Data flow
---------

The channelizer delivers one T/2-spaced sample per polarization per cycle to
every lane, as 6-bit I and Q with a valid. A lane acquires the burst, trains a
2x2 butterfly equalizer, tracks the carrier phase and slices DP-QPSK decisions.
It puts out one symbol every second cycle, tagged with the leaf and the burst
flags, and the top registers the symbols once more before the ``sym_`` ports
on the north edge, where the framer takes them.

The top takes the grant schedule from the MAC on a 32-bit valid/ready stream
in the ``mac_clk`` domain. It keeps a 32-bit timebase in ``dsp_clk`` cycles,
queues the grants of each lane and sends the lane its slot start and slot end
events. Each lane has one SRAM in the top, its leaf store, which holds the
equalizer taps and the acquisition state of the lane's 64 leaves. A leaf's
entry seeds its burst and is written back when the burst ends. Control and
status travel on an 8-bit register ring in the ``ring_clk`` domain, which
passes through the top and then through every lane.

A burst
~~~~~~~

A burst occupies one slot on one lane, with the layout given in *Interface*,
"Burst format". The lane's burst controller takes the leaf and the payload
length from the slot start and steps through four phases: idle, acquisition,
training and tracking.

1. At the slot start the leaf store sends the leaf's four words, and the lane
   holds them within 12 cycles.
2. In acquisition, four complex correlators compare the received X and Y
   samples with the X and Y preambles over a 32-symbol window at T/2. The
   correlation peak gives the symbol timing, the two repeated preamble halves
   give the frequency offset, and the 2x2 correlation matrix gives the
   polarization rotation. The derotator's NCO starts from the stored frequency
   offset and is refined by acquisition.
3. In training, the equalizer starts from the leaf's stored taps and converges
   by data-aided LMS over the 256 known training symbols.
4. In tracking, the LMS update and the carrier recovery run on decisions, and
   the payload leaves the lane as ``sym_`` beats.
5. At the slot end the lane drains. A burst that reached tracking writes its
   four words back and sets its leaf's valid flag. A burst whose preamble was
   not found or was marked late (*Lane*, "Late preamble"), or whose slot
   ended before the cycle of its first payload sample, writes nothing and
   puts out a single beat with ``sym_error`` set.

The acquisition window takes the first preamble symbol from 0 to 64 samples
after the slot start. A burst that arrives later can be found on the leading
edge of its preamble at a wrong timing, so the search goes on past the window
and fails the burst when twice a metric there exceeds three times the best one
(*Lane*, "Late preamble"). The bound of 1.5 on the guard ratio, the largest
metric after the window over the best one, lies between the ratios that the
lane model measures for bursts found inside the window and after it:

.. list-table::
   :header-rows: 1

   * - bursts
     - bench channel with noise
     - same with a frequency offset of 5 x 10^-3 turn per sample
     - same at 7.2 x 10^-3 turn per sample either way
     - level rising 6.6-fold between the preamble halves
   * - found within the window and one sample of their timing, largest ratio
     - 1.030
     - 0.924
     - 1.161
     - 1.950
   * - found after the window, smallest ratio
     - 2.878
     - 2.226
     - 1.887
     - none found
   * - bound over the largest ratio within the window
     - 1.46
     - 1.62
     - 1.29
     - 0.77
   * - smallest ratio after the window over the bound
     - 1.92
     - 1.48
     - 1.26
     - none found

The ends of the frequency range give both the largest ratio inside the window
and the smallest after it of all the constant-level cases, so their margins
hold for every case at a constant level. In those cases none of the 15,595
bursts found inside the window is marked late, and every one of the 10,171
found after it is, so no burst past the window writes back. A rising level
costs bursts inside the window instead. In the rising case 241 of 785 bursts
found within one sample of their timing fail as late preambles, and their
leaves' entries and flags stay as they were. A best at the window's last two
positions must also repeat its peak 64 samples later with at least 5/8 of its
repeat metric, which adds the larger of the absolute real and imaginary
parts of each correlation to the metric and so changes by 12% at most with
their phase. This tells a burst at d = 63
or 64 from the second preamble half of one at d = 0 or 1 at every frequency
offset and carrier phase. The lane model measures repeat ratios from 0.722 for
the first and up to 0.515 for the second, margins of 1.16 and 1.21 on the
bound (*Lane*, "Peak search"). Every outcome
assumes a detection threshold above the largest metric of noise alone. The cases and the outcome at
every arrival are given in *Lane*, "Arrivals after the window".

Lane
~~~~

The lane's units, formats and phases are specified in *Lane* (lane.rst), and
the equalizer, LMS update, carrier recovery and slicer in *Lane back end*
(lane_backend.rst). The plan sized the lane at ``EQ_TAPS`` = 5, and the lane is
built at 3 (see "Sizing parameter"). Registers and cells are those of the
lane's synthesis in the release run of ``make signoff`` at commit 30094a1,
counted by unit as "Area" describes.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
     - planned cells
     - registers
     - cells
   * - input registers
     - ``u_input``
     - port registers for the samples, slot events and seed words
     - 300
     - 177
     - 215
   * - acquisition
     - ``u_acquisition``
     - delay line, four complex correlators, peak search, frequency offset
       and polarization estimate
     - 8,000
     - 2,539
     - 8,645
   * - derotator
     - ``u_derotator``
     - NCO, sine and cosine table, two complex multipliers
     - 2,000
     - 270
     - 1,533
   * - equalizer
     - ``u_backend.u_equalizer``
     - 2x2 butterfly FIR at T/2, four filters of ``EQ_TAPS`` complex taps,
       one X and one Y output per symbol from one set of multipliers used in
       turn
     - 7,000
     - 368
     - 5,615
   * - LMS update
     - ``u_backend.u_lms``
     - error, error derotated by the carrier phase, gradient products, tap
       accumulators
     - 5,000
     - 497
     - 6,335
   * - carrier recovery
     - ``u_backend.u_carrier``
     - decision-directed phase loop per polarization, derotation of the
       equalizer output
     - 2,000
     - 142
     - 1,956
   * - slicer and output
     - ``u_backend.u_slicer``, ``u_output``
     - DP-QPSK decisions, leaf tag, burst flags, registers of the ``sym_``,
       ``wb_`` and ``busy`` ports
     - 500
     - 161
     - 856
   * - burst controller
     - ``u_burst_ctrl``
     - phases, seed load, writeback, settings taken at slot start
     - 1,500
     - 226
     - 916
   * - ring node
     - ``u_ring_node``
     - ring stage, lane registers, crossings to ``dsp_clk``
     - 700
     - 422
     - 1,478
   * - not attributed
     -
     - logic that several units drive and read
     -
     -
     - 2
   * - lane
     -
     -
     - 27,000
     - 4,802
     - 27,551

The lane comes within 600 cells of the plan's 27,000 only because ``EQ_TAPS``
was lowered to 3 after the first synthesis, which found the back end at 5 taps
4,700 cells over its plan (*Lane back end*). At 3 taps the LMS update is still
1,300 cells over, in its gradient products and 16-bit tap accumulators. The
acquisition is 600 over, and its delay line alone takes 3,652 cells, 1,638 of
them registers that hold 63 entries of each polarization. The ring node is 780
over, mostly because its status crossing holds the 128-bit snapshot twice,
once on each side of the crossing. The slicer and output are 360 over because
the output unit also registers the 128-bit writeback word. The derotator, the
carrier recovery and the burst controller came in under their plan. The
carrier recovery's figure includes the 877 cells that the count by fan-out
cannot place among the back end's units. Its derotation of the equalizer
output is among them, because it feeds both the slicer and the LMS update
and is fed by both the equalizer and the carrier loop.

The layout of leaf store word 3 (frequency offset, timing phase and
polarization state) and the fixed-point formats are given in *Lane*. The known
sequences are generated as below, and ``model/sequences.py`` produces them.
Both generators are Fibonacci registers that shift towards the most
significant bit and feed back the XOR of the tapped stages. They put out their
last stage before each shift, so the first bit is the seed's last stage. Each
symbol takes two bits, I first, and a 1 bit is the negative component.

=========================  ====================  ======  ======  =======
sequence                   generator             seed X  seed Y  symbols
=========================  ====================  ======  ======  =======
preamble half, sent twice  PRBS7, x^7 + x^6 + 1  0x04    0x1F    32
training                   PRBS9, x^9 + x^5 + 1  0x1FF   0x0F0   256
=========================  ====================  ======  ======  =======

Top
~~~

The top's units are specified in *Top* (top.rst). Registers and cells are
those of the top's synthesis in the release run of ``make signoff`` at commit
30094a1, with the lanes and SRAMs as macros, counted by unit as "Area"
describes.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
     - planned cells
     - registers
     - cells
   * - grant ingress
     - ``u_grant_ingress``
     - ``mac_clk`` side of the grant stream, asynchronous FIFO of 8 words to
       ``dsp_clk``, flush handshake
     - 1,500 with the decoder
     - 342
     - 1,184
   * - grant decoder
     - ``u_grant_decoder``
     - word pairing, grant rules, drop flags and counters
     -
     - 460
     - 2,097
   * - scheduler
     - ``u_scheduler``
     - timebase, a grant queue for each lane, slot events
     - 3,000
     - 2,305
     - 8,943
   * - slot event stages
     - ``u_event_pipe0`` to ``7``
     - four register stages from the scheduler to each lane column
     -
     - 672
     - 1,353
   * - leaf store
     - ``u_leaf_store0`` to ``7``
     - SRAM wrapper, arbiter for writeback, seed read and ring access, 64
       leaf valid flags (one store for each lane)
     - 8 x 1,000
     - 8 x 354
     - 9,189
   * - access stages
     - ``u_access_stage0`` to ``3``
     - leaf store access request eastwards, result westwards
     -
     - 584
     - 1,612
   * - clock control
     - ``u_clock_control``
     - regional gate and its enable register for each lane, scan clock
       multiplexers
     - 200
     - 56
     - 207
   * - output registers
     - ``u_output_regs0`` to ``7``
     - port registers for the symbol outputs
     - 400
     - 112
     - 336
   * - ring node
     - ``u_ring_node``
     - top registers, settings and status crossings, indirect access to the
       leaf stores
     - 1,000
     - 905
     - 2,913
   * - ring return
     - ``u_ring_return``
     - register between ``u_lane7`` and the ``ring_out_`` ports
     -
     - 9
     - 28
   * - reset control
     - ``u_reset_control``
     - a synchronizer for each reset port, pipelined distribution
     - 300
     - 63
     - 121
   * - not attributed
     -
     - logic that several units drive and read
     -
     -
     - 8
   * - top's own logic
     -
     -
     - 14,400
     - 8,340
     - 27,991

The top's own logic takes 27,991 cells against the plan's 14,400. Every unit
holds what this specification and *Top* ask of it, and nothing was padded or
cut. The difference lies in the registers, whose widths the functions set,
and in the cells that each register brings with it (see "Area"). The largest
groups are these.

- The scheduler's eight queues hold four grants of 50 bits each (a 32-bit
  wake cycle, a 12-bit length and a 6-bit leaf), 1,600 registers. Each lane
  also keeps the 32-bit free time of its last slot, its slot counter and its
  current slot. The scheduler's logic is the queue heads' multiplexers and
  the 32-bit compares of each head's wake cycle with the cycle counter.
- Each leaf store registers a whole SRAM word twice, the seed word and the
  writeback word of 128 bits each, and keeps its 64 leaf valid flags, 354
  registers in all. At 1,133 to 1,158 cells a store is close to its plan.
- The ring node holds the 32 status bytes on each side of the status
  crossing (512 registers), the 128-bit write word and the 128-bit result of
  the indirect access, and 64 bits of settings, 905 registers in all.
- The grant decoder carries a command through three register stages, each
  with its 32-bit times, and keeps six 8-bit drop counters. Its logic is the
  32-bit lead and distance arithmetic of the grant rules. The grant ingress
  is mostly the FIFO's eight 32-bit words.
- The slot event stages (84 registers for each lane) and the access stages
  (146 registers each, most of them the 128-bit result word) carry events
  and results along the spine. The plan's table had no row for either, and
  they take 2,965 cells.

The scheduler sends each lane its events over pipelines of equal depth along
the spine and issues them early by that depth, so every lane sees its slot
start at the timebase value that the grant names.

Throughput
~~~~~~~~~~

Every lane puts out 4 bits (the XI, XQ, YI and YQ decisions) every second
cycle while its payload flows. At 1.0625 GHz that is 531.25 MBd and 2.125 Gb/s
for a lane, and 8 x 2.125 = 17 Gb/s for the block. At the SDC period of 941 ps
the same count gives 17.003 Gb/s. The rate does not depend on ``EQ_TAPS``.

The payload rate is measured over the payload phase. A lane's payload runs
from its ``sym_first`` beat to two cycles after its ``sym_last`` beat, and the
block's figure is the number of payload bits put out in the cycles in which
all eight lanes are within a payload, divided by the time of those cycles.
Over whole slots the acquisition window, preamble, training and guard add 384
symbol times to every burst, so back-to-back slots of the longest payload
(4095 symbols) carry 4095/4479 of the peak, about 15.5 Gb/s for the block.

Sizing parameter
----------------

``EQ_TAPS`` is the number of complex taps of each of the four equalizer
filters. Five are planned, and 3 to 6 are accepted. The leaf store keeps six
taps per filter whatever the value, with unused taps zero, so its word layout
does not depend on the parameter. The equalizer and the LMS update (12,000
cells at five taps) grow about linearly with it, so one tap more or less moves
a lane by about 2,400 cells. The LMS loop and the throughput do not depend on
the value. The top instantiates the lane without an override.

Clocks and modes
----------------

============  ==========  ==================  =====================================  ===========
clock         SDC period  enters              serves                                 setup
                                                                                     uncertainty
============  ==========  ==================  =====================================  ===========
``dsp_clk``   941 ps      south-west corner   samples, lanes, scheduler, leaf        30 ps
                                              stores, symbols (hub PLL)
``mac_clk``   2.56 ns     north-west end      grant ingress only (MAC,               75 ps
                                              asynchronous)
``ring_clk``  10 ns       north-west end      register ring, top and lanes           300 ps
                                              (asynchronous)
``scan_clk``  10 ns       south-west corner   every register, shift mode only        300 ps
============  ==========  ==================  =====================================  ===========

Hold uncertainty is 8 ps on every clock. The SDC period of 941 ps (1.0627 GHz)
is just shorter than the period of 1.0625 GHz (941.18 ps), so timing at 941 ps
covers the real clock.

No divided clock is used. The symbol rate is carried by an enable that is high
every second ``dsp_clk`` cycle, so every ``dsp_clk`` register stays on one
tree. Paths between registers loaded on that enable are still timed in one
cycle.

===========  =============  ===========  ===============================================
mode         ``test_mode``  ``scan_en``  clocks
===========  =============  ===========  ===============================================
``func``     0              0            functional clocks
``shift``    1              1            ``scan_clk`` on every register through its own
                                         tree, every clock gate open
``capture``  1              0            ``scan_clk`` on every register, the top's gates
                                         open, the lanes' gates on their enables
===========  =============  ===========  ===============================================

A capture cycle is a cycle of ``scan_clk`` with ``scan_en`` low between two
shifts. The top's gates (the regional gates, the bank gates and the SRAM gates)
take ``test_mode`` on their test enable, so they pass every capture edge and
their enable logic is not observed in capture. The lanes' gates take
``scan_en``, so each passes the capture edge only if its enable, as the chains
left the registers that drive it, is 1. Capture simulation and test
generation must model both.

Clock structure
---------------

Trunk
~~~~~

``dsp_clk`` enters at the south-west corner and passes the scan clock
multiplexer there. The trunk carries it north into the spine and east to the
spine's midpoint above the boundary of lanes 3 and 4. It then splits in equal
halves to points above the boundaries of lanes 1 and 2 and of lanes 5 and 6,
again to points above the boundaries of lanes 0 and 1, 2 and 3, 4 and 5, and 6
and 7, and a last time to a tap above the centre of every lane. Every tap has
the same wire length and the same number of buffers from the root. The
trunk's buffers are placed by script at computed coordinates in the spine,
and its wires run on M6 and M7 at 0.16 um width and 0.072 um spacing.

The near lanes' branches are long on purpose. Lane 0 lies beside the entry,
and a short branch padded with delay cells could match lane 7 at one corner
only, because cell delay and wire delay scale differently from the slow to the
fast corner. Branches of equal wire and equal stages track each other across
corners, so the spread at the lane pins stays within 25 ps at both. This is
the hand-planned trunk of *Physical design of 2133 Mb/s DDR3 memory interface*,
section 3.2, where buffer positions are computed so that branches to unequally
distant PHYs have equal length, laid out here in one dimension.

The wire width comes from the width table of M6 and M7 (0.032, 0.16, 0.288 um
and up). A double-width wire (0.064 um), an even multiple of the minimum,
breaks rules M6.W.3 and M7.W.3. Until the trunk is routed, its timing estimates
use the RC of M6 and M7 and not the platform's default clock wire (51 ohm/um),
which reads about twice as slow.

Regional gates
~~~~~~~~~~~~~~

At each lane tap sits the lane's regional clock gate, an ICG cell behind the
wrapper in ``rtl/common``. Its output drives the lane's ``dsp_clk`` pin at the
centre of the lane's north edge. The top closes the gate while the lane has
nothing to do. The enable is high in any of these cases.

- A grant for the lane starts within the next N cycles, where N is the depth
  of the slot event pipeline plus two. The lane is then clocked when its slot
  start and seed words arrive.
- The lane's ``busy`` output is high. It is registered and stays high until
  the pipeline has drained, the last symbol has left and the writeback has
  been accepted, so no lane strobe freezes high when the gate closes.
- ``dsp_rst_n`` is asserted, or the lanes have not yet left reset. The lanes'
  reset is synchronous.
- The lane's ``cfg_pending``, synchronized into the top's ungated
  ``dsp_clk``, is high. The lane copies committed settings on its own clock.
- ``test_mode`` is 1, through the gate's test enable.

The enable register sits on the top's register tree and is placed beside its
gate. It launches when that tree reaches it, at about 540 ps, about 250 ps
after the gate's own clock at the tap, and the enable then has the rest of the
cycle, about 500 ps, on a short local path. The gating check is timed as it
stands, with no exception. A register clocked from the tap would run about
250 ps ahead of every other ``dsp_clk`` register, which breaks the 100 ps
domain skew and fails hold against its scan neighbours in shift mode by 160 to
190 ps.

The top's own ``dsp_clk`` registers and the SRAM clock pins hang below the
trunk on a register tree that is balanced to the lanes' registers. The SRAM
clock pins are clocked from that tree and not from a separate macro tree.

``mac_clk`` serves only the grant ingress at the north-west end. ``ring_clk``
enters there and is built by the tree builder along the spine to the top's
ring node and to every lane's ``ring_clk`` pin. In shift mode a multiplexer at
the entry of each clock selects ``scan_clk``.

Budgets
~~~~~~~

=================================================================  ==========
``dsp_clk`` at the slow corner                                     ps
=================================================================  ==========
trunk root to each lane pin, multiplexer and gate included (SLVT)  340
lane pin to lane registers                                         200
margin to the 600 ps insertion limit                               60
spread at the lane pins                                            25 or less
skew within a lane tree                                            75 or less
skew across the domain                                             100 or less
bank gate stage in a lane tree (LVT ICG), part of the 200          35
bank or SRAM gate stage in the top's register tree (SLVT ICG)      28
=================================================================  ==========

The trunk runs about 880 um from the corner to every tap: about 80 um north
into the spine, 425 um east to the midpoint, then 213, 106 and 53 um through
the three splits. With minimum-width wire and LVT buffers it takes 385 to
420 ps, which would put the insertion at 605 to 640 ps. With the 0.16 um wire
and SLVT buffers, multiplexer and gates it is held to 340 ps. A lane of about
27,000 cells in 96 x 67 um is reached from its pin in about 200 ps. The
remaining 60 ps covers the 5% late derate on the 540 ps path (27 ps) and the
error of the estimated wire.

The spread at the lane pins adds to a lane's own skew when two lanes are
compared, so each lane tree is built to 75 ps. That keeps the domain within
100 ps and meets the 80 ps limit within a lane with 5 ps to spare. The top's
register tree is balanced to the mean arrival at the lanes' registers.

A bank gate adds one cell stage between the tree above it and its registers.
The tree builder balances through it, so the ungated registers are delayed to
match, and the stage falls inside the lane's 200 ps and inside the top's
register tree, which follows the lanes. An SRAM gate sits in front of its
SRAM's clock pin, whose lead on the registers is set after the tree is built.
The gate delays are the CLK to GCLK rise delays of ``ICGx2_ASAP7_75t_L`` in
``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib`` and ``ICGx2_ASAP7_75t_SL`` in
``asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib``, read at an input transition of
40 ps and a load of 5.76 fF (the fourth transition and the third load of the
7 x 7 table): 34.6 ps and 27.6 ps. At FF the same point reads 18.2 ps and
15.6 ps, and at SS the fall delays differ from the rise delays by at most
1.1 ps. Where a lane tree cannot absorb the whole stage, the rest comes from
the 60 ps margin, which holds 33 ps after the derate.

Port timing
-----------

Port delays are counted from the mean clock arrival at the block's registers,
as sign-off measures them. The channelizer and the framer are assumed to be
clocked from the same PLL at the same insertion as the block's registers, and
*Integration* (integration.rst) repeats this assumption for the chip team. The
arrangement is common-clock transfer as in *Research on clock skew
compensation and phase optimization techniques*, section 1.1. Both ends take
the same edge of one source, and any difference between their insertion delays
counts against the path.

The port registers (the lanes' sample registers and the top's symbol
registers) must sit within 30 ps of that mean. A symbol output then has
941 - 420 - 30 = 491 ps for its register, wire and output buffer, less the
register's offset from the mean. Counted from the clock port instead, an
output register at 550 ps of insertion would deliver at about 640 ps and fail
by about 150 ps.

The minimum input delay is 0, so a sample may change at the mean arrival
itself. A sample register up to 30 ps later than the mean, with 8 ps of hold
uncertainty and its own hold time, needs at least that much delay ahead of it,
and every sample input therefore has hold padding between its pin and its
register.

Resets
------

Every register uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each reset port passes a two-flop synchronizer where it
enters and reaches its loads through pipelined, replicated registers, so a
reset asserts and releases a fixed number of cycles after its port changes,
and only while its clock runs. The minimum assertion of 8 cycles of the
domain's clock is stated in *Interface*, "Conventions". The lanes take
``dsp_rst_n`` and ``ring_rst_n`` from this distribution, and the regional gates
stay open during a dsp reset.

Each domain can be reset alone. *Interface*, "Reset behaviour", gives the
binding outcome, which is summarized here.

==============  =============================================================
reset           outcome
==============  =============================================================
``dsp_rst_n``   The timebase, the grant queues, every lane's burst and
                output, the leaf valid flags and the ``dsp_clk`` side of the
                grant FIFO are cleared. Grants are refused until the MAC
                aligns the timebase again. The lanes' copies of their
                settings are sent again from the ring side.
``mac_rst_n``   The ``mac_clk`` side of the grant FIFO is cleared and both
                sides are flushed. Queued grants and bursts go on.
``ring_rst_n``  The ring nodes, the holding registers and the committed
                settings are cleared. The defaults are committed again, and
                every lane takes them at its next slot start.
==============  =============================================================

No port accepts a transfer while the logic behind it is in reset. The grant
stream holds ``gnt_ready`` low, the ring drops input bytes and holds
``ring_out_valid`` low, and a lane ignores samples and slot events.

Clock-domain crossings
----------------------

======================  =====================  ==============================================
crossing                from, to               scheme
======================  =====================  ==============================================
grant FIFO              mac_clk, dsp_clk       8-word asynchronous FIFO, Gray pointers through
                                               two-flop synchronizers, flush handshake in
                                               both directions
settings                ring_clk, dsp_clk      holding registers, committed set, four-phase
                                               handshake, pending bit
status                  dsp_clk, ring_clk      snapshot captured on a synchronized request,
                                               held until acknowledged
leaf store access       ring_clk, dsp_clk      request registers and four-phase handshake,
                                               result returned as a snapshot
cfg_pending of a lane   ring_clk, dsp_clk      two-flop synchronizer into the gate enable
reset ports             asynchronous, each     two-flop synchronizer
======================  =====================  ==============================================

Every crossing is bounded by one ``dsp_clk`` period. Its data paths are
constrained to 941 ps without clock latency and have no hold check. For the
Gray pointers this keeps the bits of a pointer within one period of each
other, so a synchronized pointer is at most one step old. For the multi-bit
sets the data is stable from before the request leaves until the
acknowledgement returns, and the request takes at least two cycles of the
receiving clock, so the data has settled before it is copied.

Grant FIFO
~~~~~~~~~~

A reset of either side of the grant FIFO flushes both sides. The side in reset
holds its pointer and raises its flush request, the other side clears its own
pointer and acknowledges, and only then does the first side clear its pointer,
so its pointer cannot be seen to jump before the request. Each side holds its
flush until a synchronized acknowledgement shows that the other side's pointer
is cleared, and ``gnt_ready`` stays low throughout (*Top*, "Grant FIFO"). No used grant is then read again, and no
pointer jumps across a synchronizer. Every grant word carries a first-word
marker in bit 31. The decoder discards words until it sees a marker and drops
a partial command on a marker or a flush, so a reset between the two words of
a command cannot pair words wrongly.

Settings
~~~~~~~~

Ring writes to lane and top settings go to holding registers. A commit copies
the holding registers into a committed set on the ring side, raises the
request of a four-phase handshake and sets the ring-visible pending bit
(``cfg_pending`` at each lane). The ``dsp_clk`` side sees the synchronized
request, copies the whole committed set into its own registers and raises its
acknowledgement. The request then falls, the acknowledgement follows, and
pending clears. While pending is set, holding writes and commits are refused,
so no setting is used half written. A lane applies its copy at its next slot
start, and a burst in progress ends with the settings it started with.

Both sides restart the handshake from idle after their own reset. After a ring
reset the ring side commits the defaults again. After a dsp reset the dsp side
asks the ring side to send the committed set again. Because the committed set
is kept apart from the holding writes, the settings in use after either reset
do not depend on the history of earlier commits.

The copy registers of a lane run on its gated clock. Each lane's
``cfg_pending``, which leaves the lane from a ``ring_clk`` register, is
therefore synchronized into the top's ungated ``dsp_clk`` and held in the
lane's gate enable until the copy is done.

Status and leaf store access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Status crosses the other way as a snapshot. The ring side raises a request,
and the ``dsp_clk`` side captures the status registers on the synchronized
request and holds them until the ring side acknowledges. A status read never
waits for ``dsp_clk``, so it completes while a lane's gate is closed and
returns the last snapshot. The ring side reaches the leaf stores indirectly
through request registers in the top. An access crosses like a setting, is
served at the lowest priority of the leaf store, and waits while the
``dsp_clk`` domain is in reset. The register map is in *Interface*, "Register
ring".

Leaf store
----------

Each lane's ``fakeram_256x128`` holds its 64 leaves in four words each, at
addresses 4n to 4n + 3 for leaf n. Words 0 to 2 hold 24 taps of 8-bit I and Q,
enough for four filters of six, and word 3 holds the frequency offset, timing
phase and polarization state. The bit layout is in *Interface*, "Leaf store".

A leaf whose valid flag is clear is seeded with the default taps, 1.0 (64) at
index ``EQ_TAPS/2`` rounded down on the two direct filters (``hxx`` and
``hyy``) and zero elsewhere, with word 3 zero, and its SRAM words are not
read. A burst writes back, and sets its leaf's flag, only if it reached
tracking. The 64 flags of each lane are registers, cleared by a dsp reset and
by a ring command.

The store serves one access per cycle, in the order writeback, seed read, ring
access. Each lane has its own store, so lanes never contend. The lane must
drain and have its four writeback words written within the 64-cycle guard
that follows its slot end. A seed read then never waits for a writeback, and a
leaf granted twice in a row is seeded with what its first burst wrote. A ring
access takes only cycles that no writeback or seed read needs.

The seed load is bounded by 12 cycles from the slot start at the store to the
lane holding all four words. The planned schedule takes 9, which leaves 3 in
reserve.

=====  ===============================================
cycle  step
=====  ===============================================
0      slot start at the leaf store
1, 2   command pipeline
3 - 6  four SRAM reads
7      last word at the SRAM output
8      output register in the top
9      input register in the lane holds the last word
=====  ===============================================

The kit's SRAM model ORs write data into the old word, so simulation uses the
project's own model of the SRAM.

LMS loop
--------

The LMS loop closes in at most 10 cycles, counted from a sample entering the
equalizer's delay line to the first cycle in which a tap updated from it feeds
the multipliers. The worst case is the older sample of a symbol and the Y
output, which waits one cycle while the multipliers serve the X output. Its
schedule takes 9 cycles, and one stays in reserve.

=====  ===============================================
cycle  step
=====  ===============================================
0      older sample enters the delay line
1      second sample of the symbol enters
2      X products
3      Y products
4      Y adder tree
5      Y carrier derotation, decision and error
6      Y error derotated back, step size applied
7      Y gradient products and tap accumulate
8      spare
9      updated tap in use (next Y product cycle)
=====  ===============================================

Decision and error fall in the derotation cycle. The gradient products and the
one-cycle tap accumulate share cycle 7, so an update lands one cycle before its
filter next uses it, and the spare cycle can take an added stage between the
adder tree and the accumulate without moving the symbol timing. The RTL
measures the loop at 9 cycles for the Y output and 8 for X. If timing closure
needs more stages, a transposed polyphase form, which takes each sample's
products on arrival, is the alternative. The
stages are specified in *Lane back end*.

Test
----

Every register is a scan flop at both levels. There are 18 chains, each with
its own port pair. Chains 2k and 2k + 1 lie in lane k, on ``scan_in`` and
``scan_out`` bits 2k and 2k + 1 on the south edge under the lane, and chains
16 and 17 lie in the top, at the north-west end. In shift mode every register
shifts on ``scan_clk`` through its own functional tree.

The RTL has plain registers and scan ports with ``scan_out`` tied low. Scan
flops are swapped in after the floorplan, and the chains are stitched by
location after global placement. The ASAP7 SDFH flops have only an inverted
output, so a chain inverts at every flop, and the scan shift simulation
expects the inversion. A chain stays within one clock tree or crosses to
another through a lock-up latch; the top's second chain starts and ends on
``dsp_clk`` registers and holds the ``ring_clk`` and ``mac_clk`` registers
between pieces of the ``dsp_clk`` ones. No chain ends on the first stage of a
synchronizer, because the scan port's long wire would then load its
metastable node.

Area
----

.. list-table::
   :header-rows: 1

   * - item
     - estimate
     - built
   * - cells in a lane
     - 27,000 (``EQ_TAPS`` = 5)
     - 26,942 (``EQ_TAPS`` = 3)
   * - cells of the top's own logic
     - 14,000 (the units add to 14,400)
     - 23,083
   * - cells in the block
     - 8 x 27,000 + 14,000 = 230,000
     - 8 x 26,942 + 23,083 = 238,619
   * - cell area of a lane, after scan, tree and repair
     - 3,700 um2
     - 4,676 um2 routed (release 1.1)
   * - SRAMs, 16.72 x 84 um each
     - 8 x 1,404 = 11,236 um2
     - the same
   * - die
     - 850 x 170 um
     - 959.04 x 183.60 um (release 1.1)

The cell counts are those of release 2.0's synthesis, the netlists
``build/lane/1_synth.v`` and ``build/top/1_synth.v`` of the sources of commit
6e90b9b (synthesis of 19:00 and 19:06 on 2026-12-21). The lane's cell area is
release 1.1's, from its sign-off run of 20:21, and the die is release 1.1's,
given in *Floorplan and clocking* (floorplan.rst). The top's count includes a
tie cell and the two buffers that drive ``scan_out[16]`` and ``scan_out[17]``
low until the chains are stitched, which sign-off's ``size`` check leaves
out.

``scripts/unit_cells.py`` counts each unit from a synthesized netlist.
Registers and the cells kept by name carry their unit in their instance name.
The logic cells of the flat netlist are anonymous, so each is given to the
unit whose registers it feeds, or, where it feeds several units, to the unit
whose registers drive it. A cell that several units both drive and read stays
unattributed.

.. code-block:: sh

   python3 scripts/unit_cells.py lane --netlist build/lane/1_synth.v
   python3 scripts/unit_cells.py top --netlist build/top/1_synth.v

Registers set the counts more than the logic does. The kit's flip-flop
(``DFFHQNx1``) has only an inverted output, and synthesis keeps every
register holding its own value, so that the equivalence and sign-off checks
can pair registers by name (``tools/README.rst``). A register that feeds
another register, a port or a macro pin therefore takes an inverter after it.
A register with a load enable takes a multiplexer that holds its value,
because the kit has no enable flip-flop, unless its bank is clocked through one
of the clock gates that the RTL places. Synthesis inserts no clock gates of its
own.
Scan adds nothing to these counts, because every flip-flop is swapped for a
scan flip-flop one for one after the floorplan.

=====  =======  =========  ================  =================  ===========  ======
level  release  registers  output inverters  hold multiplexers  other logic  cells
=====  =======  =========  ================  =================  ===========  ======
lane   1.0      4,802      2,524             1,478              18,747       27,551
lane   2.0      4,823      2,037             816                19,266       26,942
top    1.0      8,340      7,024             4,441              8,186        27,991
top    2.0      8,340      4,826             1,827              8,090        23,083
=====  =======  =========  ================  =================  ===========  ======

The rows of release 2.0 are counted from its synthesis as above, and those of
release 1.0 from the release run of ``make signoff`` at commit 30094a1
(2026-12-20). Release 1.1 was built from 1.0's netlists with one lane register
more (``u_acquisition.u_peak.late``) and an ECO of 262 cells added and 131
removed in the routed lane (``runs/012-late-preamble-eco.rst``). The 16 ICG
cells of a lane and the 128 of the top (120 bank and SRAM gates, 8 regional
gates) count as other logic.

In the top, the registers with their inverters and hold multiplexers make
14,993 of the 23,083 cells. In the lane the arithmetic dominates, and more
than half of its registers feed logic that absorbs the inversion.

Synthesis aims at 941 ps at the slow corner. The sources of commit ea3cc51
synthesized with its script and an empty constraint file (runs of 17:09 and
17:10 of 2026-12-20) gave 23,920 cells for the lane and 27,035 for the top's
own logic, against 27,380 and 27,107 with the constraints, so meeting the
clock cost the lane 3,460 cells (13%), most of them in the LMS update (1,181)
and the equalizer (744), and the top 72. The top synthesized the same way
with its constraints reproduced the netlist of ea3cc51 byte for byte. The
comparison was not repeated on the sources of the release.

The sign-off limits (``signoff/bmrx_lane.limits.toml`` and
``signoff/heron_bmrx.limits.toml``) lock 54,000 cells for a lane and 28,000
for the top's own netlist, and the size check fails above 1.5 times those,
81,000 and 42,000. The locked figures are twice the estimates on purpose.
They bar gross growth and are not the estimate, because the synthesis
settings alone can move a count by up to half (the output inverters and hold
multiplexers are 29% of the top in release 2.0, and were 41% in release
1.0). The estimates of this section are the ones to compare a count with.

Floorplan
---------

The outline is about five times as wide as it is tall. The eight lanes sit in
a row along the south edge, lane 0 at the west, with plain channels of 10 um
between them. Each lane's outline is about 96 x 67 um, from its placed area at
58% utilization, so the row is 8 x 96 + 7 x 10 = 838 um long. The spine above
holds, in each lane's column, the lane's SRAM, its leaf store, its clock gate
and the output registers for its symbols. It is about 100 um high for the
84 um SRAM, its halos and the output rows. The scheduler, the grant ingress
and the top's ring node sit at the north-west end. Samples enter on the south
edge under each lane, and symbols leave on the north edge above it.

Each SRAM sits unrotated in its lane's column with its pins facing west
towards its leaf store, because its pins are on M4 on one edge and M4 runs
east to west. The seed and writeback buses stay within one column and are 40
to 85 um long, since the data pins lie 39 to 76 um up the SRAM's west edge.
The SRAM needs 50 ps of hold at every corner from its one typical view, so its
138 inputs get hold padding in the leaf store's area. The long nets along the
spine are the trunk, the slot event pipelines, the ring return and the resets.

The geometry, the power grid and the trunk's coordinates are given in
*Floorplan* (floorplan.rst).

Power
-----

Static IR drop is limited to 3% on each rail. The drops of the two levels add,
because a lane's cells see the top's drop at the lane's supply pins, so the
limit is split into 2% for the top and 1% inside a lane. The supply comes from
the chip's bumps, assumed at a 50 um pitch for each rail on M9 and given to
sign-off as its sources. The top's mesh on M8 and M9 drops to the lanes' M5
straps and to the SRAMs' M4 rails. Each SRAM counts 2 mW. The logic's power
comes from the sustained workload run of the testbench.

The power of releases 1.1 and 2.0 at TT, for the lane, the top's own cells,
the SRAMs and the block, with release 2.0's goals, is tabled in
*Integration*, "Power", and in *Releases*, "Release 2.0". Release 1.1's
figures by unit and by group (clock, register, logic, leakage, macro) are in
``runs/013-power-baseline.rst``.

Layers and threshold voltages
-----------------------------

Lanes route on M1 to M5 and have their supply pins on M5 straps. The top
routes signals on M1 to M7, over the lanes on M6 and M7, and uses M8 and M9
for its supply mesh.

SLVT cells may make up at most 25% of the cells, and LVT is unrestricted. The
trunk buffers, the scan clock multiplexer and the regional gates are SLVT,
about 60 cells, and so are the top's 120 bank and SRAM gates (``ICGx2``, eight
of them in front of the SRAMs), about 180 cells in all. The lanes' gates are
LVT. Other SLVT cells are used only where timing needs them.

Targets
-------

Setup is checked at SS, 0.63 V and 100 C, and hold at SS and FF, in both
modes. The project's own scripts measure what sign-off does not.

==================================  ==================================  ===========================
target                              value                               where measured
==================================  ==================================  ===========================
``dsp_clk`` period                  941 ps                              sign-off ``sdc``, ``slack``
other clock periods                 ``mac_clk`` 2.56 ns, ``ring_clk``   sign-off ``sdc``, ``slack``
                                    and ``scan_clk`` 10 ns
setup uncertainty                   ``dsp_clk`` 30 ps, ``mac_clk``      sign-off ``sdc``
                                    75 ps, others 300 ps
hold uncertainty                    8 ps                                sign-off ``sdc``
sample input delay                  0 to 380 ps from the mean arrival   sign-off ``sdc``, ``slack``
symbol output delay                 0 to 420 ps from the mean arrival   sign-off ``sdc``, ``slack``
grant stream delay                  0 to 1.28 ns                        sign-off ``sdc``, ``slack``
ring delay, all ports in shift      0 to 5.5 ns                         sign-off ``sdc``, ``slack``
port registers                      within 30 ps of the mean arrival    sign-off ``clocks``
crossings                           bounded by 941 ps                   sign-off ``crossings``,
                                                                        ``constrained``
``dsp_clk`` insertion               600 ps or less, registers and SRAM  own script
                                    pins
``dsp_clk`` skew                    100 ps in the domain, 80 ps in a    own script
                                    lane
spread at the lane clock pins       25 ps or less                       trunk arrival report
lane utilization                    58%                                 own script
channels between lanes              12 um or less                       own script
routing layers                      lanes M1 to M5, top M1 to M7, M8    sign-off ``routing``, own
                                    and M9 for power                    script
SLVT cells                          25% of cells or less                own script
static IR drop                      3% per rail, top 2%, lane 1%        sign-off ``ir``
payload throughput                  17 Gb/s                             workload run, sign-off
                                                                        ``goals``
LMS loop                            10 cycles or less                   lane testbench assertion
seed load                           12 cycles or less                   testbench assertion
size                                estimates and bars in "Area"        sign-off ``size``
scan                                18 chains, every register           own scan shift simulation
control outputs after reset         never unknown                       own four-state simulation
flat timing                         every mode and corner               own script
==================================  ==================================  ===========================

References
----------

- *Physical design of 2133 Mb/s DDR3 memory interface*, section 3.2, on the
  hand-planned clock trunk with computed buffer positions and equal branches.
- *Research on clock skew compensation and phase optimization techniques*
  (thesis), section 1.1, on clock skew and common-clock transfer.
