Floorplan and clocking
======================

``heron_bmrx`` is laid out as a row of eight hardened lanes along the south
edge, with a spine along the north edge that holds the eight SRAMs, the leaf
stores, the symbol output registers and the clock taps. ``dsp_clk`` enters at
the south-west corner and reaches every lane over a trunk of placed buffers
whose branches all have the same length. The scripts that build it are in
``flow/top`` and take every size from the lane abstract and the SRAM view, so
the outline follows the lane when its outline changes.

Unless a figure says otherwise, it was measured on the routed and extracted
layout that ``make top`` builds on the lane's own views (``build/top``, stage
``8_final``, the flow's own extraction). Figures that involve the SRAM rest on
its typical-only view and are estimates.

Outline
-------

Lane origins sit on a grid of 0.432 um in x (a multiple of the 0.054 um site,
the 0.036 um M3 pitch and the 0.048 um M5 pitch) and of 2.16 um in y (a
multiple of the 0.27 um row and of the 0.048 um M4 pitch), so that the lanes'
pins fall on the top's tracks.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - lane outline
     - W x H = 109.296 x 76.950
     - from the lane abstract
   * - channel between lanes
     - 10.368
     - 10 um, rounded up so that the lane pitch is a multiple of 0.432 um
   * - lane pitch
     - 119.664
     - W + channel
   * - end margin, west and east
     - 6.048
     - room for the clock multiplexers and the trunk's rise at the west end
   * - strip under the lanes
     - 4.320
     - sample and scan port buffers, hold padding of the sample inputs
   * - clock band over the lanes
     - 17.754
     - at least 16 um for the trunk run, taps, regional gates and column
       buffers, and what the rounding of the die height leaves
   * - SRAM row
     - 84.0
     - ``fakeram_256x128`` height, flush with the core's north edge
   * - core margin
     - 0.54
     - two rows
   * - die width
     - 959.040
     - 2 x 6.048 + 7 x 119.664 + W, on the 0.432 um grid
   * - die height
     - 183.600
     - 4.32 + H + 16 + 84 + 0.54, rounded up to the 2.16 um grid

The die is 5.2 times as wide as it is tall. Cells and macros fill 48.2% of the
core after placement, and the top's own cells (33,261 after placement,
5,766 um2) fill about 6% of the area that the lanes and SRAMs leave. The
routed top holds 50,226 cells (fill, decap and taps left out), which with
the taps and macros fill 49.0% of the core. Of these cells, 15,487 are
buffers that the electrical repair at global routing puts on nets that are
routed into and over the lanes (most of them in the band), 5,989 are buffers
of setup repair and 1,055 are hold buffers.

Lanes and channels
------------------

Lane k (instance ``u_lane<k>``) is placed unrotated (R0) at
x = 6.048 + 119.664 k um and y = 4.320 um, so its pin sides hold: samples and
scan ports south, the spine interface and ``dsp_clk`` north, the ring west and
east. Rows stop 1.0 um beside and 1.5 um above and below every macro.

The channels carry the ring from one lane's east pins to the next lane's west
pins and the wires between the spine and the south strip. A soft blockage
keeps the global placer out of each channel and out of the strip, so that only
buffers that repair and hold padding add are placed there.

Spine
-----

The spine is the band over the lanes and the SRAM row above it. In each lane's
column it holds the lane's SRAM at the east end, its leaf store, the event
pipe of the lane and the symbol output registers. The band holds the trunk's
horizontal run, the tap over each lane with its regional gate and column
buffer, and the gate's enable register beside it.

The grant ingress and decoder, the scheduler and the top's ring node
(``u_grant_ingress``, ``u_grant_decoder``, ``u_scheduler``, ``u_ring_node``)
are placed by the global placer, which puts them in the middle of the spine,
over lanes 2 to 4 (x from about 220 to 530 um). The first layouts held them
in a region at the north-west end, beside their ports. Global routing then
overflowed by up to 213% along the region's east edge, where the scheduler's
lane queues and the ring node's access words leave for the spine, and the
ring node's held access words, which reach every leaf store as crossings
bounded to one ``dsp_clk`` period, missed that bound by 68 ps on the way to
the east end. In the middle of the spine the longest of those paths is half
as long. The grant and ring ports stay at the north-west end, about 450 um
from their logic, which their budgets of 1.28 ns and 5.5 ns cover.

