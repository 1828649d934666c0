Salzwedel-SGE specification
===========================

Salzwedel-SGE evaluates the security groups of one 200 Gb/s port of the DPU.
A request names one of four resident rule sets of 256 rules and carries a
remote IPv4 address, a local port, a protocol and a tag. The block maps the
address and the port each to one of 64 intervals by a two-level search of
sorted boundaries, matches the protocol against 15 programmed values, and
reads one 256-bit rule vector for each of the three. The AND of the vectors
marks the matching rules. One of three enumeration engines takes one matching
rule a cycle, reads its action, applies deny precedence, keeps the first four
logged rules and increments the rule's hit counter. A reorder buffer returns
the 64-bit verdicts in request order, and an AHB-Lite slave on its own
400 MHz clock loads the tables and reads the counters. The block is
implemented in ASAP7 as one flat level, ``sge``, at a core clock period of
941 ps. An ECO level, ``sge_eco``, clears IR-drop hot spots on the routed
``sge`` database. Release 1.2 changes the restart of the AHB-Lite handshake
after a core reset (section Four-phase handshake) and finishes a counter or
action write that a core reset cuts in every engine (section Engine access). Its
RTL is laid out by a new run of the flow at level ``sge``, followed by the
IR-drop ECO at level ``sge_eco``.

The ports, fields, registers and the outcome of colliding requests are given
in the interface specification (Salzwedel-SGE interface), and this document
does not repeat them. Where the two differ, the interface specification
holds. Figures measured on the RTL and the flow are marked as such. The rest
are plans and estimates.

Units
-----

Request: ``sge_request``
~~~~~~~~~~~~~~~~~~~~~~~~

``sge_request`` registers an accepted request on edge 0, together with a
four-bit sequence number that names its reorder entry, a one-hot copy of the
rule set for the search's set select, and ``SET_ENABLE`` as it stands on that
edge. The lookup carries its set's enable from then on, so a later write of
``SET_ENABLE`` does not change how a lookup already accepted is handled.

A lookup accepted with its set disabled reads no memory. The search and
vector stages hold their memory enables low for it, its vector registers are
not loaded, and the dispatcher gives it an all-zero vector. The engine that
takes it therefore reads no action and changes no counter, and its verdict
has code 3 (design review, R5).

``request_ready`` comes straight from a flop. It is 1 while the request
register is empty and fewer than 16 lookups hold a reorder credit, both
computed a cycle ahead. A five-bit count tracks the credits. It goes up on
each acceptance and down in the cycle after each verdict transfer. The
request register is full in the cycle after each acceptance, so
``request_ready`` is 0 then, and the block takes at most one request every
two cycles. A register that took a new request in the cycle its old one
leaves would need the search's ready at the pin's flop in the same cycle.
The stage register at edge 1 and the vector read behave alike. Each takes a
new lookup only when it is empty at the start of the cycle, so that each
ready decision is made from local flops.

Search: ``sge_search``
~~~~~~~~~~~~~~~~~~~~~~

``sge_search`` finds the address interval, the port interval and the
protocol index of a lookup. The upper boundaries and protocol entries of the
four sets are flops, selected by the one-hot set. The key is compared with
the seven 32-bit address boundaries and the three 16-bit port boundaries of
its set and with the set's 15 protocol entries, and only the 25 compare bits
are registered on edge 1. The set select, the compares and the counting do
not fit in one cycle together.

The passed boundaries are counted, giving the address group (0 to 7) and the
port group (0 to 3), and the lowest protocol hit is chosen (15 if none), on
the way to the boundary memories. Each boundary memory latches the word of
its set and group on edge 2, and the group entry is registered beside it. The
key is then compared with the seven or fifteen lower boundaries of the word,
and these compare bits go on edge 3 into a two-entry buffer. Their count is
added to the group on the way to the vector memories, which gives the
interval (0 to 63). A boundary memory is read only when the buffer has room
for the result, which the buffer decides from local flops.

The group and the position in the group are counts of boundaries that are at
most the key, not the position of a first match. Any table contents
therefore give an interval from 0 to 63 within the lookup's set (design
review, R1).

Vectors: ``sge_vectors``
~~~~~~~~~~~~~~~~~~~~~~~~

``sge_vectors`` presents the interval addresses to the two address vector
memories, the two port vector memories and the protocol vector memory, which
latch them on edge 4. A read starts only when no earlier read is in its
memory cycle and the half-vector registers will be free on the next edge,
either empty or taken by the dispatcher, whose ready is a flop. Each
half-vector is registered beside the pins of its macro on edge 5. The long
wires across the L to the dispatcher therefore start from flops and get a
whole cycle.

Dispatch: ``sge_dispatch``
~~~~~~~~~~~~~~~~~~~~~~~~~~

``sge_dispatch`` sits at the inner corner of the L. It ANDs the three vectors
and registers the result on edge 6 in its dispatch register, with zero in
place of the vector of a disabled set. In the next cycle it copies the
register into the next-vector register of one engine, chosen from the
engines' registered flags by this rule (design review, R13):

#. the lowest-numbered engine whose pending register and next-vector register
   are both empty, or else
#. the lowest-numbered engine whose next-vector register is empty.

If no engine qualifies, the dispatch register holds its lookup and the stages
behind it stall. The dispatcher's ready is a flop, raised only when the held
lookup is sure to leave. The flags are flops in the engines, and the
engine's empty flag is computed one cycle ahead from the pending register,
so no path from the dispatcher or from another engine reaches the
find-first-set loop.

Engine: ``sge_engine``
~~~~~~~~~~~~~~~~~~~~~~

Each engine holds a 256-bit pending register and a one-entry next-vector
register. When the pending register is empty and the next-vector register is
full, the engine loads the next vector on the following edge. In the other
cycles the lowest set bit of the pending register is selected and cleared.
This find-first-set and clear is the block's only single-cycle loop. It
contains the pending register, a two-level lowest-set-bit select (sixteen
groups of sixteen bits with a nonzero flag for each group), the clear and the
load multiplexer. Nothing else may join it, with one exception. The stall
flag described below comes straight from a flop and masks the group select.

