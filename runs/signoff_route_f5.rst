First whole sign-off run
========================

``signoff run signoff/sge.toml -j 8 --record`` was run on the routed database
of run route-f5 (commit 790752f, RTL frozen at 90600ea), in both modes (func
and shift) at SS, TT and FF. It took about 49 minutes on 8 jobs, with the hand-off
views and the project's own checks built beside it. The verdict was:

.. code-block:: text

   SIGNOFF FAIL sge (not signed off): 23 passed; failed: ir, drc, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failing item stands in signoff/pending with its figure, so the same
run now ends SIGNOFF OPEN, except shift setup, which the corrected shift
constraints meet. runs/signoff.csv holds the run's figures, as
written by ``--record``.

.. image:: routed.png

The picture is the final database of route-f5 (standard cells by unit,
memories in blue, notch shaded).

Results by check
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Figure or reason
   * - lock, design, size, structure, crossings, equiv, rtl
     - pass
     - equiv proves the final netlist equal to the synthesised one; rtl
       compares with ``scan_enable`` = 0 and leaves the scan outputs out
   * - bench, coverage, mutants, gatesim, goals
     - pass
     - 2.66 cycles a lookup with 3 engines, base latency 12; the bench also
       passes on the synthesised and the final netlist
   * - placement, macros, grid, routing, lvs, parasitics, corners
     - pass
     - no router violation; asap7 has no LVS deck, so lvs traced the GDS's
       metal to the cells' pins
   * - sdc, constrained, exceptions
     - pass
     - 9 exceptions, with a written reason each
   * - power
     - pass
     - 34.2 mW on the virus window of the bench at 941 ps
   * - antenna
     - not applicable
     - asap7 has no antenna rules
   * - ir
     - fail
     - VDD 3.85% (26.9 mV), VSS 2.96% (20.7 mV), against 2.4%
   * - drc
     - fail
     - 259 markers of M6.W.2 and 22 of V7.M7.EN.1, all in the power grid's
       stacked vias; the deck ran on 95 of 475 windows
   * - slack
     - fail
     - func: setup -56.4 ps at SS (18 endpoints), hold -26.4 ps at FF
       (11 endpoints), pulse width -5.4 ps at SS; shift: setup -6.04 ns
       from ``scan_enable`` (met after the shift constraints were corrected,
       see Timing), hold -26.4 ps at FF
   * - clocks
     - fail
     - clock-pin slew 465 ps at TT against 60 ps, 326 of 7,687 pins
   * - electrical
     - fail
     - slew 469 ps at SS against 320 ps, 44 pins, all on clock leaves

Timing
------

The setup miss in functional mode runs from an engine's log counter into a
reorder entry through three hold delay cells:

.. code-block:: text

   0.4708 ^ g_engine[0].u_engine.log_count[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   0.7488 ^ hold13756/Y (HB4xp67_ASAP7_75t_R)
   1.2175 v hold13571/Y (HB4xp67_ASAP7_75t_R)
   1.5336 v hold13573/Y (HB4xp67_ASAP7_75t_R)
   1.4857 ^ u_reorder.g_entry[0].stored_verdict[31]$_DFF_P_/CLK (capture, slew 0.4375)
   -0.0564   slack (VIOLATED)

The reorder entries' registers are clocked late and with slow edges through
their wide leaves, which were routed on M2 and M3. Hold repair then padded
the paths into them, and those paths miss setup. The same leaves cause the
hold misses on scan links, the pulse-width misses and every slew failure of
clocks and electrical. The clock-tree stage now splits such leaves (run
groute-f6 in routing.rst), which has not been routed yet.

In shift mode the run timed ``scan_enable`` as data against both clocks,
with a budget of 5 ns each. Against ``hclk`` it reached the core flops'
scan enables through the crossing bound of 941 ps, and against ``clk`` the
``hclk`` flops', so 7,840 enables missed setup by up to 6.04 ns. The net
itself has a buffer tree (1.75 ns from the port to the furthest enable). The
shift constraints now hold ``scan_enable`` at 1 by case analysis, as the
specification's mode table states, and a rerun of slack, constrained,
exceptions and sdc on the same database then passed shift setup; shift hold
fails by the same scan links as in func (-26.4 ps at FF). A first attempt
with two false paths through the port removed the setup misses but failed
constrained (crossings without a bound) and exceptions (paths matched in no
mode), and was dropped.

Static IR drop
--------------

The drop is taken at the virus window's power (34.2 mW), with the 16 bumps
of the plan as feed points. ``scripts/ir_worst.py`` lists the ten worst
places per rail from the run's voltage files (one row a place, rounded to
0.1 um):

