013 Power baseline of release 1.1
=================================

Release 2.0 lowers the power of release 1.1 (the architecture plan, section
"Release 2.0: power"). Before any change, 1.1's power was measured again on
the bases of the release's targets and broken down by unit and by group, and
each measure's saving was estimated from that breakdown. The build is release
1.1's, from ``make signoff`` at commit 846b3c8 (run of 12:16 on 2026-12-21,
``runs/012-late-preamble-eco.rst``). Nothing was rebuilt, and no whole
sign-off was run.

Runs
----

The lane was measured on a scratch copy of ``signoff/bmrx_lane_eco.toml``
with a ``[power]`` table added, at four threads, on 2026-12-21. The copies are
not committed. The first slot start and the last ``busy`` fall of the run
were read from the RTL of the same bench run (``+test=bursts
+period_ns=0.941``) with a probe bound to the lane, which gave slot starts at
133.822 ns and later and the last fall at 4,680.734 ns of 4,681.204.

.. list-table::
   :header-rows: 1

   * - run
     - ``[power]``
     - result
   * - 18:17 to 18:22, ``signoff run signoff/bmrx_lane_eco_power.toml
       --only power -j 4``
     - ``workload = "test=bursts"``
     - PASS, 17.184 mW over 4,681.2 ns
   * - 18:24 to 18:29, ``signoff run signoff/bmrx_lane_eco_window.toml
       --only power -j 4``
     - the same, with ``from_ns = 133.822`` and ``to_ns = 4680.734``
     - PASS, 17.350 mW over 4,546.9 ns
   * - 12:49 to 14:36, the top's sign-off in ``make signoff``
       (``heron_bmrx_eco``), not run again
     - the limits' ``macro_mw`` of 2.0 mW for each SRAM, the run
       ``test=workload``
     - PASS, 194.2 mW over 3,832.4 ns

The whole-run figure equals the release sign-off's (17.184 mW) instance by
instance. The window leaves out the reset and the first 134 ns, in which the
lane is idle, so it reads 1% higher. The report lines are in
``runs/excerpts/power-baseline-1.1.txt``.

Sources of the figures
----------------------

Every figure below comes from sign-off's power folder of the run
(``power/instances.tsv``, whose columns are ``instance``, ``cell``,
``internal_w``, ``switching_w``, ``leakage_w`` and ``total_w``) and from the
groups that sign-off reads in ``power/clocks.log``. A ``GROUP sequential``
line names each register, a ``GROUP clock`` line each cell whose output
carries a clock, and every other cell counts as logic. The totals by group
are the figures of ``report.json`` (``clock_``, ``sequential_``,
``combinational_`` and ``macro_power_mw``). The register counts are from the
final netlists, ``build/lane_eco/final.v`` (4,803 flip-flops and one lock-up
latch) and ``build/top_eco/final.v`` (8,340 flip-flops, four lock-up latches
and the eight lane gates).

The reports do not give every part of the breakdown. Registers keep their
hierarchical names, but logic and clock buffers are flat (``_30346_``,
``clkbuf_leaf_*``), so their unit was assigned from the netlist. A logic cell
is split evenly among the units whose registers its outputs reach, and a
clock buffer among units in proportion to the register clock pins below it.
The top's trunk, its lane gates and its clock multiplexers count to clock
control. These unit columns are therefore an attribution, and only their sums
by group are sign-off's. Internal power is not given by pin, so a register's
clock share was fitted from ``internal_w`` against the toggle rates of its
pins in ``activity/activity.tcl``. The fit gives 0.6 fJ a clock transition
for the SDFHx1 to x3 flops and 0.9 fJ for SDFHx4, which is about three
quarters of the lanes' register internal power. One run gives one interval,
so the power while acquisition runs cannot be told from the rest of a slot.
The lanes inside the top are their own run's figure, and glitches are not
counted.

Lane
----

