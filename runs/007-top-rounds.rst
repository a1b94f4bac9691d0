Rebuild from an empty folder, four rounds of the top and its second sign-off
============================================================================

All times are of 2026-12-20. Every layout run here used eight threads
(``THREADS`` in ``tools/flow.mk``).

Rebuild
-------

The build folder was empty at the start. ``make lane`` rebuilt the lane from
the committed files (11:24 to 11:31), and its whole sign-off (11:31 to
11:48, ``--record``) gave SIGNOFF PASS with the figures of the run of 08:41:
27,380 cells, setup +16.0 ps, hold +7.8 ps, 17.161 mW. The lane was built a
second time into another empty folder (12:30 to 12:37) after a change to the scan
stitching script that leaves the lane's path unchanged; its ``1_synth.v``,
``4_place.def``, ``final.def`` and SS view came out byte for byte the same
(MD5 f8d11ee5, 99d72768, f69896dd and 2424ab1a). A third whole sign-off of
the lane started at 13:51 by mistake, from ``make -n signoff``, whose recipe
runs because it calls make; it overlapped the top's run of 13:23 and also
gave SIGNOFF PASS. The top's run went on undisturbed (its folder kept every
result).

Findings
--------

Lane views without wires. ``flow/lane/abstract_lib.tcl`` extracted the lane
but never read the extraction back, so the three timing views left every
wire out: the dsp_clk pin's clock tree path read 95 to 145 ps at SS where
the lane's registers sit 170 to 179 ps behind the pin. The top had balanced
its registers to the short figure, about 60 ps before the lanes' registers,
which is most of the domain skew that the run of 09:48 showed. The views now
read a SPEF of the extraction (159.1 ps at SS, 96.1 ps at FF).

Shift-mode hold against functional setup. With the trees level in the shift
mode, the first repair in the shift mode's own constraints put 16 hold
buffers on the grant FIFO's ``word_q`` inputs, whose other fan-in binds
functional setup, and the functional mode fell to -68.7 ps (final stage of
the round of 11:37). The ``mac_clk`` and ``ring_clk`` trees now reach their
registers after the ``dsp_clk`` tree in the shift mode, so that the hold
buffers go on the paths back into ``mac_clk`` and ``ring_clk`` registers,
which end on synchronizers or have a 10 ns period (``doc/floorplan.rst``,
"mac_clk and ring_clk").

Chain ends. Ordering the top's last chain ring, dsp, mac made scan_in[17]
meet a ring_clk synchronizer and scan_out[17] leave a mac_clk register: the
first missed its crossing bound by 464 ps at SS and the second was an
unlisted crossing (sign-off run of 12:11). The chain now starts and ends on
dsp_clk registers, with each smaller tree between two pieces of the dsp_clk
share. The lanes' second chains begin on ring_clk registers, so the top's
odd chain inputs reach ring_clk registers; the functional constraints bound
those quiet paths by one period counted with both clocks' latency.

Trunk wires in sign-off's extraction. Sign-off builds its database from the
DEF and extracts the dsp_clk trunk's 0.16 um M6 and M7 wires at the layers'
default width. On the final layout:

