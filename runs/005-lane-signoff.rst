Lane signed off
===============

The second whole sign-off of ``bmrx_lane`` ran from 08:41 to 09:12 on the
lane laid out in the derived outline (record 002), with the benches extended
for coverage and mutants. It ended ``SIGNOFF PASS bmrx_lane: 26 passed``.
The summary lines are in ``runs/excerpts/bmrx_lane-signoff.txt`` and the
project's own checks on the same layout in
``runs/excerpts/bmrx_lane-checks.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells
     - 27,380 (4,802 registers)
   * - cell area, utilization
     - 4,665 um2, 58.6%
   * - setup, hold (worst of SS, TT, FF, both modes)
     - +16.0 ps, +7.8 ps
   * - clock latency, skew, port skew (sign-off)
     - 160.9 ps, 15.7 ps, 6.5 ps
   * - pin to register at SS (own script)
     - 169.6 to 179.1 ps, 9.5 ps of skew
   * - power at the workload (TT)
     - 17.16 mW
   * - static drop
     - 0.077%
   * - lines, branches covered
     - 99.3%, 98.4%
   * - mutants caught, all and control
     - 93.3%, 80.0%
   * - DRC, router violations
     - 0, 0

The drop check fed the supply at the lane's own M5 pins, so the figure is the
lane's own share of the drop; the top's mesh adds its own.

The routed lane is drawn in ``doc/img/bmrx_lane.png`` (``scripts/layout_picture.tcl`` on the
DEF of this run).
