IR-drop ECO
===========

The IR-drop ECO (``make eco``, flow/scripts/eco_ir.tcl) of release 1.1 ran
on c7's routed database (build/flow/sge/final.odb, unchanged since release
1.0) at commit cc6e75f, with 4 threads. It read the IR results, power and
parasitics of the ``sge`` level's sign-off run of that database and cleared
every place over the design target of 2.0% per rail, which the specification
sets 0.4 points under sign-off's limit of 2.4%. The ``sge_eco`` level then
judged the database that it wrote (``signoff run signoff/sge_eco.toml -j 6
--record``, SIGNOFF PASS, 30 passed).

How the ECO works
-----------------

The ECO works in passes. A pass groups the places over the threshold into
hot spots, draws M7 straps and M8 extensions with their via arrays in each,
and moves the clock leaf buffers in the hot places to map cells at most 0.9
of the threshold, within one M8 strap pitch. It then writes the database
and analyses the drop of both rails again (flow/scripts/eco_ir_drop.tcl),
with the sign-off run's instance power, the memories' specified power, the
platform's layer resistances per square and the bump map's feed points. On
the unchanged database this analysis gave every node of both rails exactly
the voltage of the ``sge`` run (0 V largest difference over 124,481 nodes a
rail), in 36 s a rail at 1.2 GB. The next pass takes what is still over,
and the stage stops with FLW-0112 after four passes. The first pass reads
the ``sge`` run itself. With no pass allowed (``make eco
ECO_DIR=build/eco_passes0 ECO_IR_PASSES=0``) the stage stopped at once and
said what was left:

.. code-block:: text

   [ERROR FLW-0112] after 0 passes 30 VDD and 0 VSS places are over 1.97%, worst VDD 2.288% and VSS 1.82%, see /work/main/build/eco_passes0/pass_1/ir_hotspots.json

The threshold is the target less a guard of 0.03 points (1.97%, 13.79 mV),
because sign-off works out the power again after the ECO. On the probe of
release 1.0 a place away from every new strap rose by 0.06 mV with it.

A first run, without the ceiling on where a buffer may land, moved
``clock_delay_264`` from 1.01 to 1.00 of the threshold beside two other hot
buffers. The next analysis put a new worst place of 15.35 mV (2.19%) there,
and a second pass was needed. With the ceiling of 0.9, one pass cleared both
hot spots, and that run is the one recorded here.

Drop before the ECO
-------------------

Static drop at the virus load (40.1 mW at TT, 0.7 V), from the ``sge`` run,
by ``openroad -python -no_init -exit scripts/ir_units.py --odb
build/flow/sge/final.odb --ir build/signoff/sge/ir``. Each place lists the
cells whose outlines touch the M1 rail node. Synthesis flattens the design,
so only registers and clock gates carry their unit's name.

