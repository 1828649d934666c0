Salzwedel-SGE design review
===========================

This table keeps the faults that the design review found in the plan, each
with the case that fails, its severity, the fix now in the design and the
testbench run or flow check that covers it. R1 to R11 come from the review
of the first plan and R12 and R13 from the review of the fixed plan.
Testbench runs are named by their plusarg to ``sge_tb``. Each run named
passed on the RTL with three engines. Sign-off's gate-level simulation
(gatesim) runs the testbench on the synthesised and the final netlist in
every whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With eight lower boundaries a word, a key of all ones (address
       255.255.255.255 or port 65535) counted all eight in the last group and
       gave interval 64. That word belonged to interval 0 of the next set,
       and set 3 wrapped to set 0, so a lookup could return another set's
       allow instead of a deny.
     - high
     - Each lower word holds seven address or fifteen port boundaries, so a
       set has 63 boundaries for each field. The interval is a count of
       boundaries at most the key and lies in 0 to 63 for any table
       contents.
     - ``+test=directed``: keys 0, all ones, each boundary and each boundary
       less one in all four sets, with boundaries at 0 and at all ones,
       repeated and unsorted, checked against the model
   * - R2
     - Counters 10 and 11 share one bank word. Two rules counting them on
       consecutive cycles made the second read-modify-write read the word
       before the first had written it, and its write put back the old
       counter 10, so one increment was lost.
     - high
     - Each bank write uses the macro's bit mask and changes only its own
       32-bit counter. Increments in flight and the last write are forwarded
       by counter index.
     - ``+test=collision``: counters 20 and 21 counted on consecutive cycles,
       and counter 31 written while 30 is incremented and 32 while 33 is,
       checked against the model
   * - R3
     - With one dispatch choice for all engines, engine 1's load select
       depended on engine 0's empty flag inside the find-first-set loop.
       Registering the flag cost a cycle a lookup, 4.5 cycles for two
       engines against the required 4. Counter polling also stalled each
       engine once in 20 cycles, which gave 4.2.
     - high
     - Each engine has a one-entry next-vector register, filled from
       registered flags and loaded locally. AHB-Lite accesses to the engine
       memories take a cycle in which the pending register is empty, and
       stall the engine for one cycle only after 16 cycles without one.
     - ``+test=throughput``: seven counted rules a lookup with the counters
       polled, interval times engines at most 8. Measured 2.66 cycles with
       three engines (7.98).
   * - R4
     - The pending registers had no reset. From an all-ones start each
       engine walked 256 phantom rules after reset, incremented counters and
       held off the first lookup by about 256 cycles. A core reset in
       mid-traffic left the same state.
     - high
     - The pending register is cleared on reset through its load path, and
       the next-vector, empty, active and done flags are reset.
     - ``+test=latency``: a core reset while four lookups of 40 rules
       enumerate, then five lone lookups held to 14 + m. The testbench passes
       on the synthesised and the final netlist (sign-off's gatesim, run
       route-f5), and the four-state reset run passes
       (``make check-reset-x``).
   * - R5
     - A lookup for a disabled set, whose tables held arbitrary contents,
       carried its vector into an engine, read arbitrary actions and
       incremented counters that the enabled sets also use.
     - high
     - A disabled set's lookup reads no memory and gets an all-zero vector,
       and its verdict has code 3.
     - ``+test=directed``: eight lone lookups of the disabled set 3, whose
       vectors are dense and whose rules all count, each with code 3 within
       14 cycles and no counter changed
   * - R6
     - An AHB-Lite reset during a core access left the core's late
       acknowledge to complete the transfer issued in the first cycle after
       the reset, so a write was lost or a read returned old data.
     - high
     - A transfer completes only on its own acknowledge. The core raises no
       acknowledge for an access whose request fell before it finished, and
       takes the next rise as a new transfer. The acknowledge copy on the
       AHB side resets to 1.
     - ``+test=ahb_reset``: a reset at each wait state of a counter write or
       read with lookups running, each followed by a write or read in the
       first ``hclk`` cycle after it, checked for a lost, repeated or stale
       value
   * - R7
     - A core reset of two cycles fell between two ``hclk`` edges. The AHB
       side never saw it, and the core ignored the request that it found
       high, so ``hreadyout`` stayed low for good.
     - medium
     - Releases 1.0 and 1.1: after its reset the core side waits 16 ``clk``
       cycles, then answers a request that it finds high with an abort,
       which the AHB side returns as ERROR. The wait holds for an ``hclk``
       period up to about 3.3 ns (specification, section Four-phase
       handshake). Release 1.2 replaces it by the restart exchange (R16,
       R18).
     - ``+test=core_reset``: two-cycle core resets at eight points of a
       waiting counter write, expecting ERROR and then a normal transfer
   * - R8
     - The five vector memories in one column needed
       4 × 84.0 + 46.8 = 382.8 µm of height against a die of about 190 µm.
     - high
     - The vector memories stand in three groups: the address pair and the
       port pair in the west part, each with a 12 µm pin channel between its
       macros, and the protocol memory near the inner corner.
     - ``scripts/check_floorplan.py`` in CI on the placed design (macros by
       path, orientation, halos, keep-outs, legality inside the L, pin
       sides), passed with three engines. The pin channels are set by the
       floorplan stage and not checked apart.
   * - R9
     - The kit's memory Liberty files charge 1.345 pJ on each clock edge,
       2.86 mW for each clock pin at 1.0625 GHz. Added to the specified
       figures, the engine memories beside the notch counted 24.9 mW instead
       of 7.2 mW.
     - high
     - The flow and sign-off read run-time copies of those files with
       internal power and leakage removed, so each memory counts its
       specified figure alone.
     - ``flow/macro_liberty.py`` writes the copies that synthesis, placement
       and sign-off read. The power run on ``+test=virus``, whose macro
       power must equal 24.8 mW with three engines, is not run yet.
   * - R10
     - 48,000 cells at the plan's 0.198 µm² a cell gave 9,500 µm², where
       0.08 to 0.14 µm² is usual for ASAP7. The outline came out about 1.1
       times too large, at about 46% utilization.
     - medium
     - The die is derived from the synthesised area, with each flop at its
       scan twin's size and a growth of 1.04, at 53% over the L core. With
       three engines it is 247.32 × 185.49 µm. The outline is fixed at RTL
       freeze.
     - The synthesis count (run record Engine count from the first
       synthesis), and the utilization over the L core measured by
       ``scripts/check_floorplan.py`` on the placed design, 53.0% with three
       engines
   * - R11
     - With checkerboard bumps, a single M9 strap under a column passed VDD
       and VSS bumps in turn, so each net got cut straps or one feed point
       for each bump, which reads about twice the drop.
     - medium
     - Each bump column has a VDD and a VSS strap on M9, and each bump feeds
       its own net's strap over the width of its pad. The feed points are
       generated from the bump map.
     - The IR run with the generated feed points is not run yet, and no
       bump map check exists yet. The power grid stage lays the strap pairs.
   * - R12
     - A lookup of set 1 with 200 matching rules was still enumerating when
       software cleared the set's enable and began to rewrite its action
       words. The lookup read old actions for its first rules and new ones
       for the rest, and software could not tell when to start.
     - high
     - The set enable is sampled when the request is accepted and carried
       with the lookup. ``SET_BUSY`` shows for each set whether a lookup
       accepted while it was enabled is in flight, up to the edge after its
       verdict is complete. Software waits for the bit to read 0 before it
       rewrites the set.
     - ``+test=collision``: set 2 disabled while its lookups run,
       ``SET_BUSY`` polled to 0, its vectors rewritten and the set enabled,
       checked against the model
   * - R13
     - With two engines, lookup A with seven matches went to engine 0 and
       emptied its next-vector register as it loaded. Lookup B, accepted
       4 cycles later, went into that register as the lowest-numbered empty
       one while engine 1 stood idle. B waited for A's rules and left about
       24 cycles after its acceptance against the required 14 + 7.
     - high
     - The dispatcher first picks the lowest-numbered engine whose pending
       and next-vector registers are both empty, and only then the
       lowest-numbered engine with an empty next-vector register, from
       registered flags.
     - ``+test=dispatch``: four pairs of seven-rule lookups, B requested
       3 cycles after A. B must leave within 14 + 7 cycles of its
       acceptance.

