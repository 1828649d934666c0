Functional ECO of the core-reset recovery (release 1.2)
=======================================================

Release 1.2 changes the restart of the AHB-Lite handshake after a core reset
(Salzwedel-SGE specification, section Four-phase handshake) as a functional
ECO on the ``sge_eco`` database of release 1.1. The RTL and bench changes
are patches in ``eco/``, and the level is ``sge_reset_eco``. This record
keeps the runs of the change up to the point where the stage was retired
(The stage is retired, below).

The failing run on release 1.1's RTL
------------------------------------

``make reset-eco-released-bench`` applies the bench patch alone to a copy of
the released RTL and runs the bench under ``signoff``. It passes only when
``+test=clock_ratio`` fails and the other eleven runs pass. It passed:

.. code-block:: text

   BENCH FAIL clock_ratio: write of a50901e3 to 6bbc answered ERROR, started at
   hclk edge 17337, 6 edges after C0 and 5 after C1 of the last core reset (1 clk cycles)

The run failed in its part with ``hclk`` as fast as ``clk`` (0.941 ns).
The transfer started more than 3 ``hclk`` edges after the one-cycle core
reset and got ERROR with no effect: release 1.1's 16-cycle wait then spans
16 ``hclk`` cycles, and its abort met a transfer that started after the
window that release 1.1's interface specification gives. With ``hclk``
slower than ``clk`` the released RTL passed every trial of the run, at ten
periods from 3.3 to 30.7 ns and, at 9.7 ns, for every core reset of 1 to 39
``clk`` cycles at every offset. The slow-``hclk`` case that the plan of
release 1.2 gives as the reason was therefore not reproduced, and the
failure that justifies the RTL change is the fast-``hclk`` one.

The first patch fails too
-------------------------

``make reset-eco-bench`` on the first RTL patch passes the eleven released runs
and fails ``+test=clock_ratio`` at an ``hclk`` of 2.5 ns:

.. code-block:: text

   BENCH FAIL clock_ratio: read of 6bb8 returned 00000103, holding 9abcdef0

A second one-cycle core reset fell in the last step of the restart. The core
side took the old not-ready acknowledge, left its restart and performed
transfer T1, which the slave then ended with ERROR on seeing the short flag,
setting its flush bit. The slave started the flush while its copy of the
acknowledge still read 0, the late acknowledge of T1 completed the flush,
and the flush's own acknowledge (the read of ``INFO``, 0x103) then answered
the next read. The flush moves the stale acknowledge one transfer later and
does not remove it, so R19 is not fixed. A fix needs the slave to know which
request an acknowledge answers, for example a transfer bit held with the
address and returned beside the acknowledge. The failure stands in
signoff/pending for the bench, mutants and coverage of the level.

