Design review
=============

The plan was reviewed against the requirements before design work began. Every
finding below was shown with a concrete failing case, and the plan was
corrected for each without easing a requirement. R1 to R7 and L1 to L5 are the
findings of that review. S1 to S3 came from a second reading of the plan and
are answered by the design as specified. Where the covering test or script
does not exist yet, it is marked as planned.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1 port budgets against clock insertion
     - Counted from the clock port, with port registers at about 550 ps
       insertion, a symbol output arrives at about 640 ps against
       941 - 420 - 30 = 491 ps, and a sample input fails hold by about 170 ps.
     - high
     - Port delays are counted from the mean clock arrival at the registers,
       with the channelizer and framer clocked at the same insertion (stated
       in the integration notes). Port registers sit within 30 ps of the mean,
       and sample inputs get hold padding.
     - * sign-off ``sdc``, ``clocks`` and ``slack`` at both levels
       * planned: ``scripts/flat_timing.tcl`` on the ``smp_`` and ``sym_``
         ports
   * - R2 trunk wire width and trunk delay
     - A double-width wire on M6 and M7 (0.064 um) breaks M6.W.3 and M7.W.3.
       At minimum width with LVT buffers the 880 um trunk, multiplexer and
       gate take 385 to 420 ps, and insertion reaches 605 to 640 ps against
       600.
     - high
     - Trunk wires at 0.16 um width and 0.072 um spacing from the width table.
       SLVT trunk buffers, multiplexer and gates (about 60 cells). Budget of
       340 ps trunk, 200 ps lane tree, 60 ps margin. Estimates use the trunk
       layers' RC.
     - * planned: the trunk's arrival report at the lane clock pins (25 ps
         spread)
       * planned: ``scripts/clock_report.tcl`` (insertion at SS)
       * sign-off ``drc`` on the top's GDS
   * - R3 gate enable register on the tap
     - A register clocked at the tap sees its clock at about 300 ps while
       every other ``dsp_clk`` register is at about 550 ps, 250 ps of skew
       against 100. Its scan neighbours fail hold by 160 to 190 ps in shift
       mode.
     - medium
     - The enable register is on the register tree, placed beside its gate.
       The gating check is timed as it is and has about 500 ps of slack.
     - * sign-off ``slack`` at the top (gating in ``func``, hold in
         ``shift``)
       * planned: ``scripts/clock_report.tcl`` (domain skew)
   * - R4 settings sampled torn or metastable
     - A 16-bit setting changed from 0x00FF to 0x0100 in two ring writes
       10 ns apart is taken as 0x0000 or 0x01FF by a slot start between them.
       A single changing bit can go metastable in the sampling register.
       Status tears the same way.
     - medium
     - Holding registers, a committed set and a handshake through two-flop
       synchronizers. The dsp side copies the whole set, and the lane applies
       it at its next slot start. A pending bit refuses writes until the copy
       is done. Status crosses as a snapshot.
     - * ``bmrx_tb +test=cfg_race`` (every burst uses a whole old or new
         set)
       * sign-off ``crossings`` with these schemes listed
   * - R5 LMS loop reserve
     - Counting the older sample of a symbol and the Y output, which waits a
       cycle while the multipliers serve the X output, the schedule closed in
       exactly 10 cycles, so any stage added in timing closure broke the
       limit.
     - medium
     - The schedule is counted for the worst case, and decision and error
       fall in the derotation cycle. It takes 9 cycles, with one in reserve.
     - an assertion in ``lane_lms`` that fails every bench run in which the
       loop of the worst sample and output exceeds 10 cycles (measured 9 for Y
       and 8 for X). At ``EQ_TAPS`` 4 to 6 only the back end's unit bench has
       run it.
   * - R6 gate closes while the lane needs its clock
     - Closing the gate when no grant is held freezes the last symbols, tap
       updates and writeback. A registered ``sym_valid`` can freeze at 1 and
       be repeated by the top's output register every cycle, and the stale
       writeback delays the next seed load to 13 cycles.
     - high
     - The enable is high while a grant starts within N cycles, while the
       lane's registered ``busy`` is high, during dsp reset and in shift mode.
       The minimum slot gap is derived from ``busy``.
     - * ``bmrx_tb +test=min_gap``
       * ``bmrx_tb +test=single_burst``
       * both check that no symbol repeats, the writeback is written and the
         seed load takes at most 12 cycles
   * - R7 grant FIFO flush replays grants
     - After a 4-cycle dsp reset the read pointer is 0 while the write pointer
       is still 5 for up to 1.3 ns, so five used grants are decoded again.
       The write pointer then jumps from 5 to 0 across the synchronizer with
       three Gray bits changing.
     - medium
     - Each side holds its flush until a synchronized acknowledgement shows
       the other side's pointer cleared, and ``gnt_ready`` stays low
       throughout. A reset must last at least 8 cycles of its clock.
     - ``bmrx_tb +test=reset_dsp``, ``+test=reset_mac`` and
       ``+test=reset_ring`` (each reset alone, short and long, in mid-traffic,
       a grant offered in the first cycle after release)
   * - L1 default seed tap
     - The default seed named a centre tap, which an even ``EQ_TAPS`` lacks.
     - low
     - The unit tap is at index ``EQ_TAPS/2`` rounded down.
     - ``bmrx_lane_tb +test=bursts`` at the chosen ``EQ_TAPS`` of 3; the
       other accepted values only in the back end's unit bench
   * - L2 untrained writeback
     - A burst whose preamble was missed, or that ended early, wrote back
       untrained taps and set its leaf's flag.
     - medium
     - Such a burst writes nothing and is marked on ``sym_error``.
     - ``bmrx_lane_tb +test=missed_preamble`` and ``+test=early_end``,
       ``bmrx_tb +test=late_burst``
   * - L3 timebase after dsp reset
     - A dsp reset clears the timebase, and grants decoded after it would
       start at the wrong time.
     - medium
     - Grants are dropped as unaligned until the MAC aligns the timebase
       again.
     - ``bmrx_tb +test=reset_dsp``
   * - L4 seed and writeback buses
     - The buses are 40 to 85 um long, not 10, because of the SRAM's pin
       positions, and the SRAM's 50 ps hold needs padding on its 138 inputs
       at the fast corner.
     - low
     - Lengths corrected in the floorplan, hold padding placed in the leaf
       store's area.
     - sign-off ``slack`` (hold at the fast corner) at the top
   * - L5 top cell estimate
     - The top's units add to 14,400 cells.
     - low
     - None in the plan. As built, the top's own logic synthesizes to about
       25,300 cells, mostly registers of the leaf stores and grant queues;
       see ``runs/001-first-synthesis.rst``.
     - sign-off ``size``
   * - S1 settings for an idle lane
     - Settings written to a lane whose clock is gated were never copied,
       because the synchronizer and copy registers sit on the gated clock and
       no enable term covered a pending commit. Pending stayed set and every
       later write was refused.
     - high
     - Each lane's ``cfg_pending`` is synchronized into the top's ungated
       ``dsp_clk`` and held in the gate enable until the copy is done.
     - * ``bmrx_tb +test=ring`` (settings committed to a gated lane)
       * sign-off ``crossings``
   * - S2 reset between grant words
     - A reset between the two words of a grant left the decoder pairing
       words of different commands.
     - high
     - Every grant word carries a first-word marker in bit 31. The decoder
       discards words until a marker and drops a partial command on a marker
       or a flush.
     - * ``bmrx_tb +test=reset_mac`` and ``bmrx_tb +test=reset_dsp``, with a
         reset between the words
       * ``bmrx_tb +test=grants`` (a cut command and a lone second word)
   * - S3 settings after a reset of one domain
     - With a toggle handshake, the lane settings after a reset of one domain
       alone depended on whether the number of earlier commits was odd or
       even.
     - medium
     - The committed set is kept apart from the holding writes, and a
       four-phase handshake restarts on both sides after a reset. The ring
       side commits the defaults again after a ring reset, and the dsp side
       asks for a resend after a dsp reset.
     - ``bmrx_tb +test=reset_ring`` and ``bmrx_tb +test=reset_dsp`` after odd
       and even numbers of commits
   * - A1 top units at the north-west end
     - With the grant ingress, scheduler and ring node fenced at the
       north-west end, global routing overflowed by up to 213% at the fence's
       east edge, and the ring node's access words to the far SRAMs missed
       their 941 ps crossing bound by 68 ps.
     - medium
     - The fence is removed and the placer puts these units in the west half
       of the spine; the ports stay at the north-west end. Not yet reviewed
       by reviewers outside the design.
     - sign-off ``routing`` and ``slack`` (crossing bounds) at the top
   * - A2 clock trees in shift mode
     - In shift mode the mac_clk, ring_clk and dsp_clk trees all carry
       scan_clk, and the grant FIFO's paths between the mac and dsp sides
       are then paths of one clock. The mac tree reaches its registers about
       200 ps before the dsp tree, and hold misses by up to 142 ps at FF.
     - high
     - Hold is repaired in sessions with the shift mode's constraints alone,
       at global routing and on the extracted routed layout, and the
       ``mac_clk`` and ``ring_clk`` trees are set after the ``dsp_clk`` tree
       at both corners so that the buffers go on the paths back into them
       (``doc/floorplan.rst``). The D pins of scan flops, which capture
       nothing in this mode, no longer take part (A8), and the ``ring_clk``
       tree stands at least 150 ps after the trunk (A8).
     - sign-off ``slack`` (hold, shift mode) at the top,
       ``runs/010-top-closure.rst``
   * - A3 lane views without wires
     - The lane's timing views were written after an extraction that timing
       never read, so every arc left the wires out; the clock tree path read
       about 110 ps at SS where the lane's registers sit 170 to 179 ps
       behind the pin, and the top balanced its registers about 60 ps early.
     - high
     - The views read a SPEF of the extraction
       (``flow/lane/abstract_lib.tcl``).
     - the views' clock tree path (159.1 ps at SS) against the lane's own
       clock script (169.6 to 179.1 ps), ``runs/007-top-rounds.rst``
   * - A4 shift-mode hold buffers on functional paths
     - With the trees level in the shift mode, hold repair there put 16
       buffers on the grant FIFO's ``word_q`` inputs, whose other fan-in
       binds setup in the functional mode, and functional setup fell to
       -68.7 ps.
     - high
     - The ``mac_clk`` and ``ring_clk`` trees reach their registers after the
       ``dsp_clk`` tree in the shift mode, so that the repair buffers the
       paths into synchronizers and 10 ns registers instead.
     - flow's final report (+44.4 ps setup) and sign-off ``slack`` at the top
   * - A5 trunk width in sign-off's extraction
     - Sign-off reads the layout from the DEF and extracts the trunk's
       0.16 um wires at the default 0.032 um, about 3 times the resistance,
       so it puts the trunk 80 to 100 ps later than the layout has it.
     - medium
     - The wide wires are kept. Every path that failed only on sign-off's
       reading was traced to a weakness that holds on both readings and
       mended there (A7, A8). What remains is the insertion that the
       project's clock script reads on sign-off's extraction, open as a
       ``tool:`` row; the flow's extraction of the router's database stands
       in. With sign-off 1.6d the reading is the same on release 2.0's
       layout. Sign-off's own database of the layout keeps the 160 nm rule
       on every M6 and M7 path of the trunk. OpenROAD's extraction of the
       same DEF reads 1,741 ohm on ``trunk_run1_out`` and the router's
       753 ohm, so the width is lost in the extraction that sign-off runs,
       not in reading the DEF. Sign-off
       cannot read the router's database, whose schema is newer.
     - ``runs/007-top-rounds.rst`` (net-by-net figures),
       ``runs/010-top-closure.rst``, ``runs/017-signoff-2.0.rst``
   * - A6 chain ends at the top
     - Ordered ring, dsp, mac, the top's last chain began on a ring_clk
       synchronizer and ended on a mac_clk register, so its ports, timed
       against dsp_clk, met other clocks (-464 ps, and an unlisted crossing).
     - medium
     - The chain starts and ends on dsp_clk registers, with each smaller
       tree between two pieces of the dsp_clk share.
     - sign-off ``crossings`` and ``slack`` at the top, run of 13:23
   * - A7 chain inputs timed against the trunk
     - The odd chain inputs reach only the lanes' ``ring_clk`` chain heads,
       but their budget counted from the ``dsp_clk`` registers' mean arrival,
       so a path that carries nothing in the functional mode depended on the
       trunk's latency (-37.0 ps at SS on sign-off's reading, and 42 ps lost
       in the stack cap's trial).
     - high
     - The inputs are budgeted against ``ring_clk``, the clock of the
       registers that they reach. A capture cycle in the scan shift
       simulation shows that ``scan_en`` low holds every chain head on its
       functional input.
     - ``scripts/scan_shift_sim.py`` (capture), sign-off ``slack``,
       ``runs/010-top-closure.rst``
   * - A8 shift-mode hold on pins that cannot capture
     - Of 571 shift-mode hold misses at FF, 108 were D pins of scan flops and
       100 lane inputs that reach only such pins. Those capture nothing while
       ``scan_en`` is high, but the flop's hold arc on D is unconditioned.
       The other 363 were SRAM inputs and lane chain inputs, which capture.
     - high
     - The D pins and those lane inputs are cut for hold in the shift mode,
       with the reason and proof in the constraints. The SRAM inputs get
       their margin from the ``ring_clk`` tree, which the shift mode holds at
       least 150 ps after the trunk on ``scan_clk``'s branch alone.
     - sign-off ``slack`` at the top, ``runs/010-top-closure.rst``
   * - A9 M6 width at the supply stacks
     - Stacks from M5 to the 1.6 um M8 straps left M6 shapes 1.57 um tall,
       against the 640 nm of rule M6.W.2 (2,425 markers).
     - high
     - Every M5 to M8 stack is capped at six rows of cuts.
     - sign-off ``drc`` and ``ir`` at the top
   * - A10 SRAM clock lead and domain skew
     - The SRAM clock pins led the lanes' registers by 70 ps, and with the
       top registers' spread the domain reached 112.7 ps of skew at SS.
     - medium
     - The lead is 40 ps. The write inputs keep setup margin and the read
       outputs keep several hundred ps.
     - ``scripts/clock_report.tcl`` at the top, ``runs/010-top-closure.rst``
   * - A11 repair buffers that no limit needs
     - The electrical repair at global route placed 15,874 buffers, of which
       18 served a slew or capacitance limit. The rest sharpened edges
       against coupling, which no limit and no sign-off check asks for.
     - medium
     - The repair is kept to the slew and capacitance limits (a hook in
       ``tools/``).
     - ``runs/009-top-repair-buffers.rst``
   * - A12 ring nodes out of mutation
     - The ring nodes' variable-offset byte writes came back from Yosys as
       negative part-selects, so the mutant check could not simulate them
       and they were kept out of mutation.
     - medium
     - The writes use constant part-selects with one enable a byte, proved
       equivalent node by node, and the nodes take part in mutation.
     - sign-off ``mutants`` at both levels, ``runs/008-ring-mutants.rst``
   * - A13 bursts just after the acquisition window
     - A burst whose first preamble symbol comes 66 to about 100 samples into
       its slot, past the window's last timing of 64, is found at a wrong
       timing inside the window, in the RTL and in the reference model
       alike. Its payload symbols are wrong without ``sym_error``, it writes
       back and it sets its leaf's flag, so the leaf's stored state is
       spoiled.
     - medium
     - Closed in release 1.1. The search goes on over a guard after the
       window, and a found burst whose guard metric exceeds 1.5 times the
       best fails as a late preamble, with no stream, no writeback and its
       entry and flag unchanged (*Lane*, "Late preamble"). The outcome of a
       burst at every arrival is specified (*Interface*, *Lane*, "Arrivals
       after the window").
     - * ``model/arrivals.py``, every arrival from 0 to 130 in twelve
         channel cases
       * lane run ``late_arrival`` (every d from 56 to 130), top run
         ``late_burst`` (a late burst, then an on-time burst of the same
         leaf seeded from the entry as it stood)

Release 1.1
-----------

The change of release 1.1 (*Lane*, "Late preamble") was reviewed against the
requirements from the changed documents alone, in the same way. B1 to B10 are
its findings. A first rule, which compared the best metric with its repeat 64
positions later, had been measured and dropped before the review: for a burst
k symbols late the window at p + 64 holds the same product cyclically
extended, so the ratios inside and past the window overlapped (0.908 to 5.95
against 0.379 to 3.09).

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - B1 late check at the ends of the frequency range
     - The correlators see the whole offset. At 7.2e-3 turn per sample a
       burst just past the window keeps 0.686 of its peak, and with a bound
       of twice the best 17 of 2,195 bursts found from d = 66 to 71 stayed
       under it (smallest ratio 1.887) and were written back.
     - high
     - The bound is 1.5 times the best. No burst past the window stays
       unmarked in any constant-level case (smallest ratio 1.887, 26% over
       the bound), and no burst found within one sample inside the window is
       marked (largest 1.161, 29% under it). A level that rises from about
       6-fold between the preamble halves can mark a burst inside the window
       late, and it then fails with its entry unchanged.
     - ``model/arrivals.py``, cases ``range+`` and ``range-``; exact slot 9
       of both benches (the rising burst at d = 64, now a late preamble)
   * - B2 level rise at d = 0 or 1
     - A level rise moves the best position to the window's end, so the
       burst is found 32 symbols late, is not marked, and is written back
       with a wrong payload.
     - medium
     - Positions 125 and 126 do not replace a best position of 62 or 63
       whose metric reaches the threshold, and a burst found there whose best
       position still ends at 125 or 126 is marked late (*Lane*, "Peak
       search"). Every burst found inside the window at a wrong timing is now
       marked late.
     - * ``model/arrivals.py``, rising case and level steps
       * ``bmrx_lane_slots_tb +test=window_repeat``
   * - B3 threshold below the noise
     - With a threshold under the noise metric (about 320) noise is found,
       the guard sees no rise, and a wrong payload is written back.
     - medium
     - The threshold's lower limit is stated, and the arrival outcomes hold
       above it (*Lane*, "Ranges").
     - none
   * - B4 frequency field of a failed burst
     - The frequency estimate completes after a late or missed burst's
       failure beat, so status bytes 4 and 5 cannot hold it.
     - medium
     - The documents state that they hold the estimate of an earlier slot.
     - none
   * - B5 outcome by arrival for weak and rising bursts
     - Weak and rising bursts from d = 66 are missed, not late, and two
       documents gave different boundaries.
     - low
     - The outcome is given as a rule (best metric against the threshold)
       with the measured boundaries.
     - ``model/arrivals.py``, outcome by case
   * - B6 ``slot_end`` at the decision
     - A ``slot_end`` in the cycles of the decision or of a failure beat had
       no stated outcome.
     - low
     - Decision in cycle 133, one beat counted once, and the status bits of
       each combination are stated.
     - none (read from the RTL)
   * - B7 ``busy`` after an early ``slot_end``
     - The cycle at which ``busy`` falls was not given.
     - low
     - 3 cycles after ``slot_end`` without a stream and not before cycle
       14, 14 with one.
     - none (read from the RTL)
   * - B8 two conditions for an early end
     - *Lane* and *Interface* gave different conditions for a slot that ends
       early.
     - low
     - Both use "before the first payload sample has arrived", and a later
       ``slot_end`` is ignored.
     - lane run ``early_end``
   * - B9 stored timing of 65
     - A stored timing of 65 seemed to be kept and written back.
     - low
     - No fault: a stored timing is kept only when it is 64 or less.
     - none
   * - B10 wording
     - One step said that a burst after the window writes nothing, although
       a burst at d = 65 can be received, and two tables mixed positions and
       timings.
     - low
     - Corrected.
     - none

Release 2.0
-----------

Release 2.0 clocks register banks and SRAMs through gates for power (*Lane*,
*Lane back end*, *Top* and *Interface*, "Clock gates"). P1 to P4 are the
findings of the review of its plan, which was corrected for each before the
design began. R1 to R8 are the findings of a second review, made apart from
the design work from the requirements and the changed documents alone (*Lane*,
*Lane back end*, *Top*, *Interface* and parts of the *Specification*), with
nothing simulated.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - P1 access stages gated
     - ``top_access_stage`` loads its result word in every cycle as the OR of
       the word from the east and its own two stores' words, which are 0
       unless valid, so the word clears in the cycle after it passes. Gated
       on the stage's done, a stage would keep a word read from lane 7 and
       OR it into a later read of lane 0, and its lane flags would freeze.
     - high
     - Only registers that load under a condition are gated. The access
       stages' result words and lane flags stay on the ungated clock
       (*Top*, "Not gated"). Words that loaded in every cycle but are read
       only with a valid load only with that valid.
     - * locked top run ``single_burst`` (word 253 of lane 0 read right
         after word 252 of lane 7)
       * extra bench ``access_order`` (every result in all 16 bytes)
   * - P2 SRAM gate enable
     - The gate must pass the edge that ends an access cycle. A registered
       copy of the chip enable opens it a cycle late, so seed word 0 is not
       read and writeback word 0 is not written, and the leaf's next seed
       is wrong.
     - medium
     - The enable is the SRAM's chip enable of the same cycle, about nine
       levels deep, with the chip enable's crossing rule. Its gating check
       is timed as it stands (estimated 820 ps against about 1,280 ps at
       SS), and the plan's register beside each gate does not apply to it.
     - * locked top runs ``single_burst``, ``same_leaf`` and ``min_gap`` on
         the final netlist in sign-off's ``gatesim``
       * the assertion in ``top_leaf_store`` (gate enable high in every
         cycle with the chip enable high)
       * sign-off ``slack`` (gating checks) and ``crossings``
   * - P3 correlators behind the acquisition gate
     - Delay-line entries 0 to 36 carry the data path and shift in every
       cycle, and the correlators read 19 of their 32 taps from them. With
       the gate closed the late half sums would still recompute in every
       cycle.
     - medium
     - The 494 tapped bits are forced to zero while the gate is closed, by a
       registered copy of the acquiring flag for each entry, kept at the
       adders' inputs (*Lane*, "Acquisition gate"). Only the gated registers
       count in the estimate.
     - * "Release 2.0" run record (acquisition's power by group, before and
         after)
       * locked lane runs ``window_edges`` and ``late_arrival``, on the RTL
         and in sign-off's ``gatesim``
       * the assertion in ``lane_acquisition``
   * - P4 top's own power
     - With the lanes at 14.6 mW and the top's cells unchanged at 16.8 mW,
       the block comes to about 151 mW and meets 155 mW with no saving at
       the top's registers, while 22.6 mW of the cut rests on the SRAM's
       clock pin charge from its typical view alone.
     - low
     - The top's own cells have a goal of their own (13.0 mW on the workload
       run) in the top's sign-off configuration, and the SRAM row is
       reported apart and marked as an estimate.
     - * sign-off ``power`` on the top, with the goal on the top's own figure
       * "Release 2.0" run record
   * - R1 no power figures
     - The changed documents give no power figure for either release, so
       none of the three goals can be checked from them. By hand from the
       documents the gates stop about 40% of the lane's register clock load,
       and the block's goal leaves about 25 mW for the eight SRAMs and
       everything outside the lanes and the top's cells.
     - high
     - The figures of both releases at TT, with the goals and the SRAM row
       marked as an estimate, are tabled in *Integration*, "Power", and in
       *Releases*, "Release 2.0". Release 1.1's figures by unit and group are
       in ``runs/013-power-baseline.rst``. *Specification*, "Power", names
       these places, and the changed documents stay without figures.
     - * sign-off ``power`` on the lane (``test=bursts``) and the top
         (``test=workload``) with release 2.0's goals
       * "Release 2.0" run record, by unit and group before and after
   * - R2 gate position in the tree
     - *Top* said that every gate is clocked by its domain's root, while its
       enable timing placed the SRAM gate at a tap. At the root the SRAM
       gate's enable keeps about 50 ps before the gate's setup, and if the
       820 ps were an arrival with ideal clocks it would fail by more than
       110 ps.
     - medium
     - The sentence was wrong. Each bank gate is placed at the centre of
       its registers and copied for each cluster beyond 30 um in a lane and
       80 um at the top. Its own tree is built first and then the tree above
       it, so its registers are balanced against the rest. Each SRAM gate
       stands beside its SRAM's clock pin on the root of its column's tree,
       and its 820 ps counts from the clock root with the launch insertion
       (*Top*, "Placement in the tree", *Lane*, "Clock gates").
     - * sign-off ``slack``, which times every gating check with propagated
         clocks and no exception
       * ``scripts/clock_report.tcl`` on the routed lane and top
   * - R3 budgets with a gate stage
     - The insertion budget (340 + 200 + 60 ps) was not revised for an ICG
       between the lane pin and 2,581 lane registers, in front of 5,510 of
       the top's ``dsp_clk`` registers and in front of every SRAM. The gate's
       delay and its place in the tree were not given, and the SRAM's hold
       padding was sized for an ungated clock pin.
     - medium
     - The gate stage is added to *Specification*, "Budgets", from the kit's
       Liberty: 34.6 ps (LVT) and 27.6 ps (SLVT) at SS, 18.2 and 15.6 ps at
       FF. The tree builder balances through each gate, so the stage falls
       inside the trees, and what a lane tree cannot absorb comes from the
       33 ps left in the margin. The flow's clock report of the lane's first
       layout of release 2.0 reads 155.0 to 206.8 ps from the pin at SS.
       The SRAM clock's lead is
       set after the tree is built, and its hold is not worked out again by
       hand.
     - * ``scripts/clock_report.tcl`` (insertion and skew on the routed
         layouts, gated and ungated sinks not reported apart)
       * sign-off ``slack`` (hold at FF in both modes) and ``clocks``
   * - R4 ring reset and the access fields
     - *Top* said that the access fields are cleared in reset, and
       *Interface* that an access running on the ``dsp_clk`` side keeps
       them. Read as *Top* put it, a ring reset during an access of lane 7,
       or during one that waits through a ``dsp_rst_n``, would clear the
       fields under the request and lose the write.
     - medium
     - No fault. The fields are cleared by ``access_clear``, which rises in
       a ring reset only after the request has been low for three
       ``ring_clk`` cycles and the synchronized ``dsp_clk`` busy is low, and
       the field gate is open in reset. A running access keeps its fields
       and ends, and an access not yet taken is dropped with them. This is
       release 1.1's function, and ``access_crossing`` is unchanged. *Top*
       and *Interface*, "Reset behaviour of the ring", now say so.
     - * the assertion beside ``u_field_gate`` (open in every cycle of
         ``access_clear``)
       * locked top run ``reset_ring``, which has no access in the reset
       * no run places a ring reset in an access
   * - R5 assertions in one direction
     - The assertion beside each gate checks that its enable is high
       whenever a register behind it loaded in release 1.1, but not that a
       register holds where it held before. In a bank that shares its gate
       with another condition (status bytes 8 to 11, ``u_x_word0_gate``,
       ``u_flag_gate``) a register that lost its own condition passes every
       assertion.
     - medium
     - The other direction is checked at the ports. The locked benches
       compare every port with the model on the RTL and on the final
       netlists, the extra benches compare the status bytes, writeback
       words and access results in full, and sign-off's mutant check runs
       the benches against changed RTL. A lockstep comparison with release
       1.1 in every cycle is not done.
     - * the 12 locked lane runs and 12 locked top runs, on the RTL and in
         sign-off's ``gatesim``
       * extra benches ``access_order``, ``dsp_idle`` and ``ring_idle``
       * sign-off ``mutants`` at both levels
   * - R6 lane holding gate and byte enables
     - *Lane* did not say that each holding byte keeps its own enable.
       Read as written, a write of 0x00 to ``SETTING3`` would load all eight
       bytes, the threshold would become 0 after the next commit, and a
       refused write would change a byte.
     - medium
     - No fault. In ``lane_ring_node`` each byte loads only on the last byte
       of a complete frame to its address that is not refused, and the
       gate's enable is the OR of the eight byte enables and the ring reset.
       *Lane*, "Clock gates", now says so, as *Top* does.
     - * the assertion beside ``u_holding_gate``
       * locked lane run ``ring`` (a write during a pending commit is
         refused and the byte reads back unchanged) and ``settings``
       * extra bench ``ring_idle``
       * a byte written alone with all eight read back, and a frame cut
         short, are not run
   * - R7 SRAM gate enable from ``ring_clk`` fields
     - The SRAM gate's enable reads the ``ring_clk`` access fields through
       the arbiter, qualified only by a logical AND with the store's copy of
       the request. A hazard of that AND while software rewrites
       ``ACC_LANE`` or ``ACC_CMD`` could meet the ICG's latch at a clock
       edge and give the SRAM a short pulse, which no SRAM view defines.
     - low
     - Not changed. By the plan's rule (P2) the enable is the chip enable
       of the same cycle, qualified by the synchronized request, and takes
       the chip enable's crossing rule. A registered decode would lose seed
       word 0 or add a cycle to every access. The fields change only while
       no access is busy. The glitch case stays open.
     - * sign-off ``crossings`` and ``slack`` (gating checks)
       * the glitch case is open
   * - R8 test enable and capture
     - *Interface* said that ``test_mode`` opens every gate, but the lanes'
       16 gates take ``scan_en``. In capture (``test_mode`` 1, ``scan_en``
       0) the top's banks and SRAMs take every capture edge and a lane's
       gated banks only with their scanned-in enable, and capture was not
       defined.
     - low
     - The RTL is kept. *Interface* is corrected, and *Specification*,
       "Clocks and modes", defines capture for both, with the top's gates
       and the SRAM gates passing every capture edge and the lanes' gates
       following their enables. The top's gate enables are not observed in
       capture.
     - * ``scripts/scan_shift_sim.py`` through all 18 chains of the final
         netlists, with one capture cycle that checks the chain heads
       * a four-state simulation of a capture cycle through the gated banks
         is not done
