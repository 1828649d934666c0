Region DRC for the ECO
======================

The ECO changes the routed database only where it adds straps and vias or
moves clock buffers. ``scripts/drc_region.py`` runs the platform's KLayout
deck (``platforms/asap7/drc/asap7.lydrc`` of the installed flow) on a clip
around each region that the ECO touched, and reports the markers that lie
inside the region by rule. When you give it the layout from before the ECO,
a marker that the same region of that layout also has at the same place
counts as pre-existing, and only new markers fail. It answers in minutes
where a whole-die run takes hours. The sign-off's own drc check stays the
judge of the finished ECO level.

Running it
----------

You list the regions in a JSON file, each with a box in um and a name or a
reason:

.. code-block:: json

   [
     {"name": "strap_gap", "box": [171.0, 84.0, 179.0, 92.0],
      "reason": "M9 strap added between the VDD and VSS straps of a bump column"}
   ]

Then run, from the repository's root:

.. code-block:: text

   make drc-region DRC_GDS=<ECO GDS> DRC_TOP=sge DRC_REGIONS=<regions.json> \
     DRC_REFERENCE=<routed GDS before the ECO> DRC_OUT=build/drc_region/eco

The target calls the script as below. ``DRC_JOBS`` (default 3) and
``DRC_MARGIN`` (default 3 um) set ``--jobs`` and ``--margin``.

.. code-block:: text

   scripts/drc_region.py --gds GDS --top CELL --regions JSON --out DIR
                         [--reference GDS] [--reference-top CELL] [--margin UM]
                         [--deck LYDRC] [--jobs N] [--klayout PATH] [--timeout S]

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Option
     - Meaning
   * - ``--gds``, ``--top``
     - layout after the ECO and its top cell
   * - ``--regions``
     - JSON list of regions, as above
   * - ``--out``
     - output folder, which also holds the cache
   * - ``--reference``, ``--reference-top``
     - layout before the ECO and its top cell (default ``--top``)
   * - ``--margin``
     - um added on every side of a region before clipping (default 3, at
       least 2)
   * - ``--deck``
     - KLayout deck (default ``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``)
   * - ``--jobs``
     - KLayout runs at a time, each with one thread (default 1)
   * - ``--timeout``
     - seconds allowed for one KLayout run (default 3600)

The folder given by ``--out`` receives these files:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``summary.txt``
     - regions, rules run, markers by rule (new, pre-existing, cleared),
       time, and a last line ``PASS`` or ``FAIL``
   * - ``markers.csv``
     - one row a marker inside a region: region, rule, status and box in um
   * - ``deck.drc``
     - the deck as it was run
   * - ``cache/``
     - each clip's GDS, KLayout log, report database and markers, named by
       the clip's hash

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Exit status
     - Meaning
   * - 0
     - no new marker in any region
   * - 1
     - at least one new marker
   * - 2
     - the check could not run: an empty or malformed region list, a missing
       file, cell or deck, a routing layer without shapes, a region outside
       the layout, a KLayout error or time-out, or a crash

A "cleared" marker is one that the reference has and the ECO removed. It is
listed and does not fail.

Each clip is hashed over its flattened shapes on the deck's layers, the
derived deck and the KLayout version. A clip whose hash has markers in
``cache/`` from the last run in the same folder is not run again, and the
script prints ``unchanged since the last run, not rerun`` for it. A
reference clip equal to its design clip runs once, and all its markers are
pre-existing. Entries that a run did not use are removed at its end.

What it runs
------------

The deck is taken from the installed flow and written to ``deck.drc`` with
these changes:

- ``flat`` in place of ``deep``, and no tiles. On a 24 x 24 um clip the
  whole deck took 548 s in deep mode and 325 s flat, both with three
  threads, of which it used little more than one.
- ``threads(1)``. Clips run side by side instead, up to ``--jobs``.
- ACTIVE.LUP.1 is left out (see Margin).

That leaves 257 rules. The deck's grid section stays off, as the deck sets
it (``OFFGRID = false``). The script stops if the deck's ``deep``,
``tiles``, ``tile_borders`` or ``threads`` line or the ACTIVE.LUP.1 rule
is not found, so a changed deck is noticed. It also stops when the layout
has no shapes on one of M1 to M9 or V0 to V8, because their rules would pass
on an empty layer. The routed block has no shapes on five deck layers
(``dummy``, ``sramdrc``, ``sramvt``, ``v9``, ``pad``), and the script lists
them.

