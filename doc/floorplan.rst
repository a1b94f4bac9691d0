Floorplan and clocking
======================

``heron_bmrx`` is laid out as a row of eight hardened lanes along the south
edge, with a spine along the north edge that holds the eight SRAMs, the leaf
stores, the symbol output registers and the clock taps. ``dsp_clk`` enters at
the south-west corner and reaches every lane over a trunk of placed buffers
whose branches all have the same length. The scripts that build it are in
``flow/top`` and take every size from the lane abstract and the SRAM view, so
the outline follows the lane when its outline changes.

The figures in this document were measured on layouts that used a placeholder
lane abstract (96.0 x 67.2 um, 200 ps of clock insertion at the slow corner)
with the real top netlist. They are estimates until the lane's own views
replace it.

Outline
-------

Lane origins sit on a grid of 0.432 um in x (a multiple of the 0.054 um site
and of the 0.048 um M5 track pitch) and of 2.16 um in y (a multiple of the
0.27 um row and of the 0.048 um M4 track pitch), so that the lanes' pins fall
on the top's tracks.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - lane outline
     - W x H = 96.012 x 67.230
     - from the lane abstract
   * - channel between lanes
     - 10.260
     - 10 um, rounded up so that the lane pitch is a multiple of 0.432 um
   * - lane pitch
     - 106.272
     - W + channel
   * - end margin, west and east
     - 6.048
     - room for the clock multiplexer and the trunk's rise at the west end
   * - strip under the lanes
     - 4.320
     - sample and scan port buffers, hold padding of the sample inputs
   * - clock band over the lanes
     - 16.0
     - trunk run, taps, regional gates, column buffers, output registers
   * - SRAM row
     - 84.0
     - ``fakeram_256x128`` height, flush with the core's north edge
   * - core margin
     - 0.54
     - two rows
   * - die width
     - 852.336
     - 2 x 6.048 + 7 x 106.272 + W, on the 0.432 um grid
   * - die height
     - 172.800
     - 4.32 + H + 16 + 84 + 0.54, rounded up to the 2.16 um grid

The die is 4.9 times as wide as it is tall. With the placeholder lane the
cells and macros fill 47% of the core, and the top's own cells (34,400 after
placement, taps included) fill about 7% of the area that the lanes and SRAMs
leave.

Lanes and channels
------------------

Lane k (instance ``u_lane<k>``) is placed unrotated (R0) at
x = 6.048 + 106.272 k um and y = 4.320 um, so its pin sides hold: samples and
scan ports south, the spine interface and ``dsp_clk`` north, the ring west and
east. Rows stop 1.0 um beside and 1.5 um above and below every macro.

The channels carry the ring from one lane's east pins to the next lane's west
pins and the wires between the spine and the south strip. A soft blockage
keeps the global placer out of each channel and out of the strip, so that only
buffers that repair and hold padding add are placed there.

Spine
-----

The spine is the band over the lanes and the SRAM row above it. In each lane's
column it holds, from east to west, the lane's SRAM, its leaf store with the
hold padding of the SRAM's 138 inputs, the event pipe of the lane and the
symbol output registers. The band holds the trunk's horizontal run, the tap
over each lane with its regional gate and column buffer, and the gate's enable
register beside it.

The grant ingress and decoder, the scheduler and the top's ring node
(``u_grant_ingress``, ``u_grant_decoder``, ``u_scheduler``, ``u_ring_node``,
about 4,000 cells) are held by an inclusive placement region at the north-west
end, from the core's west edge to the middle of lane 0 and from the band to
the north edge. The event pipes (four stages for every lane) and the leaf
store access stages carry their traffic east from there.

SRAMs
-----