The rule number is encoded from the one-hot select in the same cycle and
drives the address of the action memory, which latches it on the edge that
clears the rule. The encoder feeds nothing back into the pending register, so
it lies outside the loop. The path from the pending register through the
select and the encoder to the action memory's address pins is the most
critical path inside an engine at placement.

For each rule the engine takes the 16 bits of the lookup's set from the
action word. It merges deny into the verdict code, counts matches up to 31
and keeps the first four rules with the log bit set. Rules leave the pending
register in ascending order, so the first four logged rules found are the
four lowest-numbered ones. A rule with the count bit set increments its
counter in the engine's bank by a read-modify-write over three cycles: the
bank read, the registered value and the write. The bank write uses the
macro's bit mask and changes only the 32-bit half that holds the counter. A
write in flight, and the last write, are forwarded to a following read of the
same counter, matched on the counter index rather than the bank word (design
review, R2). The last write is kept because a read on the edge of a write
returns the old word.

The engine flags the lookup done on the edge after the action memory
latches its last rule, and its verdict is complete then. The last counter write lands
on edge 11 + m, the edge on which the verdict reaches the output register at
the earliest, so a counter read that starts after the verdict transfer sees
all increments of that lookup.

On reset the pending register is cleared through its load path, with the load
multiplexer selecting zero, so no reset gate enters the loop (design review,
R4). The next-vector, empty, active and done flags are reset as well.

Engine access
~~~~~~~~~~~~~

Configuration accesses to an engine's action memory and counter bank use a
free slot, which is any cycle in which the pending register is empty. A busy
engine has one in the load cycle of each lookup, and an idle engine has one
in every cycle. An engine takes one access at a time and answers an action
access 2 cycles and a counter access 4 cycles after it takes it. It takes
none in the first cycle after a core reset.

An access that has waited 16 cycles without a free slot sets the stall flag,
which holds the walk for one cycle and makes that cycle a free slot. A
counter access enters the same read-modify-write pipeline as the increments,
so in each bank it is ordered with them.

Each engine takes reads and writes alike in its own free slot, so an access
never holds a walk except through the stall flag above. A counter write or
an action write goes to every engine, and a core reset can find it finished
in some engines and not in others. An engine has not finished the write
while the configuration unit still requests it, and after taking it until
the memory is written, which is on the edge that takes an action write and
three edges later for a counter write. Such an engine sets a flag on the
reset edge and writes its memory on the next edge, from the address and
data that the configuration unit still holds. They stay valid because the
handshake copies no new transfer before the recovery has ended. A write that
the configuration unit has raised therefore takes effect in every engine,
and one cut before that edge takes effect in none.

Reorder: ``sge_reorder``
~~~~~~~~~~~~~~~~~~~~~~~~

``sge_reorder`` holds 16 verdict entries indexed by sequence number, each
with a valid bit. An engine's verdict is written into its entry on the edge
after the engine flags it done. The verdict at the head moves into the output
register on the next edge, and ``verdict_ready`` only advances the head and
reloads that register, which keeps the path from the ``verdict_ready`` pin
short. The transfer is passed to ``sge_request`` through a flop, which
returns the reorder credit one cycle after the transfer.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave runs on ``hclk`` and answers the cases of the interface
specification, section AHB-Lite slave. It decodes the address phase itself
and answers a size other than 32 bits, an unaligned address and an unmapped
address with ERROR, without a crossing. For a mapped transfer it loads the
address and the write flag from the address phase and the write data in the
data phase into hold registers, and passes the transfer to the core through
the handshake. It answers OKAY or ERROR when the acknowledge returns. While
its copy of the core reset is asserted it answers new and waiting transfers
with ERROR. In release 1.2 it also ends a transfer whose request is high
with ERROR when it sees the core's not-ready flag, and keeps a transfer that
has not yet raised its request waiting while it sees the flag.

Four-phase handshake
~~~~~~~~~~~~~~~~~~~~

A transfer crosses between the clocks by a request and an acknowledge, each
through a two-flop synchroniser (``sge_sync``).

#. The AHB side loads the hold registers while its request is low, waits
   until its copy of the acknowledge is low, then raises the request and
   keeps the hold registers stable.
