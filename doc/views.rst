Hand-off views
==============

Both levels are handed on as a set of views written from their routed
databases, ``build/lane/8_final.odb`` and ``build/top/8_final.odb``.
``make views`` writes them into ``build/views/lane`` and ``build/views/top``,
lists them in ``build/views/MANIFEST.tsv`` and checks each level's abstract
against its timing views and its GDS. It reads the finished layout and builds
none of it, so ``make lane`` and ``make top`` must have run first. The views
are never committed.

Views
-----

``NAME`` is ``bmrx_lane`` or ``heron_bmrx`` and ``CORNER`` is ``SS``, ``TT``
or ``FF``.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - lane
     - top
   * - ``NAME.gds``
     - layout
     - copy of ``build/lane/final.gds``
     - copy of ``build/top/final.gds``, which carries the lane's layout
   * - ``NAME.lef``
     - abstract: outline, pins, blockages
     - copy of ``build/lane/bmrx_lane.lef``
     - written from the routed database
   * - ``NAME_CORNER.lib``
     - timing model of the block
     - copy of ``build/lane/bmrx_lane_CORNER.lib``
     - written from the routed database
   * - ``NAME.v``, ``NAME_pg.v``
     - routed netlist without and with supply pins
     - written
     - written
   * - ``NAME_CORNER.spef``
     - parasitics
     - written
     - written
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - constraints of each mode
     - copy of ``constraints/``
     - copy of ``constraints/``

The lane's abstract and timing views are copied, not written again, because
they are the views that the top was built and timed with. The top's GDS is
the one that the flow merges from the routed DEF, the cells' layouts and the
lane's GDS. The SRAM has an abstract only in the platform, so each
``fakeram_256x128`` instance in the top's GDS is an empty cell, and the
chip's own SRAM layout must be merged in its place.

The netlists and the parasitics come from one session of the router on the
routed database. The parasitics are extracted with the platform's extraction
rules exactly as the final stage extracts them for its timing figures. The
rules hold one model, which the final stage reads at every corner, so the
three SPEF files of a level are the same extraction under three names. On
the release layouts they are byte for byte the final stage's
``build/LEVEL/final.spef``, and the netlists its ``final.v``.

The top's timing model is written for each corner in a session of its own,
because with several corners loaded the fast model is written with the slow
delays. Each session times the routed database on that corner's SPEF with
the functional constraints, less the ``set_driving_cell`` lines that name
the slow library, as the lane's models are made. ``scan_en`` is left free
and the chain inputs keep their setup checks. The model leaves out the path
exceptions given with ``-through`` or ``-to``, so its checks at the pins that
they cover can be tighter than the block's own.

The constraints source the sign-off command's SDC helper for
``at_mean_arrival``, which the chip team needs in order to read them.

Manifest
--------

``MANIFEST.tsv`` has one line for each view, sorted by level and name.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``file``
     - path below ``build/views``
   * - ``bytes``
     - size
   * - ``md5``
     - checksum of the content
   * - ``commit``
     - ``git rev-parse HEAD`` when the manifest was written, with
       ``-dirty`` added when the checkout had any change or new file

The manifest is rewritten only when a line changes.

Rebuilding
----------

Each view is made again only when the content of its inputs changes: the
routed database, the scripts in ``flow/views`` and ``flow/common/setup.tcl``,
the level's constraints, the lane views that the top reads, and the settings
of the level. The copies follow the content of the file they copy. A change
of date alone redoes nothing but the copies of the constraints. A run with
nothing to do took 20 s on the layout of commit ea3cc51, most of it for the
checksums and for reading the GDS in the check.

Check
-----

``scripts/check_views.py LEVEL`` compares the abstract with the timing view
of every corner and looks at the GDS. It prints a table and ends with
``CHECK PASS views_LEVEL`` or ``CHECK FAIL views_LEVEL: reason`` like the
other checks of ``scripts/``, and a file that is missing or cannot be read
fails it.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - cell
     - the one cell of the timing view is the abstract's macro, of class
       ``BLOCK``
   * - signal pins
     - the same bits in both
   * - directions
     - the same direction for every bit
   * - buses
     - the same buses, each of the same width and index range
   * - supply pins
     - ``USE POWER`` and ``USE GROUND`` pins of the abstract match the
       ``primary_power`` and ``primary_ground`` pins of the timing view
   * - area
     - the timing view's cell area equals the abstract's outline, within
       0.01%
   * - GDS top cell
     - one top cell, named as the macro
   * - GDS extent
     - within the abstract's outline
   * - lane layout merged (top)
     - the ``bmrx_lane`` cell of the top's GDS has the shapes, placed cells
       and extent of the lane's own GDS, and is placed at least once

