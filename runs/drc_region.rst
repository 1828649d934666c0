Region DRC for the ECO
======================

The ECO changes the routed database only where it adds straps and vias or
moves clock buffers. ``scripts/drc_region.py`` runs the platform's KLayout
deck (``platforms/asap7/drc/asap7.lydrc`` of the installed flow) on a clip
around each region that the ECO touched, and judges the markers that lie
inside each region against the same region of the layout from before the
ECO. It answers in minutes where a whole-die run takes hours. The sign-off's
own drc check stays the judge of the finished ECO level.

How markers are judged
----------------------

Sign-off's drc check judges every rule of the deck except a set of rules
that stock blocks also break. The sign-off tool's help on decks (section
ASAP7) names that set STOCK. The script reads it from the installed
``signoff`` at every run, so the two checks cannot drift apart. It follows
``signoff`` on ``PATH`` to the real script, takes the folder above its
``bin`` folder as the package root, and imports ``signoff.asap7`` there with
the interpreter that the launcher runs. It prints the source it used:

.. code-block:: text

   drc_region: 48 stock rules from STOCK of /opt/signoff/signoff/asap7.py (signoff at /usr/local/bin/signoff)

With those 48 rules the check judges 209 of the 257 rules that it runs.
Each region is then judged rule by rule:

- A marker of a judged rule (any rule not in STOCK) fails the check, whether
  or not the layout before the ECO has it too. Its status is ``judged``.
- For a stock rule the markers inside the region are counted before and
  after the ECO. When the count after is higher, the rule ``rose`` in that
  region and fails. Its markers that the reference has at the same place
  stay pre-existing, and the others are the ones to repair.
- The auxiliary rules of via arrays (V1.M2.AUX.2 to V7.M8.AUX.2) are left
  out of the count. Every via array under a wide strap breaks them, the
  platform's own grid included, so each strap that the ECO draws raises
  their count. They are reported with both counts as ``not judged``. They
  are in STOCK, so sign-off does not judge them either, and the script stops
  if the tool's set ever leaves one of them out.

Every marker to repair, that is every marker of a judged rule and every
marker of a rose rule without a match in the reference, goes into
``new_markers.json`` for the ECO's marker rounds. The list is written on
every run that gets as far as the judgement, and is empty for a pass or N/A:

.. code-block:: json

   [
     {"region": "strap_gap", "rule": "M9.S.8", "layer": "M9", "box": [172.0, 85.0, 172.5, 91.0], "reason": "rose"}
   ]

``layer`` is the rule's first name part when that is a metal or via layer
(M1 to M9, V0 to V9), and null otherwise. ``box`` is in um, and ``reason``
is ``judged`` or ``rose``.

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
``DRC_MARGIN`` (default 3 um) set ``--jobs`` and ``--margin``, and
``DRC_STOCK_RULES`` sets ``--stock-rules`` when it is given.

.. code-block:: text

   scripts/drc_region.py --gds GDS --top CELL --regions JSON --out DIR
                         [--reference GDS] [--reference-top CELL] [--margin UM]
                         [--deck LYDRC] [--jobs N] [--klayout PATH] [--timeout S]
                         [--stock-rules FILE]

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
   * - ``--stock-rules``
     - file of stock rules, one a line, read in place of the installed
       tool's set (for tests)

The folder given by ``--out`` receives these files:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - Contents
   * - ``summary.txt``
     - the stock rules' source, each region's counts, the counts before and
       after of every rule with a marker in a region, the judged and stock
       rules, time, and a last line ``PASS``, ``FAIL`` or ``N/A``
   * - ``markers.csv``
     - one row a marker inside a region: region, rule, status and box in um
   * - ``new_markers.json``
     - the markers to repair, as above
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
     - no marker of a judged rule and no rule that rose, or N/A
   * - 1
     - a marker of a judged rule or a rule that rose in some region
   * - 2
     - the check could not run: a malformed region list, a missing file,
       cell or deck, stock rules that cannot be read or that the deck does
       not run, a routing layer without shapes, a region outside the layout,
       a KLayout error or time-out, or a crash