While the global placer runs, each regional gate and its enable register stand
over their lane's clock pin, so that the enable logic (the lane's ``busy``,
the event pipe's wake and the pending synchronizer) is placed beside them.
Placed where the placer first put them and moved to the tap afterwards, an
enable register was reached from ``busy`` over about 800 ps of repeaters.

SRAMs
-----

Each SRAM is unrotated, so its M4 pins face west towards its leaf store, and
sits 2 um inside its lane's east edge, on the 0.432 um grid:
x = 6.048 + 119.664 k + 90.288 um, y = 99.024 um. Its read data pins lie 0 to
37 um and its write data pins 39 to 76 um above its south edge, and its clock
pin 83.6 um above it. The pins sit 0.06 um above multiples of 0.288 um, so the
SRAM's y is kept on the 0.048 um grid to put them on M4 tracks. The SRAM's
top is flush with the core, so no short rows lie above it.

The SRAM needs 50 ps of hold (55 ps with the derate of its typical view) at
every corner. Its clock pin is therefore driven by a buffer of its own beside
the pin (``dsp_clk_sram<k>``), which hangs on the root of its column's
register tree, so that the SRAM takes its clock ahead of the registers that
drive its inputs. The lead is bounded by the domain's skew: after the column
trees are balanced, ``flow/top/sram_balance.tcl`` adds buffers ahead of each
SRAM clock buffer until the pin is no more than 70 ps ahead of its lane's
registers at SS (placement estimates). In the final layout the SRAM pins
already stood there (347.5 to 372.9 ps against targets of 347.7 to 349.3 ps)
and took none. The SRAM's write inputs gain setup from a later clock and its
read outputs, which have several hundred ps to spare, lose as much.

.. list-table::
   :header-rows: 1

   * - layout
     - hold buffers
     - on SRAM write data
   * - placeholder lane, SRAM clocks on the nearest leaf of any register tree
     - about 8,700
     - about 1,200
   * - nearest leaf of the column's own tree
     - 3,372 at the tree stage alone
     - 882 pins short by up to 35 ps before repair
   * - BUFx4 beside the pin on the column tree's root, 5 ps margin at the tree
     - 1,679
     - 1,006
   * - BUFx12f there, no margin at the tree stage
     - 735
     - 183
   * - as above, with 20 ps more on the inputs to the lanes (final)
     - 1,055
     - 183

The search for the nearest leaf took any clock net with registers on it, and
put the clock pins of SRAMs 1 and 3 on the ``ring_clk`` and ``mac_clk`` trees.
Placement estimates overstate the SRAMs' hold against the extracted layout (a
write data pin that took one hold buffer of about 15 ps has 24 ps to spare
once extracted), so hold is repaired to no margin at the tree stage and to
5 ps at global routing. Of the final hold buffers, 400 are on the sample
inputs and 24 on the lanes' scan inputs, 147 on the lanes' outputs into the
leaf stores and the rest on scan and crossing paths in the spine.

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

The sample inputs go straight to the lane pins with a minimum input delay of
0, so every sample bit takes one to three hold buffers in the strip. Sign-off
reads the trunk's wide wires at the default width's resistance (see below),
which puts its lane pins later against the ports' reference register, so the
flow repairs these inputs and the lanes' scan inputs with 20 ps more hold than
its own extraction asks for.

Power grid
----------

