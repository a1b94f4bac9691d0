Integration
===========

Heron-BMRX is one of four burst-mode receivers on the hub chip and owns eight
of its 32 subcarriers. It is delivered as a hard block, ``heron_bmrx``, which
contains eight hardened ``bmrx_lane`` partitions and eight
``fakeram_256x128`` SRAMs. It takes samples from the channelizer, grants from
the MAC and register accesses on a ring, and delivers symbols to the framer.
Every port, word format and rule is given in *Interface* (interface.rst), and
the design in *Specification* (specification.rst).

Figures come from the release run of ``make signoff`` from a clean checkout
of commit 30094a1 (2026-12-20, from 20:13) unless a row names another run.
Its sign-off runs of the lane (20:21 to 20:35) and of the top (20:35 to
22:00) both end in SIGNOFF PASS, the top's with 29 checks passed. A clock
figure also names the extraction that it was read on (see "Port timing").

Outline
-------

.. list-table::
   :header-rows: 1

   * - block
     - outline (um)
     - area (um2)
     - locked die area goal (um2)
   * - ``bmrx_lane``
     - 109.296 x 76.950
     - 8,410.3
     - 8,450
   * - ``heron_bmrx``
     - 959.04 x 183.60
     - 176,079.7
     - 178,200

The top's goal leaves room for one more 2.16 um step of its height
(959.04 x 185.76 um, 178,151 um2). The eight lanes sit unrotated in a row
along the south edge at x = 6.048 + 119.664 k um and y = 4.320 um, with
10.368 um channels between them. The SRAMs sit in the spine along the north
edge, one above each lane. The derivation of every size is in *Floorplan and
clocking* (floorplan.rst), "Outline".

The block uses every metal layer over its whole outline: signals on M1 to M7,
supply straps on M8 and M9. Chip wiring must not cross it on any layer. The
soft placement blockages in the channels and in the strip under the lanes are
internal to the block.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - side and place
     - layer
   * - ``smp_*`` bits of lane k, ``scan_in`` and ``scan_out`` bits 2k and
       2k + 1
     - south, under lane k, 1 um inside its edges
     - M5
   * - ``sym_*`` bits of lane k
     - north, over lane k west of its SRAM
     - M5
   * - ``gnt_*``, ``ring_*``, ``mac_clk``, ``ring_clk``, ``test_mode``,
       ``mac_rst_n``, ``ring_rst_n``, ``scan_in`` and ``scan_out`` bits 16
       and 17
     - west, from 2 um over the lanes to the north-west corner
     - M4
   * - ``dsp_clk``, ``scan_clk``
     - west, 2.0 and 3.0 um above the south-west corner
     - M4
   * - ``dsp_rst_n``, ``scan_en``
     - south, between the corner and lane 0
     - M5
   * - ``VDD``, ``VSS``
     - M9 straps over the whole height, 1.5 um wide, a pair every 5 um
     - M9

In the constraints every input is driven by a ``BUFx4_ASAP7_75t_L`` and every
output loads 10 fF.

Power grid and static drop
--------------------------

The drop figures assume the chip's bumps on a 50 um grid for each rail,
16 um square, with VDD bumps at x and y = 25 + 50 i um and VSS bumps at
x and y = 50 + 50 i um from the block's origin. The supply sources are a point
on every M9 strap that lies wholly under a bump of its rail, 152 for VDD and
171 for VSS (``build/top/power_sources.toml``). The chip must place the block
so that its bumps fall on these points.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width, pitch (um)
   * - M9
     - vertical, under the bumps
     - 1.5, 5 per pair
   * - M8
     - horizontal, across the die
     - 1.6, 10 per pair
   * - M5
     - in the spine, the channels and the strip, and over each SRAM's M4
       rails
     - 0.12, 5.4 per pair (2.4 over an SRAM)
   * - M5 (lane)
     - the lane's own supply pins, joined to M8 in stacks of at most six rows
       of cuts
     - the lane's

The static drop limit of the specification, 3% on each rail, is split into
2% in the top's grid and 1% inside a lane, because a lane's cells see the
top's drop at the lane's supply pins. Each SRAM counts 2 mW.

