Electrical repair buffers of the top at global route
====================================================

The top's layout of commit ea3cc51 holds 15,874 buffers that the electrical
repair of ``flow/top/6_groute.tcl`` puts in at global route, more than half
as many as the 27,123 cells of the synthesis report. Only 18 of them are needed
by a limit. The others give sharper edges to nets that run into or over the
lanes and SRAMs, which the router's repair does against coupling although no
limit and no sign-off check asks for it.

All sessions ran on 2026-12-20 with four threads, on copies of the stage
databases of ea3cc51, with the settings that the Makefile gives the top and
the lane views that the layout was built with (SS view MD5 2424ab1a).
Replayed from ``5_cts.odb``, the global route and its repair gave the same
15,874 buffers in 12,994 nets (17:07), and the stage scripts from global
route to the final stage gave a ``8_final.rpt`` byte for byte equal to that
of ea3cc51 (17:15 to 17:19).

Cells by kind and stage
-----------------------

Cells are sorted by the prefix of their instance names and checked against
the repair summaries of the stage logs.

.. list-table::
   :header-rows: 1

   * - kind
     - names
   * - logic from synthesis
     - the netlist's own names
   * - setup repair
     - ``rebuffer*``, ``remap*``
   * - electrical repair (slew, capacitance)
     - ``load_slew*``
   * - hold repair
     - ``hold*``
   * - clock
     - ``clkbuf*``, ``trunk_*``, ``dsp_clk_column*``, ``dsp_clk_sram*``,
       the balance stages' ``*_delay`` and ``scan_clk_*``
   * - port buffers
     - ``input*``, ``output*``
   * - taps and end caps
     - ``TAP_TAPCELL_ROW*``, ``PHY_EDGE_ROW*``

.. list-table:: Cells of ea3cc51 by stage
   :header-rows: 1

   * - kind
     - place
     - cts
     - groute
     - groute_shift
     - route_hold
     - route_shift
     - final
   * - logic from synthesis
     - 26,694
     - 26,682
     - 26,682
     - 26,682
     - 26,682
     - 26,682
     - 26,682
   * - setup repair
     - 6,045
     - 6,054
     - 6,054
     - 6,054
     - 6,054
     - 6,054
     - 6,054
   * - electrical repair
     - 121
     - 121
     - 15,995
     - 15,995
     - 15,995
     - 15,995
     - 15,995
   * - hold repair
     - 2
     - 388
     - 1,312
     - 4,597
     - 4,642
     - 5,011
     - 5,011
   * - clock
     - 0
     - 551
     - 580
     - 580
     - 580
     - 588
     - 588
   * - port buffers
     - 362
     - 362
     - 362
     - 362
     - 362
     - 362
     - 362
   * - tie cells
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
     - 12
   * - macros (lanes, SRAMs)
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
     - 16
   * - total without taps and fill
     - 33,252
     - 34,186
     - 51,013
     - 54,298
     - 54,343
     - 54,720
     - 54,720
   * - taps and end caps
     - 17,359
     - 17,359
     - 17,359
     - 17,359
     - 17,359
     - 17,359
     - 17,359
   * - fill and decap
     -
     -
     -
     -
     -
     -
     - 308,832

The figures of ``doc/floorplan.rst`` (50,226 routed cells, 15,487 repair
buffers, 5,989 setup and 1,055 hold buffers) do not match these counts of
ea3cc51 and were not derived again here.

Limits in force
---------------

Neither mode's SDC sets ``set_max_transition``, ``set_max_capacitance`` or
``set_max_fanout``, and the sign-off limits file sets no slew or fanout bar,
so the limits are those of the libraries.

.. list-table::
   :header-rows: 1

   * - limit
     - source
     - value
     - nets over it before the repair at global route
   * - max slew
     - cell Liberty, every input pin
     - 320 ps
     - 8 (23 pins)
   * - max slew
     - SRAM Liberty default, inputs
     - 227 ps, measured 20 to 80 %
     - 0
   * - max slew
     - lane timing views, inputs
     - 319.3 to 319.8 ps
     - 0
   * - max capacitance
     - Liberty, each output
     - 23.04 to 1,474.56 fF for cells, 92.16 fF for lane outputs, 0.5 pF
       for SRAM outputs
     - 1
   * - max fanout
     - none
     -
     -
   * - wire length
     - none (``repair_design`` has no ``-max_wire_length``)
     -
     -

