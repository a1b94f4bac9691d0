First synthesis and the choice of EQ_TAPS
=========================================

The lane was synthesized at 941 ps at the slow corner (SS, LVT, registers kept)
with the first complete RTL at the planned ``EQ_TAPS`` of 5. It came to 33,778
cells, 25% over the estimate of 27,000, with the back end (equalizer, LMS
update, carrier recovery and slicer) as the largest part.

.. list-table::
   :header-rows: 1

   * - run
     - EQ_TAPS
     - timing
     - cells
     - registers
     - area (um2)
   * - lane synthesis, full constraints
     - 5
     - 941 ps, -97 ps before repair
     - 33,778
     - 5,198
     - 4,746
   * - lane synthesis, full constraints
     - 3
     - 941 ps, -94 ps before repair
     - 27,380
     - 4,802
     - 3,918
   * - lane synthesis, area only (no constraints)
     - 3
     - none
     - 22,568
     - 4,685
     - 3,213
   * - lane synthesis, area only (no constraints)
     - 4
     - none
     - 25,049
     - 4,885
     - 3,522

Trial synthesis of the back end alone gave 13,054, 16,119, 19,204 and 22,657
cells at ``EQ_TAPS`` 3 to 6. At 5 and 6 the lane lies 6,800 and 10,000 cells
over the estimate, at 4 about 3,700 over, and at 3 within 400 of it, so
``EQ_TAPS`` is set to 3. The back end still decides every payload symbol
correctly after 256 training symbols at 3 taps (unit bench at 20 dB), with a
higher residual error power (about 110 to 130 against 60 to 90 at 5 taps) on
strongly rotated channels.

The top's own logic (lanes and SRAMs as black boxes) came to about 22,600
cells, and about 25,300 with its ring node, against the estimate of 14,000.
The registers account for most of it: the eight leaf stores hold about 2,800
and the grant queues about 2,300, and every register of the kit has only an
inverted output. Nothing was padded or cut.

The "worst slack" figures are synthesis's own, with ideal clocks and fan-out
wires before any repair; the placed and routed figures are in the runs table.