.. list-table::
   :header-rows: 1

   * - level
     - analysis
     - VDD
     - VSS
     - limit
   * - lane
     - sign-off ``ir``, release 2.0's lane run of 19:11 on 2026-12-21, fed at
       the lane's M5 pins
     - 0.061%
     - 0.061%
     - 1%
   * - top
     - sign-off ``ir``, release 2.0's top run of 20:11, fed at the bump
       points, with each lane's power from the lane's own run
     - 0.85%
     - 0.79%
     - 2%
   * - top
     - the flow's own analysis of the final stage at SS, without the lanes
     - 1.29%
     - 1.16%
     - 2%

No cell of the block therefore sees more than about 0.91% from the bumps.
The drop ahead of the bumps is outside this budget. The figures rest on the
SRAM's power and on the lane's own power run, so they are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - serves
   * - ``dsp_clk``
     - 941 ps
     - hub PLL, 1.0625 GHz
     - samples, lanes, scheduler, leaf stores, symbols
   * - ``mac_clk``
     - 2.56 ns
     - MAC, asynchronous to the others
     - the grant stream's side of the grant FIFO
   * - ``ring_clk``
     - 10 ns
     - register ring, asynchronous to the others
     - the ring nodes of the top and the lanes
   * - ``scan_clk``
     - 10 ns
     - tester
     - every register, shift mode only

``dsp_clk`` enters on M4 at the west edge, 2.0 um above the south-west corner,
where it passes the scan clock multiplexer. The chip's tree ends at that pin.
The block carries the clock on its own trunk of placed SLVT buffers on
0.16 um M6 and M7 wires, north into the spine, east to its midpoint and in
three equal splits to a tap over every lane, then through the lane's regional
gate to the lane's clock pin. Every lane pin sees the same wire and the same
buffers. The top's own registers and the SRAM clock pins hang on column trees
below the taps, balanced to the lanes' registers, and each SRAM clock pin is
set about 40 ps ahead of its lane's registers. The trunk script is
``flow/top/trunk.tcl``. Every stage from the clock tree on writes the trunk's
arrival at the lane pins to ``build/top/reports/trunk_arrival_STAGE.rpt``
(``trunk_arrival_8_final.rpt`` for the final layout), and ``make top-trunk``
builds the trunk alone on the placed top and prints the same table.

Port timing
~~~~~~~~~~~

Port delays are counted from the mean clock arrival at the block's registers,
not from the clock pins. The sample inputs have 0 to 380 ps and the symbol
outputs 0 to 420 ps after the mean ``dsp_clk`` arrival, the grant stream 0 to
1.28 ns after the mean ``mac_clk`` arrival and the ring 0 to 5.5 ns after the
mean ``ring_clk`` arrival. The chain ports are quiet in the functional mode.
The odd chain inputs (``scan_in[1]``, ``[3]`` to ``[15]``) reach only the
lanes' ``ring_clk`` chain heads and are budgeted like the ring, and the other
chain ports have 0 to 300 ps against the mean ``dsp_clk`` arrival. The
channelizer's launching registers and the
framer's capturing registers must therefore be clocked from the same PLL
output at the insertion given below. A difference counts in full against the
380 ps and 420 ps. A channelizer register clocked earlier than the mean, or
a framer register clocked later, also needs hold margin beyond the minimum
delay of 0 that the block is timed with.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - flow's extraction, SS
     - flow's extraction, FF
     - sign-off's extraction, SS
     - sign-off's extraction, FF
   * - mean ``dsp_clk`` arrival at the registers
     - 502.7
     - 326.7
     - 581.8
     - 423.1
   * - largest offset of a port register from that mean
     - 15.9
     - 9.5
     - 29.4
     - 19.6
   * - ``dsp_clk`` insertion, worst register or SRAM pin
     - 552.3
     - 359.6
     - 640.9
     - 466.3
   * - ``dsp_clk`` at the lane clock pins
     - 359.5 to 364.7
     - 245.0 to 250.4
     - 437.7 to 452.3
     - 343.2 to 356.5
   * - ``dsp_clk`` skew across the domain
     - 73.5
     - 41.2
     - 82.4
     - 48.1
   * - mean ``mac_clk`` arrival
     - 218.5
     - 139.9
     - 222.9
     - 144.3
   * - mean ``ring_clk`` arrival
     - 573.1
     - 359.1
     - 585.5
     - 369.7

