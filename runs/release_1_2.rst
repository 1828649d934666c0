Release 1.2 laid out by a new run
=================================

Release 1.2 changes two behaviours of the core side at a core reset: the
restart of the AHB-Lite handshake (design review, R14 to R31) and the write
that goes to every engine (R32). The handshake change was first put into
release 1.1's database as a functional ECO (runs/reset_eco.rst), whose
routing never converged. R32's cones reach all three engines, so both
changes are now in ``rtl/`` and ``tb/`` and the block is laid out afresh at
levels ``sge`` and ``sge_eco``.

A write split by a core reset
-----------------------------

A counter write or an action write goes to every engine, and each engine
took it in its own free slot. The new cases of ``+test=core_reset`` keep the
engines busy with lookups of 20, 120 and 240 rules, issue the write, and
sweep a one-cycle core reset across it ``clk`` cycle by cycle. On the RTL
before the mend (f437ba1) the run fails:

.. code-block:: text

   BENCH FAIL core_reset: R32: counter 237 reads 141a1b26 after a one-cycle core reset
   at cycle 23 of its write (ERROR), neither the old value 14051bce nor the written 141a19d6

With the counter sweep left out of a scratch copy, the action sweep fails
too: ``ACTION[247] reads allow for set 3 after a one-cycle core reset at
cycle 20 of its commit (ERROR), but the lookup placed on engine 1 returned
code 2 (deny)``.

The first mend (9cbb6e1) had each engine hold its slot once it found one,
and committed the write to all engines on one edge. A review of that change
found that an engine which found its slot early then held its walk until
the slowest engine was forced at 16 cycles, up to 17 cycles a write, which
breaks the 8/E interval while action words or counters are written. In
7e1ce80 every engine stalls on the edge after the write's request, and the
commit follows once all hold a slot, so a busy walk loses two cycles. The
review's harness (three engines and the configuration unit, in a scratch
folder) found no split write and no hang at any reset offset, in 12 random
seeds of 400 accesses with resets of 1 to 5 cycles, for either version.
Committing reads as well cost ``+test=throughput`` its bound (2.74 cycles a
lookup with the counters polled), so reads are taken as before.

.. list-table::
   :header-rows: 1

   * - Check, at 7e1ce80
     - Result
   * - ``make bench``
     - PASS, 12 of 12 runs; interval 2.66 cycles with 3 engines, base
       latency 12, virus window 9,570 to 14,063 ns
   * - ``make mutants``
     - PASS, 29 of 30 (96.7%), 19 of 20 in control logic (95%)
   * - ``make coverage``
     - PASS, 99.1% of lines, 98.9% of branches
   * - ``signoff run signoff/sge.toml --only faults``
     - 9 of 10: the nine other planted faults each failed their run, R6
       and R16 in the new handshake among them; R32's patch, written
       against 9cbb6e1, no longer applied
   * - R32's patch written again against 7e1ce80, in a scratch copy with
       ``--only design,bench``
     - ``+test=core_reset`` fails with the line above, and the other eleven
       runs pass

Not run: the two-cycle cost of a write is given by the specification and
was seen in the review's harness, but no run of the bench measures it.

Run r12-1
---------

Run r12-1 takes a clean clone of 7e1ce80 (the flow's inputs are those of
every later commit of this session) through the flow at 14 threads. The
outline is derived from the netlist as before and came out unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 132 s
     - 35,196 cells, 4,872.2 um2 of standard cells (release 1.1: 35,408
       and 4,874.5 um2)
   * - Floorplan to detailed placement
     - 345 s
     - die 247.320 x 185.490 um, notch 98.928 x 83.700 um, L core
       35,767 um2, as release 1.1
   * - Clock trees
     - 370 s
     - 41,133 cells; setup +0.1 ps at SS, hold +10.5 ps at SS and
       -6.2 ps at FF (73.8 ps in all)
   * - Global route
     - 828 s
     - overflow 0, 41,454 cells; setup +29.1 ps, hold +22.2 ps at SS and
       +7.0 ps at FF (c7: +29.7, +15.1 and +9.9)
   * - Detailed route
     - 13,693 s
     - 0 router violations, 0 antenna violations, peak 26.1 GB; setup
       +2.3 ps, hold +17.8 ps at SS and +1.1 ps at FF on the stage's own
       extraction
   * - Timing ECO
     - 160 s
     - 3 clock cells swapped for slew, 18 tree cells for balance
       (registers at 379.0 to 466.7 ps, spread 87.7 ps), 2 drivers for
       slew and 7 data cells; setup +11.6 ps, hold +12.9 ps at SS and
       +0.9 ps at FF on the global router's estimate (see below)

The router's violations after each iteration:

.. code-block:: text

   iteration   0       1      2      3     4    5    6    7
   r12-1       20,876  3,384  2,516  278   19   10   10   0
   minutes     43      63     53     30    9    2    1    22

