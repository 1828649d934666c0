Functional ECO of the core-reset recovery (release 1.2)
=======================================================

Release 1.2 changes the restart of the AHB-Lite handshake after a core reset
(Salzwedel-SGE specification, section Four-phase handshake) as a functional
ECO on the ``sge_eco`` database of release 1.1. The RTL and bench changes
are patches in ``eco/``, and the level is ``sge_reset_eco``. This record
keeps the runs of the change. The level is not signed off yet, and the
sections below say what was run and what was not.

The failing run on release 1.1's RTL
------------------------------------

``make reset-eco-released-bench`` applies the bench patch alone to a copy of
the released RTL and runs the bench under ``signoff``. It passes only when
``+test=clock_ratio`` fails and the other eleven runs pass. It passed:

.. code-block:: text

   BENCH FAIL clock_ratio: write of a509013c to 6bbc answered ERROR, started at
   hclk edge 12646, 6 edges after C0 and 5 after C1 of the last core reset (1 clk cycles)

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

The patched copy fails too
--------------------------

``make reset-eco-bench`` on the patched copy passes the eleven released runs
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

The planted fault of R16 (the core side leaves its restart without the
not-ready acknowledge) was not caught by ``+test=clock_ratio`` in the bench
versions that passed: the request copy's condition alone already keeps the
core from capturing the held transfer again, and every other outcome that it
changes is one that the table allows. Dropping both conditions (R18) and
removing the flush were caught. Mutant 93 (``state == WAIT`` inverted in the
logic of ``u_ahb.request_flush``) survives, and lies on the path of the
failure above. With the version of the bench that passed, mutants were 28 of
30 over all modules and 18 of 20 in control logic, and coverage 99.4% of
lines and 99.2% of branches.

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
     - 11
     - ``u_handshake.not_ready``, ``u_handshake.u_not_ready_acknowledge_sync``
       (two stages), ``u_ahb.u_not_ready_sync`` (two stages),
       ``u_ahb.not_ready_acknowledge``, ``u_ahb.request_flush``,
       ``u_ahb.flush_active``, three state bits of ``u_ahb`` that the
       synthesis encodes afresh
   * - Removed
     - 9
     - ``u_handshake.settle[3:0]``, ``u_handshake.acknowledge_abort``,
       ``u_ahb.response_abort``, the three old state bits of ``u_ahb``
   * - Changed
     - 93
     - ``u_ahb``: ``hrdata[31:0]``, ``state``, ``request``, ``hreadyout``,
       ``hresp`` and the enables of the address and response clock gates;
       ``u_handshake``: ``acknowledge_data[31:0]``,
       ``access_address[15:2]``, ``access_write``, ``state``,
       ``acknowledge``

The new cones hold 174 gates and read 354 nets. 186 released gates are read
only by the replaced cones. The size targets of the level follow from these
figures (signoff/sge_reset_eco.toml). They were written after the two trial
runs below, not before the stage first ran.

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

Not run yet
-----------

The region DRC of the new cells, the drop and the IR-drop ECO's passes, the
views of the level, ``signoff run signoff/sge_reset_eco.toml`` (``equiv``,
``rtl``, ``crossings``, ``frozen`` and the timing checks among them), the
own checks on the level's database, and the whole ``make signoff`` from a
clean clone.