The summary ends with a line that names the failing rules, for example
``FAIL  1 rule that rose (M9.S.8) in 1 of 1 region, 1 marker to repair in
new_markers.json``. The statuses in ``markers.csv`` are ``judged``, ``rose``,
``pre-existing``, ``not judged``, ``unmatched`` (a stock rule's marker
without a match in a rule whose count did not rise, which does not fail) and
``cleared`` (a marker of the reference that the ECO removed). A run that
stops on an error first removes the last run's ``summary.txt``,
``markers.csv`` and ``new_markers.json``, so that no stale list is left for
the marker round.

Each clip is hashed over its flattened shapes on the deck's layers, the
derived deck and the KLayout version. A clip whose hash has markers in
``cache/`` from the last run in the same folder is not run again, and the
script prints ``unchanged since the last run, not rerun`` for it. A
reference clip equal to its design clip runs once. Its markers then all
match, so only a marker of a judged rule can fail that region. Entries that a run did not use are removed at its end.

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
three jobs, before the judgement above was written. Each reference clip
equals its design clip, so every region ran once.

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

Bad cases
---------

``make drc-region-bad`` runs ``tests/cases/drc_region_bad.py``, which clips
the routed GDS 6 um around the region ``strap_gap`` of
``tests/cases/drc_region_bad.json`` (8 x 8 um south of the notch, under the
bump column at x = 175 um). The generator finds the two M9 straps that cross
the region on either side of its centre (x = 170 to 172 um and 178 to
180 um) and takes their width from the clip. It writes these GDS files to
``build/drc_region/bad``:

- ``reference.gds``, the clip itself, which is the reference of every case.
- ``good.gds``, with an M9 strap as wide as the grid's 1.1 um east of the
  western strap.
- ``bad.gds``, with the same strap 0.5 um from it. M9.S.8 asks for 1 um
  beside an edge of 1 um or more, and it is a stock rule.
- ``narrow.gds``, with an M9 wire 30 nm wide and 6 um long midway between
  the straps. M9.W.1 asks for 40 nm and is judged.
- ``no_m8.gds``, the clip without M8.

The gap between the two M9 straps of a bump column holds no other M9 shape.
The grid's M8 straps lie 1.1 um apart, so M8.S.8 leaves no room for a test
shape between them. The target passes only when every case ends with the
expected exit status and line. It ran on the routed GDS of the current build
(``build/flow/sge/final.gds``, top ``sge``) with three jobs and an empty
cache, and took 99 s. Each KLayout run of a clip took 26 to 33 s. The region
holds 486 markers before the ECO, all of stock rules, of which 458 are in
the via-array rules.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Case
     - Expected exit and line
     - Result
   * - strap_good
     - 0, ``^PASS``
     - 0, no judged marker, every count as before
   * - strap_close
     - 1, ``^rose +M9.S.8``
     - 1, M9.S.8 from 0 to 1, one marker to repair
   * - wire_narrow
     - 1, ``^judged +M9.W.1``
     - 1, one M9.W.1 and two M9.L.1 markers to repair
   * - stock_rules_missing
     - 2, ``^ERROR +stock rules .*No such file``
     - as expected
   * - no_regions
     - 0, ``^N/A .*lists no region``
     - as expected
   * - no_regions_no_gds
     - 2, ``^ERROR .*does not exist``
     - as expected
   * - no_m8
     - 2, ``^ERROR .*no shapes on deck layers m8``
     - as expected

Lines of the run (the via-array and stock rules, whose counts did not
change, are left out here):