Empty macro cells of the top's GDS other than the lane are listed as notes.
Options give other files (``--lef``, ``--lib CORNER=FILE``, ``--gds``,
``--lane-gds``) or leave out the GDS (``--no-gds``).

``scripts/selftest.sh`` runs the check on the small abstracts and timing
views in ``tests/cases/views`` and on layouts that
``tests/cases/views/gds_cases.py`` writes into the self-test's folder.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected result
   * - ``views_lane_good``
     - ``lane.lef``, ``lane.lib``, a layout within the outline
     - pass
   * - ``views_lane_direction``
     - ``lane_bad_direction.lib``
     - fails, ``busy`` is an input
   * - ``views_lane_bus``
     - ``lane_bad_bus.lib``
     - fails, ``ring_in_data`` is 3 bits wide
   * - ``views_lane_area``
     - ``lane_bad_area.lib``
     - fails, the area is the cells' 31.671 um2 against the outline's 58.32
   * - ``views_lane_extent``
     - a layout 1.2 um wider than the outline
     - fails
   * - ``views_lane_missing``
     - no timing view
     - fails, cannot run
   * - ``views_top_good``
     - ``top.lef``, ``top.lib``, the lane merged
     - pass
   * - ``views_top_unmerged``
     - the lane cell left empty
     - fails

Results
-------

Release 2.0's views were written by ``make views`` on the layouts that ``make
lane top`` built from the sources of commit ae4e5de, after the lane's
sign-off and during the top's (22:18 to 22:20 on 2026-12-21). Every view was
written and the check passed at both levels (``CHECK PASS views_lane``,
``CHECK PASS views_top``). The manifest lists 24 files at commit 96e3746
with ``-dirty``, because the run records and pictures of the release were
not yet committed; the layout's sources are the same at both commits. The
lane's outline and pin names are release 1.1's, and its pins stand on the
same edges, though not in the same places, because the layout is new.
Release 1.0's views, described below, come from its release run.

``make views`` ran inside the release run of ``make signoff`` from a clean
checkout of commit 30094a1, from an empty ``build/views``, after the top's
sign-off (22:00:55 to 22:01:37 by the files' times, then the check). Every
view was written and the check passed at both levels (``CHECK PASS
views_lane``, ``CHECK PASS views_top``). The manifest gives the commit as
30094a1 with ``-dirty``, because sign-off's record of the same run had
rewritten ``runs/signoff.csv`` in the checkout.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um2)
     - area of the timing views (um2)
   * - ``bmrx_lane``
     - 8,410.327 (109.296 x 76.95)
     - 8,410.327
   * - ``heron_bmrx``
     - 176,079.744 (959.04 x 183.6)
     - 176,079.744

Both levels' timing views carry the block's outline as their area. In the
first run of the views (17:17, commit 29f98fc, on the layout of commit
ea3cc51) they carried the area of the logic cells, 4,665.381 um2 at the lane
and 55,453.605 um2 at the top, and the check failed at both levels on the
area alone. Pins, directions, buses, supply pins and the GDS agree at both
levels: 356 signal bits in 17 buses and scalars at the lane, 409 bits in 16
buses at the top, and the lane's layout in all eight places of the top's GDS.
The SPEF files and netlists of the release are byte for byte the final
stage's ``final.spef`` and ``final.v`` at both levels.

The parts of ``make views`` took these times in the first run, with 4
threads.

.. list-table::
   :header-rows: 1

   * - part
     - wall time (s)
   * - lane GDS, abstract and timing views, copied
     - 0.4
   * - lane netlists and SPEF
     - 5.6
   * - top GDS, copied
     - 0.7
   * - top abstract
     - 2.8
   * - top netlists and SPEF
     - 13.7
   * - top timing models, SS, TT and FF
     - 9.5, 11.7, 11.5
   * - manifest
     - 1.9
   * - check, lane and top
     - 3.3, 16.3
   * - all of ``make views``
     - 78.6