Each SRAM is unrotated, so its M4 pins face west towards its leaf store, and
sits 2 um inside its lane's east edge:
x = 6.048 + 106.272 k + 76.896 um, y = 88.224 um. Its read data pins lie 0 to
37 um and its write data pins 39 to 76 um above its south edge. The pins sit
0.06 um above multiples of 0.288 um, so the SRAM's y is kept on the 0.048 um
grid to put them on M4 tracks. The SRAM's top is flush with the core, so no
short rows lie above it.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - side and place
     - layer
   * - ``smp_*`` bits of lane k, ``scan_in``/``scan_out`` bits 2k and 2k+1
     - south, under lane k (1 um inside its edges)
     - M5
   * - ``sym_*`` bits of lane k
     - north, over lane k west of its SRAM
     - M5
   * - ``gnt_*``, ``ring_*``, ``mac_clk``, ``ring_clk``, ``test_mode``,
       ``mac_rst_n``, ``ring_rst_n``, ``scan_in``/``scan_out`` bits 16 and 17
     - west, from 2 um over the lanes to the north corner
     - M4
   * - ``dsp_clk``, ``scan_clk``
     - west, 2.0 and 3.0 um above the south-west corner
     - M4
   * - ``dsp_rst_n``, ``scan_en``
     - south, between the corner and lane 0
     - M5

Power grid
----------

