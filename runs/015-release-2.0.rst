015 Release 2.0
===============

Release 2.0 is release 1.1's function at lower power (the architecture
plan, section "Release 2.0: power"). It is a new build from RTL. Each
leaf store clocks its SRAM through a gate on that cycle's chip enable,
register banks that load under a condition are clocked through gates in
place of their hold multiplexers, and each lane clocks its acquisition only
from the slot start until the last result of its frequency estimate
(*Lane*, *Top*, "Clock gates"). The baseline of the same figures on
release 1.1 is ``runs/013-power-baseline.rst``. All times are of
2026-12-21, at eight threads for every layout stage, with sign-off 1.6d.

Gates
-----

.. list-table::
   :header-rows: 1

   * - level
     - gates in the RTL
     - registers behind them
     - copies made by the layout
   * - lane
     - 16 (acquisition, 15 banks)
     - 2,581 of 4,823
     - 15 (30 um clusters)
   * - top
     - 120 (8 SRAM gates, 112 banks) and the 8 regional gates
     - 5,971 of 8,340 (5,510 on ``dsp_clk``, 256 on ``mac_clk``, 205 on
       ``ring_clk``) and the 8 SRAM clock pins
     - 74 (80 um clusters)

Synthesis of release 2.0 gives 26,942 cells in the lane (27,980 for 1.1's
RTL in the same flow) and 23,083 in the top's own logic (27,991 in 1.1),
because each bank gate takes the place of its hold multiplexers (4,441 in
1.1's top, 1,827 in 2.0's).

Layout
------

After global placement, ``flow/common/clock_gates.tcl`` moves every gate
that does not clock a lane to the centre of the clock pins that it drives,
and copies it for each half of its registers until each cluster spans at
most 30 um (lane) or 80 um (top). The top builds each bank gate's own tree
first and then the column trees, and each SRAM's gate stands 3 um west of
the SRAM's clock pin on the root of its column.

Three tries failed on the way:

- With the bank gates' trees built in the same call as the column trees,
  the gated registers arrived about 70 ps after the ungated ones at SS
  (placement estimate: gated 601 to 670 ps, ungated 558 to 582 ps), over
  the domain's skew and insertion limits. Built first, the gates' trees give
  the column trees the latency behind each gate, and both groups then shared
  their mean (gated 559 to 600 ps, ungated 564 to 596 ps).
- The legalizer put SRAM 0's gate 137 um from its SRAM's pin, over lane 1's
  column, so two SRAM clock buffers took one name and the clock tree stage
  stopped. Each SRAM's gate is now placed beside its pin, and its column is
  taken from the SRAM.
- The top's first whole sign-off (from 19:40, stopped after its slack check)
  failed hold by 2.0 ps at FF in the functional mode on one path, from
  ``u_scheduler.timebase_q[31]`` in column 4 into
  ``u_grant_decoder.check_lead[31]`` behind its gate in column 3, where the
  flow had read +9.9 ps. Sign-off extracts the trunk's wide wires at the
  default width (the ``tool:`` row ``clock-skew-top``), which moves one
  column's clock against another's. The routed hold repair now works to a
  margin of 15 ps in place of 3 ps. It adds 6,132 buffers in place of 279,
  and the flow's setup slack falls from +59.3 ps to +26.5 ps.

Lane
----

The lane's whole sign-off (``signoff run signoff/bmrx_lane.toml -j 6
--record``, 19:11 to 19:39) gave SIGNOFF PASS with 27 checks, on the layout
that ``make lane`` built from 18:59 from the lane's sources of commit 68fa158,
which no later commit changes.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - power at TT, ``test=bursts``, whole run
     - 17.184 mW
     - 12.424 mW (goal at most 14.6)
   * - registers, clock tree, logic, leakage (mW)
     - 8.824, 2.278, 6.082, 0.037
     - 6.097, 1.635, 4.691, 0.038
   * - worst setup and hold, every corner and mode
     - +19.9 ps, +8.8 ps
     - +14.4 ps, +7.6 ps
   * - cells (synthesis)
     - 27,624
     - 26,942
   * - utilization
     - 58%
     - 57.8%
   * - outline
     - 109.296 x 76.950 um
     - the same
   * - ``dsp_clk`` from pin to register at SS, spread (clock script)
     - 11.6 ps (flow)
     - 183.2 to 205.8 ps, 22.6 ps on sign-off's extraction
   * - static drop
     - 0.077%
     - 0.061%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 19 of 20 (``runs/014-mutants-2.0.rst``)
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The lane keeps 58% utilization within one point, so its outline and the
top's floorplan stay as they were.

By unit, from sign-off's ``power/instances.tsv`` with the attribution of
``runs/013-power-baseline.rst``:

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1 (mW)
     - 2.0 (mW)
     - saved
     - estimate
   * - acquisition (delay line, correlators, estimators, peak search)
     - 8.461
     - 4.593
     - 3.87
     - 4.32 (clock 1.96, stopped toggling 2.36)
   * - back end bank gates (LMS, equalizer, carrier) and burst control
     - 6.293
     - 5.151
     - 1.14
     - 1.29
   * - the rest (derotator, input, output, ring node, slicer, ports)
     - 2.429
     - 2.680
     - -0.25
     - 0
   * - lane
     - 17.184
     - 12.424
     - 4.76
     - 5.61

The acquisition's delay line, whose entries 37 to 62 stop, falls from
4.851 to 3.386 mW, and the four correlators, whose taps are masked while the
gate is closed, from 2.252 to 0.704 mW. The rest rises by 0.25 mW, mostly
in the port buffers and the derotator, whose cells the repair sized
differently.

Top
---