The lane draws 17.184 mW on ``test=bursts``. By sign-off's groups, its
registers draw 8.824 mW, the clock tree 2.278 mW, logic 6.082 mW and leakage
0.037 mW of these. Acquisition draws 8.46 mW, about half the lane, and its
delay line alone 4.85 mW, almost all of it in register clock load.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - registers (mW)
     - clock tree (mW)
     - logic (mW)
     - total (mW)
   * - acquisition, delay line
     - 1,638
     - 3.968
     - 0.787
     - 0.091
     - 4.851
   * - acquisition, four correlators
     - 296
     - 0.731
     - 0.145
     - 1.372
     - 2.252
   * - acquisition, frequency estimator
     - 404
     - 0.466
     - 0.207
     - 0.045
     - 0.722
   * - acquisition, peak search
     - 183
     - 0.376
     - 0.091
     - 0.131
     - 0.599
   * - acquisition, polarization estimator and age
     - 19
     - 0.025
     - 0.009
     - 0.003
     - 0.037
   * - back end, LMS
     - 497
     - 0.776
     - 0.262
     - 1.835
     - 2.879
   * - back end, equalizer
     - 368
     - 0.807
     - 0.196
     - 1.469
     - 2.477
   * - back end, carrier
     - 142
     - 0.198
     - 0.075
     - 0.263
     - 0.537
   * - back end, slicer
     - 9
     - 0.015
     - 0.005
     - 0.160
     - 0.180
   * - derotator
     - 270
     - 0.547
     - 0.133
     - 0.348
     - 1.029
   * - burst control
     - 226
     - 0.267
     - 0.112
     - 0.020
     - 0.400
   * - input
     - 177
     - 0.234
     - 0.085
     - 0.050
     - 0.371
   * - ring node
     - 422
     - 0.222
     - 0.098
     - 0.007
     - 0.329
   * - output
     - 152
     - 0.178
     - 0.073
     - 0.015
     - 0.267
   * - output port buffers
     -
     -
     -
     - 0.251
     - 0.252
   * - lane
     - 4,804
     - 8.810
     - 2.278
     - 6.059
     - 17.184

The power columns are dynamic power, and the total adds leakage (0.037 mW in
all). The lock-up latch draws under a microwatt and is counted in the last
row only.

Top
---

The top draws 194.165 mW on ``workload``. The eight lanes count with 17.184
mW each (137.473 mW), and the SRAMs with 4.988 mW each (39.902 mW). That SRAM
figure is an estimate, because it is the flat clock pin energy of the SRAM's
typical view (1.345 pJ a transition, 2.859 mW at 2.126e9 transitions a
second), 0.129 mW of leakage and the 2.0 mW that the limits add. The top's own
cells draw 16.790 mW, of which sign-off gives 10.318 mW to registers, 5.675
mW to the clock network and 0.797 mW to logic. Their leakage is 0.059 mW.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - registers (mW)
     - clock network (mW)
     - logic (mW)
     - total (mW)
   * - eight leaf stores
     - 2,832
     - 3.771
     - 1.897
     - 0.002
     - 5.682
   * - scheduler
     - 2,305
     - 3.101
     - 1.371
     - 0.070
     - 4.557
   * - eight event pipes
     - 672
     - 0.873
     - 0.442
     - 0.001
     - 1.318
   * - four access stages
     - 584
     - 0.776
     - 0.384
     -
     - 1.165
   * - ring node and ring return
     - 914
     - 0.596
     - 0.299
     - 0.001
     - 0.902
   * - grant decoder
     - 460
     - 0.612
     - 0.267
     - 0.008
     - 0.890
   * - grant ingress
     - 342
     - 0.219
     - 0.112
     - 0.004
     - 0.337
   * - clock control with the trunk
     - 56
     - 0.076
     - 0.560
     -
     - 0.637
   * - reset control
     - 63
     - 0.067
     - 0.043
     -
     - 0.111
   * - eight output registers
     - 112
     - 0.205
     - 0.082
     - 0.031
     - 0.319
   * - buffers to the lane pins
     -
     -
     - 0.009
     - 0.503
     - 0.514
   * - buffers to the SRAM pins
     -
     -
     - 0.192
     - 0.004
     - 0.202
   * - output port buffers and lock-up latches
     - 4
     - 0.002
     - 0.014
     - 0.139
     - 0.156
   * - the top's own cells
     - 8,344
     - 10.296
     - 5.672
     - 0.763
     - 16.790
   * - eight SRAMs (estimate)
     -
     -
     -
     -
     - 39.902
   * - eight lanes
     - 38,432
     -
     -
     -
     - 137.473
   * - block
     -
     -
     -
     -
     - 194.165