At 14 threads the first iteration took 43 minutes against c4's 30 at 8
threads (closure.rst, Detailed route of c4), partly beside CI runs, so the
larger thread count did not shorten detailed routing on this machine.
The stage changed no cell that needed routing, and its last timing was on
the global router's estimate, which its slew repair had left in place.
Sign-off's reading below is the measure of this database.

Sign-off of r12-1, first reading
--------------------------------

``signoff run signoff/sge.toml`` on r12-1's final database, in the run's
clone at 7e1ce80, started at 21:03. By 21:17 these checks had ended; the
session stopped before the rest (drc, rtl, gatesim, mutants, coverage,
power, ir, faults, goals, record) and before the IR-drop ECO, the views and
the ``sge_eco`` run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, size, structure, grid, design, equiv, crossings,
       parasitics, lvs, constrained, exceptions, sdc, bench
     - PASS (crossings 7 of 7 with release 1.2's synchronisers)
   * - slack
     - PASS, 36 of 36, in both modes at SS, TT and FF
   * - corners
     - PASS
   * - electrical
     - FAIL, 7 of 13: 40 to 51 pins over the 320 ps slew limit in each
       mode and corner, the worst the SE pins of the reorder unit's clock
       gate copies (``u_reorder.g_entry[2].u_gate.u_cell_clone_5/SE``,
       333 ps at SS, 344 ps at FF)
   * - clocks
     - FAIL, 13 of 16: port skew of ``clk`` 48.8 ps against 47.05 ps
       (``u_request.held_request[51]`` at 422.7 ps, mean 373.9 ps, 3 of
       1,109 port registers over), and clock-pin slew at TT 80.5 ps
       against 60 ps (``u_reorder.verdict_data[27]``, 3 of 7,699 pins)

The slew misses are on the scan enable's nets, as in c3 (closure.rst,
Detailed route), and the timing ECO's slew step swapped only two drivers.
Both need a repair of those nets and of the three late clock pins before
the run can pass.

Timing ECO for the sign-off misses
----------------------------------

The three misses of the first reading have one cause each, read on r12-1's
routed database with the flow's timer and the detailed routing's
extraction:

- The scan enable reaches 69 pins of the reorder unit's clock gate clones
  and registers over 50 by 29 um from ``wire9014``, a BUFx16f, and 64 more
  from ``wire9015``. The drivers are already the largest buffer in the
  fastest flavour, and ``repair_design``, which times on the global
  router's estimate, found no net to repair.
- ``clkbuf_leaf_146_clk``, with the tree's delay buffers above it, stands at
  x = 126 um, and its ten sinks at x = 166 to 182 um. The farthest pin,
  ``u_reorder.verdict_data[27]``, reads 63 ps of slew at SS in the flow and
  80 ps at every corner in sign-off, behind a BUFx24 in SLVT.
- ``u_request.held_request[50]`` to ``[52]`` sit behind a clock gate clone,
  a leaf buffer and a chain of three delay buffers, and arrive latest of the
  1,109 port registers.

The timing ECO gained three steps (commit c676c6e):

- threshold-voltage swaps in the tree above the port register farthest
  from the port registers' mean, until each lies within 5% of the period
  less 8 ps of it, which needs no routing;
- a move of a clock driver that its largest, fastest buffer leaves over the
  clock-pin limit to the middle of its sinks, with the tree's dummy loads
  on its net;
- a split of each net still over the slew limit into groups of at most 24
  loads, each group but the nearest driven by a BUFx4f at its centroid.

Clock-pin slew and port skew now count among the failures that the stage
mends on its extracted routing. The last two steps need routing, and that
did not converge:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Scratch folder, 8 threads, BUFx16f as the split buffer
     - first pass left two shorts at (119.7, 105.4) um; the second pass
       stopped with DRT-0218 and a DRT-0215 on every pin of the neighbour
       net ``net6292``, both with only its wires destroyed and with the
       global router given the net again
   * - The same with a repair iteration that ripped up every net of its
       workers
     - 93 s, both shorts left
   * - BUFx4f as the split buffer, in the scratch folder and then in
       r12-1's clone (c676c6e, 14 threads)
     - first pass clean (27 nets: 8 of the changed cells, 19 crossing
       them); the router's checker then found 38 markers against held
       nets, and the marker rounds of about 12 minutes each left 17 and then
       25 markers, with 8 and then 18 router violations; stopped in the
       third round
   * - Nothing held as special wires (b976458)
     - still in the first iteration after 77 minutes with no output past
       guide processing; stopped, and reverted

runs/closure.rst (Routing of the timing ECO) had already recorded for c5
that routing with nothing held reported thousands of violations by 30% of
the first iteration, and that marker rounds on rerouted nets did not
converge. The move and the split now run only when ``eco_reroute_repairs``
is set in flow/scripts/eco_timing.tcl, and it is not. A net that a later
pass routes again gets back the guides that it had before the first pass,
and four more repair iterations follow the first three. No run has reached
a second pass since, so that path is untried.