KLayout reports some markers inside via and standard cells rather than in
the top cell. The script places each such marker at every placement of its
cell in the clip, and keeps the markers that touch the region.

Margin
------

Cutting the layout makes new edges at the clip's border, and the deck's
rules flag some of them (wire ends below minimum area, short edges). Such a
marker lies within the reach of its rule from the border. The regions stay
exact as long as the margin exceeds the largest reach of the rules that an
ECO of straps, vias and wires can break:

- M8.W.5 and M9.W.5 (maximum width) shrink M8 and M9 by 1 um twice, a reach
  of 2 um.
- M8.S.8 and M9.S.8 check 1 um of spacing. The edge lengths that choose
  among M8.S.1 to M8.S.8 (and the M9 rules) have no bound above 1 um, and an
  edge that enters the region keeps at least the margin's length inside the
  clip, so it is judged as in the whole layout.
- The rules of M1 to M7 and of the vias reach less than 0.4 um (M6.W.2 sizes
  by 320 nm).

The default of 3 um is the 2 um reach plus 1 um, so that markers made by the
cut stay at least 1 um from the region. The script refuses a margin below
2 um.

ACTIVE.LUP.1 grows every device by 30 um to look for a substrate or well tap.
In a clip it would flag every device whose tap lies outside, so it is left
out. An ECO that adds, moves or removes tap cells needs the whole-die run for
this rule.

Timing
------

Five regions of 20 x 20 um beside the notch were run on the routed GDS of
route-f5 (``final.gds``, top ``sge``), with the same file as reference and
three jobs. Each reference clip equals its design clip, so every region ran
once, and all markers are pre-existing.

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - Standard cells
     - KLayout (s)
     - Markers in clip
     - Markers in region
   * - south_arm_west
     - 150 80 170 100
     - 2,407
     - 160
     - 4,054
     - 2,045
   * - south_arm_middle
     - 185 80 205 100
     - 792
     - 45
     - 2,494
     - 1,414
   * - south_arm_east
     - 220 80 240 100
     - 2,565
     - 172
     - 4,623
     - 1,528
   * - notch_west_low
     - 125 105 145 125
     - 2,058
     - 137
     - 3,737
     - 1,705
   * - notch_west_high
     - 125 150 145 170
     - 240
     - 30
     - 2,620
     - 1,304

A region thus takes 30 to 172 s of one thread, 109 s on average, and
grows with its standard cells. The five took 211 s in all, or 42 s a region
with three jobs. Reading the 76 MB GDS and clipping take about 10 s of that
for each layout. A second run on the same folder took 22 s:

.. code-block:: text

   region south_arm_west: design clip 3997c603f4970e2a unchanged since the last run, not rerun
   region south_arm_west: reference clip 3997c603f4970e2a is the same as the design clip, checked once
   Time: 22 s in all, 0 clips checked, 5 taken from the cache
   PASS  no new marker in 5 regions

Most of a region's time goes to the V1 rules (149 of the 325 s on the 24 um
clip, mostly V1.M1.EN.1 and V1.M2.AUX.2), then V0 and M1.

Agreement with the whole-die run
--------------------------------

The sign-off's drc report of route-f5, made from the same GDS file (its
SHA-256 matches), lists 3,359 markers inside the five regions. The region check found 3,356 of them, with the same rule and
box, and 7,996 markers in all. The extra markers lie in via and standard
cells and are counted at every placement here. For GATE.S.1, a flat run of
that rule alone on the whole GDS gave 22 markers in south_arm_west (77 on
the die), the same 22 as the region check. The three that the region check
lacks are V7.M7.EN.1 markers. That rule alone, run flat on the whole GDS,
gives no marker at all, so they are not lost by clipping.

Bad case
--------