The first patch's bench did not catch the planted fault of R16 (the core
side leaves its restart without the not-ready acknowledge): the request
copy's condition alone keeps the core from copying the held transfer again,
and the outcome that the fault changes was one that the interface table
then allowed. Mutant 93 (in the logic of the first patch's flush bit)
survived.

The second patch
----------------

The second RTL patch gives each raised request a transfer bit, answered on
one of two acknowledge lines, sends a flush only after an AHB-Lite reset,
keeps the request low for two ``hclk`` cycles after every fall, and has the
core side check its request copy on the two edges after each copy of the
hold registers (Salzwedel-SGE specification, section Four-phase handshake;
design review, R24 to R31). The specification change was reviewed once
before the RTL was final. Two bench failures on the way shaped it:

* With the transfer bit alone, ``+test=clock_ratio`` failed with ``hclk``
  equal to ``clk``: ``read of 6bb8 returned 00000000, holding 9abcdef0``. A
  one-cycle AHB-Lite reset cut a read, the next transfer's address phase
  reloaded the write flag one ``hclk`` edge later, and the core copied the
  cut read's address with the new write flag and wrote counter 238 (R25).
  The two checks after each copy fixed it.
* With the checks, ``+test=throughput`` stopped with Verilator's
  ``DIDNOTCONVERGE``. The released bench's ``after_drive_point`` can compute
  a delay under its 1 ps precision, which rounds to ``#0``, and a case with
  over 100 request lines in a row then resumed over 100 times in one time
  step. The two extra ``clk`` cycles of every transfer exposed it. The bench
  patch fixes the task.

The bench patch then gained cases for every review row that names the run:
one-cycle AHB-Lite resets (the released reset task stretched them to two
cycles), cuts of transfers with either transfer bit, AHB-Lite resets during
counter transfers while lookups keep the engines busy, core resets while the
flush is in flight, and lone writes around one-cycle core resets. The last
holds a write that starts at C0 or later and gets ERROR to no effect, which
the interface table now states, and that is what catches the R16 fault.

.. list-table::
   :header-rows: 1

   * - Check, on the second patch
     - Result
   * - ``make reset-eco-bench``
     - PASS, 12 of 12 runs, ``+test=clock_ratio`` 265 us simulated
   * - ``make reset-eco-mutants``
     - PASS, 28 of 30 caught (93.3%), 18 of 20 in control logic; every
       mutant drawn in ``u_ahb`` and ``u_handshake`` caught
   * - ``make reset-eco-coverage``
     - PASS, 99.1% of lines, 98.9% of branches; the three branches not
       reached are ``default`` arms
   * - R16 fault, by hand in a copy
     - ``+test=clock_ratio`` fails (``6bbc reads a5610080, which its writes
       and their responses do not allow``) and passes without it
   * - ``make reset-eco-early`` on the patched synthesis
     - PASS: constrained, exceptions, sdc
   * - ``make reset-eco-released-bench``
     - PASS: release 1.1's RTL fails ``+test=clock_ratio`` alone

The ``faults`` check of the level itself has not run, since it needs the
level's database. Six guards of the new logic were mutated by hand and none
changed an outcome in any run: a single check after the copy, no two-cycle
low time of the request, a flush that does not wait for both acknowledge
copies, an acknowledge that wins over the not-ready flag, a not-ready
acknowledge not gated by the request, and a restart that ends on the
acknowledge alone. Each guards against a synchroniser that resolves an edge
late, and in simulation every synchroniser takes exactly two edges, so the
bench cannot show them. They rest on the review.

The change
----------

``make reset-eco-cones`` synthesises the patched copy with the flow's
settings and compares it with the released synthesis, register by register,
by simulating each register's input cone on 4,096 random patterns of the
cone's leaves (register outputs, ports and memory outputs). A structural
comparison found 3,086 changed registers, because ABC maps unchanged logic
differently from one run to the next, so the comparison is by function. A
cone stops at a gate output whose function the released netlist has on a
net that the start database still holds. The ``equiv`` check of the level
is what proves the result.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Names
   * - Added
     - 21
     - ``u_ahb``: ``request_tag``, ``request_flush``, ``request_last``,
       ``flush_pending``, ``flush_active``, ``not_ready_acknowledge``, the
       two stages each of ``u_acknowledge_1_sync`` and ``u_not_ready_sync``,
       and three state bits that the synthesis encodes afresh;
       ``u_handshake``: ``acknowledge[1:0]``, ``access_tag``, ``not_ready``,
       the two stages of ``u_not_ready_acknowledge_sync``, and two more
       state bits of its one-hot state
   * - Removed
     - 10
     - ``u_handshake.settle[3:0]``, ``u_handshake.acknowledge_abort``,
       ``u_handshake.acknowledge`` (now two lines), ``u_ahb.response_abort``,
       the three old state bits of ``u_ahb``
   * - Changed
     - 97
     - ``u_ahb``: ``hrdata[31:0]``, ``state``, ``request``, ``hreadyout``,
       ``hresp``, the first stage of ``u_acknowledge_sync`` and the enables
       of the address and response clock gates; ``u_handshake``:
       ``acknowledge_data[31:0]``, ``access_address[15:2]``,
       ``access_write``, ``access_start``, ``dropped``, ``state`` and the
       enable of the capture gate

The new cones hold 207 gates and read 379 nets. 182 released gates are read
only by the replaced cones. The size targets of the level follow from these
figures by the rule that set the first patch's targets, and were set before
the stage first ran on the second patch (signoff/sge_reset_eco.toml). The
first patch's targets were written after its two trial runs.

Trial runs of the stage
-----------------------

Run reset-r1 swept 581 cells that nothing read, among them 131 delay
inverters of the clock tree and four of its dummy loads, whose outputs are
open by design.
It was stopped by hand. The sweep now removes a cell only when one of its
outputs lost a pin to the change: run reset-r2 swept 145 cells and 154
empty nets.

Run reset-r2 (commit 3c7e6e7, 6 threads) took the stage through routing
and into the marker rounds:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Read and time the start on sign-off's parasitics
     - 46 s
     - setup +10.5 ps at SS, hold +12.9 ps at SS and +2.1 ps at FF
   * - Copy the cones, connect, place, chain, clock, sweep
     - 24 s
     - 174 gates and 11 flops placed, 9 flops removed, 145 cells swept
   * - Repair where timing fails
     - 13 s
     - hold -14.9 ps at FF on 98 endpoints before, 89 hold buffers, then
       setup +10.5 ps, hold +17.8 ps at SS and +10.0 ps at FF (changed nets
       without parasitics)
   * - Route the changed nets with the others held
     - 8 min
     - 530 nets of changed cells and 267 nets over them, 11.7 mm of wire,
       446 violations after the first iteration, 0 after repair, no
       antenna violation
   * - Check the routed nets with the router's checker
     - 33 min
     - 138 markers: 52 end-of-line keep-out, 48 shorts, 10 corner
       spacing, 9 metal spacing
   * - Marker rounds
     - 27 min
     - 138, then 64, then 120 markers; the router left 23 and then 78
       violations in its rounds

The rounds did not converge, so the run was stopped by hand in round 3.
Neither the region DRC, the drop, the IR-drop ECO's passes, the GDS, the
views nor the sign-off of the level ran.

The markers lie far from the slave, on nets of the engines and the vector
memories, and the routed nets span the die. Three choices of the stage made
them so:

* The new cells were held to the box of the slave's and the handshake's
  cells from the 5th to the 95th percentile, 100 to 153 um by 2 to 59 um,
  which takes in the south arm's engine. The core side's new flops landed
  among engine 1's registers, and the acknowledge synchroniser at
  (161, 33) um.
* Each new flop went on its clock's chain where it added the least wire,
  which put the core side's new flops between engine registers, and took
  the scan enable net of the nearest register, a net of 104 pins.
* Every net with a changed pin is routed whole again, the scan enable and
  clock leaf nets included.

The stage now places each new cell within 12 um of the state registers of
its own side, slave or handshake, chains it between two registers of that
side and takes the scan enable and clock leaf of the nearest register of
that side. Run reset-r3 (commit after 3c7e6e7 that holds this change) was
stopped by hand once routing had begun, to check the netlist step: the
slave's new cells stand in (98.6, -9.6) to (127.6, 16.3) um and the
handshake's in (104.2, 25.0) to (131.3, 51.1) um, the new flops went on
chain 7 between slave registers and on chain 3 between handshake
registers, and 276 cells changed. The routing still takes 815 nets, because
the 89 hold buffers and the nets over the new cells count as much as the
cones themselves, so whether the marker rounds now converge is not known.

Routing trials on this session's runs
-------------------------------------

Run reset-r4 (first patch, 8 threads) destroyed only the nets of changed
cells and let the detailed router route them among the other nets' wires in
its own incremental mode, with no net held. Its first iteration over the
whole die had found 12,810 violations at 80% after 20 minutes, and it was
stopped. A probe that also destroyed the 271 nets over the new cells found
6,003 at 30% and was stopped too. Routing among live neighbours lets the
router rip them up, so this mode neither bounds the nets that change nor
finishes in the stage's time.

Run reset-r5 (second patch, 6 threads) held the other nets as special wires
and left 2 router violations after the first pass over 904 nets (575 of
changed cells, 330 over the new cells). Its second round destroyed every net
within 2 um of them, 318 nets, and the router stopped with DRT-0218 on nets
whose guides from the flow miss macro pins.

Run reset-r6 (second patch, 6 threads) routes again, in a session of its own
for each round, only the flagged nets and the ECO's nets within 1 um of a
flagged box, with new guides:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Netlist, placement, chains, clocks, sweep, repair
     - 1.5 min
     - 228 new cells placed, 10 registers removed, 143 cells swept, 319
       cells new, moved or resized, among them the hold buffers for
       110 endpoints that missed hold by up to 18.5 ps at FF (91 buffers)
   * - First pass, 904 nets, the rest held
     - 10.5 min
     - 490 violations after the first iteration, 2 after repair
   * - Round 1, 49 nets
     - 3.5 min
     - 0 router violations
   * - Checker on the routed nets
     - 2.5 min
     - 191 markers: 152 corner spacing, 32 end-of-line keep-out, 7
       end-of-line spacing, 181 of them between an ECO net and a held net,
       on M2 to M5
   * - Round 2, 706 nets
     - 15 min
     - 8 router violations
   * - Round 3, 125 nets
     - 6 min
     - 7 router violations

The router does not apply the corner-spacing and end-of-line rules against
the held nets, which it sees as special wires, so the checker finds them
only after the held nets are plain nets again, and every round that routes
the ECO's nets beside held ones can make new ones. The router's own
violations in rounds 2 and 3 lie next to the supply rails and the clock
gate of engine 2 at the slave's south edge, where the new cells went. Run
reset-r6 was stopped in round 4. This is the open point of the level: a way
to route the change that sees every rule and leaves the other nets in
place. The first pass alone routed 904 nets, more than the size target of
758 nets routed again (run reset-r7 below routes 574 in its first pass).

Two probes then started from reset-r6's database after round 1 and routed
again the 707 ECO nets near its 191 markers:

* Obstructions on M2 to M5 at the line ends of the held wires within 3 um
  of a marker, 0.031 um long and 0.0125 um wider on each side, standing in
  for the end-of-line and corner rules that the router does not apply to
  special wires. The router found 7,557 violations after its first
  iteration, against 639 in round 2 of reset-r6 without them, and the probe
  was stopped.
* Every net with a shape within 1 um of a shape of the routed nets left as
  a live net that the router sees whole and may move (28,701 nets, since
  the routed nets include long ones), and only the rest held. The first
  iteration took 22 minutes and found 12,997 violations.

Neither bounds the change.

Run reset-r7 (second patch, 8 threads) shrinks what is routed again. Each
new cell takes the free position within 6 um of its target that the fewest
M1, V1 and M2 shapes of other nets cross, and only nets whose M1 or V1
shapes cross a new or changed cell lose their wires. No new cell went on a
column that M1 or V1 of another net crosses, so no net over the cells lost
its wires, and the first pass routed 574 nets in place of 904:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Netlist, placement, chains, clocks, sweep, repair
     - 2 min
     - 228 new cells, 0 site columns under another net's M1 or V1, 321
       cells new, moved or resized
   * - First pass, 574 nets, the rest held
     - 6.5 min
     - 126 violations after the first iteration, 0 after repair
   * - Checker
     - 2 min
     - 77 markers: 58 corner spacing, 11 shorts, 6 end-of-line keep-out, 2
       end-of-line spacing, all between an ECO net and a held net
   * - Round 1, 419 nets
     - 7.5 min
     - 4 router violations
   * - Round 2, 20 nets
     - 1.5 min
     - 0 router violations
   * - Checker
     - 1.5 min
     - 63 markers

Round 3 routed those 377 nets to 0 router violations. The round script was
then edited while that round ran, to take only the ECO's nets with a shape
within 1 um of a marker, and the session stopped at the round's end on the
edited file. Its database was taken on by hand with the new rule: the
checker found 53 markers, a round routed 308 nets to 0 router violations,
and the checker then found 57. The markers stay between 50 and 80, because
every round again routes the ECO's nets beside held nets whose corners and
line ends the router does not see. The stage as committed carries both
changes of this run and stops with FLW-0103 when eight rounds leave
markers.

Why the held nets hid rules
---------------------------

Two causes were found on a routed copy of the OpenROAD flow's ``gcd``
example in ASAP7 (441 nets), built in a scratch folder for this purpose
only. A fifth of its signal nets (85) lost their wires and were routed again
with the rest held, and the router's checker then ran on the whole die in a
session of its own. The routed copy itself gave 5 markers:

.. list-table::
   :header-rows: 1

   * - Routing of the 85 nets
     - Router violations
     - Checker markers
     - Nets whose wires changed
   * - Others held as special wires, as in reset-r7
     - 0
     - 9
     - not counted
   * - Others held with their patches
     - 0
     - 8 (3 new, all corner spacing)
     - not counted
   * - Others live, the router's own incremental mode
     - 0 after one repair iteration
     - 5 (none new)
     - 49 of the 85, and 2 others
   * - Held with patches, then one repair round with the nets near the
       markers live
     - 0
     - 5 (none new)
     - 7 more

* The held copy had no patches. OpenDB's path iterator, through which
  ``hold_routed_nets`` copies a held net's wires, does not return the
  RECT patches of the wiring (shown on a one-net database, where a path with
  one patch gave one shape). scripts/def_patches.py now reads the patches
  from a DEF of the session's database, and flow/scripts/eco_reset_hold.tcl
  adds them to each held net's special wire.
* Even with the patches, the router applied no corner-spacing rule between
  a net that it routed and a held one. A marker round therefore keeps every
  net with a shape within a repair worker's reach of a flagged place as a
  plain net with its wires, and holds the rest. The router's first
  iteration then routes no net and its checker finds the flagged places as
  markers between live nets; the repair iterations, in workers of 5 GCells,
  rip up and route again only the nets of those markers.

Run reset-r8
------------

Run reset-r8 (commit 99a4f4d, 8 threads) started from this session's
rebuild of release 1.1: a clean clone of 8271d8c whose ``make signoff`` ran
the flow (detailed routing 3 h 8 min), the ``sge`` run (SIGNOFF PASS, 29
passed), the IR-drop ECO, the views and the ``sge_eco`` run (SIGNOFF PASS,
30 passed, its ``[[rebuilt]]`` entries holding the committed views), with
the recorded figures of runs/signoff.csv. That run was stopped by hand at
the own checks, and the stage then ran in the same clone with the held nets'
patches and the live repair rounds:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Netlist, placement, chains, clocks, sweep, repair
     - 2.5 min
     - as reset-r7: 228 new cells, 0 site columns under another net's M1
       or V1, 321 cells new, moved or resized, 575 nets lose their wires
   * - First pass, 574 nets, 42,348 nets held with 78,056 patches
     - 5.5 min
     - 116 violations after the first iteration, 0 after repair, no
       antenna violation
   * - Checker
     - 2 min
     - 68 markers (77 in reset-r7): 57 corner spacing and 11 shorts
   * - Round 1, 10,515 nets within 3.99 um of a marker live, the rest held
     - stopped
     - see below

The 11 shorts lie on M2, between the scan enable net that the slave's new
flops joined (``net8660``, 55 pins, routed again whole) and held nets'
M2 wires, among them via landings over the scan enable pins of new flops:
the placement keeps new cells off other nets' M1 and V1 but lets M2 cross
them. The router reported no violation there, although the path iterator
returns those held shapes (checked on one of the nets), so why it did not
see them is not known. In a round these nets are live and the router can
move them.

The round's first iteration, which routes no net and only finds the
markers, ran in workers of 5 GCells at first and had done a tenth of the die
after 10 minutes, with 25 GB of memory. The stage was stopped and started
again with that iteration in workers of 21 GCells (commit 99a4f4d); the
first pass and the checker repeated exactly (68 markers). Round 1's first
iteration again reported a tenth of the die and no more after 25 minutes,
with 28 GB in the round's session, and the run was stopped to leave the
machine to CI before the session's end. On the small block the same round
took 16 seconds. Whether the live rounds converge on the full-size die, and
how many nets they route again, is therefore not known; a round that finds
its markers only in workers around the flagged places, rather than over
the whole die, is the next thing to try.

The stage is retired
--------------------

The stage never produced a routed database, and a second change of the core
side then had to be laid out as well (design review, R32), whose cones
reach every engine. Release 1.2 is therefore laid out by a new run of the
flow on its RTL, and the level ``sge_reset_eco`` is no longer built. The
stage, its patches and its configuration stay in the tree and run at commit
36547de. Its region DRC, drop, views, sign-off and own checks never ran.