Two more faults of the stage showed on these runs. With no cell changed, it
timed its output on the global router's estimate, which ``repair_design``
had left in place, so run r12-1's first figures after the stage (setup
+11.6 ps, hold +0.9 ps at FF) were on that estimate. With the new failure
kinds that estimate put 168 clock pins over the limit, and the swaps that
mended them missed hold by 39.9 ps. The stage now reads the detailed
routing's SPEF again in that case (commit b67d3a8).

The timing ECO at b67d3a8 on r12-1, in its clone, 14 threads:

.. code-block:: text

   eco    90.9 s: timed the input, 55 pins over the slew limit; 20 register clock pins over 60.0 ps; 3 port registers beyond the port skew window
   port skew: 3 tree cells swapped, 1109 port registers, mean 396.5 ps, farthest u_request.held_request[51]$_DFF_P_/CLK at 39.0 ps from it
   after the timing ECO: setup at slow corner, worst slack 10.9 ps, total negative slack 0.0 ps
   after the timing ECO: hold at slow corner, worst slack 13.9 ps, total negative slack 0.0 ps
   after the timing ECO: hold at fast corner, worst slack 1.1 ps, total negative slack 0.0 ps
   eco   234.5 s: timed the output, 51 pins over the slew limit; 18 register clock pins over 60.0 ps

These figures are on the detailed routing's extraction. The 18 clock pins
are over the stage's own 60 ps at SS; sign-off holds them to 60 ps at TT.

Sign-off of r12-1 after the timing ECO
--------------------------------------

.. image:: routed_r12_1.png

Run r12-1's final database after the timing ECO of b67d3a8, drawn by
scripts/layout_picture.py: standard cells by unit, memories in blue, the
notch shaded. The reorder unit's registers (brown) fill the strip between
the protocol memory and the notch, where the clock leaves stood off to the
west.


``signoff run signoff/sge.toml -j 8`` on that database, in the run's clone
at b67d3a8, took 35 minutes and ended SIGNOFF OPEN (26 checks passed;
clocks, electrical and record open):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, size, structure, design, grid, crossings, parasitics,
       equiv, slack, corners, lvs, bench, constrained, exceptions, sdc,
       coverage, routing, macros, rtl, gatesim, power, ir, drc, mutants,
       goals
     - PASS: setup +10.9 ps at SS, hold +1.1 ps at FF, +7.7 ps at TT and
       +13.9 ps at SS; port skew 30.2 ps; static drop 2.24% (limit 2.4%)
       without the IR-drop ECO; drc on 95 of 475 windows
   * - clocks
     - OPEN, 14 of 16: the port skew items pass; clock-pin slew at TT
       80.5 ps against 60 ps on ``u_reorder.verdict_data[27]``, 3 of 7,699
       pins, in both modes
   * - electrical
     - OPEN, 7 of 13: 40 to 51 scan-enable pins over 320 ps in each mode
       and corner, up to 344 ps at FF
   * - faults
     - PASS, 10 of 10, R32 among them
   * - record
     - OPEN: release 1.1's figures stand in runs/signoff.csv, and the
       virus window and excepted endpoints differ from them

Causes at the source
--------------------

The two open items were traced back to the clock tree stage in a scratch
clone (flow/scripts/cts.tcl run from r12-1's placed database at 4 threads,
not through make):

- The tree builder reports ``CTS-0201 8 blockages from hard placement
  blockages and placed macros``. With 13 memories and the notch, some
  shapes were merged, and a merged box that spans the notch, the memories
  of engines 0 and 1 and the protocol memory covers the strip where the
  reorder unit's registers stand. In 7_cts.odb 26 clock drivers stand more
  than 25 um from the centroid of their sinks, on the lines x = 126 um,
  y = 38 um and x = 244 um, and ``clkbuf_leaf_146_clk`` is one of them.
  That the merge moved them is inferred from the positions and was not
  confirmed in the tool.
- ``wire8770`` drives 70 scan-enable pins from placement on. The clock gate
  clones of cts.tcl join their gate's scan-enable net, and the later slew
  repair, with no fanout limit, split it into two repeaters of 69 and 64
  pins. ``net9005`` reads 200.5 ps at placement, 252.8 ps on the global
  router's estimate (under the 272 ps that its 15% margin allows) and
  332.6 ps on the final SPEF.

A change to cts.tcl alone, which moves each leaf farther than 25 um from its
sinks to their centroid with its dummy loads, and splits every scan-enable
net of more than 24 pins into groups within 25 um, each with a BUFx4, gave
at global route, against r12-1:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12-1
     - Trial
   * - Clock drivers over 25 um from their sinks
     - 26
     - 2
   * - ``clkbuf_leaf_146_clk``
     - x = 126.0 um
     - x = 176.4 um
   * - Most scan-enable pins on a net
     - 99
     - 24
   * - Worst scan-enable slew, global router's estimate
     - 252.8 ps
     - 150.7 ps
   * - Setup at SS
     - +29.1 ps
     - +14.9 ps
   * - Hold at SS and FF
     - +22.2 and +7.0 ps
     - +16.7 and +10.1 ps
   * - Overflow
     - 0
     - 0