#. The core side copies the held address and data into core registers,
   performs the access, and raises the acknowledge with the read data held
   beside it (in release 1.1 with an abort flag too, and in release 1.2 on
   the line of the request's transfer bit, described below).
#. The AHB side sees the acknowledge, answers the transfer and lowers the
   request.
#. The core side sees the request fall and lowers the acknowledge.

A transfer is completed only by its own acknowledge. The core side watches
the request through the access. If the request falls before the access is
done (an AHB-Lite reset lowers it), the access completes silently, no
acknowledge is raised for it, and the next rise of the request is a new
transfer (design review, R6). The core side copies the hold registers because
the AHB side can reload them once its request has fallen.

The AHB side's copy of the core reset is taken from a core register that
samples ``rst_n`` on every ``clk`` edge, not from the port itself. The
crossing then starts at a register, and its bound of one core period does not
have to hold the port's input budget as well: timed from the port, the budget
of 425 ps counted from the mean clock arrival (about 540 ps after the tree)
left no room in 941 ps. The AHB side sees a core reset one ``clk`` cycle
later than it would from the port.

The synchronisers reset as follows. The core side's copy of the request, the
AHB side's copy of the acknowledge and the AHB side's copy of the core reset
all reset to 1. Neither side then mistakes a synchroniser that is still
filling for a low request or acknowledge, and a transfer in the first cycle
after an AHB-Lite reset is not refused. If the core is in fact in reset, the
AHB side's copy shows it two cycles later and the waiting transfer gets
ERROR.

Restart after a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^

The restart exchange below belongs to release 1.2. Releases 1.0 and 1.1 use
the fixed wait described after it.

A core reset sets the core side's not-ready flag (``not_ready``), a flop
that nothing but the exchange clears. The AHB side copies the flag through a
two-flop synchroniser (``not_ready_seen``), which resets to 1, so it sees the
flag however short the core reset was. It answers with its own flop, the
not-ready acknowledge (``not_ready_acknowledge``), which is 1 while its copy
of the flag is 1 and its request is 0. The core side copies the acknowledge
through a two-flop synchroniser that resets to 0. The exchange runs in four
steps:

#. The core reset sets the flag. The core side does not look at the
   request.
#. The AHB side sees the flag. It ends a transfer whose request is already
   high with ERROR and lowers the request, and it keeps a transfer that has
   not yet raised its request waiting.
#. With the request low and its copy of the flag high, the AHB side raises
   the acknowledge. The core side clears the flag once it sees the
   acknowledge and its own copy of the request also reads 0. From then on it
   looks at requests.
#. The AHB side sees the flag fall and lowers the acknowledge in the same
   cycle in which it raises the request of a waiting transfer. That
   transfer is answered normally.

The core side needs both conditions in step 3. Its copy of the request
resets to 1, and the hold registers still carry the last transfer, so a
copy that had not yet filled would capture that transfer again (design
review, R18). Its copy of the not-ready acknowledge resets to 0, so that the
flag stays set until an acknowledge sampled after the reset arrives. The AHB
side therefore sees every core reset, one ``clk`` cycle long or longer.

When the AHB side sees the flag and an acknowledge in the same cycle, the
flag wins and the transfer gets ERROR. The read data beside the acknowledge
changes only when an access completes.

Release 1.2 gives each raised request an identity, so that an acknowledge
can only answer the request that it was raised for. A request can fall
without its acknowledge, on an AHB-Lite reset and when the AHB side ends a
raised transfer with ERROR, and the core side, which sees that fall 2 or 3
``clk`` edges late, can still answer it. In the first design of release 1.2
such a late acknowledge answered the next request (design review, R19 and
R24). The identity works as follows:

* The AHB side holds a transfer bit (``request_tag``) beside the address. It
  inverts the bit on the edge on which it raises the request, and on no
  other edge, so two requests in a row never carry the same bit.
* The acknowledge is two lines, ``acknowledge[0]`` and ``acknowledge[1]``,
  each through its own two-flop synchroniser on the AHB side. The core side
  copies the transfer bit with the hold registers and answers on the line of
  that bit. It lowers the line once it sees the request low, as in step 4.
* The AHB side takes as the answer only the line of its own request's bit,
  and raises a request only when its copies of both lines read 0. A late
  acknowledge of a request that it has ended comes on the other line, is
  not taken, and falls once the core side sees that request low.
* The read data beside the acknowledge changes only when an access
  completes, and the AHB side copies it only on the edge on which it takes
  its own line. The core side raises that line on the edge that completes
  the access and performs no other access until it has seen that request
  low, so the data is stable for the two or three ``hclk`` edges between.

An AHB-Lite reset resets the transfer bit to 0, so the first request after
it could carry the bit of the request that the reset cut. The AHB side
therefore sends one flush first: a request whose held flush bit
(``request_flush``) is 1, which the core side copies as a read of ``INFO``
and answers like any read. A late acknowledge of the cut request answers the
flush if it carries the same bit, and is not taken otherwise. Either way the
next transfer carries the other bit. The answer of the flush is discarded,
and the flush is invisible at the ports but for its wait states. A flush
that the not-ready flag or the AHB side's copy of the core reset ends gets no
response on the bus, and the AHB side sends it again once the flag has
fallen. A transfer that the AHB side ends with ERROR needs no flush, because
the next request carries the other bit.

The core side copies the hold registers without a synchroniser, and checks
afterwards that the request was still high:

* The address, write flag and write data change at the earliest on the
  first ``hclk`` edge after the request falls. That happens only when an
  AHB-Lite reset cuts a request and a transfer starts at once. Otherwise
  they change two or more edges after the fall. The transfer and flush bits
  change only on the edge on which the request rises, and the transfer bit
  also on an AHB-Lite reset.
* After every fall the request stays low for at least two ``hclk`` cycles,
  and after an ERROR for four. It also stays low until the AHB side's copies
  of both acknowledge lines read 0.
* The core side copies the hold registers on the first ``clk`` edge on which
  it is idle and its copy of the request reads 1. Its copy has read 0 since
  the previous copy, because the core side becomes idle only after it has
  seen the request low. It starts the access only if its copy still reads 1
  on each of the next two edges, and otherwise drops the copy with no access
  and no acknowledge. The request was then still high on the edge of the
  copy. A core side that is still finishing an access that an AHB-Lite
  reset cut copies the next request once that access has completed.

With the ``hclk`` period at least the ``clk`` period, a copy that starts an
access was therefore taken at least one ``clk`` period before any hold
register changed, and the core side samples every low of the request at
least once, so it sees every fall and never takes two requests for one.
A copy of the transfer bit taken just as an AHB-Lite reset cuts the request
can resolve either way. Its answer then comes on either line, and only the
flush can take it. The two checks add two ``clk`` cycles to every transfer. The timed ``hclk``
period of 2.5 ns and slower always meets this condition. An ``hclk`` faster
than ``clk`` is not supported.

None of the steps counts cycles, so the exchange holds at any ratio of the
two clock periods with the ``hclk`` period at least the ``clk`` period. The
core side never answers with an abort, and the abort flag of release 1.1 is
gone. The AHB side's copy of the core reset stays as
before. A transfer that starts while it reads 0 gets ERROR with no effect,
and a transfer that waits gets ERROR once it reads 0.

A second reset of either side at any step leaves the two sides in step:

* A core reset sets the flag again and restarts the exchange at step 1. If
  it falls in step 4, before the AHB side has lowered its acknowledge, the
  core side can take the old acknowledge as the answer and finish the
  exchange after a few cycles. A flag that short may pass between two
  ``hclk`` edges. A request that the AHB side raised in that window is then
  performed after the reset and answered normally, or, if the AHB side does
  see the flag, ended with ERROR, and the access is performed at most once.
  Its acknowledge then comes on the line that the next request does not
  wait for.
* An AHB-Lite reset lowers the request, sets the not-ready acknowledge and
  the AHB side's copy of the flag to 1, resets the transfer bit and arms the
  flush. The AHB side keeps a new transfer waiting until its copy shows the
  flag low and the flush has completed.

In release 1.1 the core side waits 16 cycles of ``clk`` after its reset
before it looks at the request, with its abort flag set, and answers a
request that it finds high then with an abort, which the AHB side returns as
ERROR. An AHB side that saw the reset, or took an acknowledge just before
it, can need up to four ``hclk`` cycles to lower its request, so the wait
holds while four ``hclk`` cycles and the two synchroniser cycles fit in 16
``clk`` cycles. At a ``clk`` period of 941 ps this allows an ``hclk`` period
up to about 3.3 ns (about 300 MHz). With a slower ``hclk`` the core side can
find high a request that the AHB side has already answered, raise an abort
that no transfer waits for, and the next transfer then gets ERROR with no
effect. Release 1.2 removes that limit. After an AHB-Lite reset, releases 1.0
and 1.1 hold only while T_hclk − 2 T_clk exceeds the request path's delay
less the hold-register paths' shortest delay, which excludes every ``hclk``
period under twice the ``clk`` period. No constraint of those releases bounds
that difference (design review, R25).

Core-side registers and staging
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side performs the transfers that the handshake delivers. ``INFO``,
``SET_ENABLE``, ``SET_BUSY``, the upper boundaries and the protocol entries
are flops. Table words wider than 32 bits go through a
224-bit staging register of seven slices, common to all tables. A write of a
lower slice fills that staging slice. A write of the highest slice (slice 7,
or slice 1 of an action word) writes the word, with that slice taken straight
from the transfer and the lower ones from the staging register. The staging
register is not reset.

An access to a boundary or vector memory takes the memory's single port for
one cycle and stalls the lookup stage that uses it. An action word is written
into the action memory of every engine (section Engine access), and read
from engine 0. A counter read reads counter ``k`` from each bank and
returns the sum modulo 2\ :sup:`32`. The sum is formed in two cycles, the low
16 bits first and the high 16 bits with their carry next, because a 32-bit
sum over three banks does not fit in one cycle. A counter write writes the
value into bank 0 and zero into the other banks. An engine
access finishes when all engines addressed have answered.

``SET_BUSY`` is kept as one count for each set, from 0 to 16, and one flag
for each of the 16 sequence numbers. On the edge after acceptance the
lookup's flag records whether its set was enabled, and the count of an
enabled set goes up by one. When an engine flags a lookup done and the
lookup's flag is set, the count of its set goes down. Several engines can
finish in one cycle, so a count can fall by up to three at once. Bit ``s``
reads 1 while count ``s`` is not zero, and also in the cycle before the
count goes up, so it is 1 from the accepting edge until edge 10 + m, after the
lookup's last action read. Lookups accepted with the set disabled read no
table and are not counted. Otherwise steady traffic for a disabled set would
hold the bit at 1 and stall the rewrite procedure of the interface
specification, section Rewriting a rule set (design review, R12).

Pipeline
--------

A request is accepted at edge 0, and m is the number of matching rules. Each
row gives the edge on which the result is registered when nothing stalls.
The stages are elastic with valid and ready, and a memory is read only when
the register after it has room, so stalls lose no read data.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Edge
     - Unit
     - Result
   * - 0
     - ``sge_request``
     - Request register, one-hot set, set enables, sequence number
   * - 1
     - ``sge_search``
     - Compare bits of the upper boundaries and protocol entries
   * - 2
     - ``sge_search``
     - Boundary memories latch set and group (groups counted and protocol
       index chosen on the way)
   * - 3
     - ``sge_search``
     - Compare bits of the lower boundaries in the two-entry buffer
   * - 4
     - ``sge_vectors``
     - Five vector memories latch set and interval (lower counts added on
       the way)
   * - 5
     - ``sge_vectors``
     - Half-vectors registered beside the macros
   * - 6
     - ``sge_dispatch``
     - AND of the three vectors in the dispatch register
   * - 7
     - ``sge_engine``
     - Chosen engine's next-vector register
   * - 8
     - ``sge_engine``
     - Pending register loaded
   * - 8 + k
     - ``sge_engine``
     - Rule k cleared and its number latched by the action memory (k from 1
       to m)
   * - 9 + k
     - ``sge_engine``
     - Code, match count and log updated, counter bank read
   * - 10 + k
     - ``sge_engine``
     - Counter value registered, or taken from a write in flight
   * - 11 + k
     - ``sge_engine``
     - Counter plus one written under the bit mask
   * - 9 + m
     - ``sge_engine``
     - Done flag, verdict complete
   * - 10 + m
     - ``sge_reorder``
     - Verdict in its reorder entry
   * - 11 + m
     - ``sge_reorder``
     - Verdict in the output register, ``verdict_valid`` high
   * - 12 + m
     - port
     - Verdict transferred with ``verdict_ready`` high

A lookup with no matching rule takes the same path with m = 0. Its engine
loads the zero vector on edge 8 and flags it done on edge 9.

Latency and throughput
----------------------

The latency is counted from the edge that accepts the request to the edge
that transfers its verdict, as in the interface specification, section
Performance. With a free engine and ``verdict_ready`` high the verdict is
transferred on edge 12 + m. The requirement is 14 + m, which leaves two
cycles of margin. The testbench measures ``FIGURE latency_base_cycles`` at
12 with three engines.

An engine spends m + 1 cycles on a lookup, one for each rule and one to load
the next vector once the pending register is empty. At seven matches this is
8 cycles, so three engines need one lookup every 8/3 cycles. The front end
takes one lookup every two cycles at most (section Request), which is faster,
so at seven matches the engines set the rate. With five matches or fewer an
engine needs at most 6 cycles and three engines could take one lookup every
two cycles or faster, so there the front end sets the rate at one lookup
every two cycles. The required rate of one lookup every 8/E cycles at seven
matches has no margin in the engines. Any cycle lost between lookups would
miss it, which is why the next vector waits in the engine's next-vector
register and the engine does not stall for configuration accesses. With up
to 15 matching rules an access waits at most 15 cycles for a free slot, so
neither polling the counters nor writing action words and counters stalls
an engine. The testbench measures
``FIGURE lookup_interval_cycles`` at 2.66 with three engines and the
counters polled, which is 7.98 against the limit of 8. The same run then
offers 1,200 lookups of seven matches while the AHB-Lite slave writes
counters and action words back to back, and measures 2.667 cycles a lookup
over the middle 960. ``make bench-engines`` repeats it with one and two
engines (8.000 and 4.000 cycles).

The reorder buffer limits the block to 16 lookups between acceptance and the
return of the credit. At one request every two cycles with no matches a
lookup holds a credit for 13 cycles, so about 7 are outstanding. At seven
matches with three engines a lookup holds one for about 20 cycles at one
lookup every 8/3 cycles, so about 8 are. Sixteen entries therefore limit the
rate only when ``verdict_ready`` holds verdicts back.

Memories
--------

Each memory is a single macro of the ASAP7 fakeram set, placed behind a
wrapper. All but the counter banks have one read-write port and return the
old word on a write. The counter banks are 1R1W register files with a bit
mask.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 20 36

   * - Store
     - Macro
     - Count
     - Word index
     - Contents
   * - Address lower boundaries
     - fakeram7_64x256
     - 1
     - set × 8 + group
     - Seven 32-bit boundaries in slots 0 to 6, slot 7 unused
   * - Port lower boundaries
     - fakeram7_64x256
     - 1
     - set × 4 + group
     - Fifteen 16-bit boundaries in slots 0 to 14, slot 15 unused
   * - Address rule vectors
     - fakeram_256x128
     - 2
     - set × 64 + interval
     - Rules 0 to 127 in the first macro, 128 to 255 in the second
   * - Port rule vectors
     - fakeram_256x128
     - 2
     - set × 64 + interval
     - As for the address
   * - Protocol rule vectors
     - fakeram7_64x256
     - 1
     - set × 16 + protocol index
     - Rules 0 to 255
   * - Action table
     - fakeram_256x64
     - E
     - rule
     - Four 16-bit actions, set ``s`` in bits 16s + 15 to 16s
   * - Hit counters
     - fakeregfile_128x64
     - E
     - counter / 2
     - Even counter in bits 31:0, odd counter in bits 63:32

The boundary memories use 32 and 16 of their 64 words, because
fakeram7_64x256 is the smallest 256-bit memory of the kit. Each set thus has
63 boundaries for each field. Each engine has a copy of the action table and
a separate counter bank, so counter ``k`` is the sum over the banks.

Sizing parameter
----------------

``ENGINES`` in package ``sge_pkg`` sets the engine count E, which the
requirements allow from 1 to 3. Everything else is fixed by the
requirements. E sets the number of action copies, counter banks, pending and
next-vector register pairs and engine pipelines, and is read back in
``INFO``. E is 3.

.. list-table::
   :header-rows: 1

   * - E
     - SRAMs
     - Macro area (µm²)
     - Cells at synthesis
     - Interval at seven matches (cycles)
     - SRAM power (mW)
   * - 1
     - 9
     - 11,269
     - not synthesised
     - 8
     - 17.6
   * - 2
     - 11
     - 12,253
     - 29,882
     - 4
     - 21.2
   * - 3
     - 13
     - 13,236
     - 35,196
     - 2.67
     - 24.8

The cell counts include the SRAMs and come from the first synthesis of the
full RTL (run record Engine count from the first synthesis). The rule fixed
before that synthesis was to compare its count at E = 2 with the 48,000
cells of the requirements, and to move to E = 3 if the count fell short by
more than half of one engine's cells. Two engines gave 29,882 cells, 18,118
short. One engine is about 5,300 cells (the difference between the two
counts), so E became 3, which is the largest size the requirements accept and
the nearest to 48,000. The remaining 12,800 cells are accepted, and no logic
is added to reach a size. If you change E, the floorplan, the scan chain
balance and the macro power sum follow it.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period, func
     - Period, shift
     - Setup uncertainty, func
     - Hold uncertainty
   * - ``clk``
     - port ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - 28.3 ps
     - 8 ps
   * - ``hclk``
     - port ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps
     - 8 ps

The setup uncertainty is 3% of the period, with that of ``clk`` rounded up to
28.3 ps. In shift mode it is 300 ps on both clocks. The two clocks are
asynchronous. Setup is timed at SS (0.63 V, 100 °C) and hold at SS and FF,
with 5% derates early and late on cells and wires. SLVT cells may make up at
most 25% of the cells, and the find-first-set loop and the port paths have
first claim on them. The crossings are the handshake's request and
acknowledge, the held address, data, read data and abort flag, and the AHB
side's copy of the core reset. Release 1.2 removes the abort flag and adds
the not-ready flag and its acknowledge, the second acknowledge line and the
held transfer and flush bits. Each crossing path has a maximum delay of one
core period (941 ps) without clock latency, and a hold-only false path
removes its hold check. No clock groups and no full false paths are set
between ``clk`` and ``hclk``, because either would remove the bound. The held
buses are stable for at least two cycles of the receiving clock before the
synchronised control that samples them. In release 1.2 the core side copies
the hold registers one ``clk`` edge after its synchronised request first
reads 1, and checks the request on the next two edges (section Four-phase
handshake).

Port budgets
~~~~~~~~~~~~

Sign-off counts a port budget from the mean clock arrival at the port
registers. The budget inside the block is the period less the external delay
and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - External delay
     - Budget inside
   * - ``rst_n``, ``request_valid``, ``request_data``
     - in
     - 425 ps
     - 487.7 ps to the request register and the reset loads
   * - ``request_ready``
     - out
     - 425 ps
     - 487.7 ps from the ready flop
   * - ``verdict_ready``
     - in
     - 470 ps
     - 442.7 ps to the output register enable, head pointer and entry valid
       bits
   * - ``verdict_valid``, ``verdict_data``
     - out
     - 470 ps
     - 442.7 ps from the output register
   * - AHB-Lite inputs
     - in
     - 1.0 ns
     - 1.425 ns
   * - AHB-Lite outputs
     - out
     - 1.0 ns
     - 1.425 ns

Each output comes straight from a flop. A scan flop takes about 100 ps from
clock to output at SS, which leaves about 340 ps for the wire and buffers
from the verdict register to its pin. The verdict register is therefore
placed at the inner corner beside the verdict pins. Because the budgets count
from the mean clock arrival, the insertion delay does not enter them, but the
port registers of an interface must be clocked close together, and sign-off
checks their skew. The inputs have a minimum delay of 0, so at FF each input
path must exceed the port register's hold time, its skew from the mean and
the 8 ps of hold uncertainty.

Find-first-set loop
~~~~~~~~~~~~~~~~~~~

The loop has 912.7 ps after the setup uncertainty. The pending register's
scan flop (SDFHx1) takes about 100 ps from clock to output and needs about
40 ps of setup at SS, which leaves about 773 ps, or about 735 ps after the
late derate of 5%. The loop's logic is about 12 gate levels: the group flags
(2), the lowest group (4, alongside the lowest bit within each group), the
combination with the stall flag (1), the fan-out of the group select to its
16 bits (2 to 3), the clear (1) and the load multiplexer (1). At about 50 ps
a level at SS this is about 600 ps.

Placement with E = 3 met setup at SS with ideal clocks and a worst slack of
19.9 ps, on a path from ``rst_n`` into an engine's stall flag (run record
Placement at 941 ps on the L floorplan). The path from the pending register
through the select and the rule encoder to the action memory's address had
48.9 ps of slack. The loop was not among the reported worst paths. Clock
trees, routing and hold have not been run yet.

