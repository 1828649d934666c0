Sign-off run of c3
==================

``signoff run signoff/sge.toml -j 8 --record`` was run on the routed
database of run c3, in both modes at SS, TT and FF. The flow ran at commit
9a1d866 to detailed routing, and the final stage and GDS at db4c1e3. The
timing ECO stage had stopped in its routing (runs/closure.rst, Timing ECO of c3),
so the final stage was run from the detailed-routing database itself. The run
took 19 minutes on 8 jobs. The verdict was:

.. code-block:: text

   SIGNOFF FAIL sge (not signed off): 24 passed; failed: ir, drc, slack, clocks; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, record

ir and drc failed only on route-f5's rows in signoff/pending, which nothing
fails under any more, and the clocks check failed on its slew row for the
same reason. Those rows are removed, and every item that did fail now
stands in signoff/pending with its figure. runs/signoff.csv holds the run's
figures, as written by ``--record``. A second whole run on the same database
with the new pending list (``-j 4``, without ``--record``) ended:

.. code-block:: text

   SIGNOFF OPEN sge (not signed off): 27 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels

.. image:: routed.png

The picture is the final database of c3 (standard cells by unit, memories in
blue, notch shaded).

Results by check
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Verdict
     - Figure or reason
   * - lock, design, size, structure, crossings, equiv, rtl, goals
     - pass
     - die 45,875 um2 within the goal of 45,400 to 46,350 um2
   * - bench, coverage, mutants, gatesim, faults
     - pass
     - 2.66 cycles a lookup with 3 engines, base latency 12, and each of
       the 9 planted faults fails the bench
   * - placement, macros, grid, routing, lvs, parasitics, corners
     - pass
     - no router violation
   * - sdc, constrained, exceptions
     - pass
     - 10 exceptions on 332 endpoints
   * - power
     - pass
     - 37.8 mW on the virus window at TT
   * - ir
     - pass (rows removed)
     - VDD 2.38% (16.7 mV), VSS 1.85% (12.9 mV), against 2.4%
   * - drc
     - pass (rows removed)
     - no marker beyond the rules that stock blocks break, on 95 of 475
       windows
   * - clocks
     - fail
     - slew met at TT (worst 47.3 ps, none of 7,687 pins over 60 ps);
       port skew of ``clk`` 72.3 ps at SS against 47.1 ps on 25 of 1,107
       port registers
   * - slack
     - fail
     - setup -56.5 ps at SS on 168 endpoints; hold -6.1 ps at SS and -33.2 ps
       at FF; pulse width met
   * - electrical
     - open
     - slew 1.26 ns at SS against 320 ps on 610 pins

Against route-f5
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-f5
     - c3
   * - IR drop, VDD and VSS (%)
     - 3.85, 2.96
     - 2.38, 1.85
   * - DRC markers judged
     - 281
     - 0
   * - Clock-pin slew at TT (ps, pins over 60)
     - 465 (326)
     - 47.3 (0)
   * - Setup at SS (ps, endpoints)
     - -56.4 (18)
     - -56.5 (168)
   * - Hold at FF (ps)
     - -26.4
     - -33.2
   * - Pulse width at SS (ps)
     - -5.4
     - met
   * - Electrical slew at SS (pins over 320 ps)
     - 44
     - 610
   * - Port skew of ``clk`` at SS (ps)
     - met
     - 72.3
   * - Power at TT (mW)
     - 34.2
     - 37.8
   * - Standard cells, area (um2)
     - 43,610, 6,513
     - 41,140, 6,289

The grid above M6 cleared both the IR drop and the DRC markers, and the gate
copies at ICGx5 cleared the clock-pin slew and pulse width. The worst VDD
drop is now at a memory's clock buffer on the east edge of the south arm
(234.1, 98.0) um, 0.02 points under the limit, and the worst VSS drop at the
leaf buffer beside it.

The ten worst drops of each rail, from ``scripts/ir_worst.py``:

.. code-block:: text

   VDD: 101500 places, worst 10
      drop (mV)  % of supply  layer    x (um)    y (um)  region
          16.68         2.38     M1    234.14     98.01  south arm
          16.64         2.38     M1    234.52     98.01  south arm
          16.39         2.34     M1    234.04     98.01  south arm
          16.02         2.29     M1    233.79     98.01  south arm
          16.02         2.29     M1    233.71     98.01  south arm
          15.66         2.24     M1    233.58     98.01  south arm
          15.66         2.24     M1    233.50     98.01  south arm
          15.32         2.19     M1    233.39     98.01  south arm
          15.32         2.19     M1    233.28     98.01  south arm
          15.07         2.15     M1    233.09     98.01  south arm
   VSS: 101654 places, worst 10
      drop (mV)  % of supply  layer    x (um)    y (um)  region
          12.95         1.85     M1    234.14     98.28  south arm
          12.90         1.84     M1    234.52     98.28  south arm
          12.21         1.75     M1    233.79     98.28  south arm
          12.21         1.75     M1    233.71     98.28  south arm
          12.05         1.72     M1    149.58     38.34  south arm
          12.04         1.72     M1    149.34     38.34  south arm
          12.04         1.72     M1    149.23     38.34  south arm
          12.04         1.72     M1    149.04     38.34  south arm
          12.04         1.72     M1    148.69     38.34  south arm
          12.04         1.72     M1    148.63     38.34  south arm

What fails and why
------------------

- Setup and hold: the run judged the database before the timing ECO. The
  worst setup path runs from ``verdict_ready`` into the reorder unit's
  verdict data, whose registers are clocked late, and the hold misses at FF
  end in the search unit's stage-1 address flags.
- Port skew: the reorder unit's head registers are clocked 72 ps after the
  mean of the port registers at SS. They hang on the two latest leaves of
  the tree (``clkbuf_leaf_76`` and ``clkbuf_leaf_77``, about 658 ps at global
  route).
- Electrical slew: the clock gates' SE pins sit on scan-enable nets of about
  135 loads that run on M2 and M3, and 63 clock pins of gate copies hang on
  nets of the tree's own steps with 31 to 84 loads.

The own checks on the same database: utilization (55.1%), SLVT share (4.7%),
bump map, the four-state reset run and the scan shift through every chain
passed. The floorplan check passed on the final database, after it was taught
to read routed wires, and failed its scan stitching on the placed database,
because the clock-tree stage rewrites the chain file (``make signoff`` now
checks the final database). The clock check failed, as listed in
signoff/pending. ``make views`` built the hand-off views of c3 in about
4 minutes (Liberty at SS, TT and FF in 48, 44 and 51 s, one session a
corner), and the LEF check passed on them. ``make drc-region-bad`` stopped on
c3's GDS before any case ran: its generator places a test strap between two
M8 straps of the grid, and the gap between the new M8 straps (5.4 um pitch,
1.6 um wide) is 3.8 um, too small for it. The cases must move to a layer
with room, and until then the region DRC has no bad-input run on the
current grid. (Later: the cases moved to M9, between the VDD and VSS straps of a bump
column, and ``make drc-region-bad`` ran them on c5's GDS, the close strap
failing on M9.S.8 as it must; see runs/drc_region.rst.)