The trial moved 170 leaves, since it measured from the cell's corner, and
split 132 nets with 475 buffers, more than the two failing nets needed. The
loss of 14 ps of setup was not explained, and the trial was not routed in
detail, extracted or checked for shift-mode hold. The change is not in the
flow yet; it needs a new run from the clock tree stage, about four hours on
this machine.

Writes without a stall
----------------------

The commit of 7e1ce80 held every busy engine's walk for two cycles a write.
At seven matches a walk has no spare cycle, so lookups fell below one per
8/E cycles while action words or counters were written. A second stream in
``+test=throughput`` (``+test=write_throughput`` alone) now offers 1,200
lookups of seven counted matches with ``request_valid`` high in every cycle,
while the AHB-Lite slave writes counters 200 to 255 or rewrites a matching
rule's action word with its current value, each transfer started as soon as
the previous one ends. It measures the interval over the middle 960
lookups. On cf30d55's RTL:

.. code-block:: text

   throughput: lookup interval 2.768 cycles with 3 engines while the bus writes, at most 2.667 allowed
   (ENGINES = 1: 8.291 cycles, at most 8)

In 46f5f78 each engine takes a write in its own free slot again, as
release 1.1 did, so no walk is held. An engine that has not finished a write
when a core reset comes (still requested, or taken and not yet in its
memory) sets a flag on the reset edge and writes the memory on the next
edge, from the address and data that the configuration unit still holds.
The handshake copies no new transfer before the recovery ends, so they are
still valid then. A write that reached the engines therefore takes effect in
every engine.

.. list-table::
   :header-rows: 1

   * - Check, at a507b42
     - Result
   * - ``make bench``
     - PASS, 12 of 12 runs; interval 2.66 cycles polled and 2.667 written
       with 3 engines, base latency 12, virus window 9,537.5 to 14,030 ns
   * - ``make bench-engines``
     - PASS: throughput, write_throughput and core_reset at 1 and 2
       engines; written stream 8.000 and 4.000 cycles
   * - ``make mutants``
     - PASS, 96.7%, 90% in control logic; survivors 100 and 108
   * - ``make coverage``
     - PASS, 99.2% of lines, 98.9% of branches
   * - R32's patch (the completion removed), ``write_stall.patch``
       (cf30d55's stall put back) and R2's patch, rewritten for the new
       bank write port
     - each caught by its run (core_reset, throughput, collision) in a
       scratch copy with sign-off's faults check
   * - ``signoff run signoff/sge.toml --only faults``
     - PASS, 11 of 11 planted faults caught

Survivor 100 sticks bit 30 of engine 1's counter increment at 0. A counter
write sets bank 1 to zero, so the bit is reached only after 2^30 increments
in that engine, which no bench run can make. Survivor 108 sticks
``stage2_read`` at 0 in engine 0's forwarding from stage 2. A read in stage 2
holds the value that the bank and the stage 3 register already give, so by
reasoning the mutant changes no result. Neither was settled by a test.

The throughput run's polled stream counts 287 gaps between its first and
last measured acceptance, so an edge of its window can add a cycle. It
passes at three engines where its window happens to start, and was left as
it is. ``make bench-engines`` uses its own latch model of the kit's clock
gate and does not make sign-off's checks of clock periods and reset timing.

The clock tree change
---------------------

The change to cts.tcl measured above was reworked before the new run. A
leaf is now measured from its centre, and it moves only after the trees
are balanced and the scan chains ordered, so that the tree builder's own
far leaves are the ones taken. A scan enable net is split only when it has
more than 48 pins and spreads over more than 50 um, into groups of at most
24 pins within 25 um, each behind a BUFx4, ahead of the slew repair.
``wire8770``'s net of 202 pins, which the gate clones had joined, is one of
them. Run from r12-1's placed database at 4 threads in a scratch clone:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12-1
     - Reworked change
   * - Leaves moved
     - 
     - 26
   * - Scan enable nets split
     - 
     - 19
   * - Clock drivers over 25 um from their sinks, after the stage
     - 26
     - 0
   * - Most scan-enable pins on a net, after the stage
     - 124
     - 75
   * - Setup at SS after the stage
     - +0.1 ps
     - +1.5 ps
   * - Hold at SS and FF after the stage
     - +10.5 and -6.2 ps
     - +10.9 and -7.0 ps
   * - Setup at SS after global route
     - +29.1 ps
     - +22.5 ps
   * - Hold at SS and FF after global route
     - +22.2 and +7.0 ps
     - +18.4 and +0.4 ps

The IR-drop ECO on r12-1
------------------------

After the ``sge`` reading above, ``make eco`` on r12-1's database stopped:

.. code-block:: text

   [ERROR FLW-0112] after 4 passes 7 VDD and 0 VSS places are over 1.97%,
   worst VDD 2.028% and VSS 1.822%

Each pass drew M7 straps over the same seven places, and the worst moved
from 14.20 to 14.19 mV. The places lie on one cell row's VDD rail at
y = 38.61 um, x = 171.1 to 178.7 um, under the protocol vector memory. The
memories' grid halo ends the M5 straps at y = 38.632 um, 1 nm short of the
box of a via stack to that rail, so pdngen gave the rail's seven crossings
with M5 no stack over 43 um. The next rail down, fed normally, read 4.3 mV
at the same x, so about 10 of the 14.3 mV lay in the M1 and M2 rail, which
upper straps do not reach. Across the die 7 VDD and 7 VSS crossings lack a
stack, out of about 6,300 a net.

The ECO (0abb1e2) now copies the nearest existing V2-to-V4 stack onto each
unfed crossing of a hot region's rails, and a region whose worst rail got
stacks takes no upper straps in that pass. Run on r12-1's database in a
scratch clone at 4 threads (by the stage command, without ``make eco``'s
GDS and second region DRC), pass 1 added 2 stacks, with 2 crossings
blocked by M4 wires, and the other regions' straps. The next analysis read
VDD 1.894% and VSS 1.822%, and the stage ended, with the rail at 7.1 mV,
six rerouted nets clean and the region DRC passing. The ``sge_eco``
sign-off was not run on it. If every unfed crossing of a hot rail is
blocked, the ECO falls back to straps and can stop again. The cause lies in
the grid script's halo, which a later floorplan should make a multiple of
the rail pitch; that was left, because it changes every stage.

Run r12-2
---------

Run r12-2 takes 46f5f78's RTL with the flow of c07b001 (the clock tree
change, 8 threads) through make in the working build, and routes in detail
at 14 threads from 3676d4c. The other commits of this record change only
the ECO stages, the bench and documents.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 142 s
     - 35,370 cells, 4,886.3 um2 of standard cells (r12-1: 35,196 and
       4,872.2 um2)
   * - Floorplan to detailed placement
     - 341 s
     - die, notch and L core as r12-1
   * - Clock trees
     - 535 s
     - 26 leaves moved, 18 scan enable nets split; 41,327 cells; setup
       +0.9 ps at SS, hold +20.6 ps at SS and +9.5 ps at FF (r12-1: +0.1,
       +10.5 and -6.2)
   * - Global route
     - 962 s
     - overflow 0, 41,662 cells, 6,358.4 um2; setup +14.6 ps, hold
       +19.5 ps at SS and +6.8 ps at FF (r12-1: +29.1, +22.2 and +7.0); no
       clock driver over 25 um from its sinks, at most 82 scan-enable pins
       on a net