Memory paths
~~~~~~~~~~~~

The memory models give 218 ps from clock to read data and 50 ps of input
setup at a typical corner only, and sign-off derates an instance with only a
typical view by 10%. A path from a memory output to a register therefore has
about 630 ps for its logic and wires, enough for the lower-level compares
before edge 3 and for the counter forwarding before edge 10 + k. Both figures
rest on the typical-only models and are estimates. The staging register
drives the write data of the memories from the south edge, up to about
270 µm away, which fits in a cycle with buffering.

Resets
------

``rst_n`` and ``hresetn`` are active low and synchronous to their own clocks.
A flop has a synchronous reset or none, because ASAP7 has no scan flop with
an asynchronous reset. Control flops are reset. Datapath and table flops are
not. Each reset can be asserted alone, and the behaviour at the ports is
given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Cleared or set
     - Kept
   * - ``rst_n`` alone
     - Stage valid bits, the two-entry buffer count, ``request_ready`` (0),
       the in-flight count and the sequence number, the ``SET_BUSY`` counts,
       the pending registers (through the load path), the next-vector, empty,
       active, done, stall and access flags of each engine, the counter
       pipeline valid bits, the reorder valid bits, head and
       ``verdict_valid``, ``SET_ENABLE``, the configuration state, and the
       core side of the handshake (acknowledge 0, request copy 1; in release
       1.1 the waiting state with its count at 0 and the abort flag 1; in
       release 1.2 the not-ready flag 1, the copy of its acknowledge 0 and
       both acknowledge lines 0). The lookups in flight are dropped without
       a verdict.
     - Memory contents, upper boundaries, protocol entries, the staging
       register (contents undefined to software), the reorder entries and
       ``verdict_data``, and the AHB side. The AHB side sees the reset
       through its copy and answers ERROR.
   * - ``hresetn`` alone
     - AHB side state, request 0, ``hreadyout`` 1, ``hresp`` 0, ``hrdata``
       0, acknowledge copy 1, core reset copy 1 (released); in release 1.2
       also the copies of both acknowledge lines 1, the copy of the
       not-ready flag 1, the not-ready acknowledge 1, the transfer bit 0 and
       a flush to send.
     - The core side and all lookups. A core access already started
       completes, and its answer is discarded.