The supply comes from the chip's bumps, each rail on a 50 um grid (VDD bumps
at 25 + 50 i um in x and y, VSS bumps at 50 + 50 i um), 16 um square. The
sign-off power sources are a point on every M9 strap of the rail that lies
wholly under one of its bumps, at the bump's y. ``flow/top/power_sources.tcl``
finds them on the routed layout and writes them to
``build/top/power_sources.toml`` for the sign-off configuration and as source
files for the flow's own drop analysis: 152 points for VDD and 171 for VSS.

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
     - 1.6, 10 per pair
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
10 um and leave M6 and M7 between them free for the trunk and the spine's
horizontal signals. With M9 pairs every 5 um, each bump covers two or three
straps of its rail. The mesh conducts along x only through M8 (1.6 um of every
10 for each rail) and along y through M9 (1.5 um of every 5), so the x
direction is the weaker one; with the M8 pairs every 20 um the sign-off run of
09:48 read 2.245% of drop on VDD at the east lane and 2.039% on VSS at the
trunk's root, against 2%. M8 takes no strap wider than 2 um, so the pairs were
doubled instead. The stacks from M5 to M8 fill the whole 1.6 um overlap with
cuts, which leaves M6 shapes 1.57 um tall where rule M6.W.2 allows 640 nm
(2,425 markers in the sign-off run of 13:23); a cap of six rows of cuts
clears them, and waits, as ``signoff/pending`` says, for the chain inputs'
timing window that the trial layout with it lost.

The drop budget is 2% of the supply for the top and 1% inside each lane, with
each SRAM counted as 2 mW. The platform gives M8 and M9 no resistance, so the
final stage sets them to the extraction rules' 8.4e-3 and 8.9e-3 before its
drop analysis. That analysis, at the slow corner (0.63 V) and fed at the bump
points, counts the top's own cells at the flow's default activity and the
SRAMs, but not the lanes. With the M8 pairs every 20 um it read 1.53% on VDD
and 1.52% on VSS; with the pairs every 10 um, on the layout of commit
ea3cc51, 0.81% and 0.74%. Sign-off's drop analysis, which adds each lane's
power from the lane's own run and feeds the grid at the same bump points,
read 2.245% on VDD and 2.039% on VSS with the pairs every 20 um (run of
09:48) and 1.12% and 0.94% with the pairs every 10 um (run of 12:11, the grid
of the final layout).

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
lanes' branches are long on purpose. The two buffers of a split stand 2.5 um
either side of its point, which leaves the wide wires room to pass them.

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
     - 562.4 in 4 equal segments of 140.6
     - BUFx12 (first), BUFx16f
     - 4
   * - first split, to 1|2 and 5|6
     - 239.3
     - BUFx16f
     - 2
   * - second split, to the quarter points
     - 119.7
     - BUFx16f
     - 4
   * - last split, to the lane centres
     - 59.8
     - BUFx16f
     - 8
   * - tap to regional gate, gate to lane pin
     - a few um
     - ICGx2 (SLVT)
     - 8

Every path from the port to a lane pin therefore passes the multiplexer, seven
buffers and a gate over 981.2 um of trunk. All trunk cells are SLVT, 35 cells
with the multiplexer, the gates and the column buffers. The horizontal run
takes the middle of the widest gap between the M8 straps in the band, at
y = 87.54 um, where no supply stack crosses M6 or M7.

At each tap the last branch drives the lane's regional gate and a column
buffer. The gate's output drives the lane's ``dsp_clk`` pin directly below it.
The column buffer is the root from which the tree builder grows the column's
own registers, so the tree never stands between the trunk and a gate. The
gate's enable register is placed beside the gate but is clocked from the
column's tree.

The trunk's nets have a non-default rule of 0.16 um width and 0.072 um spacing
on M6 and M7 and are kept to those layers, routed ahead of other nets, each to
a little over its span, and matched in length within each level (the router's
own settings for this are in ``tools/hooks``). In the placeholder runs,
without the layer and length settings, the trunk strayed onto M4 and the lane
pins spread over 19 to 30 ps.

Routed, the branches of the first and second splits came out within 2.6 um
of each other (244.2 and 245.2 um, 124.8 to 126.8 um), jogs into the buffers
included, and the root run's segments 139.7 to 143.9 um. The last split's
west branches came out 80.1 to 82.4 um and its east branches 57.0 to 62.4 um.
The router lengthened the west branches towards the longest one and left the
east branches short, which costs a few ps of spread at the lane pins.