The top's whole sign-off (``signoff run signoff/heron_bmrx.toml -j 8
--record``, 20:11 to 22:33, on the layout that ``make top`` built from
20:08 from the sources of commit ae4e5de) gave SIGNOFF PASS with 29 checks.
``make signoff`` from a clean checkout of ae4e5de with an empty build folder
(from 20:14) built the same ``final.def`` at both levels and gave the same
lane verdict (SIGNOFF PASS, 27 checks); it was stopped at 22:03 in the
top's sign-off, because two top runs side by side would not have ended
within the session.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - block power at TT, ``test=workload``
     - 194.2 mW
     - 124.58 mW (goal at most 155)
   * - the top's own cells
     - 16.79 mW
     - 8.11 mW (goal at most 13.0)
   * - eight SRAMs (estimate)
     - 39.90 mW
     - 17.08 mW
   * - eight lanes, at the lane's own figure
     - 137.47 mW
     - 99.39 mW
   * - the top's own cells: registers, clock tree, logic, leakage (mW)
     - 10.318, 5.675, 0.797, 0.059
     - 3.071, 4.290, 0.751, 0.120 (sign-off's groups, leakage less the
       SRAMs' 1.04 mW)
   * - worst setup, every corner and mode
     - +85.7 ps
     - +32.5 ps (functional, SS)
   * - worst hold, every corner and mode
     - +10.0 ps
     - +6.2 ps (functional, FF), +13.6 ps (shift, FF)
   * - cells (synthesis), placed cells
     - 27,991, 37,174
     - 23,083, 42,837
   * - static drop, VDD and VSS
     - 1.20%, 1.01%
     - 0.85%, 0.79%
   * - DRC
     - clean, 365 windows
     - clean, 365 windows
   * - mutants, all and control
     - 29 of 30, 17 of 20
     - 27 of 30, 16 of 20 (28 of 30 with the later run ``setting_bytes``)

The placed cells rise by 5,663 although synthesis falls by 4,908, because
the routed hold repair at its 15 ps margin adds 6,132 buffers. The SRAMs'
row falls from 4.99 to 2.13 mW each: of each SRAM's 2.99 mW in its typical
view, 2.86 mW was the clock pin charged on every edge, and its gate now
passes only the 8 access cycles of the workload's 4,073. The 2 mW that the
limits add to each SRAM stay.

By unit, from sign-off's ``power/instances.tsv`` with the attribution of
``runs/013-power-baseline.rst`` (cells only, without the SRAMs' 2 mW):

.. list-table::
   :header-rows: 1

   * - unit
     - 1.1 (mW)
     - 2.0 (mW)
     - saved
   * - eight SRAMs, typical view
     - 24.11
     - 1.20
     - 22.91
   * - eight leaf stores
     - 5.68
     - 1.22
     - 4.46
   * - scheduler
     - 4.56
     - 1.79
     - 2.77
   * - event pipes
     - 1.32
     - 0.43
     - 0.89
   * - grant decoder and ingress
     - 1.23
     - 0.41
     - 0.81
   * - access stages, ring node, output registers
     - 2.38
     - 2.78
     - -0.40
   * - clock control with the trunk, reset, ports, lane boundary buffers
     - 1.42
     - 1.35
     - 0.07

The estimates of ``runs/013-power-baseline.rst`` were 17.08 mW for the
SRAMs (met: 17.08 mW) and 11.03 mW for the top's own cells (8.11 mW
measured), with the bank gates assumed open on 2% of cycles. The access
stages and the ring node, which stay on the free clock, and the output
registers rise by 0.40 mW together, most of it in the hold buffers on their
paths.

Clock and timing
----------------

``make checks`` parts on the same layouts, 22:05 onwards:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - flow's extraction
     - sign-off's extraction
   * - ``dsp_clk`` insertion, worst sink, SS
     - 600 ps
     - 574.5 ps
     - 646.4 ps (``tool:`` row)
   * - skew across the domain, SS and FF
     - 100 ps
     - 91.7 ps, 57.7 ps
     - 92.9 ps, 58.1 ps
   * - skew within a lane, SS
     - 80 ps
     - 22.6 ps
     - 22.6 ps
   * - spread of the lane clock pins, SS
     - 25 ps
     - 2.7 ps
     -
   * - SLVT share with the lanes
     - 25%
     - 0.38% (the top's own cells 2.49%)
     -

The top's figures of 1.1 were 552.3 ps of insertion and 73.5 ps of domain
skew on the flow's extraction. Flat timing of both levels at once passes in
both modes at SS and FF: worst setup +14.4 ps (inside a lane) on both
extractions, worst hold +1.4 ps (shift, FF) on sign-off's and +7.6 ps
(functional, FF) on the flow's. The scan shift simulation passes through all
18 chains of the top with the gates in place, and the four-state check
passes at both levels. The equivalence checks of the placed lane and top
against the RTL end without an answer (below). The gates add one ICG stage (27.6 ps SLVT,
34.6 ps LVT at SS in the kit's Liberty) to the gated registers, which the
tree balances by delaying the rest.

Not done
--------

- ``make signoff`` as one command to its end (stopped in the top's sign-off,
  as above).
- The project's equivalence check of the placed lane against the RTL ended
  without an answer with the job that proved release 1.1's, and with five
  other settings tried on the same netlist (copies of gates allowed with
  paired registers, gates read as enables, the resets named, the same with
  a budget of 3,600 s, registers free to settle); each ran to its budget or
  gave up (``equiv-lane-placed``
  in ``signoff/pending``). CI therefore fails on that step alone.
- The top's equivalence check of its placed netlist against the RTL
  (``make check-top-equiv``) ended without an answer at its 1,800 s budget,
  on the layout's 74 copies of bank gates (``equiv-top-placed``); the
  settings tried on the lane were not tried there.
- No lockstep comparison with release 1.1 (design review R5).