After either reset, no unit accepts a transfer while the logic behind it is
in reset. ``request_ready`` is 0 during a core reset and rises on the first
edge after it, an engine takes no access in the first cycle after it, and the
core side of the handshake answers nothing until the restart exchange has
ended (in release 1.1, for 16 cycles after it). All sets
are disabled after a core reset, so a lookup sent before software writes
``SET_ENABLE`` returns code 3 and touches no table or counter (design review,
R5). A four-state simulation (Icarus) is to show that no control output
(``request_ready``, ``verdict_valid``, ``hreadyout``, ``hresp``) is unknown
after reset (``make check-reset-x``, on the netlist of the routed database
of run route-f5, where it passed). ``verdict_data`` can be unknown until the
first verdict, and ``scan_out`` shows the last flop of its chain, which may
have no reset.

Modes, clock gating and scan
----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_enable``
     - Clocks
     - Timed paths
   * - ``func``
     - 0
     - ``clk`` 941 ps, ``hclk`` 2.5 ns
     - All functional paths, ports and crossings
   * - ``shift``
     - 1
     - Both 10 ns
     - Scan chains from ``scan_in`` to ``scan_out``

The SDC clock names are ``clk`` and ``hclk`` in both modes. Clock gates are
placed by hand in the RTL through the ``sge_clock_gate`` wrapper, on register
groups with a common load enable. These are each upper boundary and protocol
entry, the request register, the search stage registers and buffer entries,
the five half-vector registers, the dispatch register, each engine's
next-vector register and log slots, the reorder entries, the staging slices
and the handshake's capture register, and on ``hclk`` the address, write data
and answer registers. This gives 148 gates at E = 2, as the first synthesis
counted, and 153 at E = 3. Each gate's test enable is driven by
``scan_enable``, so every flop is clocked in shift mode.