The stage calls ``repair_design`` with no arguments (no slew or capacitance
margin, no ``-pre_placement`` or ``-buffer_gain``) after
``estimate_parasitics -global_routing``. The eight nets over a limit are
``test_mode`` to the lanes' clock gates, six scan and enable nets of the
clock control and event pipes, and one register output that also breaks its
capacitance limit:

.. code-block:: text

   u_clock_control.g_lane[7].u_gate.u_icg/SE  320.00 3396.66 -3076.66 (VIOLATED)
   u_clock_control.g_lane[0].enable$_DFF_P_/SI  320.00  680.53 -360.53 (VIOLATED)
   u_event_pipe1.length_q[3][4]$_DFF_P_/QN  320.00  640.73 -320.73 (VIOLATED)
   u_event_pipe1.length_q[3][4]$_DFF_P_/QN   46.08   50.16   -4.08 (VIOLATED)

What the repair serves
----------------------

Three sessions started from ``5_cts.odb`` and ran the stage's global route
and estimates, then timed the layout at SS on those estimates.

.. list-table::
   :header-rows: 1

   * - session (17:07 to 17:09)
     - buffers added
     - cells resized
     - slew, capacitance and fanout violators
     - worst setup (ps)
     - power at SS (mW)
   * - no repair
     - 0
     - 0
     - 23 slew pins on 8 nets, 1 capacitance pin
     - +65.8
     - 32.4
   * - repair as the stage runs it
     - 15,874
     - 6,578
     - none
     - -0.4
     - 35.0
   * - repair with the router's noise cures off
     - 18
     - 3
     - none
     - +65.8
     - 32.4

Besides the limits, the router's repair gives sharper edges to every net into
or over a hard block. Its log counts 13,486 such nets at global route,
against the 8 over a slew limit and 1 over a capacitance limit. It also keeps
a margin for what routing may add on 864 nets, of which 4 remain with the
cures off. The flow already times without coupling, as sign-off does, but
the cures stand apart from that setting and stay on. With them off, the
repair puts 14 buffers on seven of the 8 nets that break a limit, mends the
eighth by sizing, and puts 4 more on the 4 nets within the routing margin. The
cures put 71 buffers on those 8 nets and the other 15,803 on nets that met
every limit. No buffer serves a fanout or wire-length limit, since none is in
force.

The cures also resize cells behind their buffers: 3,527 drivers went down a
size, 1,598 up and 437 to another threshold voltage. The 66 ps of setup
that they cost was won back by the setup repair that follows in the stage,
which ends at +62.7 ps.

Of the 15,874 buffers, 2,641 sit on 1,856 nets that reach a lane or SRAM
pin, 1,581 on 1,230 nets whose routes cross a block, 80 on output port nets,
71 on the limit nets, and 11,501 on 8,656 nets that run between the blocks
in the clock band and the SRAM row.

Where they stand
----------------

Rows of the core, by y, are the strip under the lanes (below 4.3 um), the
lanes (to 81.3 um), the clock band (to 99.0 um, trunk run at 85.05 um) and
the SRAM row above it.

.. list-table::
   :header-rows: 1

   * - lane column (x from, um)
     - clock band
     - SRAM row
     - elsewhere
   * - 0 (6.0)
     - 525
     - 278
     - 6
   * - 1 (125.7)
     - 1,067
     - 626
     - 2
   * - 2 (245.4)
     - 1,424
     - 588
     - 1
   * - 3 (365.0)
     - 2,431
     - 3,287
     - 1
   * - 4 (484.7)
     - 1,493
     - 516
     - 1
   * - 5 (604.4)
     - 1,116
     - 391
     - 1
   * - 6 (724.0)
     - 906
     - 426
     - 1
   * - 7 (843.7)
     - 356
     - 431
     - 0
   * - total
     - 9,318
     - 6,543
     - 13