.. code-block:: text

   VDD: 103768 places, worst 10
      drop (mV)  % of supply  layer    x (um)    y (um)  region
          26.94         3.85     M1    240.96     82.94  south arm
          24.00         3.43     M1    234.14     80.19  south arm
          23.98         3.43     M1    234.52     80.19  south arm
          23.75         3.39     M1    233.79     80.19  south arm
          23.75         3.39     M1    233.71     80.19  south arm
          23.64         3.38     M1    233.50     80.19  south arm
          23.52         3.36     M1    233.39     80.19  south arm
          23.41         3.34     M1    233.01     80.19  south arm
          23.17         3.31     M1    232.66     80.19  south arm
          23.04         3.29     M1    232.47     80.19  south arm
   VSS: 103942 places, worst 10
      drop (mV)  % of supply  layer    x (um)    y (um)  region
          20.70         2.96     M1    142.04    119.95  west part, north of the inner corner
          15.83         2.26     M1    135.16    131.76  west part, north of the inner corner
          15.83         2.26     M1    135.11    131.76  west part, north of the inner corner
          15.81         2.26     M1    135.59    131.76  west part, north of the inner corner
          15.81         2.26     M1    135.51    131.76  west part, north of the inner corner
          15.71         2.24     M1    135.27    126.90  west part, north of the inner corner
          15.69         2.24     M1    135.49    126.90  west part, north of the inner corner
          15.69         2.24     M1    135.59    126.90  west part, north of the inner corner
          15.62         2.23     M1    134.97    126.90  west part, north of the inner corner
          15.60         2.23     M1    134.65    131.76  west part, north of the inner corner

Both lie beside the notch, where no bump may stand: the VDD worst is engine
0's counter memory and the cells below it at the east end of the south arm,
and the VSS worst is engine 1's counter memory and the engine 1 logic along
the notch's west edge. The engines' current stands where the grid is fed from
furthest away, as the specification's power section expected. The memory
grid reaches M8 only through the core grid's M6 straps since commit 90600ea,
which lengthens the path from those memories to the bumps.

Own checks
----------

The project's own checks were run on the same final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Utilization over the L core
     - pass, 55.7% (19,921 of 35,744 um2), target 53% +/- 3
   * - SLVT share
     - pass, 2,032 of 43,610 cells (4.7%), limit 25%
   * - Clock insertion and spread at SS
     - fail: ``clk`` 427 to 630 ps (limit 470.5 ps), spread 203 ps (limit
       94.1 ps); memories -30.8 to +7.0 ps from the register mean
   * - Clock insertion and spread at FF
     - fail: ``clk`` spread 177 ps (limit 94.1 ps), largest insertion 420 ps
   * - ``hclk``
     - pass, spread 11.4 ps at SS
   * - Four-state reset (Icarus)
     - pass, no control output unknown after reset
   * - Scan shift through all eight chains
     - pass, every chain shifts in exactly its length, all 7,687 flops in
       their recorded order
   * - LEF of the L outline
     - pass
   * - Floorplan and bump map
     - pass

Each check's bad input was rejected in the same session. The clock check
first read arrivals straight after extract_parasitics, which gave up to
280 ps less than the flow's report and sign-off on this routed database. It
now reads the extraction back as SPEF, and its figures then equal the flow's.
The clock limits are the project's own (flow/floorplan.yaml, closure
section), since the requirements give none.

Not run or not judged
---------------------

- DRC ran on 95 of the die's 475 windows, as the command draws them, and
  45,549 markers of 15 rules that stock blocks also break were not judged.
- The memories have no layout, so DRC and LVS took them as their LEF pins.
- No ECO level (``sge_eco``) exists yet, and no fault is listed under
  ``[[fault]]``.
- ``make signoff`` as a whole, from a clean checkout, was not run in one go.
  Its parts were: the flow stages of route-f5 took 2 h 26 min, the views
  4 min, this run 47 min and the own checks about 5 min.
