IR-drop ECO of c7
=================

The IR-drop ECO (``make eco``, flow/scripts/eco_ir.tcl) ran on c7's final
database (build/flow/sge/final.odb, commit babb07f) and read the IR results
and parasitics of the ``sge`` level's sign-off run of that database
(runs/signoff_c7.rst, Second pass). The ``sge_eco`` level then judged the
database that it wrote.

Drop before the ECO
-------------------

Static drop at the virus load (40.1 mW at TT, 0.7 V), from the ``sge`` run,
by ``openroad -python -no_init -exit scripts/ir_units.py --odb
build/flow/sge/final.odb --ir build/signoff/sge/ir``. Each place lists the
cells whose outlines touch the M1 rail node; synthesis flattens the design,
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

Both rails are within the limit of 2.4% (16.8 mV), VDD by 0.11 points. The
worst VDD places lie on one rail at y = 76.95 um near the east edge of the
south arm, among clock leaf buffers and engine 0's pipeline registers; the
worst VSS places lie on one rail at y = 38.34 um just east of x = 148.4 um,
among clock tree cells and engine 1's registers.

.. image:: ir_c7_sge_VDD.png

.. image:: ir_c7_sge_VSS.png

The pictures are drop maps of each rail (``make eco-ir-maps
ECO_MAP_IR=build/signoff/sge/ir ECO_MAP_WIDTH=480``; the default width of
960 gives the full maps in build/eco/maps/). The colour runs from no drop
to the limit.

What the ECO did
----------------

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
-----------------------------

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
----------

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
