Top closure: chain inputs, shift-mode hold, supply stacks and domain skew
=========================================================================

The top's whole sign-off run of 13:23 on the layout of commit ea3cc51 failed
``slack`` and ``drc``. This round took the failing items by class, each at its
cause, in three trial layouts that were judged by sign-off's ``slack`` check
alone (``signoff run --only slack``, about four minutes), before the whole
run at the end. Each trial rebuilt the top from synthesis, which takes about
five minutes here at eight threads.

Chain inputs in the functional mode
-----------------------------------

The odd chain inputs (``scan_in[1]``, ``[3]`` ... ``[15]``) reach only the
lanes' ``ring_clk`` chain heads, yet their budget counted from the
``dsp_clk`` registers' mean arrival, with a bound of one ``dsp_clk`` period
into ``ring_clk``. A path that carries nothing in this mode then depended on
the trunk's latency, and sign-off, which reads the trunk late (see below),
read -37.0 ps at SS on eight of them. The hold buffers that the shift mode
puts on the same wires made it worse: the stack cap's trial layout (commit
2c3a411) lost 42 ps there.

The inputs are now budgeted against ``ring_clk``, the clock of the only
registers they reach, like the ring ports (5,500 ps), and the bound is gone.
That ``scan_en`` low holds every chain head on its functional input is shown
by a capture cycle added to ``scripts/scan_shift_sim.py``: after the shift
test, ``scan_en`` falls, every chain input is driven unknown for one clock,
and each chain head's captured bit is shifted out. On the layout of ea3cc51
all 18 heads came out known; the self-test's lane netlist with a head's SE
tied high fails it (``tests/checks/scan/lane_bad_capture.v``).

Shift-mode hold
---------------

At FF sign-off read 571 shift-mode hold misses. Sorted by endpoint:

.. list-table::
   :header-rows: 1

   * - endpoint
     - misses at FF (run of 13:23)
     - captures in shift mode
     - treatment
   * - SRAM inputs (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``) from the
       ring node
     - 359
     - yes: the ring node's command registers shift random data into the
       SRAM's enables
     - real margin (below)
   * - D pins of the top's scan flops
     - 108
     - no: every flop is a scan flop, held on SI by ``scan_en``
     - ``set_false_path -hold`` in ``constraints/heron_bmrx.shift.sdc``
   * - lane data inputs (``smp_*`` and the like)
     - 100
     - no: on the routed lane each reaches only D pins of scan flops
     - ``set_false_path -hold`` to those lane pins
   * - lane chain inputs (``scan_in``)
     - 4
     - yes
     - real margin

The flop's hold arc on D is unconditioned in the kit's views, so case
analysis on ``scan_en`` leaves it in. The exception rests on three facts:
the case analysis holds every SE pin high, the cell takes SI whenever SE is
high, and the shift simulation moves a pattern through all 8,340 of the
top's flops and the lanes' 4,802 each. The fanout of every lane data input
on the routed lane was listed with ``get_fanout -endpoints_only`` and holds
only SDFH D pins (for example ``seed_data`` 128, ``ring_in_valid`` 120,
``smp_xi`` 6). With the exceptions alone, the layout of ea3cc51 on sign-off's
FF extraction fell from 563 misses to 357, all at SRAM inputs.

For the paths that do capture, the margin comes from how the trees track.
The shift stage's report gives the lead of each tree over the trunk at SS
and FF: the ``ring_clk`` tree moved by 35 ps and the ``mac_clk`` tree by
80 ps between the two corners, since the trunk is SLVT with wide wires and
the trees are LVT with default wires. The shift-mode floor of each tree
(``flow/top/shift_skew.tcl``) was 15 ps. It is now 40 ps for ``mac_clk`` and
150 ps for ``ring_clk``, whose registers feed the SRAMs. The delay sits on
``scan_clk``'s branch ahead of each multiplexer, so the functional mode is
untouched, and every path back from the trunk into the ``ring_clk`` tree
ends on a D pin or passes a lock-up latch. A floor of 110 ps still missed by
20.7 ps at FF on sign-off's reading of the trunk (second trial), so the
ring floor covers that reading as well. It costs eight buffers on the routed
layout.

Twelve lane data inputs also missed functional hold at FF by up to 1.9 ps on
sign-off's reading in the first trial. The extra hold that the global-route
repair gives the inputs that go straight to a lane rose from 20 to 35 ps.

Supply stacks (DRC)
-------------------

The cap of six rows of cuts on every M5 to M8 stack (``flow/top/3_pdn.tcl``)
came back unchanged from 2c3a411. Its M6 shapes are 0.45 um tall against the
640 nm of rule M6.W.2, where the full stacks left 1.57 um.

Domain skew
-----------