The worst setup path at global route runs from the ``request_valid`` port
to ``u_request.fresh`` (+14.6 ps). The next, in engine 1's walk, has
+30.0 ps. The loss against r12-1 was not traced further. Detailed routing
started from this database.

Detailed routing first ran at 8 threads, beside CI (4 jobs) and the bench
checks. Its first iteration took 61 minutes and left 19,493 violations,
and its second reached 30% after 44 minutes, with the faults check beside
it. r12-1's second iteration took 63 minutes in all at 14 threads, so 8
threads routed at about half the speed on this machine, and the estimate
for the whole stage rose to about seven hours. The stage was stopped and
restarted from the same global route database at 14 threads
(``DETAIL_ROUTE_THREADS``, 3676d4c), which keeps the other stages at 8.

.. code-block:: text

   iteration   0       1 (stopped at 30%)
   8 threads   19,493  14,814
   minutes     61      44

At 14 threads the router's violations after each iteration were, with
r12-1's for comparison:

.. code-block:: text

   iteration   0       1      2      3     4
   r12-2       19,493  3,226  2,585  157   (66 at 60% of the iteration)
   minutes     37      60     51     28
   r12-1       20,876  3,384  2,516  278   19

The stage ended with 0 violations and 0 antenna violations after
13,540 s. On its own extraction setup read -5.1 ps at SS and hold +2.6 ps
at SS and -4.3 ps at FF.

The timing ECO of r12-2
-----------------------

The worst setup path at global route and after detailed routing runs from
``request_valid`` through the hold cell ``hold10873`` (HB4xp67), which the
global routing stage's hold repair put beside the port's input buffer, to an
AND3 58 um away in front of ``u_request.fresh``. The AND3's input read
359 ps of slew at SS. The other 46 pins over the 320 ps slew limit are the
loads of ``net8576``: 94 NAND2 and OA211 inputs within 20 by 9 um, driven
by a BUFx10 at the end of a chain of three placement buffers from the
configuration register ``u_config.table_set[0]``. Its routed tree on M2 and
M3 gave 376 ps at the far pins, with 63 ps at the driver.

The stage ran three times on the routed database; the first two were
stopped.