The review of the first plan also recomputed and found sound the request and
verdict fields, the macro area of 12,253 µm² for two engines, the latency
against 14 + m, the reorder depth of 16, the port budgets after uncertainty,
the memory stages, the find-first-set loop at about 600 ps at SS, the pin
counts on each edge and the conversion of 3% at 1.25 times the virus power to
2.4%.

Three changes made in the RTL after the review have not been through it:
three engines in place of two, with engine 2 placed southwest of the inner
corner, a front end that takes one request every two cycles, and the
16-cycle wait of the handshake after a core reset.

Review of release 1.2
---------------------

Release 1.2 changes the restart of the AHB-Lite handshake after a core
reset. The plan of that change was reviewed first (R14 to R18). One reviewer
then read the requirements, the plan and the changed specification before
the RTL was written, and worked the restart cycle by cycle with ``hclk`` ten times
slower than ``clk``, equal to it and at 400 MHz, with synchronisers of two
and three edges (R19 to R23). The flush that answers R19 was added after
that review. The bench then found it insufficient (R24), and a second
change added a transfer bit with two acknowledge lines, a flush after
AHB-Lite resets only, and a check of the request after each copy (R24 and
R25). The same reviewer read that change in the specification, before the
RTL was final, with the same clocks and synchronisers (R26 to R31). Six
guards of the new logic, such as the second check of the request after a
copy and the two-cycle low time of the request, change no outcome in the
bench, because every synchroniser there takes exactly two edges. They rest
on this review alone (run record Functional ECO of the core-reset recovery).
R32 was found on the RTL of release 1.1 after these reviews, and release 1.2
mends it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - With ``rtl/`` changed in place, the start database of the ECO needed
       the RTL of an older commit, every ordinary target built a new
       implementation, and ``sge_eco``'s ``equiv`` and ``frozen`` checks
       failed against the patched netlist.
     - high
     - Release 1.2 has no functional ECO. Its RTL and bench are in ``rtl/``
       and ``tb/``, and a new run of the flow lays it out at level ``sge``,
       followed by the IR-drop ECO at level ``sge_eco``. Releases 1.0 and
       1.1 are built from their own tagged commits.
     - The whole ``make signoff`` of release 1.2 from a clean clone. Not yet
       run.
   * - R15
     - Two new bench runs, for a slow and a fast ``hclk``, made 13 runs,
       over sign-off's limit of twelve.
     - high
     - One run, ``+test=clock_ratio``, changes the ``hclk`` period during
       the run and holds the short and repeated resets.
     - ``signoff run signoff/sge.toml --only lock,design,bench`` in CI
   * - R16
     - The planted fault of R7 edits the 16-cycle wait, which release 1.2
       removes, so it cannot be planted in release 1.2.
     - medium
     - Release 1.2 plants a fault of the new exchange: the core side looks
       at requests before it has seen the AHB side's not-ready
       acknowledge.
     - The ``faults`` check of release 1.2's ``sge`` level, which must see
       ``+test=clock_ratio`` fail. The fault changes no outcome at the
       ports: the request copy resets to 1, so the faulty core copies only a
       request that the slave raised after C0 and before it saw the flag,
       and the slave then answers ERROR, with an effect that row 1 of the
       interface table first allowed. Row 1 now holds a write that starts at
       C0 or later and gets ERROR to no effect, away from other resets, and
       ``+test=clock_ratio`` checks that on lone writes around one-cycle core
       resets. With the fault planted it fails: ``6bbc reads a5610080, which
       its writes and their responses do not allow``
   * - R17
     - The ECO reroutes nets at the middle of the south edge, where a new
       DRC marker lies in a window that sign-off does not draw with a
       probability of about 0.8.
     - high
     - Release 1.2 has no functional ECO. The new run of the flow routes
       the whole block, which sign-off's DRC checks as it checked releases
       1.0 and 1.1.
     - The DRC of release 1.2's sign-off runs of ``sge`` and ``sge_eco``.
       Not yet run
   * - R18
     - With the core's copy of the AHB side's acknowledge reset to 1, a long
       core reset with no traffic cleared the not-ready flag at once, and
       the request copy, still at its reset value of 1, made the core
       perform the last transfer again (a write of ``SET_ENABLE``).
     - high
     - The copy resets to 0, and the core side looks at requests only once
       it has seen the acknowledge and its request copy reads 0.
     - ``+test=clock_ratio``: a long core reset after a write of
       ``SET_ENABLE``, which must then read 0
   * - R19
     - After a one-cycle AHB-Lite reset with ``hclk`` equal to ``clk``, the
       core side, which saw the request fall late, answered the cut read of
       ``INFO`` just after the AHB side had raised the next transfer's
       request, and that transfer (a read of ``SET_ENABLE``) returned
       ``INFO``. Releases 1.0 and 1.1 have the same fault whenever the
       ``hclk`` period is under 1.5 times the ``clk`` period.
     - high
     - First a flush after every request that fell without its
       acknowledge, which R24 showed to be insufficient. Now each request
       carries a transfer bit, the core answers on the acknowledge line of
       that bit, and the AHB side takes only its own line. After an
       AHB-Lite reset, which clears the bit, one flush absorbs a late
       acknowledge of the cut request.
     - ``+test=clock_ratio``: AHB-Lite resets in each phase of a transfer
       with ``hclk`` equal to ``clk``, each followed by a transfer in the
       first cycle after the reset
   * - R20
     - The release-1.2 outcomes rested on the AHB side's copy of the core
       reset, which a core reset shorter than one ``hclk`` cycle may never
       move, so a transfer in its address phase at the reset got ERROR
       where the table promised a normal answer.
     - medium
     - The interface specification gives the outcomes by when a transfer
       starts against the reset's first and last ``clk`` edges, in cycles
       of ``hclk``, and says that a short reset may leave the copy high.
     - ``+test=clock_ratio``: one-cycle core resets at each phase of a
       transfer with ``hclk`` ten times slower than ``clk``
   * - R21
     - A transfer whose acknowledge the core raised just before a one-cycle
       reset got a normal answer that no row of the table allowed, and no
       rule said which wins when the AHB side sees the flag and an
       acknowledge in the same cycle.
     - medium
     - The table allows ERROR or a normal answer for a transfer pending at
       the reset. The flag wins, and the read data beside the acknowledge
       changes only when an access completes.
     - ``+test=clock_ratio``: core resets at each phase, with every read
       checked against the data of its own transfer
   * - R22
     - The bound on the wait after a core reset covered only transfers that
       start after it, and the bound of 100 ``hclk`` cycles held only at
       the functional clocks.
     - low
     - Every transfer completes within 40 cycles of ``hclk`` plus 80
       cycles of ``clk`` after it starts or after the reset, at any clocks.
     - ``+test=clock_ratio``: the completion bound on every transfer
   * - R23
     - The specification cited R18 while this table ended at R13, R7 gave
       the 16-cycle wait with no release, and the stated reason for the
       acknowledge copy's reset value could not occur under the stated
       rule.
     - low
     - This table gains R14 to R23, R7 names its releases, and the reason
       is restated: the flag stays set until an acknowledge sampled after
       the reset arrives.
     - None: a change of the documents
   * - R24
     - A second one-cycle core reset in step 4 let the core take the old
       not-ready acknowledge and perform a transfer that the slave then
       ended with ERROR. The late acknowledge of that transfer completed
       the flush, and the flush's acknowledge (``INFO``, 0x103) answered
       the next read.
     - high
     - The transfer bit and the two acknowledge lines of R19. A late
       acknowledge comes on the line that the next request does not take.
     - ``+test=clock_ratio``: second core resets at every ``clk`` cycle
       after the first, with ``hclk`` equal to ``clk``
   * - R25
     - With ``hclk`` equal to ``clk``, a one-cycle AHB-Lite reset cut a
       read, and the address phase of the next transfer reloaded the write
       flag one ``hclk`` edge later. The core copied the cut read's address
       with the new write flag and wrote counter 238, which no transfer
       addressed. Releases 1.0 and 1.1 have the same fault unless
       T_hclk − 2 T_clk exceeds the request path's delay less the
       hold-register paths' shortest delay, so at every ``hclk`` period
       under twice the ``clk`` period.
     - high
     - The core side starts an access only if its copy of the request still
       reads 1 on the two edges after the copy, and drops the copy
       otherwise. The hold registers then change at least one ``clk``
       period after any copy that starts an access.
     - ``+test=clock_ratio``: AHB-Lite resets 0 to 43 wait states into a
       transfer, each followed by a first-cycle transfer, with ``hclk``
       equal to ``clk``
   * - R26
     - A request could rise while the core was still finishing an access
       that an AHB-Lite reset had cut, such as a counter read that waits
       for an engine slot. Read literally, the copy rule never copied that
       request, and nothing bounded a later copy. Releases 1.0 and 1.1 copy
       such a request with no later check, and have the fault of R25 at the
       same clock periods.
     - high
     - The core copies on the first edge on which it is idle and its
       request copy reads 1, and the checks of R25 bound that copy.
     - ``+test=clock_ratio``: AHB-Lite resets in each phase of counter
       transfers, each followed by a first-cycle transfer
   * - R27
     - With ``hclk`` equal to ``clk``, a flush that took a late acknowledge
       already falling ended after one cycle, and the next request could
       rise one cycle after the fall, which the core can miss, merging the
       two requests and hanging the bus.
     - medium
     - The request stays low for at least two ``hclk`` cycles after every
       fall, and four after ERROR, and until both acknowledge copies read
       0.
     - ``+test=clock_ratio``: AHB-Lite resets cutting reads of either
       transfer bit with ``hclk`` equal to ``clk``
   * - R28
     - The read data changes on the edge that raises the acknowledge line,
       and with a short line path the slave could copy part of the
       previous answer.
     - low
     - No change. The slave copies the read data two ``hclk`` edges after
       its synchroniser first samples the line, and the crossing's data
       path is bounded by one ``clk`` period, so the data is stable for at
       least one ``clk`` period before the copy while ``hclk`` is no
       faster than ``clk``.
     - The ``crossings`` check and the crossing bounds of the timing
       checks
   * - R29
     - The handshake of release 1.2 needs the ``hclk`` period to be at least
       the ``clk`` period, a limit that the plan does not have. The
       specification cited R24 before this table had it, R19 described the
       withdrawn flush, and the timing section still listed the abort flag
       and not the new crossings.
     - low
     - The interface, integration and specification documents state the
       limit. Every timed ``hclk`` period (2.5 ns and slower) meets it, and
       the bench runs ``hclk`` no faster than ``clk``. The table and the
       timing section are corrected.
     - None: a change of the documents
   * - R30
     - A flush that the not-ready flag ended was not defined, and a slave
       that waited for it to complete would hang.
     - low
     - Such a flush gets no bus response, and the slave sends it again
       once the flag has fallen.
     - ``+test=clock_ratio``: one-cycle core resets while the flush after an
       AHB-Lite reset on the idle bus is in flight, at all three clock
       ratios
   * - R31
     - The reset table of the specification gave the not-ready acknowledge
       as 0 after an AHB-Lite reset, where the restart text gives 1, and
       named one acknowledge copy.
     - low
     - The table gives 1, both line copies at 1, the transfer bit 0 and
       the flush to send.
     - The four-state reset run (``make check-reset-x``) of release 1.2
   * - R32
     - Three engines were busy with lookups of 20, 120 and 240 rules when
       ``COUNTER[6]`` was written. Engine 0 took the write in its first free
       slot, and a one-cycle core reset 3 cycles later, before engines 1
       and 2 had a slot, cut it. The write got ERROR, and the counter then
       read the written value plus the old shares of banks 1 and 2. An
       action write cut alike left engine 0 denying rule 250 and engines 1
       and 2 allowing it, while ``ACTION`` read back the deny. Each engine
       took a write to every engine in its own free slot, and the reset
       cleared the access in the engines that had not yet taken it.
     - high
     - Release 1.2: each engine still takes a counter or action write in
       its own free slot. An engine that has not finished the write when a
       core reset comes writes it on the edge after the reset, from the
       address and data that the configuration unit still holds, so the
       write takes effect in every engine.
       Releases 1.0 and 1.1 keep the fault.
     - ``+test=core_reset``: a counter write and an action write, each cut
       by a one-cycle core reset swept cycle by cycle across the write