The means and port register offsets are the midpoint of the early and late
arrival, from the flow's clock report of the final stage
(``build/top/reports/clocks.rpt``) and from sign-off's ``clocks`` check of the
run of 20:35. The insertion, lane pin and skew figures are late arrivals with
the 5% derate, from ``scripts/clock_report.tcl`` on each extraction of the
release layouts, with the lane's own figures from its sign-off extraction.
At TT sign-off reads a mean ``dsp_clk`` arrival of 477.8 ps.

The two extractions differ on the trunk alone. The flow extracts the router's
own database, which keeps the trunk's 0.16 um wires. Sign-off builds its
database from the DEF and extracts those wires at the default width of
0.032 um, about 3 times the resistance, so it puts the trunk about 80 ps later
at SS and 100 ps later at FF than the layout has it, although the DEF and the
GDS carry the wide wires. The flow's figures are the ones for the chip to
match, and the flow's SPEF (``build/top/final.spef``) is the one to time the
block with. Wires of the default width read the same in both, and the drop,
DRC and LVS results do not depend on the extraction.

Crossings
~~~~~~~~~

``mac_clk`` and ``ring_clk`` are asynchronous to ``dsp_clk`` and to each
other, and the chip may take them from any source. No functional path runs
between ``mac_clk`` and ``ring_clk``. Every crossing is bounded by one
``dsp_clk`` period (941 ps) without clock latency and has no hold check.

.. list-table::
   :header-rows: 1

   * - crossing
     - clocks
     - scheme
   * - grant FIFO
     - ``mac_clk`` to ``dsp_clk``
     - 8-word FIFO, Gray pointers through two-flop synchronizers, flush
       handshake both ways
   * - settings
     - ``ring_clk`` to ``dsp_clk``
     - holding registers, committed set, four-phase handshake
   * - status
     - ``dsp_clk`` to ``ring_clk``
     - snapshot captured on a synchronized request
   * - leaf store access
     - ``ring_clk`` to ``dsp_clk`` and back
     - request registers and four-phase handshake, result as a snapshot
   * - ``cfg_pending`` of a lane
     - ``ring_clk`` to ``dsp_clk``
     - two-flop synchronizer into the gate enable
   * - reset ports
     - asynchronous
     - two-flop synchronizer in the port's own clock

Regional gates
--------------

Each lane's clock passes an ICG cell at its tap, and the top closes it while
the lane has nothing to do. The gate's enable register is high in these
cases.

.. list-table::
   :header-rows: 1

   * - term
     - enable register high
   * - a slot of the lane
     - from one cycle before ``slot_start`` reaches the lane's pins to the
       cycle after ``slot_end``
   * - lane ``busy``
     - from one cycle after it rises to one cycle after it falls
   * - lane ``cfg_pending``
     - from three cycles after it rises to three cycles after it falls
   * - ``dsp_clk`` reset
     - from the cycle after the lane's reset falls to 8 cycles after it rises
   * - top setting 0, bit 1
     - while it is 1, from 5 cycles after it changes
   * - ``test_mode``
     - always, through the gate's test enable

A granted slot therefore opens its lane's gate one ``dsp_clk`` cycle before
``slot_start`` at the lane. The wake term leaves the scheduler's queue 7
cycles before the slot start and reaches the gate's enable register through
the slot event pipeline.

Resets
------

The three reset ports are asynchronous at the pins. Each passes a two-flop
synchronizer in its own clock, and every register behind it resets
synchronously, so a domain's clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest assertion
     - loads follow the port after
     - alone, it does
   * - ``dsp_rst_n``
     - 8 cycles, 7.5 ns
     - 6 ``dsp_clk`` cycles
     - clears the timebase, the grant queues, every lane's burst and output,
       the leaf valid flags and the FIFO's ``dsp_clk`` side, and flushes the
       FIFO. Grants are dropped until the MAC aligns the timebase again. The
       lanes' settings are sent again from the ring side, and every regional
       gate is open until 8 cycles after the lanes leave reset.
   * - ``mac_rst_n``
     - 8 cycles, 20.5 ns
     - 3 ``mac_clk`` cycles
     - clears the FIFO's ``mac_clk`` side and flushes both sides. Queued
       grants and bursts go on.
   * - ``ring_rst_n``
     - 8 cycles, 80 ns
     - 3 ``ring_clk`` cycles
     - clears the ring nodes and the settings, which return to their
       defaults and reach every lane at its next slot start. The grant path
       and the bursts go on.