.. list-table::
   :header-rows: 1

   * - Commit
     - What the stage did
     - Outcome
   * - d6316e8
     - swaps (58 clock tree cells, 11 for port skew, 2 slew drivers, 1 data
       cell), then hold repair to the closure's 10 ps margin: 63 hold
       buffers; repair_design on the global router's estimate stopped with
       RSZ-0074 on 50 nets in turn and repaired nothing, and the hold
       leftovers, timed on that estimate, took 364 delay cells; 1,129 nets
       routed again, 0 router violations after 1,861 s
     - the router's checker ran on each net's box at about 7 s a net (345
       of 1,129 in 39 minutes); stopped by the end of the session
   * - b3fe9ab
     - the same swaps; ``net8576`` split into four groups of at most 24
       loads, three behind a BUFx4f; no repair_design; hold buffers and
       leftovers on the extraction: 66 new or resized cells, 253 nets
     - 0 router violations, then 114 checker markers over the whole die
       (99 corner spacing), and the first marker round, on 64 nets, stood
       at 25 router violations after 11 minutes; stopped
   * - 897b82c
     - hold repaired to 2 ps: 3 hold buffers and the split, 6 cells, 23
       nets; FF hold +2.1 ps before routing
     - 0 router violations, 14 markers; the rounds left 6, 9 and then 12
       violations, most of them shorts to the rounds' own obstructions
       over the pins of one OA211x2; stopped in the third round
   * - 4ccf214
     - a marker's held partner of at most 4 pins on a cell of the marker's
       own net is routed again with it, and no obstruction lies over a pin
       of a net being routed
     - 14, 6, 3, 3 and 3 markers after the first pass and rounds 1 to 4,
       each round with 0 router violations; the three that stood lay
       between nets routed over the new cells and held neighbours that
       share no cell with them. The fourth round's session read
       eco_markers.tcl while it was being edited, and after its check
       stopped on a command that the edit had cut, which ended the stage
   * - 78ae1b8
     - a marker seen in an earlier round also routes its held partner of
       at most 8 pins again
     - 14, 6, 2, 2 and 2 markers; the two partners left had 20 and 21
       pins; stopped in the fourth round
   * - 5139371
     - such a partner is routed again whatever its size, unless it reaches
       a clock pin
     - 14, 6, 7, 3, 4, 2 and 5 markers; the rerouted partners of 20 and 21
       pins brought markers of their own; FLW-0103 after round 6, 2,062 s
       into the stage
   * - 65da825
     - 12 marker rounds
     - stopped in its first pass: on a copy of 5139371's last database, three
       more rounds at 6 threads (the stage's eco_markers.tcl run by hand)
       left 2, 4 and 3 markers, each between a newly rerouted partner and
       its own neighbours, further west each round
   * - bcba1c9
     - partners up to 8 pins again; a marker that comes back keeps its
       obstruction even over a pin of a net being routed; 12 rounds
     - 14, 6, 2 and 2 markers; round 3 left no checker marker, only two
       shorts of ``_06780_`` to the round's own obstructions, which the
       round put back among the markers; stopped in round 4
   * - fce3cf4
     - a short to one of the round's own obstructions is no marker for the
       next round
     - 14, 6, 2 and 0 markers; the stage ended after 1,508 s

The stage at fce3cf4, 8 threads, from the routed database of 13,540 s:

.. code-block:: text

   eco    90.8 s: timed the input, setup at the slow corner -5.1 ps; hold at the fast corner -4.3 ps; 47 pins over the slew limit; 40 port registers beyond the port skew window
   after the swaps: hold at fast corner, worst slack -2.3 ps, total negative slack -2.3 ps
   slew: net8576 split, 94 loads in 4 groups, driver place8576
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco   143.1 s: repaired with 6 new or resized cells
   eco route: 10 nets of changed cells, 13 nets over them
   eco   664.4 s: the router's checker found 14 markers between 23 routed nets and their neighbours
   eco  1400.0 s: marker round 3: 0 markers left
   after the timing ECO: setup at slow corner, worst slack 14.6 ps, total negative slack 0.0 ps
   after the timing ECO: hold at slow corner, worst slack 14.3 ps, total negative slack 0.0 ps
   after the timing ECO: hold at fast corner, worst slack 2.1 ps, total negative slack 0.0 ps
   eco  1494.0 s: timed the output, 6 port registers beyond the port skew window

The figures after the ECO are on its own extraction of the changed
database. No pin is over the slew limit there. The port skew window is the
stage's own (5% of the period less 8 ps, 39.05 ps), under sign-off's
47.05 ps. The final stage took 144 s and the GDS 10 s.

.. image:: routed_r12_2.png

Run r12-2's final database, drawn by scripts/layout_picture.py: standard
cells by unit, memories in blue, the notch shaded.


Sign-off of r12-2
-----------------

``signoff run signoff/sge.toml -j 14 --record`` on r12-2's final database
(build/signoff/sge, commit fce3cf4 with the documents of 372359a) took
25 minutes. Every check that judges the design passed: 27 passed, and
frozen, antenna, rebuilt and levels were not applicable. The verdict was
SIGNOFF FAIL only because the pending rows ``sge:clocks``,
``sge:electrical`` and ``sge:record``, written for r12-1 and for the
unrecorded layout, no longer covered a failure ("nothing fails under the
pending row: remove the row"). The rows are removed, and the run wrote
r12-2's ``sge`` figures to runs/signoff.csv; the ``sge_eco`` rows there are
still release 1.1's.

.. list-table::
   :header-rows: 1

   * - Check
     - r12-2
     - r12-1 (for comparison)
   * - slack, both modes
     - setup +14.6 ps at SS; hold +2.1 ps at FF, +9.9 ps at TT, +14.3 ps
       at SS
     - +10.9 ps; +1.1, +7.7 and +13.9 ps
   * - clocks
     - clock-pin slew 38.5 ps at TT (at most 60 ps); port skew of ``clk``
       45.3 ps at SS (at most 47.05 ps)
     - 80.5 ps, failed; 30.2 ps
   * - electrical
     - no pin over the slew limit; worst 316.9 ps at SS on
       ``g_engine[0].u_engine.next_vector[223]``, 274.5 ps at TT and FF on
       a scan-enable split buffer
     - 40 to 51 scan-enable pins over, up to 344 ps, failed
   * - ir (``sge``, before the IR-drop ECO)
     - VDD 2.105% at ``clkbuf_leaf_125_clk`` (234.1, 88.3) um, VSS 1.652%
       (at most 2.4%)
     - VDD 2.24%
   * - power, routing, drc, lvs
     - 40.32 mW at TT on the virus window; 0 router violations, opens or
       shorts, 481,551 um of wire; DRC clean on the 95 of 475 windows that
       sign-off draws; LVS by metal trace to pins
     - 
   * - bench, faults, mutants, coverage, goals
     - twelve runs pass; 11 of 11 faults caught; mutants 96.7% and 90% in
       control logic; 99.15% of lines and 98.9% of branches; 7.98 lookups
       interval times engines, base latency 12
     - 

With the three rows removed, a second whole run (``signoff run
signoff/sge.toml -j 10``, build/signoff/sge_r2, beside the IR-drop ECO)
ended ``SIGNOFF PASS sge: 30 passed; not applicable: frozen, antenna,
rebuilt, levels``, the record compared (21 of 21 items).

The port skew passes by 1.75 ps and the worst pin slew by 3.1 ps; the
timing ECO's own port skew window is 8 ps under sign-off's, and its slew
step judges against the full limit.

Weaknesses noticed on r12-2
---------------------------

- The margins are slim: hold +2.1 ps at FF, port skew 1.75 ps under its
  limit, and the worst pin slew 3.1 ps under its limit. The timing ECO
  repairs hold to 2 ps on its own extraction.
- The ECO's marker rounds cleared r12-2's markers only in their seventh
  version, with rules read off this run: a held partner is routed again
  when it shares a cell with the marker's net and has at most 4 pins, or
  when the marker comes back and it has at most 8; a returning marker keeps
  its obstruction over pins; a short to a round's own obstruction is no
  marker. Other databases may need more rounds, or none of these rules may
  suffice.
- The slow nets that the ECO meets (``net8576``, the hold cell on
  ``request_valid``) come from the stages before routing, whose slew repair
  left no margin for the routed wires. A slew margin there would spare the
  ECO its routing; it changes every stage from global route on, and was
  not tried.
- The grid's memory halo leaves 7 VDD and 7 VSS rail crossings without a via
  stack; the IR-drop ECO patches them where hot.

Rebuild of r12-2 from an empty build
------------------------------------

The build folder of r12-2 was lost with its machine before the IR-drop ECO
had been recorded. ``make gds`` at fbfc786, whose flow inputs are those of
r12-2 (the ECO's limit of 12 marker rounds, set after r12-2's timing ECO,
was not reached there), rebuilt it from an empty build at 8 threads and
detailed routing at 14, with nothing else running beside the router:

.. code-block:: text

   stage            time      result
   synthesis        109 s     35,370 cells
   floorplan to
   detail place     267 s
   clock trees      416 s
   global route     761 s     hold +19.5 ps at SS, +6.8 ps at FF, as r12-2
   detail route     8,730 s   19,493 violations after the first iteration,
                              0 at the end, as r12-2 (13,540 s beside other jobs)
   timing ECO       1,266 s   setup -5.1 / hold -4.3 ps on entry; 3 hold buffers,
                              net8576 split; markers 14, 6, 2, 0; setup +14.6 ps,
                              hold +2.1 ps at FF
   final, GDS       145 s     41,668 cells, 6,359.1 um2

Every figure that the logs print matches r12-2's. A whole ``signoff run
signoff/sge.toml -j 14`` on the rebuilt final database (build/signoff/sge,
19 minutes) ended ``SIGNOFF PASS sge: 30 passed; not applicable: frozen,
antenna, rebuilt, levels``, with the record of r12-2 compared and equal
(21 of 21 items). That run is the input of the IR-drop ECO below.

The IR-drop ECO of r12-2
------------------------

``make eco`` (4 threads, 23 minutes with its GDS and region DRC) read the
``sge`` run's drop, parasitics and instance power and cleared every place
over the target less its guard (1.97%) in two passes:

.. code-block:: text

   own analysis      VDD               VSS
   before            14.73 mV 2.10%    11.56 mV 1.65%    30 VDD places over 1.97%
   after pass 1      13.97 mV 2.00%    11.62 mV 1.66%    7 over
   after pass 2      13.56 mV 1.94%    10.44 mV 1.49%    0 over

Pass 1 drew 5 M7 straps and 8 M8 extensions over the hot spot at the east
edge of the south arm; pass 2 drew 7 M7 straps and moved the clock leaf
buffers ``clkbuf_leaf_160_clk``, ``clkbuf_leaf_161_clk`` and
``clkbuf_leaf_248_clk`` out of the hot spot at (152, 38) um. No rail stack
was needed: no hot place lay on an unfed rail crossing. The 13 nets of the
moved cells and of their neighbours were routed again with 0 router
violations; the router's checker then found one marker, which the marker
rounds cleared in their third round. The region DRC of the three regions
that the ECO changed found no marker of a judged rule and no stock rule that
rose.

Drop of VDD at the virus load at the ``sge`` level and after the ECO, the
colour running from no drop to the target of 14.0 mV (``make eco-ir-maps
ECO_MAP_WIDTH=480``, with ``ECO_MAP_IR`` set to build/signoff/sge/ir and
build/signoff/sge_eco/ir):

.. image:: ir_r12_2_sge_VDD.png

.. image:: ir_r12_2_eco_VDD.png

VSS at both levels:

.. image:: ir_r12_2_sge_VSS.png

.. image:: ir_r12_2_eco_VSS.png

The ECO's database, drawn by scripts/layout_picture.py as above:

.. image:: routed_r12_2_eco.png

``make views`` then took 5 minutes, ``make views-copy`` put the LEF and the
three Liberty views into views/, and ``make views-maps`` drew the maps of
the ``sge_eco`` run.

Sign-off of level ``sge_eco`` and release 1.2
---------------------------------------------

``signoff run signoff/sge_eco.toml -j 11 --record`` on the ECO's database
(build/signoff/sge_eco, 18 minutes, with the pending row ``sge_eco:*``
removed before it) ended ``SIGNOFF PASS sge_eco: 30 passed; not
applicable: antenna, levels, faults, record`` and wrote the level's figures
to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - ``sge_eco``, r12-2
   * - slack, both modes
     - setup +14.6 ps at SS; hold +2.1 ps at FF, +9.9 ps at TT, +14.3 ps
       at SS
   * - clocks
     - clock-pin slew 38.5 ps at TT (at most 60 ps); port skew of ``clk``
       45.3 ps at SS (at most 47.05 ps)
   * - electrical
     - no pin over the slew limit; worst 316.9 ps at SS (at most 320 ps)
   * - ir
     - VDD 1.943% (13.6 mV at ``clkbuf_leaf_125_clk``, 234.1, 88.3 um), VSS
       1.495% (10.5 mV at ``memory_clock_buffer_5``, 135.2, 41.6 um), at
       most 2.4%
   * - power
     - 40.33 mW at TT on the virus window (macros 25.06 mW, clock 10.58 mW)
   * - routing, drc, lvs
     - 0 router violations, opens or shorts, 481,566 um of wire; DRC clean
       on the windows that sign-off draws; LVS by metal trace to pins
   * - rebuilt
     - the committed LEF and Liberty views equal the rebuilt ones
   * - bench, mutants, coverage, goals
     - twelve runs pass; mutants 96.7% and 90% in control logic; 99.15% of
       lines and 98.9% of branches; 7.98 lookups interval times engines,
       base latency 12

Beside that run the own checks ran on the ECO's database, each with its bad
input: floorplan, bump map, utilization (55.3% of the L core), SLVT share
(1,787 of 41,668 cells, 4.3%), clocks (``clk`` insertion at SS 379.4 to
467.0 ps against 470.5 ps, spread 87.7 ps against 94.1 ps), the four-state
reset run, the scan shift through every chain, the LEF check and the region
DRC's bad inputs; then ``make check-ir-target`` on the ``sge_eco`` run (VDD
1.943%, VSS 1.495%, target 2.0%) and its bad twin on the ``sge`` run (VDD
2.105%, rejected). All passed.

The views, the ``sge_eco`` figures and the removal of the pending row were
committed as 4f53f1b. In that commit's checkout, clean but for the build
folder of the runs above, ``make gds eco views`` found every stage up to
date by its stamps, and ``signoff run signoff/sge_eco.toml -j 14 --release``
(build/signoff/sge_eco_rel, 15 minutes) ended ``SIGNOFF PASS sge_eco: 31
passed; not applicable: antenna, levels, faults``, the record compared (21
of 21 items). Release 1.2 is that commit's content with these records.
