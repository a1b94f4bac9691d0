First top sign-off
==================

The top was laid out with the lane's real views (109.3 x 77.0 um, record
002) from 09:19 to 09:22: the flow's own report gave +88.4 ps of setup and
+8.2 ps of hold at the final stage, 18 global-route cells over capacity and
no router violation. The trunk landed the eight lane clock pins within 8.6 ps
at SS (315.5 to 324.1 ps) and 5.9 ps at FF. The layout was saved to
``build/top-snap`` and the whole sign-off of ``heron_bmrx`` was started on it
at 09:48 (``-D layout=build/top-snap``).

Checks that passed, in the order reported: lock, size, structure, design,
crossings, placement, grid, equiv, bench, rtl, electrical, parasitics,
corners, coverage, macros, power, clocks, exceptions, constrained, sdc, lvs
and routing. DRC had not finished when this record was written. Three
failed:

::

   FAIL  slack        33 of 36 items passed
           fail hold/shift/SS: -0.10765 ns, u_grant_ingress.write_gray[0]$_DFFE_PP_/QN to
           u_grant_ingress.g_pointer[0].u_write_sync.meta$_DFF_P_/D; 105 of 19291 endpoints miss
           fail hold/shift/FF: -0.14209 ns ... 631 of 19291 endpoints miss
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed1, seed2, seed3, ones:
           %Error: lane_backend.v:190: Assertion failed in bmrx_tb.dut.u_u_lane4.u_backend

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.2453 % (at most 2), 15.7 mV at u_lane7 (898.293, 42.802)
           fail drop/VSS: 2.0394 % (at most 2), 14.3 mV at trunk_root (3.456, 1.62)

Shift-mode hold. In shift mode the mac_clk, ring_clk and dsp_clk trees all
carry scan_clk, so the functional paths of the grant FIFO between the mac
and dsp sides are timed as paths of one clock. The mac tree reaches its
registers about 200 ps before the dsp tree's, and the flow repairs hold in
the functional view, where these paths are crossings without a hold check.
The first repair tried (balancing the trees in shift mode,
``flow/top/shift_balance.tcl``) brought the worst miss from -236 ps to -108 ps
at SS but left 105 to 631 endpoints. The lane met the same effect by
delaying its ring_clk tree to the dsp_clk tree's insertion, and passes.

Gate-level simulation. The top's netlists run with the lanes as their RTL.
From a random start the lanes' registered reset holds a random value until
the top's reset distribution reaches it, and the lane RTL's assertions are
evaluated in that time; the stream check of ``lane_backend`` fires at time 0.
The lane's own gate-level runs, on its netlist without assertions, pass. The
fix (arming the RTL assertions only after a reset has been seen) is an RTL
change and waits for the next round.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top flow, final, SS
     - setup +88.4 ps, hold +8.2 ps
   * - sign-off setup, worst mode and corner
     - see the summary excerpt
   * - sign-off hold, shift mode
     - -107.7 ps (SS), -125.4 ps (TT), -142.1 ps (FF)
   * - lane clock pins, spread
     - 8.6 ps (SS), 5.9 ps (FF)

Static drop. Fed at the bump points of a 50 um grid on M9, the worst drop
lies at the east end of the die over lane 7 (VDD) and at the trunk root in
the south-west corner (VSS), 0.245 and 0.039 points over the top's share.

Clock skew. On sign-off's extraction the project's clock script reads the
lane clock pins at 401 to 415 ps at SS, about 85 ps later than the flow's
own extraction, which reads the 0.16 um trunk wires at a lower resistance.
The top's registers and SRAM clock pins, balanced in the flow, then sit 40 to
90 ps before the lanes' registers: 144.5 ps of skew across the domain at SS
against 100 (``runs/excerpts/heron_bmrx-checks.txt``). Insertion (593.7 ps)
and the spread at the lane pins (13.3 ps) stay within their limits.

The summary lines of the run are in ``runs/excerpts/heron_bmrx-signoff.txt``.
