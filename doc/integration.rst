Integration
===========

Heron-BMRX is one of four burst-mode receivers on the hub chip and owns eight
of its 32 subcarriers. It is delivered as a hard block, ``heron_bmrx``, of
about 850 x 170 um, which contains eight hardened ``bmrx_lane`` partitions
and eight SRAMs. It takes samples from the channelizer, grants from the MAC
and register accesses on a ring, and delivers symbols to the framer. Every
port, word format and rule is given in *Interface* (interface.rst), and the
design in *Specification* (specification.rst).

Ports and clocks
----------------

Port delays are counted from the mean clock arrival at the block's registers,
not from its clock pins. Every input is driven in the block's constraints by a
``BUFx4_ASAP7_75t_L`` and every output loads 10 fF.

=============================  ============  ====================  ==========================
interface                      clock         side                  input and output delay
=============================  ============  ====================  ==========================
``smp_`` samples               ``dsp_clk``   south, under each     input 0 to 380 ps
                                             lane
``sym_`` symbols               ``dsp_clk``   north, over each      output 0 to 420 ps
                                             lane
``gnt_`` grant stream          ``mac_clk``   north-west            0 to 1.28 ns
``ring_`` register ring        ``ring_clk``  north-west            0 to 5.5 ns
``scan_in``, ``scan_out``      ``scan_clk``  chains 2k and 2k + 1  0 to 5.5 ns in shift mode
                                             south under lane k,
                                             16 and 17 north-west
``dsp_clk``, ``scan_clk``                    south-west corner
``mac_clk``, ``ring_clk``                    north-west end
``dsp_rst_n``                  asynchronous  south-west corner
``mac_rst_n``, ``ring_rst_n``  asynchronous  north-west end
``test_mode``                  static        north-west end
=============================  ============  ====================  ==========================

The placement of every pin, ``scan_en`` among them, is given in *Floorplan*
(floorplan.rst).

.. table:: clocks

   ============  ==========  ===============================================
   clock         period      source
   ============  ==========  ===============================================
   ``dsp_clk``   941 ps      hub PLL, 1.0625 GHz
   ``mac_clk``   2.56 ns     MAC, asynchronous to the others
   ``ring_clk``  10 ns       register ring, asynchronous to the others
   ``scan_clk``  10 ns       tester, shift mode only
   ============  ==========  ===============================================

Clock assumption
----------------

The channelizer and the framer must be clocked from the same PLL as
``dsp_clk`` and at the same insertion as the block's registers. The sample
and symbol budgets hold only when the registers that launch samples and
capture symbols see the same edge at the same time as the block's port
registers, which sit within 30 ps of the block's mean arrival. That mean is
planned at about 540 ps after the ``dsp_clk`` pin at the slow corner and is
reported with the hand-off views. A difference in insertion between the chip's
registers and the block's counts in full against the 380 ps and 420 ps
budgets, and the minimum input delay of 0 leaves no room for a chip register
that is clocked late.

Clock entry and trunk
---------------------

``dsp_clk`` and ``scan_clk`` enter at the south-west corner, where a
multiplexer selects ``scan_clk`` in shift mode. The chip's tree ends at the
``dsp_clk`` pin, and the block carries the clock on its own balanced trunk.
The trunk runs north into the spine, east to the midpoint and splits in equal
halves three times to a tap above every lane, so every lane's clock pin sees
the same wire and the same buffers from the corner, within 25 ps. Each tap
feeds a regional clock gate, which the block closes while its lane has no
work. The trunk is built by its own script, which writes an arrival report
at the eight lane clock pins.

``mac_clk`` and ``ring_clk`` enter at the north-west end, each through its own
scan clock multiplexer. ``mac_clk`` serves only the grant ingress there, and
``ring_clk`` runs along the spine to every lane.

Power
-----

The block has its supply mesh on M8 and M9 and expects the chip's bumps at a
50 um pitch for each rail on M9, which its own sign-off uses as the supply
sources. Its static IR drop from those bumps to its cells is held within 3%
per rail, 2% in the top's mesh and 1% inside a lane. Each SRAM counts 2 mW.
The drop ahead of the bumps is outside that budget.

Lanes route on M1 to M5 and the top on M1 to M7. Chip signals must keep off
M1 to M7 over the block and off its M8 and M9 straps.

Resets
------

The three reset ports are asynchronous at the pins and are synchronized inside,
and every register behind them resets synchronously. The rules for the chip's
reset sequencing follow from that.

- The domain's clock must run while its reset is asserted.
- A reset must be held low for at least 8 cycles of its own clock: 7.5 ns for
  ``dsp_rst_n``, 20.5 ns for ``mac_rst_n`` and 80 ns for ``ring_rst_n``.
- The resets may be asserted and released in any order, and each may be used
  alone. *Interface*, "Reset behaviour", gives what each does.
- After a ``dsp_rst_n`` the MAC must send a timebase alignment before any
  grant, because grants are dropped until the timebase is aligned.
- After a ``ring_rst_n`` the settings return to their defaults until they are
  written and committed again.

No port accepts a transfer while the logic behind it is in reset, and
``gnt_ready`` stays low until the grant FIFO's flush has completed on both
sides.

Grant lead time
---------------

A grant must be decoded at least 128 ``dsp_clk`` cycles (about 121 ns) before
its slot start, or it is dropped as late. The MAC must therefore send the
second word of a grant that much earlier, plus the latency of the grant
ingress given in *Top* (top.rst), plus any time that ``gnt_ready`` is held low.
In ``mac_clk`` cycles that is 48, rounded up. A lane holds at most four queued
grants, the grant FIFO holds eight words, and the next slot on a lane may start
no earlier than 64 cycles after the previous slot ends. Dropped grants are
counted in the top's status registers.

Scan
----

The block is fully scanned in 18 chains with their own ports. Two modes are
timed.

=========  =============  ===========  ===========================================
mode       ``test_mode``  ``scan_en``  clocks
=========  =============  ===========  ===========================================
``func``   0              0            functional clocks
``shift``  1              1            ``scan_clk`` on every register, regional
                                       gates open
=========  =============  ===========  ===========================================

The chains are stitched by location after placement, so their lengths are
known only from the built block and are given with the hand-off views. Every
scan flop inverts, so a chain with an odd number of flops returns the
complement of what was shifted in. ``test_mode`` is static and must be 0 in
functional operation.

Hand-off views
--------------

The Makefile's hand-off target builds these views from the checkout.

=====================================  ============================================
view                                   content
=====================================  ============================================
lane abstract (LEF)                    ``bmrx_lane`` outline, pins and blockages
lane timing model (Liberty)            ``bmrx_lane`` at the slow and the fast
                                       corner
lane and top GDS                       ``bmrx_lane`` alone, and ``heron_bmrx`` with
                                       the lanes and SRAMs merged
netlists and parasitics (SPEF)         both levels, from the routed databases
constraints (SDC)                      both levels, one for ``func`` and one for
                                       ``shift``
trunk script and arrival report        the trunk as built and its arrival at the
                                       eight lane clock pins at each corner
=====================================  ============================================

Figures that rest on the SRAM's single typical timing view or on the lane's
abstract are estimates.
