Lane outline and supply straps
==============================

The first complete lane layout at ``EQ_TAPS`` 3 kept the outline derived for
the planned 96 x 67 um and came out at 48% utilization against the target of
58%. It closed timing (final setup slack +4.0 ps, hold +8.0 ps at SS), so the
outline alone was wrong. It was derived again from the synthesized area:
3,918 um2 of cells, 350 um2 more for the scan flops, and about 8% for port
buffers, repair, the tree and taps, about 4,700 um2, which fills 58% of a core
of 107.1 x 74.8 um. The die is 109.296 x 76.95 um with a 1.08 um margin.

The flow's own static drop estimate of that layout (default activity, SS)
read 10.2% with M5 straps every 5.4 um, because the stacked vias from M2 to
M5 carry most of the drop. The straps were set every 1.35 um (80 pairs), which
brought the estimate to 2.4%. Sign-off's drop at the workload's activity and
the typical corner then read within the lane's 1% (lane sign-off, ``ir``).

.. list-table::
   :header-rows: 1

   * - layout
     - utilization
     - setup (ps)
     - hold (ps)
     - router violations
     - flow drop estimate
   * - first outline, 06:24
     - 48%
     - +4.0
     - +8.0
     - 0
     - 10.2% (5.4 um straps)
   * - derived outline (last rerun 07:14)
     - 57.5% placed, 58.6% final
     - +7.4
     - +7.8
     - 0
     - 2.4% (1.35 um straps)

Not checked: the drop of the first outline at sign-off, which was not run.
