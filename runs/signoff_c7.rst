Sign-off runs of c7
===================

Run c7 is the first built in one go by ``make signoff`` from a clean
checkout with an empty build folder (runs/closure.rst, Run c7). Each
sign-off run covers both modes at SS, TT and FF.

First pass: make signoff on a clean checkout of 928ec97
-------------------------------------------------------

The command was

.. code-block:: text

   make JOBS=8 FLOW_THREADS=8 SIGNOFF_SGE_FLAGS=--record "SIGNOFF_ECO_FLAGS=--record --release" signoff

on a clean checkout of 928ec97 with build/ empty, started at 13:36:35 UTC.

The flow from synthesis to GDS took 11,660 s (3 h 14 min), of which
detailed routing took 10,432 s, the timing ECO 340 s and the final stage
and GDS 82 s. The sign-off run of ``sge`` started at 16:50:57 and ended
at 17:06:59.

``sge`` ended:

.. code-block:: text

   SIGNOFF FAIL sge (not signed off): 24 passed; failed: routing, drc, slack, electrical; open: clocks;
   not applicable: frozen, antenna, rebuilt, levels, record

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 133 s
           fail slew/func/FF: 1 pins over; worst u_reorder.g_entry[0].u_gate.u_cell_clone_16/SE 0.3208 ns (at most 0.32)
   FAIL  slack        32 of 36 items passed, 135 s
           fail hold/func/TT: -0.00107 ns (at least 0), scan_in[6] to u_reorder.verdict_data[48]$_DFFE_PP_/SI; 1 of 18113 endpoints miss, by 0.00107 ns in all
           fail hold/func/FF: -0.00772 ns (at least 0), scan_in[6] to u_reorder.verdict_data[48]$_DFFE_PP_/SI; 3 of 18113 endpoints miss, by 0.01393 ns in all
   OPEN  clocks       14 of 16 items passed, 481 s
           fail slew/func/TT: 109.16 ps (at most 60), u_reorder.verdict_data[34]$_DFFE_PP_/CLK; 6 of 7687 pins over
   FAIL  routing      6 of 7 items passed, 497 s
           fail pending/rules/Corner_Spacing/*: nothing fails under the pending row sge:routing:rules/Corner_Spacing/*: remove the row
   FAIL  drc          3 of 5 items passed, 788 s
           fail pending/rule/M2.S.6: nothing fails under the pending row sge:drc:rule/M2.S.6: remove the row
           fail pending/rule/M3.S.6: nothing fails under the pending row sge:drc:rule/M3.S.6: remove the row

The shift mode failed the same items. The router's and the deck's
corner-spacing markers of c5 are gone, since the timing ECO routed only
eight nets and its marker round left none; their pending rows failed for
that reason and were removed. The hold, slew and clock-slew failures all
come from the timing ECO's larger buffer on the leaf of the reorder unit's
verdict registers and the new route of its net (runs/closure.rst, First
timing ECO of c7). Setup (+10.5 ps), pulse width, IR drop, power (40.1 mW
at TT), equivalence, LVS, the bench, gate-level simulation, the mutants,
the goals and the nine planted faults passed. The recorded figures were
cell area 6,316.1 um2 and 480,160 um of wire.

The IR-drop ECO then found no hot spot, but since the database failed hold
and slew it repaired timing with 621 new, moved or resized cells and began
routing 1,554 nets with the rest held. The run was stopped at 17:19, 3 h 43
min after its start, in that routing, because the cause had been found and
the timing ECO was changed; the views, the ``sge_eco`` run and the own checks
of this pass were not run. This pass therefore did not run ``make signoff``
to its end; the whole run below did.

Second pass: the changed stages over the kept build
---------------------------------------------------

The timing ECO was changed to keep every wire where it can (runs/closure.rst,
Second timing ECO of c7), the pending rows of routing, DRC and clock slew
were removed, and the stages were run again step by step over the kept
build at commit 0765bba: ``make FLOW_THREADS=8 gds`` reran the timing ECO
(91 s, no net routed), the final stage and the GDS, and
``signoff run signoff/sge.toml -j 8 --record`` judged the final database
from 17:22:58 to 17:39:04:

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. code-block:: text

   pass  setup/func/SS: 0.010486 ns (at least 0), u_search.u_port_lower.u_macro/rd_out[22] to u_config.access_read_data[22]$_SDFF_PN0_/D
   pass  hold/func/TT: 0.007804 ns (at least 0), u_search.g_set[1].g_protocol[4].value[4]$_DFF_P_/QN to u_search.g_set[3].g_protocol[4].value[3]$_DFF_P_/SI
   pass  hold/func/FF: 0.002193 ns (at least 0), g_engine[0].u_engine.read_access_value[9]$_DFFE_PP_/QN to g_engine[0].u_engine.stage1_value[9]$_DFF_P_/D
   pass  slew/func/TT: 56.627 ps (at most 60), u_reorder.verdict_data[34]$_DFFE_PP_/CLK; 0 of 7687 pins over
   pass  port_skew/func/SS/clk: 0.033564 ns (at most 0.04705), u_request.held_request[75]$_DFF_P_/CLK at 0.4041, mean 0.3706; 0 of 1104 port registers over
   pass  slew/func/SS: 0 pins over; worst u_reorder.g_entry[0].u_gate.u_cell_clone_16/SE 0.3044 ns (at most 0.32)
   pass  total: 40.14 mW on the run test=virus, mode func, corner TT
   pass  drop/VDD: 2.2883 % (at most 2.4), 16 mV at clkbuf_leaf_129_clk (234.144, 76.95)
   pass  drop/VSS: 1.8204 % (at most 2.4), 12.7 mV at clock_delay_845 (148.635, 38.34)
   pass  rules: 0 violations
   pass  deck: ran 258 rules; markers in .../signoff/sge/drc/violations.txt
   pass  all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)

The shift mode passed the same items. The deck ran on 95 of the die's 475
windows, which sign-off draws, and left 93,754 markers in the 16 rules that
the kit's stock blocks break too, which it does not judge. The nine planted
faults each failed the bench.

The IR-drop ECO (``make ECO_THREADS=8 eco``, at babb07f) found no hot spot
and changed nothing but fill (runs/ir_eco.rst). ``make -j4 views`` built
the views from its database, ``make check-lef-bad`` passed, and ``make
views-copy`` put the LEF and the three Liberty views into views/. The own
checks then ran on the final database, every one with its bad input, and
all passed (``check-floorplan``, ``check-bump-map``,
``check-utilization`` at 55.2%, ``check-slvt`` at 4.8% of cells,
``check-clocks`` with ``clk`` at 371.3 to 457.8 ps and a spread of 86.5 ps
at SS, ``check-reset-x``, ``check-scan-shift`` through every chain, and
``check-lef``).

``signoff run signoff/sge_eco.toml -j 8 --record`` on the ECO's database
(after d0cecaf, with the views in the working tree) ended:

.. code-block:: text

   SIGNOFF PASS sge_eco: 30 passed; not applicable: antenna, levels, faults, record

.. code-block:: text

   pass  views/sge.lef: equals build/views/sge.lef
   pass  views/sge_ss.lib: 0 entries differ from build/views/sge_ss.lib
   pass  ports: 0 changes
   pass  logic: 0 changes
   pass  outline: 0 changes
   pass  drop/VDD: 2.2883 % (at most 2.4), 16 mV at clkbuf_leaf_129_clk (234.144, 76.95)
   pass  drop/VSS: 1.8204 % (at most 2.4), 12.7 mV at clock_delay_845 (148.635, 38.34)

A first attempt to give that run ``--record`` and ``--release`` together
stopped at once with SIGNOFF ERROR ("CI and releases compare figures with
the record; write it in a run of your own"), so the release run followed
the recorded one.

Release run
-----------

``signoff run signoff/sge_eco.toml -j 8 --release`` then ran on the same
working tree from 18:10 to 18:23 UTC and ended:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sge_eco: 31 passed; not applicable: antenna, levels, faults

The record check compared the run's figures with those that the recorded
run had written to runs/signoff.csv. Release 1.0 is commit 17db45c, tagged
``release-1.0``, which holds those views and that record; the runs above
judged its content (the commits after it up to 6e4f639 change only
documents; 820e4d3 changed the ECO's marker rounds, and the third pass
below shows that c7's databases, figures and views did not change with it).

Third pass: the marker rounds of 820e4d3 over the kept build
------------------------------------------------------------

Commit 820e4d3 changed the ECO's marker rounds (runs/ir_eco.rst, Probe at
full size), which both ECO stages share, so both are stages whose inputs
changed. At 820e4d3, over the kept build of the second pass,

.. code-block:: text

   make JOBS=6 FLOW_THREADS=8 SIGNOFF_SGE_FLAGS=--record SIGNOFF_ECO_FLAGS=--record signoff

ran from 21:08 to 21:57 UTC (2,866 s) and exited 0. The timing ECO ran
again (76 s, nothing routed) and wrote a database of the same content, so
the final stage and the GDS did not run again. Then:

- ``signoff run signoff/sge.toml -j 6 --record`` ran from 21:09:19 to
  21:28:02 and ended ``SIGNOFF PASS sge: 29 passed``.
- The IR-drop ECO ran again in 3.5 minutes, with no hot spot.
- The views were up to date.
- ``signoff run signoff/sge_eco.toml -j 6 --record`` ran from 21:31:40 to
  21:47:45 and ended ``SIGNOFF PASS sge_eco: 30 passed``.
- Every own check passed, and each of their bad inputs failed as it must.

Both runs wrote the same figures to runs/signoff.csv, which did not change.

Whole run: make signoff from a clean checkout of 6e4f639
--------------------------------------------------------

The command was

.. code-block:: text

   make JOBS=8 FLOW_THREADS=8 SIGNOFF_SGE_FLAGS=--record SIGNOFF_ECO_FLAGS=--record signoff

on a fresh clone of 6e4f639 with build/ linked to an empty folder, started
at 19:11:29 UTC. It ran to its end at 23:09:03 and exited 0, after 237 min
35 s (3 h 58 min) in all. The ECO stages at 6e4f639 have the marker rounds
from before 820e4d3. Neither stage had a marker to repair here, so this
makes no difference to the run. The probe and the third pass were run on
the same machine at the same time, with 4 to 6 more cores busy.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 80 s
   * - Floorplan, power grid, scan, global and detailed placement
     - 182 s
   * - Clock trees
     - 238 s
   * - Global routing
     - 417 s
   * - Detailed routing
     - 10,749 s (2 h 59 min)
   * - Timing ECO
     - 85 s
   * - Final stage and GDS
     - 90 s
   * - Flow in all, 19:11:29 to 22:28:50
     - 11,841 s (3 h 17 min)
   * - ``signoff run signoff/sge.toml -j 8 --record``
     - 14 min 0 s
   * - IR-drop ECO, its GDS and region DRC
     - 3 min 45 s (the stage 215 s)
   * - Views
     - 3 min 5 s
   * - ``signoff run signoff/sge_eco.toml -j 8 --record``
     - 11 min 45 s
   * - Own checks, with their bad inputs
     - 7 min 38 s

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sge_eco: 30 passed; not applicable: antenna, levels, faults, record

Every figure equals that of the second pass: setup +10.486 ps at SS, hold
+2.193 ps at FF and +7.804 ps at TT, clock-pin slew 56.627 ps at TT, VDD
2.2883% and VSS 1.8204%, 40.14 mW, 0 routing violations and a clean deck.
The detailed router's violation count after each of its 27 iterations
equalled c7's. The final DEF and the ECO's DEF are byte for byte those of
the kept build, and so are the four views that make views rebuilt, which
[[rebuilt]] compared with the committed ones. Both runs wrote the same
runs/signoff.csv as the one committed. The GDS files differ from the kept
build's in bytes; their content was not compared.

``signoff run signoff/sge_eco.toml -j 4 --release --out
build/signoff/sge_eco_release`` then ran on that clean checkout's build
from 23:11 to 23:33 UTC (1,297 s) and ended:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sge_eco: 31 passed; not applicable: antenna, levels, faults

So the release bars hold on a build that started from nothing, with the
record compared.

Whole run of release 1.1
------------------------

A fresh clone of 93282cb with build/ linked to an empty folder ran the flow
to GDS from 03:57:15 UTC:

.. code-block:: text

   make JOBS=8 FLOW_THREADS=8 build/flow/sge/final.gds

The clone was then brought to 39a9bff, the code of release 1.1, whose flow
inputs are those of 93282cb. In the same build it ran

.. code-block:: text

   make JOBS=8 FLOW_THREADS=8 SIGNOFF_SGE_FLAGS=--record SIGNOFF_ECO_FLAGS=--record signoff

which found every flow stage's stamp matching and rebuilt none, and ended at
08:21:57 with exit 0. The whole took 4 h 24 min. It is the release's run from
a clean checkout in two commands, because the ECO of release 1.1 was written
while the flow ran. The kept build's eco-t1 and CI ran on the same machine
at the same time, with 4 to 6 more cores busy.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 75 s
   * - Floorplan, power grid, scan, global and detailed placement
     - 192 s
   * - Clock trees
     - 278 s
   * - Global routing
     - 547 s
   * - Detailed routing
     - 11,209 s (3 h 7 min)
   * - Timing ECO
     - 78 s
   * - Final stage and GDS
     - 86 s
   * - Flow in all, 03:57:15 to 07:25:21
     - 12,466 s (3 h 28 min)
   * - ``signoff run signoff/sge.toml -j 8 --record``
     - 15 min 5 s
   * - IR-drop ECO, its GDS and region DRC
     - 18 min 7 s (the stage 1,060 s)
   * - Views
     - 3 min 20 s
   * - ``signoff run signoff/sge_eco.toml -j 8 --record`` and the drop maps
     - 11 min 26 s
   * - Own checks, with their bad inputs
     - 8 min 38 s
   * - ``make signoff`` in all
     - 3,396 s (56 min 36 s)

.. code-block:: text

   SIGNOFF PASS sge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS sge_eco: 30 passed; not applicable: antenna, levels, faults, record
   PASS  VDD 1.8713% within the target of 2.0% (13.10 mV at (234.144, 89.91) um, clkbuf_leaf_120_clk, 0 places over)
   PASS  VSS 1.8204% within the target of 2.0% (12.74 mV at (148.635, 38.34) um, clock_delay_845, 0 places over)

The detailed router's violation count after each of its 27 iterations
equalled c7's. The final DEF and the ECO's DEF are byte for byte those of
the kept build (c7 and eco-t1), and so are the four views that ``make
views`` rebuilt. The figures equal eco-t1's: setup +10.486 ps at SS, hold
+2.125 ps at FF, VDD 1.8713%, VSS 1.8204%, 3 cells moved and 15 nets
rerouted by the frozen check. Both runs left runs/signoff.csv as committed,
and every own check passed.

The largest process was detailed routing, whose peak resident memory was
39.2 GB (VmHWM, sampled every 30 s), reached in its eighth iteration, the
router's stubborn-tiles pass. After the flow no sampled process went over
8.7 GB, the tiles of sign-off's routing check being the largest.

``signoff run signoff/sge_eco.toml -j 8 --release`` on that build, from
08:30:36 to 08:43:27 UTC, ended:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sge_eco: 31 passed; not applicable: antenna, levels, faults