.. code-block:: text

   VDD: 101295 places, worst 10
     drop (mV)     % layer   x (um)   y (um)  region      cell, master, unit
         16.02  2.29    M1   234.14    76.95  south arm   clkbuf_leaf_128_clk, BUFx8_ASAP7_75t_L, clock tree; clkbuf_leaf_129_clk, BUFx8_ASAP7_75t_L, clock tree
         15.99  2.28    M1   234.52    76.95  south arm   clkbuf_leaf_128_clk, BUFx8_ASAP7_75t_L, clock tree; clkbuf_leaf_129_clk, BUFx8_ASAP7_75t_L, clock tree
         15.64  2.23    M1   233.69    76.95  south arm   _41528_, OA211x2_ASAP7_75t_R, no unit in the name; clock_delay_295, BUFx2_ASAP7_75t_L, clock tree
         15.45  2.21    M1   233.60    76.95  south arm   _41528_, OA211x2_ASAP7_75t_R, no unit in the name; clock_delay_295, BUFx2_ASAP7_75t_L, clock tree
         15.26  2.18    M1   233.23    76.95  south arm   _41536_, NAND2x1_ASAP7_75t_R, no unit in the name; g_engine[0].u_engine.stage3_result[20]$_DFF_P_, SDFHx1_ASAP7_75t_L, engine 0
         14.89  2.13    M1   232.88    76.95  south arm   g_engine[0].u_engine.stage3_result[10]$_DFF_P_, SDFHx1_ASAP7_75t_L, engine 0; g_engine[0].u_engine.stage3_result[20]$_DFF_P_, SDFHx1_ASAP7_75t_L, engine 0
         14.50  2.07    M1   232.39    76.95  south arm   g_engine[0].u_engine.stage3_result[10]$_DFF_P_, SDFHx1_ASAP7_75t_L, engine 0; g_engine[0].u_engine.stage3_result[20]$_DFF_P_, SDFHx1_ASAP7_75t_L, engine 0
         14.41  2.06    M1   234.14    89.91  south arm   place8186, BUFx10_ASAP7_75t_L, no unit in the name; clkbuf_leaf_120_clk, BUFx8_ASAP7_75t_L, clock tree
         14.37  2.05    M1   234.52    89.91  south arm   place8186, BUFx10_ASAP7_75t_L, no unit in the name; clkbuf_leaf_120_clk, BUFx8_ASAP7_75t_L, clock tree
         14.36  2.05    M1   234.14    80.73  south arm   clkbuf_leaf_132_clk, BUFx8_ASAP7_75t_L, clock tree; clkbuf_leaf_134_clk, BUFx8_ASAP7_75t_L, clock tree
   VSS: 101558 places, worst 10
     drop (mV)     % layer   x (um)   y (um)  region      cell, master, unit
         12.74  1.82    M1   148.63    38.34  south arm   clock_delay_845, BUFx2_ASAP7_75t_L, clock tree
         12.74  1.82    M1   148.45    38.34  south arm   clock_delay_845, BUFx2_ASAP7_75t_L, clock tree
         12.73  1.82    M1   148.91    38.34  south arm   g_engine[1].u_engine.next_vector[237]$_DFF_P_, SDFHx1_ASAP7_75t_L, engine 1; clock_delay_843, BUFx2_ASAP7_75t_L, clock tree
         12.69  1.81    M1   149.36    38.34  south arm   g_engine[1].u_engine.next_vector[237]$_DFF_P_, SDFHx1_ASAP7_75t_L, engine 1; clkbuf_leaf_251_clk, BUFx8_ASAP7_75t_L, clock tree
         12.69  1.81    M1   149.34    38.34  south arm   g_engine[1].u_engine.next_vector[237]$_DFF_P_, SDFHx1_ASAP7_75t_L, engine 1; clkbuf_leaf_251_clk, BUFx8_ASAP7_75t_L, clock tree
         12.48  1.78    M1   149.82    38.34  south arm   g_engine[1].u_engine.next_vector[237]$_DFF_P_, SDFHx1_ASAP7_75t_L, engine 1; clock_delay_846, BUFx2_ASAP7_75t_L, clock tree
         12.26  1.75    M1   150.15    38.34  south arm   _55978_, AND4x1_ASAP7_75t_R, no unit in the name; clkbuf_leaf_156_clk, BUFx8_ASAP7_75t_L, clock tree
         12.17  1.74    M1   150.34    38.34  south arm   _55978_, AND4x1_ASAP7_75t_R, no unit in the name; clkbuf_leaf_156_clk, BUFx8_ASAP7_75t_L, clock tree; clkbuf_leaf_246_clk, BUFx8_ASAP7_75t_L, clock tree
         12.02  1.72    M1   150.66    38.34  south arm   clkbuf_leaf_156_clk, BUFx8_ASAP7_75t_L, clock tree; clkbuf_leaf_246_clk, BUFx8_ASAP7_75t_L, clock tree; clkbuf_leaf_250_clk, BUFx8_ASAP7_75t_L, clock tree
         11.62  1.66    M1   150.98    38.34  south arm   clkbuf_leaf_246_clk, BUFx8_ASAP7_75t_L, clock tree; clkbuf_leaf_250_clk, BUFx8_ASAP7_75t_L, clock tree; load_slew8786, BUFx16f_ASAP7_75t_R, no unit in the name