In the band, 3,712 stand in the two rows from 83.4 to 87.8 um that hold the
trunk run, and 1,881 within 10 um in x of a lane's tap. Column 3 holds the
scheduler, grant decoder and ring node, which explains its share of the SRAM
row. Most buffers are small: 8,265 ``BUFx2``, 4,284 ``BUFx3``, 1,933
``BUFx5``.

Taking them out of the routed estimates
---------------------------------------

On a copy of ``6_groute.odb``, the buffers were removed, the design was
routed globally again and timed at SS on the new estimates (17:10 and 17:21).

.. list-table::
   :header-rows: 1

   * - state
     - slew, capacitance violators
     - worst setup (ps)
     - worst hold (ps)
   * - as built
     - none
     - +62.7
     - +9.2
   * - all 15,874 removed
     - 1,084 slew pins, 3 capacitance pins
     - -332.7
     - +9.2
   * - then repaired against the limits alone
     - none (181 buffers, 114 resized)
     - -174.3
     - +9.2
   * - all but the 71 on the limit nets removed
     - 993 slew pins
     - -331.8
     - +9.0
   * - then repaired against the limits alone
     - none (168 buffers, 111 resized)
     - -183.9
     - +9.0

The violations that come back are on nets whose drivers the same repair had
made smaller. Without the buffers from the start, as in the session above and
the trial below, these drivers keep their sizes and 18 buffers meet every
limit.

Proposed change (not yet built)
-------------------------------

A hook sourced by ``6_groute.tcl`` just before ``repair_design`` turns the
router's noise cures off, so that the repair buffers only against the
libraries' limits. The router's command stands in ``tools/hooks``, and the
setting is kept in the database for the later stages. The hook is in the
top's stage stamps only, so the lane is not built again. The change was not
built by the Makefile and has not been through sign-off. A trial ran the
top's stage scripts from global route to the final stage with the change, on
``5_cts.odb`` of ea3cc51 (17:11 to 17:15), beside the unchanged scripts
(17:15 to 17:19).

.. list-table::
   :header-rows: 1

   * - figure
     - ea3cc51
     - trial with the change
   * - electrical repair buffers at global route
     - 15,874
     - 18
   * - hold buffers at global route, functional and shift
     - 924 and 3,285
     - 882 and 3,064
   * - cells added on the routed layout, functional and shift
     - 45 and 377
     - 111 and 537
   * - cells without taps and fill (macros included)
     - 54,720
     - 38,825
   * - standard-cell area without taps and fill (um2)
     - 7,123
     - 5,812
   * - design area, macros and taps included (um2)
     - 86,148
     - 84,836
   * - power at SS, flow's report (mW)
     - 36.2
     - 33.3
   * - worst setup at global route (ps)
     - +62.7
     - +148.7
   * - worst setup, final, dsp_clk group (ps)
     - +82.1
     - +112.8
   * - worst setup, final, all groups (ps)
     - +44.4
     - -0.1
   * - worst hold, final (ps)
     - +10.0
     - +10.2
   * - slew, capacitance and fanout violators, final, both modes
     - none
     - none
   * - router DRC
     - 0
     - 0
   * - worst IR drop on VDD (mV)
     - 5.08
     - 4.69

Power falls mostly in the combinational group (14.5 to 10.4 mW). The
registers' own group rises from 8.6 to 9.9 mW, because their outputs now
drive the wires that the buffers took.

The worst final setup path of the trial is the quiet chain input
``scan_in[3]`` to ``u_lane1/scan_in[1]`` against its 941 ps bound to
ring_clk. Eight hold buffers lie on it in both layouts. They take 201 ps in
ea3cc51 and 238 ps in the trial, where five of them are ``BUFx4``. The
path's hold slack in the shift mode at FF is +79.7 ps in ea3cc51 and +93.1 ps
in the trial, and the functional mode has no hold check on it, so the padding
exceeds what either mode needs there. Which repair put it there was not
traced.

Not checked
-----------

- Sign-off was not run on the trial layout. Its limits were checked with the
  flow's own extraction in both modes, not with sign-off's.
- The placement stage's repair keeps the cures. It gave 52 nets sharper edges
  there, and its 121 buffers were not separated by cause.
- Other layouts than ea3cc51 were not looked at.