The resets may be asserted and released in any order, and each may be used
alone. At power-up the chip holds all three low for at least 80 ns with every
clock running and releases them. ``gnt_ready`` then rises once the grant
FIFO's flush has completed on both sides (17 ns after the release in
simulation), and the MAC's first command must be a timebase alignment. Ring
bytes that arrive while ``ring_rst_n`` is low are dropped, and the block's
``ring_rst_n`` must rise no later than that of the ring node that drives
``ring_in_`` (*Interface*, "Reset behaviour of the ring").

No port accepts a transfer while the logic behind it is in reset.

Grant lead time
---------------

A grant must be decoded at least 128 ``dsp_clk`` cycles (about 120 ns) before
its slot start, or it is dropped as late. The MAC must therefore send the
second word of a grant that much earlier, plus the latency of the grant
ingress given in *Top* (top.rst), plus any time that ``gnt_ready`` is held
low. The 128 cycles alone are 48 ``mac_clk`` cycles, rounded up. A lane holds
at most four queued grants, the grant FIFO holds eight words, and the next
slot on a lane may start no earlier than 64 cycles after the previous slot
ends. Dropped grants are counted in the top's status registers.

Scan
----

Every register is a scan flip-flop, on 18 chains with their own ports. Two
modes are timed.

=========  =============  ===========  ===========================================
mode       ``test_mode``  ``scan_en``  clocks
=========  =============  ===========  ===========================================
``func``   0              0            functional clocks
``shift``  1              1            ``scan_clk`` on every register through its
                                       own tree, every regional gate open
=========  =============  ===========  ===========================================

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flip-flops each
     - lock-up latches
     - output
   * - 2k (k = 0 to 7)
     - south, under lane k
     - 2,401
     - none
     - inverted
   * - 2k + 1 (k = 0 to 7)
     - south, under lane k
     - 2,402
     - 1
     - true
   * - 16
     - west, north-west end
     - 4,170
     - none
     - true
   * - 17
     - west, north-west end
     - 4,170
     - 4
     - true

The chains are stitched by location, so their lengths come from the built
block (the chain lists of the release layouts, ``build/lane/scan_chains.json``
and ``build/top/scan_chains.json``, and the floorplan checks of the release
run). A bit leaves a chain after exactly
its flip-flop count of shift cycles, 41.7 us for the longest at 10 ns. Every
scan flip-flop inverts, so a chain with an odd count returns the complement
of what was shifted in. Chain 17 passes from the ``dsp_clk`` tree to
``ring_clk``, back, to ``mac_clk`` and back, through its lock-up latches, and
each odd lane chain crosses from ``ring_clk`` to ``dsp_clk`` once.

The shift mode's constraints are ``constraints/heron_bmrx.shift.sdc``.
``scan_clk`` has a period of 10 ns with 300 ps of setup and 8 ps of hold
uncertainty. ``test_mode`` and ``scan_en`` are held at 1. Every data input
(``scan_in``, ``smp_``, ``gnt_data``, ``gnt_valid`` and ``ring_in_``) has 0
to 5.5 ns and every output 0 to 5.5 ns, counted from the mean ``scan_clk``
arrival at the registers (634.0 ps at SS on sign-off's extraction). The reset
ports stay bounded to 941 ps without a hold check. Hold is not checked from
registers into the D pins of scan flops or into the lanes' data inputs, which
reach only such D pins, because ``scan_en`` holds every scan flop on its
chain input in this mode.

``test_mode`` is static and must be 0 in functional operation. At 1 it
selects ``scan_clk`` on the ``dsp_clk``, ``mac_clk`` and ``ring_clk`` trees
and opens every regional gate. ``scan_en`` enters on the south edge beside
the south-west corner and reaches 8,348 shift enable pins. It is constant in
both timed modes, so its own transitions are not timed.

Power
-----

The figures are at TT, from sign-off's ``power`` check on release 2.0's
layouts: the lane on its bench run ``test=bursts`` (run of 19:11 on
2026-12-21), the block on the top bench's run ``test=workload`` (run of
20:11). Release 1.1's are from its release run (``runs/013-power-baseline.rst``).

