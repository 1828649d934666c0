Mutants
=======

``signoff run signoff/sge.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and runs the bench's eleven runs on
each. The bars are 85% and 70%. The draw follows the RTL text, which is
frozen, so the runs below drew the same 50 mutants.

Earlier runs
------------

The first run, on the bench and cases as first written, caught 25 of 30
(83.3%) and passed the control bar. The ahb case wrote one random value to each upper boundary and
protocol entry, so a stuck bit went unseen wherever the value already had it.
It now writes every value and then its complement, reading back after each.
No case read ``SET_BUSY`` while a lookup was in flight, so the collision case
was given a read with one and then two lookups of set 1 in flight. That run
caught 27 of 30 and 18 of 20, and so did a third run with the read 12 cycles
after the requests.

Survivors at commit 6354a55
---------------------------

Five mutants survived the run at commit 6354a55:

.. code-block:: text

   survivor 2 (all): rtl/sge_engine.sv:451: 'outstanding & !response_next' stuck at 0 in 'access_accept | (outstanding & !response_next)', in the logic of g_engine[1].u_engine.outstanding
   survivor 16 (all): rtl/sge_ram_256x64.sv:12: g_engine[0].u_engine.u_action.enable stuck at 1 at pin ce_in of g_engine[0].u_engine.u_action.u_macro
   survivor 29 (all): rtl/sge_request.sv:157: bit 1 of 'busy_count[set]' stuck at 0, in the logic of u_config.set_busy (Yosys's $memrd_v2, pin DATA, bit 1 of 5)
   survivor 97 (control): rtl/sge_engine.sv:419: bit 30 of 'stage2_value + 1'b1' stuck at 0 in 'stage2_write ? stage2_value : stage2_value + 1'b1', in the logic of g_engine[1].u_engine.stage2_result (Yosys's $mux, pin A, bit 30 of 32)
   survivor 106 (control): rtl/sge_engine.sv:172: g_engine[0].u_engine.rst_n inverted in 'if (!rst_n) begin', in the logic of g_engine[2].u_engine.stall

Mutant 29 masks bit 1 of set 2's count where ``SET_BUSY`` is formed, so bit 2
reads 0 with exactly two lookups of set 2 in flight. The old read covered set
1 alone. Mutant 106 holds engine 2's stall flag clear outside reset, so a
counter access waits for the end of engine 2's lookup instead of at most 16
cycles. No case polled the counters during long lookups.

The end of the collision case now has three new parts, and the bench times
one of them. Reference model and test cases, section Cases, describes the
case.

.. list-table::
   :header-rows: 1

   * - Part
     - What it checks
   * - ``SET_BUSY`` for every set
     - For each set 0 to 3, ``SET_BUSY`` reads exactly that set's bit with
       one and then two lookups of 256 rules (208 in set 3) in flight, and
       0 after they drain. This catches mutant 29.
   * - Counter reads under load (mark 4)
     - Nine lookups of 208 rules keep all three engines walking while six
       counters are read. The bench first takes the wait states of a counter
       read with the engines idle (10), and fails a read under load that
       needs more than 9 further ``hclk`` cycles. That is 16 cycles of
       ``clk`` for the free slot, one for the stall and one for each
       synchroniser, rounded up to ``hclk`` cycles, plus one. The slowest
       read took 16 wait states in the design, and 81 in a copy of the RTL
       with mutant 106.
   * - Counters across bits 30 and 31
     - Counters 40, 41 and 42 are written to 0x3FFFFFF8, 0x7FFFFFF8 and
       0xBFFFFFF8, and one lookup adds 16 to each. This runs behind none, one
       and two long lookups, so that engine 0, 1 and 2 in turn does the
       counting.

Mutant 97 is not equivalent, and it remains a survivor. A counter write stores
the value in bank 0 and zero in the banks of engines 1 and 2 (Salzwedel-SGE
specification, section Core-side registers and staging). Nothing else writes
those banks but their own increments. The input of engine 1's incrementer is
therefore the number of increments of that counter in engine 1 since its last
write, and bit 30 of its output is first 1 after 2\ :sup:`30` - 1 of them (a
counter never written holds unknown bits, which no test can rely on). At one
a cycle that is 1.01 s of core time. The bench simulates about 40 us of core
time a second, so such a run would take about seven hours. At the ports you
can see bits 30 and 31 cross in engine 0's incrementer and in the sum over the
banks, which the new part checks. In engines 1 and 2 only the low bits of the
incrementer are reached. A backdoor load of the bank is not used, because the
bench must not reach inside the design under test, and the mutant and
netlist runs simulate a flat netlist in which that hierarchy does not exist.

Equivalent mutants
------------------

Mutants 2 and 16 change no port in any cycle. The tool's proof did not
decide them within its time limit, so it counts them as survivors.

Mutant 2 keeps engine 1's ``outstanding`` high only in the cycle after the
engine takes an access. The configuration side raises an engine's
``access_valid`` only in its IDLE state on ``access_start``, and lowers it on
the edge on which the engine takes the access. It stays in ENGINE until
every engine it addressed has raised ``response_valid``, and passes ENGINE_SUM
before it takes the next transfer. The engine lowers ``outstanding`` on the
edge on which it raises ``response_valid``. So in the design ``outstanding``
is 0 whenever ``access_valid`` is 1, and the mutant's flag is high in a
subset of the design's cycles, so the same holds there. The engine uses
``outstanding`` only in ``access_ready`` and ``access_waiting``.
``access_waiting`` is ANDed with ``access_valid``, and the configuration side
uses ``access_ready`` only as ``access_valid & ~access_ready``. Every register
thus takes the same value in both, and a core reset clears the engine and the
configuration side on the same edge.

Mutant 16 holds the enable of engine 0's action memory at 1, so the memory
reads ``action_address`` in every cycle. Its write pin is
``access_accept & (access_kind == ACCESS_ACTION_WRITE)``, which implies the
design's enable, so the contents never differ. Every use of the read word is
qualified by a flop that is set only in the cycle after one in which the
design's enable was 1: ``read_rule_valid`` for the deny, log, count and
counter fields, and ``read_access_action`` for the response. In other cycles
the counter field reaches only the counter bank's read address while its
read enable is 0, and ``stage1_index``, whose stage is empty and whose value
no later stage takes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run (``--out``)
     - Commit
     - All modules
     - Control logic
     - Time
   * - ``verif_mutants_before``
     - 6354a55
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
     - 905 s
   * - ``verif_mutants_agent``
     - dc85a7d
     - 27 of 30 (90.0%)
     - 18 of 20 (90.0%)
     - 201 s
   * - ``verif_mutants``
     - 29a8d5f
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 157 s
   * - ``verif_mutants``
     - ea8bc63
     - 28 of 30 (93.3%)
     - 19 of 20 (95.0%)
     - 155 s

The survivors left are mutants 2 and 16, which are equivalent, and mutant
97. Each run used ``-j 4``.

Bench build time
----------------

The bench ran for 628 s in ``--only lock,design,bench``, of which the runs
took about 6 s. Verilator inlines every task at each call and puts an initial
block into one C++ function, so the main block became one function of about
106,000 lines, and its file took 10 minutes at ``-O1``. Commit dc85a7d starts
each run from an initial block of its own and sends every AHB-Lite transfer
through one bus agent process, so the transfer is compiled once. The largest
function is now about 9,700 lines, and every run prints the same lines at the
same times as before.

.. list-table::
   :header-rows: 1

   * - Check time, ``-j 4``
     - Commit 6354a55
     - Commit ea8bc63
   * - ``bench``
     - 628 s
     - 34 s
   * - ``mutants``
     - 905 s
     - 155 s
   * - ``coverage``
     - 594 s, lines 99.4%, branches 98.8%
     - 46 s, lines 99.4%, branches 98.8%

Planted review faults
---------------------

signoff/sge.toml lists a fault for each review finding that a bench run
covers. Each patch in tests/faults/ puts the finding's fault back into a copy
of the RTL. ``signoff run signoff/sge.toml --only faults -j 4`` at commit
ea8bc63 passed 9 of 9 in 370 s, with these first failures:

.. list-table::
   :header-rows: 1

   * - Finding
     - Run
     - First failure
   * - R1
     - directed
     - ``verdict 0 is 2000078f12400000, expected 2000078f0a400000``
   * - R2
     - collision
     - ``collision line 632: read of 6850 gave 079d2fb0, expected 079d2fd0``
   * - R3
     - throughput
     - ``R3: 3.00 cycles a lookup with 3 engines while the counters are polled``
   * - R4
     - latency
     - ``verdict 18 is d12918f8ecfe0001, expected 0000000000fe0001``
   * - R5
     - directed
     - ``verdict 510 is 1000000289c001fe, expected 0000000000c001fe``
   * - R6
     - ahb_reset
     - ``reset line 535: read of 6bc8 gave 945bfffb, expected 07a432ab``
   * - R7
     - core_reset
     - ``transfer at 6bbc not completed after 100 cycles of hclk``
   * - R12
     - collision
     - ``collision line 1364: read of 0008 gave 00000000, expected 00000001``
   * - R13
     - dispatch
     - ``R13: lookup B took 23 cycles with 7 matches and an idle engine``

The R7 fault ignores a request that the core finds high after its reset. It
is caught only where the AHB-Lite side misses a short core reset, which
depends on the phase of the two clocks. A two-cycle reset lasts 1.88 ns
against an ``hclk`` period of 2.5 ns, so it is missed when no ``hclk`` edge
falls in it, a window of 0.62 ns. The core reset run starts such a reset 0
to 7 ``clk`` cycles into a waiting write, which places the reset at phases
no more than 0.33 ns apart, so at least one of them falls in that window. The
run now tells the core's abort from the AHB-Lite side's own ERROR by its
delay, more than 16 ``clk`` cycles after the reset ends, and fails when no
abort was seen. It saw two (after 11.6 and 11.5 ``hclk`` cycles, against
about 4 for the others). With the R7 fault the run hangs first in the
shorter resets of the reset case. A copy of the run with the case left out
hung in the loop on its first missed reset. The abort count was seen to fail
once, on a copy of the RTL whose reset crossing stretches a core reset by two
cycles, so that the AHB-Lite side saw every two-cycle reset.

The R12 fault makes ``SET_BUSY`` read 0. The other half of that finding, an
enable sampled at dispatch instead of at acceptance, is not planted. The
bench accepts either verdict for a lookup accepted near a ``SET_ENABLE``
write, as the interface allows, so it would not catch it.