Scan flops are swapped in and stitched by the project's script after
synthesis, because ``scan_replace`` fails on ASAP7. The block has eight
chains. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``hclk`` flops,
so no chain crosses between the clocks. The lengths below are those stitched
in the placement run with E = 3.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 6
     - ``clk``
     - 1,077 to 1,081 each, 7,558 in all
   * - 7
     - ``hclk``
     - 129

Of the ``clk`` flops, 1,628 hold the upper boundaries and protocol entries,
1,088 the reorder buffer and output register, 1,536 the pending and
next-vector registers, 768 the vector registers and 224 the staging register.
The rest are in the request and search pipeline, the engines and control. A
load of the longest chain takes about 10.8 µs in shift mode.

Floorplan
---------

Sizes
~~~~~

The macros come from the LEF sizes of the kit.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (µm)
     - Area (µm²)
     - Count at E = 3
   * - fakeram7_64x256
     - 33.25 × 46.8
     - 1,556.1
     - 3
   * - fakeram_256x128
     - 16.72 × 84.0
     - 1,404.5
     - 4
   * - fakeram_256x64
     - 16.72 × 42.0
     - 702.2
     - 3
   * - fakeregfile_128x64
     - 8.36 × 33.6
     - 280.9
     - 3

The macro area at E = 3 is 13,236 µm². The floorplan stage derives the die
from the synthesised netlist each time it runs. It counts each flop at the
size of its scan twin, because the scan swap follows, and multiplies the
standard-cell area by 1.04, the growth from the scan netlist to the placed
cells and taps measured in the first placement.

