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
layout of the release run of ``make signoff`` from a clean checkout of commit
30094a1 (2026-12-20, from 20:13), which ``make top`` builds on the lane's own
views (``build/top``, stage ``8_final``, the flow's own extraction). Figures
read on sign-off's extraction say so. Figures that involve the SRAM rest on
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
core after placement, and the top's own cells (33,582 after placement,
5,724 um2) fill about 6% of the area that the lanes and SRAMs leave. The
routed top holds 37,158 cells (fill, decap, taps and macros left out), which
with the taps and macros fill 48.4% of the core (84,679 um2). Of these
cells, 27,624 are logic from synthesis, 5,184 are cells of setup repair,
3,076 are hold buffers of both modes, 522 are clock cells, 362 are port
buffers and 378 are buffers of the electrical repair at global routing,
which is held to the slew and capacitance limits. The router's own repair
against coupling, which no limit asks for, is turned off, because on the
layout of commit ea3cc51 it put 15,874 buffers on the nets that run into and
over the lanes (``runs/009-top-repair-buffers.rst``).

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
over lanes 2 to 4 (their registers from about x = 210 to 550 um). The first
layouts held them in a region at the north-west end, beside their ports.
Global routing then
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
SRAM clock buffer until the pin is no more than 40 ps ahead of its lane's
registers at SS (placement estimates). A lead of 70 ps left the write inputs
89 ps of setup at SS and gave the domain 112.7 ps of skew on the layout of
commit ea3cc51. In the release layout six SRAM clocks took one buffer each
and those of lanes 0 and 6 none, which left the pins at 372.1 to 386.9 ps
against targets of 378.8 to 380.0 ps. On the flow's extraction of the final
layout the SRAM pins stand at 478.8 to 497.0 ps at SS, and the lanes'
registers at 532.1 to 544.3 ps. The SRAM's write inputs gain setup from a
later clock and its read outputs, which have several hundred ps to spare,
lose as much.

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
   * - as above, with 20 ps more on the inputs to the lanes
     - 1,055
     - 183
   * - release: 35 ps more on the inputs to the lanes, SRAM lead 40 ps, both
       modes repaired
     - 3,076 (2,405 in the functional mode)
     - 260

The search for the nearest leaf took any clock net with registers on it, and
put the clock pins of SRAMs 1 and 3 on the ``ring_clk`` and ``mac_clk`` trees.
Placement estimates overstate the SRAMs' hold against the extracted layout (a
write data pin that took one hold buffer of about 15 ps has 24 ps to spare
once extracted), so hold is repaired to no margin at the tree stage and to
5 ps at global routing. Of the release layout's hold buffers, 811 are on the
sample inputs, 193 on the chain inputs and 260 on the SRAMs' write data, and
the rest are on scan and crossing paths in the spine.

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
flow repairs these inputs and the lanes' scan inputs with 35 ps more hold than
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
doubled instead. Stacks from M5 to M8 that filled the whole 1.6 um overlap
with cuts left M6 shapes 1.57 um tall where rule M6.W.2 allows 640 nm (2,425
markers in the sign-off run of 13:23 on the layout of commit ea3cc51). Every
stack is therefore capped at six rows of cuts (``flow/top/3_pdn.tcl``), which
leaves M6 shapes 0.45 um tall.

The drop budget is 2% of the supply for the top and 1% inside each lane, with
each SRAM counted as 2 mW. The platform gives M8 and M9 no resistance, so the
final stage sets them to the extraction rules' 8.4e-3 and 8.9e-3 before its
drop analysis. That analysis, at the slow corner (0.63 V) and fed at the bump
points, counts the top's own cells at the flow's default activity and the
SRAMs, but not the lanes. With the M8 pairs every 20 um it read 1.53% on VDD
and 1.52% on VSS; with the pairs every 10 um and the capped stacks, on the
release layout, 0.87% and 0.75%. Sign-off's drop analysis, which adds each
lane's power from the lane's own run and feeds the grid at the same bump
points, read 2.245% on VDD and 2.039% on VSS with the pairs every 20 um (run
of 09:48), and 1.19% and 1.01% with the pairs every 10 um and the capped
stacks (top's sign-off run of 20:35 on the release layout).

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
either side of its point, which leaves the wide wires room to pass them. The
west buffer is mirrored so that its output faces west, towards its own
branch. Facing east, its output wire ran back over its own input's via stack
and came within 0.032 um of the incoming trunk net's M6 pad, where the wide
wires need 0.072 um.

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

Routed in the release layout, the nets of the first split hold 260.7 and
262.7 um of wire, those of the second 127.8 to 129.7 um and those of the last
65.1 to 67.1 um, the stubs into both loads of each net included, and the
root run's nets 139.2 to 156.2 um. The west and east nets of a split differ
by at most 2.0 um.

Extracted by the flow, the 0.16 um nets show 3.7 to 5.4 ohm/um on the root
run, 4.5 to 6.3 on the first and second splits and 6.4 to 7.5 on the last
split, whose vias weigh more, and 0.18 to 0.26 fF/um, counted over each net's
resistors and wire. Sign-off's extraction reads them at the default width's
resistance instead, 13.5 to 17.7 ohm/um (3.85 kohm over a first-split net,
against 1.25 kohm in the flow's extraction), so sign-off sees the lane pins
about 80 ps later at the slow corner than the table below.

Measured at the slow corner on the flow's extraction (late, with the 5%
derate), the arrival at lane 0's pin builds up as follows (cell and its
wire):