Extracted by the flow, the 0.16 um wires show 4.0 to 4.5 ohm/um on the long
runs (6.4 on the 120 um branches, whose vias weigh more) and 0.21 to
0.23 fF/um. Sign-off's extraction reads them at the default width's
resistance instead (3.40 kohm for a first-split branch, against 1.00 kohm in
the flow's extraction), so sign-off sees the lane pins about 75 ps later at
the slow corner than the table below.

Measured at the slow corner (late, with the 5% derate), the arrival at lane
0's pin builds up as follows (cell and its wire):

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ps)
     - arrival (ps)
   * - port and multiplexer
     - 23.0
     - 23.0
   * - first buffer and rise
     - 30.4
     - 53.4
   * - root run, three repeaters
     - 37.0, 39.8, 40.2
     - 170.5
   * - first split
     - 47.1
     - 217.6
   * - second split
     - 59.3
     - 276.9
   * - last split
     - 37.1
     - 314.0
   * - regional gate and pin
     - 27.5
     - 341.5

Insertion and skew
------------------

The column buffers' trees are built by the tree builder with a skew target of
40 ps. Each column's registers are then brought to the arrival of its lane's
registers (lane pin plus the lane's own insertion from its timing view, the
mean of its minimum and maximum clock tree paths at the pin's slew) by
buffers added between the column buffer and its tree. The lane's views are
written from its extracted wires (``flow/lane/abstract_lib.tcl``); views
written before that fix left the wires out and gave 109 ps of insertion at SS
where the lane's registers sit 170 to 179 ps behind its pin, so the top's
registers were balanced about 60 ps early. With the views as written now
(159.1 ps at SS, 96.1 ps at FF), column 0 took two buffers and the others
one.

.. list-table::
   :header-rows: 1

   * - dsp_clk at the slow corner
     - budget (ps)
     - measured (ps)
   * - trunk root to each lane pin, multiplexer and gate included
     - 340
     - 356.2 to 363.2 (mean), 386.3 latest late: over by 23 ps
   * - lane pin to lane registers
     - 200
     - 159.1 (lane view)
   * - insertion to every top register and SRAM pin
     - 600
     - 503.1 to 545.1 (mean by column)
   * - spread at the lane pins
     - 25
     - 7.0 (7.3 at the fast corner)
   * - skew across the domain
     - 100
     - 47.3, top registers and lanes' registers together
   * - skew within a lane
     - 80
     - lane's own

These figures are the flow's own, on its extraction of the final stage
(``build/top/trunk_arrival.rpt``, layout of commit ea3cc51); the project's
clock script reads the same quantities on sign-off's extraction, which reads
the trunk later (see "Trunk wires and sign-off's extraction" below). The
trunk's budget of 340 ps came from the lane's old views; the insertion
limit of 600 ps, which the budget served, holds.

The trunk's own arrival table at the lane pins, for each corner of the flow,
is written by every stage from the tree on to ``build/top/trunk_arrival.rpt``
with a short summary in ``build/top/trunk_summary.rst``. The domain figures
come from that table. The flow's ``clocks.rpt`` counts every clock pin of
the domain, the regional gates, the SRAMs and the lanes' pins among them, so
its spread (143.5 ps) is not the skew between registers.

mac_clk and ring_clk
--------------------

``mac_clk`` and ``ring_clk`` pass their own multiplexers and get ordinary
trees from the tree builder. ``ring_clk`` runs along the spine to the top's
ring node and to every lane's ``ring_clk`` pin. In shift mode all three
multiplexers select ``scan_clk``, so every register shifts through its own
functional tree. The top's second chain passes from one tree to the next
through lock-up latches (four in all), in the order ``dsp_clk``,
``ring_clk``, ``dsp_clk``, ``mac_clk``, ``dsp_clk``, so that each hop runs
between two clocks whose functional crossings the constraints already bound,
and its ports, timed against ``dsp_clk``, meet ``dsp_clk`` registers. A hop
straight from ``ring_clk`` to ``mac_clk`` would be the only path between
those two clocks and would need exceptions of its own, which match nothing
in the netlist before the chains are stitched. Each lane's second chain
begins on its ``ring_clk`` registers, so the top's odd chain inputs meet
``ring_clk`` registers inside the lanes. The functional constraints budget
those inputs against ``ring_clk``, like the ring ports, so that the quiet
paths do not take the ``dsp_clk`` trunk's latency. With ``scan_en`` low every
chain head takes its functional input; the capture cycle of
``scripts/scan_shift_sim.py`` shows it on the final netlist.

In shift mode ``scan_clk`` reaches all three trees through their
multiplexers, and the functional paths between the trees (the grant FIFO and
the ring node's crossings), which the functional mode bounds without a hold
check, are then timed for hold. So does each lane, whose two clock pins both
carry ``scan_clk`` in that mode. The trees' own delays from multiplexer to
registers differ widely: at global routing 460 ps for ``dsp_clk`` with the
trunk, 200 ps for ``mac_clk`` and 600 ps for ``ring_clk``, which spans the die
from the west edge and waits for the lanes' own ring insertion.

The paths from the ``mac_clk`` and ``ring_clk`` trees into ``dsp_clk``
registers share their endpoints with ``dsp_clk`` paths that bind setup (the
grant FIFO's words into ``word_q``), so hold buffers there cost functional
setup: in the first layout of this round the repair put 16 buffers on
``word_q`` and the functional mode lost 68.7 ps. The paths back into the
``mac_clk`` and ``ring_clk`` registers end on synchronizers and on registers
with a 10 ns period, where buffers cost nothing. The trees are therefore
set so that ``mac_clk`` and ``ring_clk`` reach their registers after
``dsp_clk``, never before:

- at global routing, buffers on ``scan_clk``'s branch into the ``dsp_clk`` and
  ``mac_clk`` multiplexers (7 and 22 BUFx2) bring the ``mac_clk`` and
  ``ring_clk`` trees 50 ps after the ``dsp_clk`` tree by the flow's estimates
  at SS (``flow/top/shift_balance.tcl``);
- on the routed layout, extracted, buffers between the last of those and the
  ``mac_clk`` and ``ring_clk`` multiplexers keep each tree at least 15 ps
  after ``dsp_clk`` at both corners (``flow/top/shift_skew.tcl``: 6 and 2
  buffers). The buffers scale with the corner more than the trunk's wires
  do, so ``mac_clk`` ends 96.5 ps after ``dsp_clk`` at SS and 18.0 ps at FF.

Hold in the shift mode is then repaired in sessions that read the shift
mode's constraints alone: at global routing (``6_groute_shift``, 3,285
buffers, most on the chains' hops and the paths back into ``mac_clk`` and
``ring_clk`` registers) and on the extracted routed layout
(``7_route_shift``, 377 buffers, with only the nets that they touch routed
again). A functional hold repair on the extracted routed layout
(``7_route_hold``, 45 buffers) comes first. The functional mode does not see
the buffers ahead of the multiplexers, since ``test_mode`` holds every
multiplexer on its own clock.

Trunk wires and sign-off's extraction
-------------------------------------

The trunk's nets carry the rule ``trunk_wide`` (0.16 um on M6 and M7), which
the router honours, the DEF carries (``NONDEFAULTRULES`` and ``+
NONDEFAULTRULE`` on each trunk net) and the merged GDS holds (0.16 um M6 and
M7 shapes). Sign-off builds its database from the DEF and extracts those
wires at the layers' default width: about 3 times the resistance and two
thirds of the capacitance of the flow's extraction of the router's own
database, which uses the same rules (net-by-net figures in
``runs/007-top-rounds.rst``). The trunk then reads about 80 ps later at SS
and 100 ps later at FF there. Every figure that compares ``dsp_clk``
registers with another clock, or with the mean arrival of the ``dsp_clk``
registers that the port budgets count from, moves by as much; the flow's
shift-mode stages and the clock figures above are on the flow's extraction,
and ``signoff/pending`` lists what sign-off reads as a ``tool:`` row.
