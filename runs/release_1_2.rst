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
       +0.9 ps at FF

The router's violations after each iteration:

.. code-block:: text

   iteration   0       1      2      3     4    5    6    7
   r12-1       20,876  3,384  2,516  278   19   10   10   0
   minutes     43      63     53     30    9    2    1    22

At 14 threads the first iteration took 43 minutes against c4's 30 at 8
threads (closure.rst, Detailed route of c4), partly beside CI runs, so the
larger thread count did not shorten detailed routing on this machine.
Hold at FF is 0.9 ps on the flow's own extraction, under c7's 2.2 ps at
sign-off.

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
the run can pass. Nothing of this was tried in this session.