VDD is 0.29 points over the target, at clock leaf buffers and engine 0's
pipeline registers at the east edge of the south arm. VSS is within it.

Passes
------

From ``build/eco/eco_summary.json`` and the stage's log:

.. list-table::
   :header-rows: 1

   * - Pass
     - Drop read
     - Places over 13.79 mV (VDD, VSS)
     - Worst VDD, VSS
     - Hot spots
     - Straps
     - Via arrays (cuts)
     - Clock buffers moved
   * - 1
     - ``sge`` sign-off run
     - 30, 0
     - 16.02 mV (2.29%), 12.74 mV (1.82%)
     - ``p1_vdd_0``: 3 places, worst 13.98 mV at (183.8, 38.6) um;
       ``p1_vdd_1``: 27 places, worst 16.02 mV at (234.1, 77.0) um
     - 12 M7 (397.6 um), 9 M8 extensions (38.6 um)
     - V6 76 (2,128), V7 64 (8,960), V8 0
     - ``clkbuf_leaf_119_clk`` (234.14, 90.59) to (234.14, 94.64) um, 1.05 to
       0.87 of the threshold; ``clkbuf_leaf_128_clk`` (234.14, 76.82) to
       (234.14, 70.07) um, 1.16 to 0.63; ``clkbuf_leaf_137_clk`` (183.76,
       38.48) to (184.73, 34.70) um, 1.01 to 0.31
   * - 2
     - pass 1's analysis
     - 0, 0
     - 13.19 mV (1.88%), 12.78 mV (1.83%)
     - none
     - none
     - none
     - none

No cell was added or resized. The 6 nets of the three moved buffers and the
8 nets over them were routed again once, after the passes, with the rest held
(one router violation after the first iteration, none after one repair
iteration). The router's checker found one marker between them and a held
neighbour, and one marker round routed that net again and left none.

Region DRC
----------

The stage checked five regions itself, the two strap regions and three boxes
around the changed nets, against c7's routed GDS (runs/drc_region.rst gives
the judgement). The first check found one V1.S.4 marker that the ECO added,
at (229.014, 77.380) um, in the regions ``p1_vdd_1`` and ``cells_1``:

.. code-block:: text

   rose         V1.S.4                   p1_vdd_1                  23      24  1 to repair
   FAIL  1 rule that rose (V1.S.4) in 2 of 5 regions, 2 markers to repair in new_markers.json

It is the marker that the probe of release 1.0 left, beside a V1 of
``clknet_leaf_128_clk`` at the clock pin of a register of engine 0. One
region DRC round routed that net again around an obstruction at the marker,
and the router's checker found nothing on it. The second check passed:

.. code-block:: text

   Region               Box (um)                           Judged  Rose  Repair  Before   After
   p1_vdd_0             176.66 27.81 193.59 44.01               0     0       0    2290    4307
   p1_vdd_1             223.45 44.01 239.92 95.31               0     0       0    7423   16496
   cells_0              213.91 86.62 235.30 95.64               0     0       0    1913    3090
   cells_1              224.33 69.06 235.30 80.52               0     0       0    1157    2165
   cells_2              180.59 33.70 190.26 94.02               0     0       0    5457    6130
   PASS  no marker of a judged rule and no rule that rose in 5 regions

No region has a marker of a rule that sign-off judges, before or after. The
markers that grew are those of the via-array rules V5.M6.AUX.2 to
V7.M8.AUX.2 under the new straps, which the check reports and does not
count. Every other rule kept its count in every region, and V1.S.4 fell
from 16 to 15 in ``cells_0`` and from 8 to 6 in ``cells_2``. ``make eco``
then ran the same check on the stage's final DEF, with every clip taken from
the cache, and it passed.

Drop after the ECO
------------------

From the ``sge_eco`` run, by ``scripts/ir_units.py`` on
build/eco/sge_eco.odb and build/signoff/sge_eco/ir:

