Release 1.0
===========

Release 1.0 of Heron-BMRX is the main branch at the commit tagged ``v1.0``.
Its layouts and figures come from commit 30094a1, which the release run built
and signed off; the later commits up to the tag change only documents, run
records, the pending list and the make targets of the project's checks. It
holds the
RTL of both levels, their testbenches, the constraints of the functional and
shift modes, the synthesis, floorplan, power grid, placement, clock tree,
routing and repair scripts, the sign-off configuration and the documents. The
layouts, views and reports are not part of the repository and are rebuilt
from it.

Both levels sign off. The release run of ``make signoff`` from a clean
checkout of 30094a1 with an empty build folder gave SIGNOFF PASS for
``bmrx_lane`` (20:21 to 20:35 on 2026-12-20) and for ``heron_bmrx`` (20:35 to
22:02), in the functional and the shift mode at SS, TT and FF, and the
hand-off views passed their check. One target of the project's own clock
script is open on sign-off's extraction alone (below).

Contents
--------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL, one module a file
     - ``rtl/``, listed in ``design.json`` and ``designs/bmrx_lane.json``
   * - testbenches and test inputs
     - ``tb/``, ``tests/``
   * - constraints of both modes and both levels
     - ``constraints/``
   * - layout scripts, by level and stage
     - ``flow/``, with the tool settings in ``tools/``
   * - sign-off configuration and open items
     - ``signoff/``
   * - the project's own checks
     - ``scripts/`` (``scripts/README.rst``)
   * - specification, interface, floorplan, integration notes, views
     - ``doc/``
   * - run records and report excerpts
     - ``runs/``

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - top
   * - synthesized cells (the top's own)
     - 27,551
     - 27,991
   * - outline
     - 109.296 x 76.950 um
     - 959.04 x 183.60 um
   * - worst setup, sign-off
     - +19.2 ps
     - +85.7 ps
   * - worst hold, sign-off
     - +8.8 ps
     - +10.0 ps
   * - static drop, sign-off
     - 0.076%
     - 1.19% (VDD), 1.01% (VSS)
   * - power at the workload, sign-off
     - 17.17 mW
     - 194.0 mW with the lanes (SRAMs from their typical view)
   * - dsp_clk insertion at SS, flow / sign-off extraction
     - 
     - 552.3 / 640.9 ps
   * - dsp_clk domain skew at SS, flow / sign-off extraction
     - 7.0 ps within the lane
     - 73.5 / 82.4 ps
   * - payload throughput
     - 
     - 17.003 Gb/s
   * - mutants caught (all, control)
     - 29 of 30, 17 of 20
     - 29 of 30, 16 of 20

The run's summaries and the project's check tables are in
``runs/excerpts/``, and the round that led to the release in
``runs/010-top-closure.rst``.

Open items
----------

- The project's clock script reads 640.9 ps of ``dsp_clk`` insertion at SS
  on sign-off's extraction, against 600. Sign-off's DEF reader loses the
  width of the trunk's 0.16 um wires, which are then extracted at about
  three times the resistance. The flow's extraction of the router's
  database reads 552.3 ps. This is the one row of ``signoff/pending``.
- Four mutants in the lane and five in the top are caught by no test. Each
  is named with its reason in ``runs/008-ring-mutants.rst``.
- A burst 66 to about 100 samples into its slot, just past the acquisition
  window, is found at a wrong timing and writes back wrong state. The
  specification states nothing for it (``doc/design_review.rst``, A13).

Release bars
------------

``signoff run --release`` gave SIGNOFF PASS on the lane (22:14 to 22:35 on
2026-12-20, 28 checks, ``runs/excerpts/bmrx_lane-release.txt``) and on the
top (00:50 to 02:30 on 2026-12-21, 30 checks,
``runs/excerpts/heron_bmrx-release.txt``), both on the release layouts. The
top's run was made at commit 17753d0, which adds the top testbench run
``late_burst`` in place of ``missed_preamble``, the equivalence of each
level's placed netlist to ``make checks`` and documents. The RTL, the
constraints and the layout scripts did not change
(``runs/011-release-bars.rst``).

Rebuilding
----------

The release rebuilds from a clean checkout of the release commit and the
installed tools named in ``tools/README.rst``:

.. code-block:: sh

   git clone <repository> heron-bmrx
   cd heron-bmrx
   mkdir -p /var/cache/heron-build && ln -s /var/cache/heron-build build
   make signoff THREADS=8

``make signoff`` builds the lane and the top from synthesis to GDS, runs the
sign-off command on the lane and then on the top, writes the hand-off views
into ``build/views/`` (``doc/views.rst``) and runs the project's checks. The
layout is repeatable at a fixed thread count, so the figures above come back
at ``THREADS=8``. ``make ci`` is the shorter test command of ``.ci/run``.