.. list-table::
   :header-rows: 1

   * - part
     - 1.1 (mW)
     - 2.0 (mW)
     - source
   * - the top's own cells
     - 16.8
     - 8.11
     - the top's ``power_mw`` less its ``macro_power_mw``
   * - eight SRAMs
     - 39.9 (estimate)
     - 17.08 (estimate)
     - each SRAM's typical view, whose clock pin now charges only on access
       cycles, and the 2 mW each that the limits add
   * - eight lanes
     - 137.5
     - 99.4
     - 8 x the lane's own run (17.18 and 12.42 mW)
   * - block
     - 194.2
     - 124.58
     - the top's ``power_mw``, the sum of the rows above

Sign-off counts each lane with the figure of the lane's own run, because the
lane's timing view carries no power. That figure comes from the lane's own
bench, whose activity differs from a lane's in the top's workload run. The
SRAMs' row rests on the SRAM's typical view alone.

Delivered views
---------------

The views come from ``make lane`` and ``make top`` on this checkout.
``make views``, which ``make signoff`` also runs, copies or writes them into
``build/views/lane`` and ``build/views/top``, lists them with their checksums
in ``build/views/MANIFEST.tsv`` and checks each level's abstract against its
timing views and its GDS. *Hand-off views* (views.rst) describes each file
and the check.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views/LEVEL``
   * - layout, the top's with the lanes merged and the SRAMs as empty cells
     - ``bmrx_lane.gds``, ``heron_bmrx.gds``
   * - abstracts
     - ``bmrx_lane.lef``, ``heron_bmrx.lef``
   * - timing views at SS, TT and FF
     - the lane's ``bmrx_lane_SS.lib``, ``_TT.lib`` and ``_FF.lib``, written
       from its extracted wires, with which the top was built and timed, and
       the top's ``heron_bmrx_SS.lib``, ``_TT.lib`` and ``_FF.lib``
   * - netlists and parasitics
     - ``NAME.v``, ``NAME_pg.v`` and ``NAME_CORNER.spef`` (the flow's
       extraction)
   * - constraints, both modes
     - ``NAME.func.sdc``, ``NAME.shift.sdc``

Two more files of the top's build are part of the hand-off: the supply
source points (``build/top/power_sources.toml``) and the trunk's arrival
report at the lane clock pins (``build/top/reports/trunk_arrival_*.rpt``,
with its summary in ``build/top/trunk_summary.rst``). ``make top-trunk``
builds the trunk alone on the placed top and prints its arrival table. The
timing views of both levels carry the block's outline as their area. Figures
that rest on the SRAM's typical-only view or on the lane's abstract are
estimates.

Open items
----------

The first row stands in ``signoff/pending``. Figures are of the release
layouts.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - effect on integration
   * - sign-off's extraction of the trunk (``tool:`` row)
     - ``dsp_clk`` insertion 640.9 ps at SS against 600, where the flow's
       extraction of the same layout reads 552.3 ps. The project's clock
       check fails on it, and every other check of the top passes
       (``make -k checks``, from 22:05)
     - the layout is not affected, but sign-off's clock figures and its port
       reference stand about 80 ps late at SS
   * - bursts just past the acquisition window, release 1.0
     - a burst whose first preamble symbol comes 66 to about 100 samples into
       its slot is found at a wrong timing, puts out wrong symbols without
       ``sym_error`` and writes back its leaf's state
       (``doc/design_review.rst``, A13). Release 1.1 fails such a burst as a
       late preamble with its entry and flag unchanged (*Lane*, "Late
       preamble").
     - with 1.0, ranging must place every burst's first preamble symbol
       within the window (at most 64 samples into the slot), or the leaf's
       stored state can be spoiled until its flag is cleared over the ring.
       With 1.1 such a burst is lost but spoils nothing.
   * - bursts whose level rises steeply inside the preamble, release 1.1
     - a burst whose level rises from about 6-fold between the preamble
       halves can be marked late inside the window (241 of 785 bursts of the
       benches' rising case, 6.6-fold)
     - such a burst fails as a late preamble and is lost, with its leaf's
       entry unchanged; the receiver's level should settle before the
       preamble