.. code-block:: text

   VDD: 101296 places, worst 10
     drop (mV)     % layer   x (um)   y (um)  region      cell, master, unit
         13.10  1.87    M1   234.14    89.91  south arm   place8186, BUFx10_ASAP7_75t_L, no unit in the name; clkbuf_leaf_120_clk, BUFx8_ASAP7_75t_L, clock tree
         13.06  1.87    M1   234.52    89.91  south arm   place8186, BUFx10_ASAP7_75t_L, no unit in the name; clkbuf_leaf_120_clk, BUFx8_ASAP7_75t_L, clock tree
         12.73  1.82    M1   234.14    80.73  south arm   clkbuf_leaf_132_clk, BUFx8_ASAP7_75t_L, clock tree; clkbuf_leaf_134_clk, BUFx8_ASAP7_75t_L, clock tree
         12.70  1.81    M1   234.52    80.73  south arm   clkbuf_leaf_132_clk, BUFx8_ASAP7_75t_L, clock tree; clkbuf_leaf_134_clk, BUFx8_ASAP7_75t_L, clock tree
         12.65  1.81    M1   233.79    89.91  south arm   place8186, BUFx10_ASAP7_75t_L, no unit in the name
         12.65  1.81    M1   233.71    89.91  south arm   place8186, BUFx10_ASAP7_75t_L, no unit in the name
         12.51  1.79    M1   234.14    98.01  south arm   clkload256, CKINVDCx12_ASAP7_75t_R, clock tree; memory_clock_buffer_1, BUFx8_ASAP7_75t_L, no unit in the name
         12.47  1.78    M1   234.52    98.01  south arm   clkload256, CKINVDCx12_ASAP7_75t_R, clock tree; memory_clock_buffer_1, BUFx8_ASAP7_75t_L, no unit in the name
         12.44  1.78    M1   233.50    89.91  south arm   _49715_, NAND2x1_ASAP7_75t_R, no unit in the name; u_reorder.g_entry[9].stored_verdict[32]$_DFF_P_, SDFHx1_ASAP7_75t_L, reorder
         12.42  1.77    M1   233.71    80.73  south arm   _41470_, OA211x2_ASAP7_75t_R, no unit in the name
   VSS: 101561 places, worst 10
     drop (mV)     % layer   x (um)   y (um)  region      cell, master, unit
         12.74  1.82    M1   148.63    38.34  south arm   clock_delay_845, BUFx2_ASAP7_75t_L, clock tree

The other nine VSS places are line for line those before the ECO. Sign-off
read VDD 1.8713% (13.1 mV at ``clkbuf_leaf_120_clk``) and VSS 1.8204%, and
``make check-ir-target`` passed on that run:

.. code-block:: text

   PASS  VDD 1.8713% within the target of 2.0% (13.10 mV at (234.144, 89.91) um, clkbuf_leaf_120_clk, 0 places over)
   PASS  VSS 1.8204% within the target of 2.0% (12.74 mV at (148.635, 38.34) um, clock_delay_845, 0 places over)

The ECO's own analysis of pass 1 had read 1.884% for VDD at the same place,
0.013 points more than sign-off, on the database before routing and fill.
VDD now stands 0.13 points under the target and 0.53 under sign-off's limit.
Total power stayed at 40.14 mW.

VDD before and after, with the colour running from no drop to the target of
14.0 mV (``make eco-ir-maps ECO_MAP_WIDTH=480``, with ``ECO_MAP_IR`` set to
the ir folder of each run):

.. image:: ir_target_before_VDD.png

.. image:: ir_target_after_VDD.png

VSS before and after:

.. image:: ir_target_before_VSS.png

.. image:: ir_target_after_VSS.png

Timing after the ECO
--------------------