.. list-table::
   :header-rows: 1

   * - net
     - flow (router's database)
     - sign-off (from the DEF), FF
   * - ``trunk_run1_out``
     - 592 ohm, 32.2 fF
     - 1,984 ohm, 19.9 fF
   * - ``trunk_l1_480_west_out``
     - 1,307 ohm, 52.4 fF
     - 3,838 ohm, 34.5 fF
   * - ``trunk_l2_240_east_out``
     - 759 ohm, 29.9 fF
     - 2,102 ohm, 18.1 fF
   * - ``trunk_l3_360_east_out``
     - 471 ohm, 15.2 fF
     - 1,181 ohm, 10.2 fF
   * - ``dsp_clk_column3_out`` (default width)
     - 51.9 ohm, 0.1 fF
     - 53.7 ohm, 0.1 fF

Both extract with the platform's ``rcx_patterns.rules`` and the same via
resistances. The DEF carries the rule (``NONDEFAULTRULES`` ``trunk_wide``
with M6 and M7 ``WIDTH 160``, and ``+ NONDEFAULTRULE trunk_wide`` on each
trunk net); the same DEF read by ``read_def`` alone and extracted gives the
narrow figures; the merged GDS holds the wide shapes (219 M6 and 158 M7
shapes 0.16 um wide). Sign-off therefore puts the trunk about 80 ps later at
SS and 100 ps later at FF than the layout has it, and everything that
compares a dsp_clk register with another clock or with the dsp_clk
registers' mean arrival moves by as much. This stands in ``signoff/pending``
as a ``tool:`` row, with the flow's own extraction of the router's database
as the check that stands in.

Rounds of the top
-----------------

.. list-table::
   :header-rows: 1

   * - round (layout run)
     - commit
     - what changed
     - final stage, SS (flow's extraction)
     - outcome
   * - ended 11:35
     - 7e2f0d9
     - M8 straps 3.2 um wide
     - none
     - stopped in the power grid: M8 takes no strap over 2 um (PDN-0107)
   * - ended 11:40
     - 5094a3e with the M8 pairs every 10 um (committed in 30836c1)
     - shift-mode hold stages; lane views still without wires
     - setup -68.7 ps, hold +9.8 ps
     - hold buffers on ``word_q``; the view finding above
   * - ended 12:06
     - e7cf48d
     - views with wires, SRAM clock balance, shift-mode tree bias, routed
       shift skew
     - setup +63.8 ps, hold +10.0 ps
     - sign-off of 12:11, stopped in DRC (below)
   * - ended 12:44, second build folder
     - d083167
     - chain sandwich; the top's chain inputs timed in the flow
     - setup -126.5 ps
     - chain inputs into the lanes' ring_clk chain heads
   * - ended 12:54
     - 886c818
     - a false path on those inputs
     - setup +91.3 ps, hold +10.2 ps
     - the early sign-off refused the false path (constrained: an unbounded
       dsp_clk to ring_clk crossing); its sign-off, started at 13:00, was
       stopped at 13:03
   * - ended 13:16
     - ea3cc51
     - a bound of one period with both clocks' latency on those inputs
     - setup +44.4 ps, hold +10.0 ps; shift hold +26.6 ps (SS), +10.0 ps (FF)
       after repair
     - whole sign-off of 13:23 (below)

Sign-off of 12:11 (layout of e7cf48d), stopped once DRC had begun so that
the machine could take the next round: lock, size, structure, design,
placement, equiv, grid, parasitics, electrical, corners, coverage, bench,
macros, rtl, clocks, exceptions, sdc, LVS, power and routing passed; every
gate-level run passed (the only failed item was the stale pending row); the
static drop was 1.12% on VDD and 0.94% on VSS against 2% (2.245% and 2.039%
in the run of 09:48, with the M8 pairs every 20 um). Crossings failed on
scan_out[17], and slack on scan_in[17] (-464 ps, SS, functional) and on
shift-mode hold (-70.8 ps at FF). DRC did not run to its end.

Sign-off of 13:23
-----------------

The whole sign-off of ``heron_bmrx`` on the layout of commit ea3cc51
(``signoff run signoff/heron_bmrx.toml -j 6 --record``), the run that the
README's top figures come from; its summary lines are in
``runs/excerpts/heron_bmrx-signoff.txt``.

Verdict SIGNOFF FAIL: 26 checks passed and three failed. Passed among
others: lock, size (27,104 cells), structure, design, placement, equiv,
grid, parasitics, electrical, corners, crossings (every hop of the chains
and every functional crossing listed), coverage, bench, rtl, macros, power
(56.6 mW), constrained, clocks, exceptions, sdc, LVS, gatesim (24 of 24
runs), ir (0.642% on VDD, 0.704% on VSS, against 2%), routing, mutants and
goals (17.003 Gb/s).

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup, functional
     - -37.0 ps (8 endpoints, chain inputs into the lanes)
     - +22.1 ps
     - +50.3 ps
   * - hold, functional
     - +26.6 ps
     - +15.2 ps
     - +4.3 ps
   * - setup, shift
     - +618.7 ps
     - +715.8 ps
     - +770.3 ps
   * - hold, shift
     - +17.8 ps
     - -36.6 ps (115 endpoints)
     - -78.7 ps (571 endpoints)

Both slack misses follow from the trunk's width in sign-off's extraction
(above); the flow's own extraction of the same layout reads +44.4 ps of
functional setup and +10.0 ps of shift-mode hold at FF. DRC found 2,425
markers of rule M6.W.2 (maximum vertical width of M6, 640 nm) on the supply
stacks from M5 to M8, whose M6 shapes are 1.57 um tall, in the 365 windows
that the deck ran on. ``levels`` failed because the lane's sign-off in that
build folder, copied there from the lane's run of 11:31, had judged another
copy of the lane's GDS (the GDS differs by its time stamp); the lane's run
of 13:51 had judged this copy when ``levels`` was run alone at 15:19, and it
passed.

Trial of the stack cap
----------------------

The supply stacks from M5 to M8 were capped at six rows of cuts (commit
2c3a411) and the top laid out again from its power grid (15:19 to 15:22).
The flow's final report read -42.2 ps of functional setup on the top's odd
chain inputs into the lanes' ring_clk chain heads (+44.4 ps before), with
shift-mode hold +9.0 ps at FF after repair and a drop of 1.04% on VDD and
0.98% on VSS without the lanes. Sign-off's slack check on that layout
(``--only slack,ir``, 15:28) read functional setup -110.7 ps at SS and
-22.7 ps at TT on those inputs and shift-mode hold -12.4 ps (SS), -41.3 ps
(TT) and -70.7 ps (FF). The cap was taken back (commit 4901bc9), so that the
flow builds the layout that went through the whole sign-off; a DRC run on
the trial layout (``--only drc``, 15:28 to 16:28) passed with no judged
marker in its 365 windows, and its static drop was 1.19% on VDD and 0.99% on
VSS (``--only slack,ir``).

The trunk's arrival table of this layout (lane pins within 7.0 ps at SS, 356.2 to
363.2 ps) is in ``runs/excerpts/heron_bmrx-trunk.txt``.

The project's own checks on the same layout (``make checks-top`` and the
steps after its first failure, run one by one) are in
``runs/excerpts/heron_bmrx-checks.txt``.

The top's picture (``doc/img/heron_bmrx.png``) is drawn by
``scripts/layout_picture.py`` from this layout's GDS with the supply layers
M8 and M9, the device layers and M1 hidden; ``scripts/layout_picture.tcl``
(the GUI's ``save_image``) wrote no file on this machine (GUI-0078, also on
the lane's DEF).