The SRAM clock pins stood 70 ps ahead of the lanes' registers, which with the
top registers' spread gave 112.7 ps of skew at SS. The write inputs had 89 ps
of setup at SS and the read outputs over 600 ps, so the lead is now 40 ps
(``flow/top/sram_balance.tcl``).

Trials
------

Sign-off's ``slack`` check alone on each trial layout:

.. list-table::
   :header-rows: 1

   * - layout
     - func setup (ps)
     - func hold (ps)
     - shift hold (ps)
     - misses
   * - ea3cc51 (whole run of 13:23)
     - -37.0 (SS)
     - +4.3 (FF)
     - -78.7 (FF), -36.6 (TT)
     - 8 setup, 571 and 115 hold
   * - ac80db4: chain inputs, exceptions, cap, lead, floor 40
     - +91.5
     - -1.9 (FF)
     - -59.5 (FF), -20.9 (TT)
     - 12, 274 and 46 hold
   * - d296c0f: ring floor 110, lane inputs 35 ps
     - +97.0
     - passes
     - -20.7 (FF)
     - 36 hold
   * - 0b2cb0a: ring floor 150, electrical repair to the limits alone
     - +152.1
     - +10.5
     - passes
     - none

The last trial also carries the electrical repair's change of
``runs/009-top-repair-buffers.rst``: 38,277 cells without taps and fill,
against 54,720 on ea3cc51.

Two more faults came out of a whole sign-off run on the new RTL's layout
(18:30, stopped at 19:31 in ``drc``). Sign-off's ``routing`` found
``trunk_l1_480_west_out`` 0.032 um from an M6 pad of ``trunk_run3_out`` at
477.08, 85.10 um, where M6 needs 0.072 um at that width: the west buffer of
each split faced east, so its output wire ran back over its own input's via
stack. The west buffers are now mirrored, and a layout built with that
passed ``routing``. Its ``constrained`` check failed 242 ports whose every
path had its hold cut, since the first form of the exception cut the ports'
paths too. The cut now runs between registers only. A first attempt to
count the grant and ring ports from their own trees then failed ``sdc``,
which holds every port budget to the clock's mean arrival, so those ports
count from the mean again and the shift-mode repair gives them the hold that
their later trees need.

Release run
-----------

``make signoff`` ran once from a clean checkout of commit 30094a1 with an
empty build folder, at eight threads: both levels from synthesis to GDS
(20:13 to 20:21), the lane's sign-off (20:21 to 20:35), the top's (20:35 to
22:02), the views and the project's checks.

.. list-table::
   :header-rows: 1

   * - item
     - ea3cc51 (run of 13:23)
     - release (30094a1)
   * - top verdict
     - SIGNOFF FAIL: slack, drc, levels
     - SIGNOFF PASS, 29 checks
   * - func setup, sign-off (SS)
     - -37.0 ps
     - +85.7 ps
   * - hold, sign-off (worst of modes and corners)
     - -78.7 ps (shift, FF)
     - +10.0 ps (func, FF); shift +10.3 ps (FF)
   * - shift-mode hold misses at FF
     - 571
     - 0
   * - M6.W.2 markers
     - 2,425
     - 0 (deck clean on 365 windows)
   * - static drop, VDD and VSS
     - 0.642%, 0.704%
     - 1.19%, 1.01%
   * - domain skew at SS, flow / sign-off
     - 112.7 / 123.4 ps
     - 73.5 / 82.4 ps
   * - insertion at SS, flow / sign-off
     - 585.7 / 674.5 ps
     - 552.3 / 640.9 ps
   * - lane clock pins within, flow / sign-off (SS)
     - 7.5 / 17.6 ps
     - 5.2 / 14.6 ps
   * - cells without taps and fill (flow)
     - 54,720
     - 37,174
   * - flat timing, sign-off's extraction
     - func setup -29.0 ps (SS), shift hold -78.7 ps (FF)
     - passes: setup +19.2 ps, hold +4.6 ps (shift, FF)

The insertion that the project's clock script reads on sign-off's extraction
stays open as a ``tool:`` row. Repeaters at a shorter pitch along the trunk
were not tried: by estimate, each halving of a 140 um segment saves about as
much wire delay on sign-off's reading as the added BUFx16f costs, and on the
layout's own wires it would only add delay.

The release bars (``signoff run --release``) ran on the lane after the
release run, on the same layout: SIGNOFF PASS with 28 checks passed, its
``record`` check matching the figures in ``runs/signoff.csv``
(``runs/excerpts/bmrx_lane-release.txt``). They were not run on the top:
a whole run of the top takes about 90 minutes, most of it in the DRC deck,
and did not fit before this record. They were run on the top afterwards, on the same
layout, and passed (``runs/011-release-bars.rst``).