#. Standard cells at synthesis of the frozen RTL: 4,874.5 µm². With each
   flop at its scan twin's size: 5,434.9 µm². After the growth of 1.04:
   5,652.3 µm².
#. Needed L-shaped core at 53%: (5,652.3 + 13,235.6) / 0.53 = 35,637 µm².
#. The die is a 4:3 rectangle without its northeast corner, which takes 40%
   of the width and 45% of the height. The core is inset by 2.16 µm (eight
   rows) on all edges, the notch edges included. The L core is therefore
   (W − 4.32)(H − 4.32) − 0.40 W × 0.45 H.
#. The width grows in steps of 1.08 µm until the L core reaches the need.
   This gives a die of 247.32 × 185.49 µm and an L core of 35,767 µm².
#. The inner corner is snapped down onto the site and row grid, at
   (148.392, 101.790) µm, so the notch (98.928 × 83.700 µm) is not less
   than its share of the die.

The placed design holds 18,954 µm² of standard cells and macros, 53.0% of
the L core, as measured by the floorplan check over the L rather than the
bounding box. The west part is 148.39 µm wide over the full height, and the
south arm 98.93 µm wide and 101.79 µm high. The macros take over a third of
the core, so they set the floorplan. The outline is fixed at RTL freeze,
when its figures join the sign-off limits, and the macro fit and the bump map
are checked again at that size.

Macro placement
~~~~~~~~~~~~~~~

Data flows from the west edge east and toward the inner corner of the notch.
The macros stand upright in R0 or MY, because their pins lie on one vertical
edge on M4 (west in R0, east in MY). The macros block M1 to M4, so signals
cross them on M5 to M7, and M6 is the only horizontal layer over them. Each
macro has a halo of 2.16 µm, and the macros of a vector pair have a pin
channel of 12 µm between them, as do engine 2's memories and the protocol
memory, whose pins face that channel. The positions below
are the lower-left corners as placed with E = 3.

.. list-table::
   :header-rows: 1
   :widths: 18 24 16 28 14

   * - Group
     - Macros
     - Position (µm)
     - Place
     - Orientation
   * - Address boundaries
     - fakeram7_64x256
     - (2.2, 28.9)
     - West edge, south of the request pins
     - MY
   * - Port boundaries
     - fakeram7_64x256
     - (2.2, 109.7)
     - West edge, north of the request pins
     - MY
   * - Address vectors
     - 2 × fakeram_256x128
     - (47.4, 4.4), (76.1, 4.4)
     - West part, south half
     - MY
   * - Port vectors
     - 2 × fakeram_256x128
     - (47.4, 97.1), (76.1, 97.1)
     - West part, north half
     - MY
   * - Protocol vectors
     - fakeram7_64x256
     - (158.3, 40.8)
     - South arm beside the inner corner, 12 µm below the notch
     - R0
   * - Engine 0
     - fakeram_256x64, fakeregfile_128x64
     - (195.8, 57.6), (236.8, 66.0)
     - South arm along the notch's south edge, pins facing each other
     - MY, R0
   * - Engine 1
     - fakeram_256x64, fakeregfile_128x64
     - (129.5, 141.3), (137.9, 103.4)
     - West part along the notch's west edge
     - R0
   * - Engine 2
     - fakeram_256x64, fakeregfile_128x64
     - (129.5, 47.8), (137.9, 9.9)
     - Southwest of the inner corner
     - R0

The two vector pairs stacked in the west part take 2 × 84.0 = 168 µm of the
core's 181.17 µm height, which leaves 13.2 µm for the halos and the gap
between the pairs. The standard-cell logic is placed without fences and is
drawn toward the pins and macros it connects. The plan is for each
half-vector register to sit beside its macro's pins, the vector AND, the
dispatch register, the reorder buffer and the verdict register at the inner
corner, the request register, the upper-level compares and the protocol
matcher behind the request pins between the two boundary memories, and the
AHB-Lite slave, the handshake and the staging register near their pins on
the south edge. Nothing of the block (cells, wires, straps or bumps) lies in
the notch.

In the placement run with E = 3 the placer drew much of the logic of
engines 0 and 1 into the south arm below the protocol memory, next to the
dispatch register and away from their action and counter memories (run
record Placement at 941 ps on the L floorplan). Timing was met, but the
engines' current then does not stand beside the notch as the section Power
assumes, and their memory wires are longer than they need to be.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Span (µm)
   * - West
     - ``clk``, ``rst_n``, request
     - 84
     - 77.9 to 107.6 from the south edge
   * - Notch, south and west inner edges
     - Verdict
     - 66
     - 33 on each edge, from 3 µm off the inner corner at a pitch of
       0.384 µm
   * - South
     - AHB-Lite and scan
     - 109
     - 108.8 to 148.4 from the west edge

Pins on vertical edges, the notch's west edge included, are on M4, and pins
on horizontal edges are on M5. Signals are routed on M2 to M7 and clocks on
M4 to M7, with M1 left to the cells' pins and rails, so no signal uses M8 or
M9.

Power
-----