.. list-table::
   :header-rows: 1

   * - stage
     - delay (ps)
     - arrival (ps)
   * - port and multiplexer
     - 23.3
     - 23.3
   * - first buffer and rise
     - 39.7
     - 63.0
   * - root run, three repeaters
     - 39.8, 44.1, 45.9
     - 192.7
   * - first split
     - 67.6
     - 260.3
   * - second split
     - 46.7
     - 307.0
   * - last split
     - 31.5
     - 338.5
   * - regional gate and pin
     - 21.6
     - 360.1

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
(160.4 ps at SS, 96.3 ps at FF), columns 0 and 6 took two buffers and the
others one.

.. list-table::
   :header-rows: 1

   * - dsp_clk at the slow corner
     - budget (ps)
     - measured (ps)
   * - trunk root to each lane pin, multiplexer and gate included
     - 340
     - 336.7 to 341.6 (mean), 363.1 latest late: over by 23 ps
   * - lane pin to lane registers
     - 200
     - 160.4 (lane view)
   * - insertion to every top register
     - 600
     - 482.3 to 511.6 (mean by column)
   * - spread at the lane pins
     - 25
     - 4.9 (5.0 at the fast corner)
   * - skew across the domain
     - 100
     - 34.6, top registers and lanes' registers together
   * - skew within a lane
     - 80
     - lane's own

These figures are the flow's own, on its extraction of the final stage
(``build/top/reports/trunk_arrival_8_final.rpt`` of the release run). The
trunk's budget of 340 ps came from the lane's old views; the insertion
limit of 600 ps, which the budget served, holds.

The project's clock script (``scripts/clock_report.tcl``) counts the latest
sink rather than the column means, the SRAM clock pins among them, and the
lanes' registers from the lane's own run. It reads the release layout as
follows at SS.

.. list-table::
   :header-rows: 1

   * - dsp_clk at SS (ps)
     - limit
     - flow's extraction
     - sign-off's extraction
   * - insertion, worst sink
     - 600
     - 552.3
     - 640.9
   * - skew across the domain
     - 100
     - 73.5
     - 82.4
   * - spread at the lane pins
     - 25
     - 5.2
     - 14.6

Sign-off's extraction reads the trunk later (see "Trunk wires and sign-off's
extraction" below), and its insertion stands over the limit on that account
alone.

The trunk's own arrival table at the lane pins, for each corner of the flow,
is written by every stage from the tree on to
``build/top/reports/trunk_arrival_STAGE.rpt``, with a short summary of the
last in ``build/top/trunk_summary.rst``, and ``make top-trunk`` builds the
trunk alone on the placed top and writes the same table. The domain figures
come from that table. The flow's ``clocks.rpt`` counts every clock pin of the
domain, the regional gates, the SRAMs and the lanes' pins among them, so its
spread (178.8 ps at SS) is not the skew between registers.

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
carry ``scan_clk`` in that mode. The lane's functional constraints leave the
crossings between its two trees and the chain heads on its ``ring_clk`` tree
without a hold check, so the lane repairs hold in the shift mode at global
routing, in a session that reads that mode's constraints alone
(``flow/lane/6_groute_shift.tcl``). The trees' own delays from multiplexer to
registers differ widely: at global routing 456 ps for ``dsp_clk`` with the
trunk, 199 ps for ``mac_clk`` and 558 ps for ``ring_clk``, which spans the die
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

- at global routing, buffers on ``scan_clk``'s branch ahead of the
  ``mac_clk`` and ``ring_clk`` multiplexers bring those trees 50 ps and
  150 ps after the ``dsp_clk`` tree by the flow's estimates at SS
  (``flow/top/shift_balance.tcl``: 17 and 2 BUFx2 in the release layout);
- on the routed layout, extracted, buffers between the last of those and the
  two multiplexers keep the ``mac_clk`` tree at least 40 ps and the
  ``ring_clk`` tree at least 150 ps after ``dsp_clk`` at both corners
  (``flow/top/shift_skew.tcl``: 5 and 9 buffers in the release layout). The
  buffers scale with the corner more than the trunk's wires do, so
  ``mac_clk`` ends 119.4 ps after ``dsp_clk`` at SS and 42.0 ps at FF, and
  ``ring_clk`` 281.6 ps and 154.2 ps
  (``build/top/reports/7_route_shift_skew.rpt``).

Each tree's lead over the trunk moves between SS and FF, by about 35 ps for
``ring_clk`` and 80 ps for ``mac_clk``, because the trunk's SLVT buffers and
wide wires track the LVT trees only loosely. The floors cover that. The
``ring_clk`` tree gets the larger floor because the SRAMs keep writing in
this mode and capture from the ring node on the trunk's side, and its floor
also covers sign-off's later reading of the trunk at FF. A later ``ring_clk``
tree costs nothing in the functional mode, and in the shift mode every path
from the ``dsp_clk`` tree back into it ends on a D pin or passes a lock-up
latch.

Hold in the shift mode is then repaired in sessions that read the shift
mode's constraints alone, which cut hold from registers into the D pins of
scan flops and into the lanes' data inputs, since ``scan_en`` holds every
scan flop on its chain input: at global routing (``6_groute_shift``, 252
buffers) and on the extracted routed layout (``7_route_shift``, 419 buffers
and the 14 of the floors, with only the nets that they touch routed again).
A functional hold repair on the extracted routed layout (``7_route_hold``, 70
buffers) comes first. The functional mode does not see the buffers ahead of
the multiplexers, since ``test_mode`` holds every multiplexer on its own
clock.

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
