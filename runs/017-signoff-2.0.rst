017 Equivalence in two steps, and release 2.0 as one command
============================================================

The project's equivalence check proved each placed netlist against the RTL
in one job, in releases 1.0 and 1.1. On release 2.0's layouts that job ended
without an answer at both levels, and CI of commit f6c6aa7 failed on it
(``make lane-equiv``, exit 2 after the checker's budget). This record covers
the two-step check that replaced it, CI on the new check, and the run of
``make signoff`` as one command from a clean checkout. Sign-off was 1.6d.

Equivalence in two steps
------------------------

Why the single job failed
~~~~~~~~~~~~~~~~~~~~~~~~~

The checker has to find a relation between the registers of the RTL's
reference and of the placed netlist before it can prove anything. Release
2.0 gave it three things that it could not pair:

- the layout's copies of each bank gate (15 in the lane, 74 in the top),
  which have no partner in the reference;
- correlator registers of the lane's acquisition that synthesis keeps apart
  and the reference merges (``imag_early`` and ``imag_late`` bits 9 to 11
  of ``u_corr_xx``, for example);
- the lockup latches that join the scan chains across clocks.

The checker's closing line on the lane (CI of f6c6aa7)::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be
   dsp_rst_n=0, ring_rst_n=0

Change
~~~~~~

``make <level>-equiv`` now proves the placed netlist in two steps, each a
job of its own (``tools/README.rst``, "Equivalence"):

.. list-table::
   :header-rows: 1

   * - step
     - golden
     - candidate
     - pairing
   * - ``<level>-equiv-synth``
     - reference of the RTL, scan outputs removed
     - synthesized netlist, with synthesis's stages as hints
     - free registers, scan_en held at 0
   * - ``<level>-equiv-place``
     - synthesized netlist without ``scan_out`` (``scripts/equiv_golden.py``)
     - placed netlist without ``scan_out``, lockup latches bypassed
       (``scripts/equiv_netlist.tcl``)
     - register by register, copies of a clock gate taken as one, tap cells
       dropped

The second step can pair every register by name, because placement keeps
the synthesized names and adds only buffers, gate copies, scan muxes and
lockup latches. ``scripts/equiv_netlist.tcl`` refuses a lockup latch that
reaches anything but a scan flop's SI pin, so the bypass cannot hide a
functional path.

Each step has a self-test that changes the first AND2x2 in a copy of the
step's candidate into an OR2x2 and must be refused (exit 1 or 2), and
``tests/checks/equiv/lockup_to_d.tcl`` makes a layout in which a lockup latch
drives a D pin, which the copy script must stop on. ``make ci`` runs the
lane's steps and self-tests, ``make checks`` both levels'.

Results on release 2.0's layouts (main build, layouts DEF-identical to the
release build, 2026-12-21 23:48 to 23:59, four threads):

.. list-table::
   :header-rows: 1

   * - level
     - synthesized against the RTL
     - placed against the synthesized
     - self-tests
   * - lane
     - equivalent, about 30 s
     - equivalent, 4 s, strict, 1 lockup bypassed, 1,112 tap cells dropped
     - bad synthesized copy exit 1, bad placed copy exit 2, lockup to
       ``u_acquisition.acquiring`` D refused
   * - top
     - equivalent, about 30 s, 16 boxes (8 lanes, 8 SRAMs)
     - equivalent, about 40 s, strict, 4 lockups bypassed, 17,359 tap cells
       dropped
     - bad synthesized copy exit 1, bad placed copy exit 2, lockup to
       ``u_access_stage0.done_out`` D refused

The closing lines are in ``tools/excerpts/placed_equivalence.txt``. The rows
``equiv-lane-placed`` and ``equiv-top-placed`` left ``signoff/pending``.

What the two steps do not cover: the second step proves the placed netlist
against the synthesized one, not the routed one, and the routed netlist is
held to the placed one by sign-off's ``equiv`` and ``rtl`` checks alone.

CI
--

``make ci`` ran from a clean clone of commit 5c3f4d6, with an empty build
folder and an empty HOME, at reduced width (``CI_TOP_JOBS=3 CI_THREADS=2``)
beside the release run below. It passed in 9 min 47 s (2026-12-22, 01:18
to 01:28), with every step of the test command: the lock, design, bench,
coverage and mutant checks of both levels, the lane through global
placement with its gate and the gate's self-test, both equivalence steps of
the lane with their self-tests, early sign-off of both levels, the floorplan
check and the project's self-tests. The same command had passed on an
earlier machine in 21 min 21 s (2026-12-21, from 23:59).

Two first tries of it on this machine are not results: one was started
without the flow's home in its environment and stopped at synthesis, and the
second ran into the first's sign-off runs, which were still writing into
the same build folder.

Release run
-----------