.. code-block:: text

   == strap_good, expecting exit 0 and a line matching '^PASS '
   strap_gap            171.00 84.00 179.00 92.00          27 s             26 s                  0     0       0     486     486
   PASS  no marker of a judged rule and no rule that rose in 1 region
   == strap_close, expecting exit 1 and a line matching '^rose +M9\.S\.8 '
   strap_gap            171.00 84.00 179.00 92.00          33 s             cached                0     1       1     486     487
   rose         M9.S.8                   strap_gap                  0       1  1 to repair
   FAIL  1 rule that rose (M9.S.8) in 1 of 1 region, 1 marker to repair in new_markers.json
   == wire_narrow, expecting exit 1 and a line matching '^judged +M9\.W\.1 '
   strap_gap            171.00 84.00 179.00 92.00          28 s             cached                3     0       3     486     489
   judged       M9.L.1                   strap_gap                  0       2
   judged       M9.W.1                   strap_gap                  0       1
   FAIL  3 markers of judged rules M9.L.1 and M9.W.1 in 1 of 1 region, 3 markers to repair in new_markers.json
   == stock_rules_missing, expecting exit 2 and a line matching '^ERROR +stock rules .*No such file'
   ERROR  stock rules build/drc_region/bad/missing_stock_rules.txt: [Errno 2] No such file or directory: 'build/drc_region/bad/missing_stock_rules.txt'
   == no_m8, expecting exit 2 and a line matching '^ERROR .*no shapes on deck layers m8'
   ERROR  design build/drc_region/bad/no_m8.gds: no shapes on deck layers m8 (80/0)

The two M9.L.1 markers are the wire's 30 nm ends. Run again by hand on the
close strap, the check wrote the ``new_markers.json`` shown above, whose box
is the gap between the grid strap and the added one.

These failures of the stock rules were tried by hand on the same clips, and
each ended with exit status 2: a file with a line that is not a rule name,
an empty file, a file with a rule that the deck lacks, a file without
V3.M4.AUX.2, ``PATH`` without ``signoff``, and a launcher whose root holds no
``signoff`` package. With the installed set written to a file and passed by
``--stock-rules``, the close strap gave the same result. With M9.S.8 taken
out of that file, it failed as ``judged M9.S.8``. Without ``--reference``
the good strap failed with five rules that rose from 0 (LIG.S.4-5, M1.S.2,
M4.S.5, V0.S.1 and V1.S.4) and 28 markers to repair.

Earlier versions of this check ran the deck with a Ruby error, a missing
deck, a missing KLayout and a 5 s time-out by hand, and each ended with exit
status 2. Those paths have not changed and were not run again.

Limits
------

- Without ``--reference`` every count before the ECO is zero, so every
  stock rule with a marker in a region rises. The stock cells and the
  grid's vias alone give 1,300 to 2,000 markers in a 20 um region, so you
  must give the layout from before the ECO for a useful verdict.
- Only shapes inside a region are judged. The regions must cover every shape
  that the ECO adds, moves or removes.
- A stock rule fails on its count alone. An ECO that removes one marker
  of a rule and adds another elsewhere in the same region passes, and the
  added marker is listed as ``unmatched`` in ``markers.csv``. A marker is
  matched only when its rule and box agree to 0.1 nm.
- A marker of a judged rule fails even when the layout before the ECO has
  it. The region of the bad cases has none, and neither have the two
  regions of the probe in IR-drop ECO of c7 (section Probe at full size),
  before or after that ECO.
- ACTIVE.LUP.1 and the grid section are not run.
- An empty region list, which the IR ECO writes when it adds, moves or
  resizes nothing, gives N/A and runs no rule. It still fails when the
  layout is missing (``make drc-region-bad``, cases no_regions and
  no_regions_no_gds).
- The bad inputs exercise one stock rule (M9.S.8) and two judged rules
  (M9.W.1 and M9.L.1), all on M9. The grid's M8 straps leave no room for a
  test shape between them, so no bad input exercises the M8 rules.
- The via-array rules (V1.M2.AUX.2 to V7.M8.AUX.2) never fail the check,
  whatever their count.