As in the lane's table, the power columns are dynamic power and the total adds
leakage.

The SRAM's clock pin is charged on all 4,073 cycles of the workload, and its
chip enable is high on 8 of them in each leaf store, from the pin's fraction
high in ``activity/activity.tcl`` (two accesses of four words).

Estimates for release 2.0
-------------------------

Each estimate removes the measured power that a measure stops, for the
fraction of cycles in which its gate is closed. The gates' own cells, the
zero-forcing of the correlator taps and the hold multiplexers that the bank
gates replace are not counted. The lane's figures are of ``test=bursts``, in
which the lane clock runs 4,288 cycles.

* SRAM gate. With the clock pin charged only on the 8 access cycles, each
  SRAM draws 5.6 uW for its clock in place of 2.859 mW, so the eight draw
  17.08 mW (estimate), 22.83 mW less.
* Top bank gates. The banks named in the plan (the scheduler's queues and
  slot words, the leaf valid flags, the ring node's snapshot, status, write
  and result words and the grant FIFO's words) hold 3,536 registers. Their
  clock share is 4.01 mW in the registers and 1.87 mW in the leaf tree,
  which stops for all but 2% of cycles, so the top's own cells save about
  5.76 mW.
* Acquisition gate. The correlators, delay line entries 37 to 62, the peak
  search, the polarization and frequency estimators and the age counter hold
  1,578 registers (the plan's 1,577 and the late-preamble register). In the
  run, acquisition's last result (``frequency_ready``) follows each of the
  five slot starts after 172 to 204 cycles, so with two cycles of margin and
  the 104 reset cycles the gate is open on 1,026 of 4,288 cycles (24%). Their
  clock share is 1.79 mW in the registers and 0.78 mW in the tree, which
  saves 1.96 mW. Their data toggling (1.55 mW) and the logic of the
  correlators, peak search and estimators (1.55 mW) save 2.36 mW more if the
  toggling is even over the run.
* Lane bank gates. The LMS, equalizer and carrier registers with a load
  enable (785) are taken to load on every second cycle, and the burst
  control and ring node registers with one (612) on 2% of cycles, which saves
  1.29 mW.

.. list-table::
   :header-rows: 1

   * - after
     - lane (mW)
     - the top's own cells (mW)
     - SRAMs (mW)
     - block (mW)
   * - release 1.1, measured
     - 17.18
     - 16.79
     - 39.90 (estimate)
     - 194.17
   * - SRAM gate
     - 17.18
     - 16.79
     - 17.08 (estimate)
     - 171.34
   * - top bank gates
     - 17.18
     - 11.03
     - 17.08 (estimate)
     - 165.58
   * - acquisition gate
     - 12.87
     - 11.03
     - 17.08 (estimate)
     - 131.05
   * - lane bank gates
     - 11.58
     - 11.03
     - 17.08 (estimate)
     - 120.77
   * - target
     - 14.6
     - 13.0
     -
     - 155

All three targets are met by the estimates. The lane target rests on the
acquisition gate stopping the data toggling as well as the clock: with its
clock share alone the lane reads 15.23 mW, and 13.94 mW with the lane bank
gates. Without the SRAM gate the block reads 143.60 mW, so it also passes
with its SRAM row left as measured. The load rates of the bank gates are
assumed, not counted in the runs, and the top's figure counts the ring
node's ``ring_clk`` registers at the average leaf tree share of their unit.