``make drc-region-bad`` runs ``tests/cases/drc_region_bad.py``, which clips
the routed GDS 6 um around the region ``strap_gap`` of
``tests/cases/drc_region_bad.json`` (8 x 8 um south of the notch, under the
bump column at x = 175 um). The generator finds the two M9 straps that cross
the region on either side of its centre and takes their width from the clip.
It writes four GDS files to ``build/drc_region/bad``: the clip as reference,
the clip with an M9 strap as wide as the grid's 1.1 um east of the western
strap (``good``), the same strap 0.5 um from it (``bad``), and the clip
without M8. M9.S.8 asks for 1 um beside an edge of 1 um or more. The target
passes only when every case ends as below.

The case was first written for M8, between two straps of the route-f5 grid.
On the grid of run c3 the M8 straps are 1.6 um wide and alternate between
VDD and VSS every 2.7 um, so neighbouring straps are 1.1 um apart and any M8
shape between them breaks M8.S.8. The generator stopped with no room for its
strap. The case now uses the 6 um gap between the two M9 straps of a bump
column, which holds no other M9 shape.

.. list-table::
   :header-rows: 1

   * -
     - route-f5
     - c3
   * - Layer and rule of the strap
     - M8, M8.S.8
     - M9, M9.S.8
   * - Region (um)
     - 160 84 168 92
     - 171 84 179 92
   * - Grid straps beside the strap (um)
     - y = 85.765 to 87.365 and 91.165 to 92.765
     - x = 170 to 172 and 178 to 180
   * - Pre-existing markers in the region
     - 195
     - 499
   * - Target time, three jobs
     - 93 s
     - 75 s

The run on the routed GDS of c3 (``final.gds``, top ``sge``) ended as
expected in every case:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected exit and line
     - Result
   * - good strap
     - 0, ``PASS``
     - 0 new, 499 pre-existing
   * - strap 0.5 um from the grid
     - 1, ``new  M9.S.8``
     - 1 new M9.S.8, 499 pre-existing
   * - empty region list
     - 2, ``ERROR ... no region listed``
     - as expected
   * - layout without M8
     - 2, ``ERROR ... no shapes on deck layers m8``
     - as expected

Lines of the failing case:

.. code-block:: text

   == strap_close, expecting exit 1 and a line matching '^new +M9\.S\.8 '
   region strap_gap: design clipped to (168,81;182,95) in 0.7 s, clip 2cf8bb52bb97db99
   region strap_gap: reference clip 58d3cf30b2c200a7 unchanged since the last run, not rerun
   region strap_gap design: clip 2cf8bb52bb97db99 checked in 35 s, 3613 markers in the clip
   strap_gap            171.00 84.00 179.00 92.00          35 s             cached                1           499        0
   new           M9.S.8                        1  strap_gap
   FAIL  1 new marker in 1 of 1 region
   strap_close: exit 1, as expected

The marker in ``markers.csv`` is the gap itself,
``strap_gap,M9.S.8,new,172.0000,85.0000,172.5000,91.0000``. The whole target
took 75 s with three jobs, of which the good case took 34 s (its design and
reference clips ran side by side in 33 and 32 s) and the close strap 36 s.
The deck with a Ruby error, a missing deck, a missing KLayout and a 5 s
time-out were tried by hand on the earlier case only, and each ended with
exit status 2.

Limits
------

- Without ``--reference`` every marker inside a region is new. The stock
  cells and the grid's vias alone give 1,300 to 2,000 markers in a 20 um
  region, so you must give the layout from before the ECO for a useful
  verdict.
- Only shapes inside a region are judged. The regions must cover every shape
  that the ECO adds, moves or removes.
- A marker is pre-existing only when its rule and box agree to 0.1 nm. A
  marker that the ECO moves counts as new.
- ACTIVE.LUP.1 and the grid section are not run.
- An empty region list, which the IR ECO writes when it adds, moves or
  resizes nothing, gives N/A and runs no rule. It still fails when the
  layout is missing (``make drc-region-bad``, cases no_regions and
  no_regions_no_gds, run on c5's GDS).
- The bad-input case judges one spacing rule on one layer (M9.S.8). The
  M8 straps of the c3 grid leave no room for a test shape between them, so
  no bad input exercises the M8 rules.
- The auxiliary rules of via arrays (V1.M2.AUX.2 to V7.M8.AUX.2) are
  reported as not judged and do not fail the check, because every via array
  of the platform's grid breaks them and sign-off's drc does not judge them.