``make signoff THREADS=8`` ran from a clean clone of commit 5c3f4d6 with an
empty build folder on 2026-12-22, from 01:15 to 02:45. Both layouts came out
DEF for DEF equal to those that the sources of ae4e5de built first
(``final.def`` md5 ``c81bc2a8...`` for the lane and ``c9829283...`` for the
top), so every figure of ``runs/015-release-2.0.rst`` stands for this run,
and ``runs/signoff.csv`` as written by ``--record`` is unchanged.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - layouts, both levels to GDS
     - 01:15 to 01:20
     - lane and top GDS, the lane's abstract and timing views
   * - lane sign-off, 27 checks
     - 01:20 to 01:31
     - SIGNOFF PASS: setup +14.4 ps, hold +7.6 ps, 12.424 mW, 26,942 cells,
       mutants 28 of 30 and 19 of 20
   * - top sign-off, 29 checks
     - 01:31 to 02:14
     - SIGNOFF PASS: setup +32.5 ps, hold +6.2 ps, 124.58 mW (top's own
       cells 8.112 mW), 17.003 Gb/s, DRC clean, mutants 28 of 30 and 16 of
       20
   * - views
     - 02:14 to 02:15
     - views check passes at both levels, 24 files in the manifest
   * - ``make -k checks``
     - 02:15 to 02:45
     - every check passes but ``check-top-clock`` (646.4 ps against 600 on
       sign-off's extraction, the ``tool:`` row); its stand-in on the flow's
       extraction passes at 574.5 ps

So ``make signoff`` exits 1, on that line alone.

::

   SIGNOFF PASS bmrx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS heron_bmrx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   CHECK FAIL clock_report_top: SS: insertion 646.4 ps over 600

The same command ran again from a clean clone of commit 52d11f4, after the
records above and the mutant proofs of ``runs/016-mutant-survivors.rst``
had landed, from 03:36 to 05:02: layouts to 03:40, the lane's sign-off 03:40
to 03:50, the top's 03:50 to 04:34, the views and the checks to 05:02. Its
DEFs, sign-off figures and check results equal those of the first run (the
two logs differ only in times and in the order of notes), and it also ends
on the ``tool:`` line alone. The excerpts in ``runs/excerpts`` are this
second run's. ``make ci`` from a clean clone of 52d11f4, with an empty build
folder and HOME at the same reduced width, passed in 9 min 19 s (03:36 to
03:45).

The layout stages took about five minutes on this machine, against about a
quarter of an hour on the machine of the first build, with the same DEFs.
The surviving mutants are the nine of ``runs/014-mutants-2.0.rst``, by the
same numbers, and the scores count the extra benches (27 of 30 at both
levels by the locked benches alone). ``runs/016-mutant-survivors.rst`` takes
them up again.

The ``tool:`` row tried again
-----------------------------

The row ``clock-skew-top`` holds the clock script's insertion on sign-off's
extraction of the top, which reads the trunk's 0.16 um M6 and M7 wires at the
layers' default width. It was tried again on the release run's layout
(2026-12-22), this time taking the reading of the layout and the extraction
apart, each in a session of its own at one thread:

.. list-table::
   :header-rows: 1

   * - session
     - ``trunk_run1_out``
   * - the router's extraction of its own database (``build/top/final.spef``)
     - 579.1 ohm, 29.8 fF
   * - the router's session, ``read_def`` of ``build/top/final.def`` and the
       same extraction rules
     - 753.0 ohm, 29.8 fF (sign-off's cut resistances not set)
   * - OpenROAD, ``read_def`` of the same DEF and the same extraction rules
     - 1,741.3 ohm, 16.0 fF (cut resistances not set)
   * - sign-off's extraction (``parasitics/SS.spef``, also TT and FF)
     - 1,964.8 ohm, 16.0 fF
   * - OpenROAD, ``read_db`` of sign-off's own database of the layout
       (``layout/final.odb``), the net's wire decoded path by path
     - every M6 and M7 path carries the ``trunk_wide`` layer rule of 160 nm

So the DEF holds the wide wires, and OpenROAD reads them back with their
rule. The width is lost in OpenROAD's extraction, the one that sign-off
runs. It gives each M6 path the resistance of a default-width wire (694 ohm on the
58.3 um run, 11.9 ohm/um, the layer's 0.032 um figure) and about half the
capacitance. Release 1.1's record (``runs/011-release-bars.rst``) had found
layer rules of 21 to 40 nm on the trunk's paths and put the fault in the DEF
reader. Decoded with the rule read only where the wire holds one, every M6
and M7 path carries 160 nm, and a rule read at other points of the wire
gives such small figures (a first decode here read 40 nm at an M4 path that
holds no rule), so that reading is withdrawn. The row stays, since the
sign-off command's extraction cannot be changed by the project, and its
reason now names the extraction step.

Lockstep of releases 1.1 and 2.0
--------------------------------

Release 2.0's review row R5 (*Design review*) leaves open a comparison of
the gated lane with release 1.1's lane in every cycle, since the assertions
beside the gates check only one direction. Two equivalence jobs were tried on
the synthesized netlists of both (netlist against netlist, clock gates read
as enables, the resets named, four reset cycles), neither with an answer:

.. list-table::
   :header-rows: 1

   * - job
     - result
   * - mode reset, resets named
     - undecided after 940 s, 1,388 registers without partner (for example
       1.1's ``delay_line`` ``y_stage[56]``)
   * - the same, unset registers chosen after the reset
     - undecided after 806 s

The comparison stays as R5's row states it: not done, with the port
comparisons and the mutant check that the row names standing in.