Worst slack in ns from the two sign-off runs, before (``sge``) and after
(``sge_eco``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func, before
     - 0.010486
     - 0.15222
     - 0.012946
     - 0.002193
   * - func, after
     - 0.010486
     - 0.15352
     - 0.012946
     - 0.002125
   * - shift, before
     - 0.59249
     - 0.77084
     - 0.012946
     - 0.002193
   * - shift, after
     - 0.59249
     - 0.77084
     - 0.012946
     - 0.002125

Setup, hold, pulse width and minimum period passed at SS, TT and FF in both
modes (hold +7.8 ps at TT), and so did slew and capacitance (worst pin slew
316.8 ps at FF of 320 ps), the clock-pin slew (56.627 ps at TT of 60 ps) and
the port skew of ``clk`` (33.5 ps at SS). The worst hold at FF lost 0.07 ps,
on the same path from ``g_engine[0].u_engine.read_access_value[9]``. The ECO
repaired no timing, since nothing failed after the moves.

``make check-clocks CHECKS_ODB=build/eco/sge_eco.odb`` passed. ``clk`` at SS
reads 371.3 to 457.8 ps, spread 86.5 ps, mean 397.8 ps, against 397.7 ps on
the routed database. At FF it reads 218.6 to 285.5 ps, spread 66.9 ps, mean
243.1 ps, as before. The three moved buffers thus changed the mean insertion
by 0.1 ps at SS and neither end of the spread. ``hclk`` did not change.

Frozen figures
--------------

The ``sge_eco`` run's frozen check found no change of ports, logic, pins, pin
order, outline or M9, with 0 cells added, removed or resized, 3 moved and 15
nets rerouted (the 14 of the first route and the net of the region DRC round
routed again, counted once each where they repeat).

Step times
----------

At 4 threads (``ECO_THREADS=4``), from the stage's log (build/eco/logs/eco_ir.log):

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Read the database
     - 23
   * - Time the input on sign-off's parasitics
     - 40
   * - Pass 1: hot spots, straps and vias
     - 33
   * - Pass 1: clock buffers
     - 36
   * - Pass 1: drop analysis of both rails
     - 26
   * - Pass 2: hot spots
     - 0.4
   * - Route and check
     - 145
   * - Fill
     - 51
   * - Marker round of the router's checker
     - 47
   * - Region DRC, first check (10 clips at 6 at a time)
     - 273
   * - Region DRC round and its marker round
     - 53
   * - Region DRC, second check (2 clips run, 8 from the cache)
     - 265
   * - Extract and time the output
     - 50
   * - The stage in all
     - 1,061
   * - GDS, and the region DRC of ``make eco`` from the cache
     - 7 and 20

``make views`` then took 3.5 minutes, and the ``sge_eco`` run 17 minutes
on 6 jobs, beside the detailed routing of the clean checkout's build on 8
threads.

Earlier runs
------------

Release 1.0: no place over the limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO of release 1.0 (commit babb07f) worked to the level's limit of
2.4% on the same database and the same ``sge`` run.


The ECO found no place over the limit on either rail, so it drew no strap
or via and moved no clock buffer. Its timing on sign-off's parasitics
(setup +10.5 ps at SS, hold +12.9 ps at SS and +2.2 ps at FF, equal to
sign-off's figures once the constraints were read again on the parasitics)
needed no repair, so it routed nothing and changed no cell other than fill.
Its region DRC had no region to check and reported N/A
(runs/drc_region.rst). The figures of ``eco_summary.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Hot spots (regions)
     - 0
   * - Straps and via arrays added (M7, M8, V6 to V8)
     - 0
   * - Clock buffers moved
     - 0
   * - Cells new or resized
     - 0
   * - Nets routed again
     - 0

The first run of the stage on this database, before babb07f, read the
input's hold as -9.7 ps at FF, because it did not read the constraints
again after the parasitics, so the port budgets referred to a register
chosen on no parasitics. It repaired 129 cells and began routing 446 nets
before it was stopped; babb07f mends it.

Drop and timing after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``sge_eco`` run of the ECO's database (``signoff run
signoff/sge_eco.toml -j 8 --record``, SIGNOFF PASS) read the same drops:
the ten worst places of each rail by ``scripts/ir_units.py`` on
build/eco/sge_eco.odb and build/signoff/sge_eco/ir are line for line those
above, VDD 2.29% (16.0 mV) and VSS 1.82% (12.7 mV), and the drop maps that
``make eco-ir-maps ECO_MAP_IR=build/signoff/sge_eco/ir`` draws are byte for
byte the pictures above, so they are not committed twice. ``make views-maps``
writes the full-size maps of this run into build/views/maps/. The frozen
check found no change of ports, logic, pins, pin order, outline or M9.

Worst slack in ns from the two sign-off runs, before (``sge``) and after
(``sge_eco``) the ECO; the two runs agree to the last digit:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - 0.010486
     - 0.15222
     - 0.012946
     - 0.002193
   * - shift
     - 0.59249
     - 0.77084
     - 0.012946
     - 0.002193

The worst hold at FF is from ``g_engine[0].u_engine.read_access_value[9]``
to ``stage1_value[9]``, and the worst setup at SS from the search unit's
port memory to ``u_config.access_read_data[22]``.

Step times
~~~~~~~~~~

At 8 threads (``ECO_THREADS=8``), from the stage's log:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
   * - Read the database
     - 18.9
   * - Time the input on sign-off's parasitics
     - 29.8
   * - Find the hot spots
     - 1.1
   * - Spread the clock buffers
     - 50.6
   * - Repair timing
     - 3.7
   * - Route
     - 0
   * - Fill
     - 52.8
   * - Extract and time the output
     - 52.9
   * - The stage in all
     - 212
   * - GDS
     - 6

``make views`` then ran the stage again at its default of 4 threads, since
the thread count is an input of the stage; that run took 205 s and wrote a
DEF of the same content, so the GDS was not streamed again.

Probe at full size
~~~~~~~~~~~~~~~~~~

Since c7 has no place over the limit, the ECO's strap, via, clock-buffer and
routing steps did nothing above. The probe's target and its limits file were
removed at commit cc6e75f, once ``make eco`` itself worked to the design
target. ``make eco-probe`` runs the stage again on
the same routed database and the same sign-off results into
build/eco_probe/, with the limit lowered to 2.0% (14.0 mV) by
tests/cases/ir_probe_limits.toml. The lowered limit is a test input and no
limit of the specification, and no view is built from the probe's database.
The probe ran twice at 4 threads: with the marker rounds of commit 6e4f639,
and with those of commit 820e4d3.

What it found and drew (both runs alike, since the rounds come last):

- one hot spot, ``vdd_0``: 19 VDD places over 14.0 mV in (227.0, 44.0) to
  (239.9, 95.3) um, the worst 16.02 mV at (234.1, 77.0) um; none on VSS;
- 5 M7 straps (256.5 um) and 9 M8 extensions (38.6 um), with 50 V6 arrays
  (1,400 cuts) and 45 V7 arrays (6,300 cuts);
- 7 clock leaf buffers moved out of the hot spot, ``clkbuf_leaf_119_clk``,
  ``120``, ``127`` to ``131``, each by 3.5 to 6.8 um, which took the drop
  map at their old places from 1.03 to 1.14 of the limit to 0.62 to 1.03 at
  the new ones;
- no cell new or resized; 25 nets routed again (the 14 nets of the moved
  buffers and 11 nets over them), with 19 router violations after the first
  iteration and none after one repair iteration;
- 8 markers of the router's checker between those nets and held neighbours
  (corner spacing on M2 to M4, end-of-line spacing on M5).

With the rounds of 6e4f639, which routed both nets of each marker again,
the markers did not converge: 8, then 10, 12, 19 (round 3 not kept), 55 and
91 after six rounds, and the stage stopped with FLW-0103 after 2,612 s. The
nets routed again grew from 6 to 57 a round, and each new route met further
held neighbours. On the database after the sixth round, routing its 85
marker nets again with the 7,014 nets beside them left unheld instead of
held gave 3,658 router violations in the first iteration (20 min), and that
trial was stopped.

With the rounds of 820e4d3, which route only the ECO's own net of each
marker, around an obstruction on the marker's layer at the marker's box
grown by the layer's pitch, one round routed 2 nets and left no marker. The
stage took 592 s in all: 29.5 s to read, 43.4 s to time the input, 26 s for
the straps, 63 s for the buffers, 214 s to route and check, 51 s to fill,
88 s for the marker round and 69 s to extract and time the output.

``signoff run signoff/sge_eco.toml -j 4`` on the probe's database (with its
GDS streamed by the flow's gds script, and build/ pointing at c7's flow and
the probe's ECO folder) ended:

.. code-block:: text

   SIGNOFF FAIL sge_eco (not signed off): 30 passed; failed: rebuilt; not applicable: antenna, levels, faults

``rebuilt`` failed because no views were built from the probe's database,
as intended. Every other check passed, among them:

.. code-block:: text

   pass  drop/VDD 2.0057 % (at most 2.4), 14 mV at clkbuf_leaf_137_clk (183.762, 38.61)
   pass  drop/VSS 1.8204 % (at most 2.4), 12.7 mV at clock_delay_845 (148.635, 38.34)
   pass  rules 0 violations
   pass  deck ran 258 rules
   pass  setup/func/SS 0.010486 ns
   pass  hold/func/FF 0.002494 ns
   pass  hold/func/TT 0.007804 ns
   pass  slew/func/TT 56.629 ps (at most 60); 0 of 7687 pins over
   pass  total 40.14 mW on the run test=virus, mode func, corner TT

The frozen check's figures were 0 cells added, removed or resized, 7 moved
and 25 nets rerouted.

VDD before and after the probe, on the probe's scale (the colour runs from
no drop to 14.0 mV); VSS did not change:

