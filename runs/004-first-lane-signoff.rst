First lane sign-off
===================

The first whole sign-off of ``bmrx_lane`` ran at 06:55 on the lane already
laid out in the derived outline (record 002, 58.6%) with the first lane
bench. Every layout, timing and logic check
passed, among them slack at three corners in both modes (setup +16.0 ps,
hold +7.8 ps), equivalence, LVS, DRC and routing. Eight checks failed.

::

   FAIL  bench        0 of 1 items passed
           error run: run test=bursts of bmrx_lane_tb does not pass: BENCH FAIL,
           after: ERROR cycle 983: writeback starts 6 cycles after sym_last, expected 5
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 163 crossings with no [[crossing]] entry

The bench held the lane's output latency at its value for ``EQ_TAPS`` 5,
while the lane had just been set to 3, where the last symbol leaves one cycle
earlier; the specification gives the latency for each value. The bench was
set to the chosen value, and the coverage, mutant, gate-level, power and drop
checks, which all run the bench, then ran. The crossings of the lane's ring
node (request, acknowledge and resend levels through two-flop synchronizers,
and the held settings and status words) were listed with their schemes.

.. list-table::
   :header-rows: 1

   * - check
     - run 1
     - run 2 (record 005)
   * - bench, coverage, mutants, gatesim, power, ir
     - fail (bench)
     - pass
   * - crossings
     - 163 unlisted
     - pass
   * - record
     - no row
     - written