Bumps and grid
~~~~~~~~~~~~~~

VDD and VSS bumps alternate in a checkerboard on a 50 µm grid, with centres
at (25 + 50i, 25 + 50j) µm from the die's lower-left corner and VDD where
i + j is even. A bump counts only where its 16 µm pad lies wholly over the
block, and none lies over the notch. On the 247.32 × 185.49 µm die, columns
i = 0 to 4 and rows j = 0 to 3 fit, less the four over the notch at x = 175
and 225 µm and y = 125 and 175 µm. This gives 16 bumps, 8 on each net. The
pads of the top row end at 183 µm, 2.5 µm inside the die.

M9 and M7 run vertically and M8 horizontally. Each bump column has a VDD
strap and a VSS strap on M9 under it, 2.0 µm wide and 8 µm apart centre to
centre (a gap of 6.0 µm), so both lie under the pad. In the first column the
VDD strap spans x = 20 to 22 µm and the VSS strap 28 to 30 µm. Each bump
feeds only its own net's strap, over the width of its pad. A single feed
point for each bump reads about twice the drop (design review, R11). The
feed points for the IR run are generated from the bump map. M8 straps are
1.6 µm wide, with each net every 5.4 µm and the two nets 2.7 µm apart.
Standard-cell rails are on M1 and M2 and the lower straps on M5 and M6 at a
pitch of 5.4 µm. M7 straps 0.544 µm wide, with each net every 10.8 µm and
the two nets 5.4 µm apart, join M6 to M8. The memories' supply pins are M4
stripes across each macro, reached by M5 straps at a pitch of 2.16 µm over
it. These straps join the M6 straps of the core grid, which reach M8
through the M7 straps. Via stacks from every memory strap to M8 would leave
M6, the only free horizontal layer over the memories, without a track in
half the routing cells there, and global routing would overflow.

Limit and power figures
~~~~~~~~~~~~~~~~~~~~~~~

The requirement allows a static drop of 3% per rail at 1.25 times the virus
power. Static drop is linear in current, so this equals 2.4% at the virus
power, and sign-off is held to 2.4%. At the typical corner's 0.7 V that is
16.8 mV per rail. The block is one flat level, so the whole limit belongs to
it.

The memories are counted at the figures of the requirements for one access a
cycle: 2.0 mW for each fakeram7_64x256 and fakeram_256x128, 1.2 mW for each
fakeram_256x64, and 2.4 mW for each counter bank, because it reads and writes
in each cycle. With the 13 SRAMs of E = 3 the sum is
3 × 2.0 + 4 × 2.0 + 3 × 1.2 + 3 × 2.4 = 24.8 mW. The kit's memory Liberty
files also carry a placeholder clock energy of 1.345 pJ on each edge, about
2.86 mW for each clock pin at 1.0625 GHz, which would be counted on top
(design review, R9). The flow and sign-off therefore read run-time copies of
those files under ``build/`` with internal power and leakage removed, and the
macro power of a power run must equal 24.8 mW. The IR-drop figures of the
block rest on these memory figures and are estimates.

The block's design target is tighter than the sign-off limit. At the
``sge_eco`` level the static drop at the virus power must be at most 2.0% per
rail (14.0 mV at 0.7 V). The 0.4 points below the sign-off limit are held for
the memory power, which is estimated because the SRAMs are abstract models,
and for the chip's share of the drop at the block's bumps. The sign-off limit
of 2.4% does not change. You measure the target with ``make
check-ir-target``, which reads the drop files of the ``sge_eco`` level's
sign-off run and fails when a place on either rail lies over the target or
when an input cannot be read.

Hot spot and ECO
~~~~~~~~~~~~~~~~

The engines, their memories and the clock buffers around them draw the most
current. Engines 0 and 1 stand beside the notch, where there are no bumps.
Engine 1 is fed mainly by the VDD bump at (125, 125) µm and the VSS bump at
(125, 175) µm, and engine 0 by the VDD bump at (175, 75) µm and the VSS bump
at (225, 75) µm. Engine 2 lies between the bump columns at x = 125 and
175 µm and is fed from both. Straps added beside the notch take tracks that
the vector and engine buses need, so the grid of ``sge`` is not widened for
the hot spot.

The ECO level ``sge_eco`` clears the hot spots that the virus run shows over
the design target. It works on the routed ``sge`` database by a script, which
adds straps and vias in the hot regions and moves the clock leaf buffers out
of them. It works in passes, and each pass analyses the drop again with
sign-off's layer resistances and feed points, until no place is over the
target. It keeps setup and hold met at SS, TT and FF and adds no DRC error.
Design-rule checking of the regions it touches must find no marker of a rule
that sign-off judges, and no more markers of any other rule than before the
ECO, and sign-off checks the whole layout. The
frozen RTL and scripts stay as they are. ``sge_eco`` has a separate sign-off
configuration with the same limits, and its run record gives the ten worst
drops on each rail before and after.

Verification figures
--------------------

The self-checking testbench ``sge_tb`` prints the figures that the sign-off
goals use. The results below are from release 1.2's RTL with E = 3, where
all twelve runs passed (``make bench`` at commit a507b42).

.. list-table::
   :header-rows: 1

   * - Run
     - Prints
     - Goal
     - Result
   * - ``+test=throughput``
     - ``FIGURE lookup_interval_cycles``, ``FIGURE engines``
     - Interval times E at most 8, with seven matches a lookup, first with
       the counters polled and then with counters and action words
       written
     - 2.66 cycles polled and 2.667 written, 3 engines (7.98 and 8.0)
   * - ``+test=latency``
     - ``FIGURE latency_base_cycles``
     - At most 14 (largest latency less matching rules, without contention)
     - 12
   * - ``+test=virus``
     - ``FIGURE virus_start_ns``, ``FIGURE virus_end_ns``
     - Window of the power-virus activity
     - 9,537.5 to 14,030 ns

The virus run sends back-to-back lookups with 44 counted matches each, keeps
every engine enumerating in every cycle, and alternates the vectors between
complementary patterns. The runs that cover the findings of the design review
are named in the design review table.