.. image:: ir_probe_before_VDD.png

.. image:: ir_probe_after_VDD.png

The pictures were drawn by ``make eco-ir-maps ECO_MAP_WIDTH=480
ECO_LIMITS=tests/cases/ir_probe_limits.toml``, with ``ECO_MAP_IR`` set to
the ir folder of the ``sge`` run and then of the probe's run.

The hot spot is gone: VDD's worst fell from 16.02 mV (2.29%) to 14.04 mV
(2.01%). That worst place is new, though, at the clock leaf buffer
``clkbuf_leaf_137_clk`` beside engine 0's registers, at y = 38.61 um
in the south arm. It lies outside the region, it was not over 14.0 mV
before the ECO, and it is now 0.04 mV over the probe's limit. Clock power
rose from 10.389 to 10.398 mW with the moved buffers' longer wires. Against
the probe's limit a second pass of the ECO would be needed. Against the
level's limit of 2.4%, the probe's database would sign off on these figures.

The ECO's region DRC (``make drc-region`` on the probe's GDS, regions and
c7's GDS as reference, 607 s) failed:

.. code-block:: text

   vdd_0      226.99 44.01 239.92 95.31     new 1   pre-existing 4868   cleared 0
   cells_0    193.69 54.22 235.41 100.50    new 1   pre-existing 16737  cleared 6
   new           V1.S.4                        2  cells_0 vdd_0
   FAIL  2 new markers in 2 of 2 regions

It is one V1.S.4 marker at (229.014, 77.380) um, inside both regions. It lies
beside the V1 of the moved buffer ``clkbuf_leaf_128_clk``'s net at the clock
pin of ``g_engine[0].u_engine.stage3_result[13]``. Sign-off's deck passed
the same GDS, because V1.S.4 is one of the rules that the kit's stock blocks
break, which it does not judge. c7's routed GDS has 77 V1.S.4 markers in the
same regions. The ECO's own check judges every rule of the deck, so the
probe's ECO would still fail ``make eco`` on it. ``make eco-probe`` at 7b5df2f, run
again from the start into build/eco_probe/, took 17 min 26 s. It gave the
same straps, moves, routes and marker round (489 s for the stage), and it
stopped on the same V1.S.4 marker of the region DRC. This is left open: the ECO does
not route the nets of the region DRC's markers again.