The supply comes from the chip's bumps, each rail on a 50 um grid (VDD bumps
at 25 + 50 i um in x and y, VSS bumps at 50 + 50 i um), which are the
sign-off power sources: a point on every M9 strap of the rail under each
16 um bump.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width, pitch (um)
     - joins
   * - M1, M2
     - rails along the rows
     - 0.018, 0.54
     - M1 to M2, M2 to M5
   * - M5
     - straps in the spine, channels and strip
     - 0.12, 5.4 per pair
     - M5 to M8 in stacks
   * - M8
     - horizontal straps across the die
     - 1.6, 20 per pair
     - M8 to M9
   * - M9
     - vertical straps under the bumps
     - 1.5, 5 per pair
     - bumps
   * - lane
     - its M5 strap pins
     - (the lane's own)
     - M5 to M8 in stacks
   * - SRAM
     - M5 straps over its M4 rails
     - 0.12, 2.4 per pair
     - M4 to M5, M5 to M8

The stacks through M6 and M7 have their cuts 0.08 um apart, as the V6 spacing
rule needs, and the M8 to M9 vias 0.114 um apart. The M8 pairs repeat every
20 um, which leaves M6 and M7 between them free for the trunk and the spine's
horizontal signals. With M9 pairs every 5 um, each bump covers at least two
straps of its rail.

The drop budget is 2% of the supply for the top (14 mV at the typical 0.7 V)
and 1% inside each lane, with each SRAM counted as 2 mW. The grid has not yet
been run through the drop analysis.

Clock trunk
-----------

``dsp_clk`` passes the scan clock multiplexer (``u_clock_control.u_dsp_mux``)
at the south-west corner, which is placed there with a first buffer. The root
run rises north along the west margin into the band and runs east to the
spine's midpoint over the boundary of lanes 3 and 4. There it splits into two
equal branches to the boundaries 1|2 and 5|6, then into four to 0|1, 2|3, 4|5
and 6|7, and last into eight, each to a tap over the centre of a lane's north
edge. The layout follows the trunk of the reference "Physical design of a
2133 Mb/s DDR3 memory interface", section 3.2, in one dimension. Every tap
has the same wire length and the same buffers from the root, so the near
lanes' branches are long on purpose.

.. list-table::
   :header-rows: 1

   * - segment
     - length (um)
     - driver
     - count
   * - multiplexer to first buffer
     - about 2
     - AO22x2 (SLVT)
     - 1
   * - root run, rise and east run
     - 498.9 in 4 equal segments of 124.7
     - BUFx12 (first), BUFx16f
     - 4
   * - first split, to 1|2 and 5|6
     - 212.5
     - BUFx16f
     - 2
   * - second split, to the quarter points
     - 106.3
     - BUFx16f
     - 4
   * - last split, to the lane centres
     - 53.1
     - BUFx16f
     - 8
   * - tap to regional gate, gate to lane pin
     - a few um
     - ICGx2 (SLVT)
     - 8

Every path from the port to a lane pin therefore passes the multiplexer, seven
buffers and a gate over 870.8 um of trunk. All trunk cells are SLVT, 35 cells
with the multiplexer, the gates and the column buffers. The horizontal run
takes the middle of the widest gap between the M8 straps in the band (77.54 um
with the placeholder lane), where no supply stack crosses M6 or M7.

At each tap the last branch drives the lane's regional gate and a column
buffer. The gate's output drives the lane's ``dsp_clk`` pin directly below it.
The column buffer is the root from which the tree builder grows the column's
own registers, so the tree never stands between the trunk and a gate. The
gate's enable register is placed beside the gate but is clocked from the
column's tree.

The trunk's nets have a non-default rule of 0.16 um width and 0.072 um spacing
on M6 and M7 and are kept to those layers, routed ahead of other nets and
matched in length within each level (the router's own settings for this are
in ``tools/hooks``). Routed, the branches of a level came out within 7 um of
each other: 214 to 218 um at the first split, 116 to 119 um at the second and
54 to 61 um at the last, jogs into the buffers included.

Wire estimates use the RC of the trunk's own layers. Extracted from the
routed layout, the 0.16 um wires on M6 and M7 show about 4.3 ohm/um and
0.24 fF/um, against 51 ohm/um and 0.145 fF/um for the platform's default clock
wire. The wire's own delay (half of R times C) over each segment is therefore:

.. list-table::
   :header-rows: 1

   * - segment (um)
     - trunk wire (ps)
     - default clock wire (ps)
   * - 124.7
     - 8.0
     - 58
   * - 212.5
     - 23.3
     - 168
   * - 106.3
     - 5.8
     - 42
   * - 53.1
     - 1.5
     - 10

Measured on the routed and extracted layout at the slow corner (late, with
the 5% derate), the arrival at lane 0's pin builds up as follows:

.. list-table::
   :header-rows: 1

   * - stage
     - cell (ps)
     - wire and load (ps)
     - arrival (ps)
   * - multiplexer
     - 21.7
     - 0.2
     - 23.3
   * - first buffer and rise
     - 29.5
     - 6.3
     - 59.1
   * - root run, three repeaters
     - 29.1, 29.4, 30.4
     - 7.2, 8.7, 12.3
     - 176.2
   * - first split
     - 34.0
     - 25.2
     - 235.4
   * - second split
     - 34.8
     - 9.7
     - 279.9
   * - last split
     - 27.5
     - 4.2
     - 311.6
   * - regional gate
     - 20.8
     - 0.5
     - 332.9

Insertion and skew
------------------

The column buffers' trees are built by the tree builder with a skew target of
40 ps. Each column's registers are then brought to the arrival of its lane's
registers (lane pin plus the lane's own insertion from its timing view, at the
slow corner) by buffers added between the column buffer and its tree, three
or four for each column with the placeholder lane. The SRAM clock pins are
taken off the tap before the tree is built and each joins the nearest leaf net
of its column's register tree afterwards, so they are clocked with the
registers that drive them.

.. list-table::
   :header-rows: 1

   * - dsp_clk at the slow corner
     - budget (ps)
     - measured (ps)
   * - trunk root to each lane pin, multiplexer and gate included
     - 340
     - 308 to 316 (mean), 334 late
   * - lane pin to lane registers
     - 200
     - 200 (placeholder view)
   * - insertion to every top register and SRAM pin
     - 600
     - 496 to 539 (mean), 580 latest late
   * - spread at the lane pins
     - 25
     - 7.9 (6.3 at the fast corner)
   * - skew across the domain
     - 100
     - 43 between top registers, lanes' registers inside that range
   * - skew within a lane
     - 80
     - lane's own
   * - top port registers from the mean arrival
     - 30
     - 8.7

The trunk's own arrival table at the lane pins, for each corner of the flow,
is written by every stage from the tree on to ``build/top/trunk_arrival.rpt``
with a short summary in ``build/top/trunk_summary.rst``.

mac_clk and ring_clk
--------------------

``mac_clk`` and ``ring_clk`` pass their own multiplexers and get ordinary
trees from the tree builder. ``ring_clk`` runs along the spine to the top's
ring node and to every lane's ``ring_clk`` pin. In shift mode all three
multiplexers select ``scan_clk``, so every register shifts through its own
functional tree. The top's second chain passes from one tree to the next
through lock-up latches.
