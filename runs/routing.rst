Routing the full-size block
===========================

This record follows the clock-tree record (clock_tree.rst) from the first
global route with 108 overflows to a routed database. Each step below was
judged at global route before detailed routing was started.

Constraints and floorplan
-------------------------

The setup miss of -216 ps after the clock trees was the ``rst_n`` crossing
into the AHB-Lite side's copy of the core reset. Timed from the port, the
crossing carried the port's input budget of 425 ps, counted from the mean
clock arrival of about 540 ps, inside its bound of 941 ps. The RTL now
registers ``rst_n`` once on ``clk`` (``core_reset_crossing``) and takes the
AHB-Lite side's copy from that register (commit 90600ea, the last RTL
change). The bench passes all runs on it.

The first global route overflowed in two places:

- In the channel of 6.5 um between engine 2's memories and the protocol
  memory, whose pins face it. The protocol memory and engine 0's action
  memory now stand 5.6 um further east, which leaves 12 um.
- Over the memories. M2 and M4 are blocked there, so M6 is the only
  horizontal layer. The memory grid joined each of its M5 straps, at
  2.16 um, to M8 by stacked vias whose M6 pads are 1.5 um tall, and these
  left M6 no free track in about half of the routing cells over the
  memories. The memory straps now reach M8 only through the core grid's M6
  straps.

Layer adjustment
----------------

With these changes the database was routed again with 0.25 of every layer
kept free. Three congestion iterations of a trial on the same database left
155 overflows, 83 on M4 and 59 on M6, over the vector memories (x = 70 to
100 um, y = 50 to 60 um) and beside engine 2. A second trial with 0.05 on M6
and M7, which carry 16% and 2% of the demand and need no room for pin access
over the memories, had no overflow before any congestion iteration:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              647543        169625           26.20%             0 /  0 /  0
   M4              648458        149449           23.05%             0 /  0 /  0
   M6              778817        149050           19.14%             0 /  0 /  0
   M7              909300         22106            2.43%             0 /  0 /  0
   Total          4568666        844535           18.49%             0 /  0 /  0

Clock leaves
------------

The first global route without overflow (run groute-f2) met hold at SS but
left -15.2 ps of setup, -34.0 ps of hold at FF, and clock pins of the reorder
entries with up to 724 ps of slew against a limit of 320 ps. The tree builder
gives each reorder entry's gated clock (64 registers) a small H-tree. Its
leaf buffers can stand 100 um from their registers, which lie along the
verdict pins. The global router keeps only nets without register pins on the
clock layers (M4 to M7), so these leaves were routed like signals, one of
them with 120 um on M2 and 170 um on M3 for 118 um of half perimeter.

The clock-tree stage now splits every leaf net that spans more than 80 um
together with its driver: each group of loads within 25 um gets a BUFx4 of
its own, so that the wide net drives buffers only and is routed on the clock
layers. The tree builder also takes clusters of at most 10 registers within
20 um. That left the hold cells about the same (4,690 delay cells against
4,743 with the default clusters). An earlier count of 2,140, given in the
message of commit 790752f and in a comment, was the hold buffers of one
repair round and is wrong.

The split went through three versions, each judged at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Split
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Worst clock-pin slew (ps)
   * - groute-f2
     - none
     - -15.2
     - -34.0
     - 724
   * - groute-f4
     - 18 leaves whose loads alone span 80 um
     - -19.4
     - -37.6
     - 631
   * - route-f5
     - 33 leaves, but 35 buffers in all
     - +0.3
     - -13.9
     - 659
   * - groute-f6
     - 49 leaves, 115 buffers
     - -18.3
     - -27.5
     - 400 (a split buffer's input)

In route-f4 a dummy load of the tree builder (a BUFx4 beside the leaf
buffer) made the widest leaves look like tree nets, and they were skipped. In
route-f5 most groups were not split: the pin names were passed to
``get_pins`` as one Tcl list, whose escaped brackets no longer matched, and
``insert_buffer`` only warned (RSZ-3015, no loads specified). The span also
left out the driver, so a leaf buffer 100 um from a tight group of registers
was not split. groute-f6 fixed both and stops if a split leaves a load behind
(FLW 62). Its leaves are short, but every split leaf gains a buffer level, so
the spread of ``clk`` rose from 102 to 131 ps and hold repair put delay cells
on paths into the reorder entries, which then missed setup by up to 18 ps.
Moving a leaf buffer to its registers, where they form one group, would
avoid the extra level, and was not tried.

route-f5 was taken to detailed routing as the first full pass, because its
global route was nearest to met timing. groute-f6 stays at global route, and
its version of the clock-tree stage was committed after the run.

Detailed routing
----------------

route-f5 was routed on 8 threads in 116 minutes, with other runs beside it.
The router's violations fell from 18,427 after the first pass to none in
seven iterations, and check_antennas found nothing, so no diode was needed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18427.
   [INFO DRT-0199]   Number of violations = 2982.
   [INFO DRT-0199]   Number of violations = 2025.
   [INFO DRT-0199]   Number of violations = 84.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 0 router violations, 0 antenna violations
   Total wire length = 503666 um.
   Total number of vias = 543000.

The finishing stage filled every row and wrote the database, the DEF and
the GDS with the platform's layer map. The memories have no layout and stay
empty cells in the GDS. With the routing extracted, the flow's own report
gave:

.. code-block:: text

   final: 43610 cells, 6513.0 um2 of standard cells
   clock clk: 7558 registers, insertion delay 427.3 to 630.2 ps, mean 497.0 ps, spread 203.0 ps
   clock hclk: 129 registers, insertion delay 145.0 to 156.3 ps, mean 149.6 ps, spread 11.4 ps
   final: setup at slow corner, worst slack -56.4 ps, total negative slack -415.7 ps
   final: hold at slow corner, worst slack -5.9 ps, total negative slack -5.9 ps
   final: hold at fast corner, worst slack -26.4 ps, total negative slack -35.3 ps

Setup lost 57 ps from global route to the extracted routing, and the spread
of ``clk`` doubled, because the reorder entries' wide leaves, which route-f5
left unsplit, were routed on M2 and M3. The stage times were:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis
     - 94
   * - Floorplan, power grid, scan
     - 72
   * - Global and detailed placement
     - 154
   * - Clock trees
     - 394
   * - Global route and repair
     - 947
   * - Detailed route
     - 6,964
   * - Fill, final database and GDS
     - 115
   * - Total
     - 8,740 (2 h 26 min)
