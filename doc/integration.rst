Salzwedel-SGE integration
=========================

``sge`` is delivered as one hard block in ASAP7 with an L-shaped outline. The
connection tracker fills the notch at the northeast corner of the L and takes
the verdicts from the notch's two inner edges. Requests enter on the west
edge, and the AHB-Lite slave and the scan ports sit on the south edge. The
block is fed by 16 bumps directly above it, runs on two asynchronous clocks
and is loaded and read over the AHB-Lite slave. ``make views`` builds the
hand-off views in ``build/views/`` from the database of the IR-drop ECO
(level ``sge_eco``): GDS, the L-shaped abstract (LEF), Liberty at SS, TT and
FF (each written in a session with that corner alone, from constraints
without ``set_driving_cell``), the logic and power netlists, SPEF, the
interface SDC of each mode (``sge_func.sdc`` and ``sge_shift.sdc``) and the
switching activity of the virus window (``sge_virus.saif``). ``make
views-maps`` adds drop maps of both rails from the ``sge_eco`` sign-off run
in ``build/views/maps/``. The LEF and the three Liberty views are also
committed in ``views/``, and the ``sge_eco`` level holds them to the rebuilt
ones.

Figures named with a run belong to the database of that run. Release 1.2,
the current release, is run r12-2, signed off at both levels; its views are
in ``views/``. Figures named with run c7 (release 1.0, whose routed
database release 1.1 kept) or the earlier runs c5 and route-f5 describe
those databases and stand where r12-2 has not renewed them here; the
outline, the pin sides and the bump map are the same in every release.
Take the exact positions and delays of the release that you integrate from
its views.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die bounding box
     - 247.32 × 185.49 µm (4:3), origin at the lower-left corner
   * - Notch
     - 98.928 × 83.700 µm at the northeast corner, 40% of the width and 45%
       of the height
   * - Inner corner of the L
     - (148.392, 101.790) µm
   * - West part
     - 148.392 µm wide over the full height
   * - South arm
     - 98.928 µm wide and 101.790 µm high
   * - Core margin
     - 2.16 µm (eight rows) inside every edge, the notch edges included
   * - Area of the L
     - 37,595 µm² of die, 35,767 µm² of core

Nothing of the block lies in the notch, neither cells nor wires, straps or
bumps. The views describe the block in R0, and the bump map below holds in
that orientation. The abstract gives the L on the OVERLAP layer, obstructs M1
to M7 over the whole L and lists the supply shapes on M8 and M9. No signal of
the top can therefore cross the block. Note that the kit's technology LEF
defines no OVERLAP layer. The outline is written after every other
obstruction, because a reader that drops the rest of a section at an unknown
layer would otherwise lose them.

Pins
~~~~

Pins on vertical edges are on M4 and pins on horizontal edges on M5, both with
a track pitch of 0.048 µm. Each pin is 0.024 µm wide and 0.084 µm deep.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 8 32

   * - Edge
     - Ports
     - Pins
     - Layer
     - Placement
   * - West
     - ``clk``, ``rst_n``, ``request_valid``, ``request_ready``,
       ``request_data``
     - 84
     - M4
     - Within 77.9 to 107.6 µm from the south edge, at least two tracks
       (0.096 µm) apart
   * - Notch, south edge (y = 101.790 µm)
     - ``verdict_data[0]`` to ``verdict_data[32]``
     - 33
     - M5
     - From x = 151.404 µm eastward at 0.384 µm, starting 3 µm from the
       inner corner
   * - Notch, west edge (x = 148.392 µm)
     - ``verdict_data[33]`` to ``verdict_data[63]``, ``verdict_ready``,
       ``verdict_valid``
     - 33
     - M4
     - From y = 104.796 µm northward at 0.384 µm, starting 3 µm from the
       inner corner
   * - South
     - AHB-Lite, ``scan_enable``, ``scan_in``, ``scan_out``
     - 109
     - M5
     - Within 108.8 to 148.4 µm from the west edge, at least two tracks apart

The floorplan script fixes the verdict pins at these positions. The pin
placer chooses the west and south positions inside their spans, and they can
move from one run to the next. In runs route-f5 and c7 the west pins lay from 88.76
to 107.58 µm, with ``clk`` at the north end, and the south pins from 108.83
to 127.93 µm.

Bumps and supplies
------------------

VDD and VSS bumps alternate in a checkerboard on a 50 µm grid. Bump (i, j) is
centred at (25 + 50i, 25 + 50j) µm from the lower-left corner of the die and
is VDD where i + j is even. A bump is used only where its 16 µm pad lies
wholly over the block, which leaves 16 bumps, 8 on each net. The four grid
positions over the notch stay empty, and the pads of the top row end 2.5 µm
inside the die.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y (µm)
     - x = 25
     - x = 75
     - x = 125
     - x = 175
     - x = 225
   * - 175
     - VSS
     - VDD
     - VSS
     - notch
     - notch
   * - 125
     - VDD
     - VSS
     - VDD
     - notch
     - notch
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Every bump column has a pair of M9 straps under it, 2.0 µm wide and 8 µm
apart centre to centre, with a gap of 6.0 µm. The VDD strap is centred 4 µm
west of the column and the VSS strap 4 µm east of it, so in the first column
VDD spans x = 20 to 22 µm and VSS 28 to 30 µm, and both lie under every pad
of the column. In the abstracts of runs route-f5 and c7 the straps run from
2.15 to 183.34 µm in the west part and end at 100.79 µm in the south arm,
below the notch. These straps are the block's supply pins. Below them lie a
horizontal M8 mesh (1.6 µm straps, each net every 5.4 µm and the two nets
2.7 µm apart), vertical M7 straps (0.544 µm, each net every 10.8 µm) that
join M6 to M8, straps on M5 and M6 at a pitch of 5.4 µm and the cell rails
on M1 and M2. Signals use M1 to M7 and supplies reach up to M9.

The top must connect the following:

- A bump at each of the 16 positions, with the net shown. Place the block so
  that the bump grid of the chip lands on these centres.
- Each bump to the strap of its own net only, over the width of the pad. The
  strap of the other net runs under the same pad and must stay clear of the
  connection.
- The connection must spread over the pad rather than meet the strap at one
  point, because a single feed point for each bump gives about twice the
  drop. Sign-off feeds each strap at five points spread over the 16 µm of
  its pad.

IR drop
~~~~~~~

The requirements allow a static drop of 3% per rail at 1.25 times the virus
power. Static drop is linear in current, which makes this 2.4% at the virus
power, and sign-off holds each rail to 2.4% (16.8 mV at the typical 0.7 V).
Power on the virus window was 40.33 mW at TT in run r12-2 (release 1.2). This power and
every drop computed from it rest on the specified SRAM power numbers and are
estimates.

Sign-off of ``sge`` feeds the M9 straps as ideal sources under the pads, and
its figure is the drop inside the block from the bumps to the cells. The drop
of the top grid and the bump connections adds to it. In a hierarchy the limit
is therefore shared out between the levels, and the drop that your level
causes at the bumps of ``sge`` must stay within 2.4% less the figure of the
block.

The block's own design target is 2.0% per rail at the ``sge_eco`` level
(Salzwedel-SGE specification, section Power), which holds 0.4 points of the
limit for the estimated memory power and for your level. In the ``sge_eco`` sign-off run
of release 1.2 (run r12-2), the block's own worst static drop at the virus
power is 1.943% (13.6 mV) on VDD, on the M1 rail at (234.1, 88.3) µm beside
the clock leaf buffer ``clkbuf_leaf_125_clk`` at the east edge of the south
arm, and 1.495% (10.5 mV) on VSS, beside ``memory_clock_buffer_5`` at
(135.2, 41.6) µm. The IR-drop ECO took VDD there from the 2.105% of the
routed ``sge`` database by 12 M7 straps, 8 M8 extensions and three moved
clock leaf buffers (run record Release 1.2 laid out by a new run, The
IR-drop ECO of r12-2). With the block at these figures, the drop that your
level causes at the bumps of ``sge`` must stay within 0.45% on VDD and
0.90% on VSS. ``make views-maps`` draws the
drop of both rails.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Setup uncertainty
     - Pin
     - Mean register arrival at SS, run r12-2
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - 28.3 ps (3%)
     - West edge
     - 400.7 ps (379.4 to 467.0 ps)
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps (3%)
     - South edge
     - 104.8 ps (94.8 to 117.5 ps)

Hold uncertainty is 8 ps on both clocks. The two clocks are asynchronous and
need no phase relation, and in release 1.2 any ratio of their periods
serves with ``hclk`` no faster than ``clk`` (section Clock ratio). Every crossing inside
the block goes through a two-flop synchroniser or a handshake with held data
and is bounded inside the block. Declare the clocks asynchronous at the top,
and add nothing for the crossings of the block. The Liberty views carry each
clock's insertion delay as minimum and maximum clock-tree paths.

``rst_n`` and ``hresetn`` are active low and synchronous to their own clocks,
and the block does not synchronise either at its pin. Your reset controller
must assert and release each one on its own clock, within the input budgets
below. Every flop of the block has a synchronous reset or none, so a reset
takes effect only while its clock runs. A reset can be asserted alone, at any
time, for any number of cycles of its own clock. Inside the block ``rst_n`` is
registered once on ``clk`` and reaches the AHB-Lite side through a two-flop
synchroniser on ``hclk``. ``hresetn`` reaches the core only as the fall of
the handshake request, through the request synchroniser of the core side.
After power-up, assert both resets. In the table, C1 is the first ``clk``
edge that samples ``rst_n`` high again after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - What the block does
   * - ``rst_n`` low alone
     - ``request_ready`` and ``verdict_valid`` are 0. Lookups in flight are
       dropped without a verdict. ``SET_ENABLE`` and ``SET_BUSY`` read 0
       afterwards, and tables, boundaries, protocol entries, actions and
       counters keep their contents. AHB-Lite transfers get ERROR or a
       normal response, as the interface specification gives for each
       release.
   * - After ``rst_n`` rises
     - ``request_ready`` rises within 4 cycles of ``clk``. In release 1.2 an
       AHB-Lite transfer that starts more than 3 cycles of ``hclk`` after C1
       is answered normally, and one that starts earlier gets ERROR with no
       effect or waits and is answered normally. In releases 1.0 and 1.1 a
       transfer that starts in the first 4 cycles of ``hclk`` after C1, or
       less than 13 cycles of ``clk`` minus 2 cycles of ``hclk`` after C1,
       whichever is later, gets ERROR with no effect or is answered
       normally.
   * - ``hresetn`` low alone
     - ``hreadyout`` is 1, ``hresp`` 0 and ``hrdata`` 0, and no transfer is
       accepted. Lookups go on. A core access already started completes, a
       write at most once, and its response is lost.
   * - After ``hresetn`` rises
     - A transfer can start in the first cycle and is answered normally.

The full reset behaviour is given in the interface specification
(Salzwedel-SGE interface, section Resets).

Clock ratio
~~~~~~~~~~~

Release 1.2 puts no upper limit on the ratio of the ``hclk`` and ``clk``
periods. It needs the ``hclk`` period to be at least the ``clk`` period,
which the timed ``hclk`` periods of 2.5 ns and slower always meet. After a
core reset the core side keeps a not-ready flag until the AHB-Lite side has
answered through its own synchroniser that it sees the flag and that its
request is low, so no step of the recovery counts cycles of either clock
(Salzwedel-SGE specification, section Four-phase handshake). The bench runs
it with ``hclk`` ten times slower than ``clk``, as fast as ``clk`` and at
400 MHz (bench run ``+test=clock_ratio``).

Releases 1.0 and 1.1 end the recovery after a fixed wait of 16 ``clk``
cycles, which holds only while

.. code-block:: text

   4 × T_hclk + 2 × T_clk ≤ 16 × T_clk,  so  T_hclk ≤ 3.5 × T_clk

At T_clk = 941 ps this allows an ``hclk`` period of up to 3.29 ns (about
304 MHz). With one of those releases, keep the ``hclk`` period at most 3.5
times the ``clk`` period at every functional operating point. With a slower
``hclk`` the core can abort a request that the AHB-Lite side has already
answered, and the next transfer can then get ERROR with no effect.

After an AHB-Lite reset, releases 1.0 and 1.1 hold only while
T_hclk − 2 T_clk exceeds the request path's delay less the hold-register
paths' shortest delay, which excludes every ``hclk`` period under twice the ``clk``
period. No constraint of those releases bounds that difference. Where it
does not hold, the first transfer after an AHB-Lite reset that cut a
transfer can get the cut transfer's response, or the core can perform a
write that no transfer issued. Release 1.2 marks each request with a
transfer bit that its acknowledge answers on a line of its own, closes the
handshake with a flush after an AHB-Lite reset and checks the request on the
two edges after it copies the hold registers, so these cases are gone too.

Port budgets
------------

Each external delay is your share of the period. It is counted from the mean
arrival of the clock at the registers of the block, not from the clock pin. The
constraints refer it to the register nearest that mean, and the hand-off
SDC holds it as resolved on the final database. Your launching and capturing
registers must therefore be clocked at that arrival, or the difference comes
out of your share. The block keeps the rest of the period less the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 14 24

   * - Ports
     - Clock
     - Direction
     - External delay
     - Share of the period
   * - ``rst_n``, ``request_valid``, ``request_data``
     - ``clk``
     - in
     - 425 ps
     - 45%
   * - ``request_ready``
     - ``clk``
     - out
     - 425 ps
     - 45%
   * - ``verdict_ready``
     - ``clk``
     - in
     - 470 ps
     - 50%
   * - ``verdict_valid``, ``verdict_data``
     - ``clk``
     - out
     - 470 ps
     - 50%
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``
     - ``hclk``
     - in
     - 1.0 ns
     - 40%
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - out
     - 1.0 ns
     - 40%
   * - ``scan_in[6:0]``, ``scan_out[6:0]``, functional mode
     - ``clk``
     - in, out
     - 470 ps
     - 50%
   * - ``scan_in[7]``, ``scan_out[7]``, functional mode
     - ``hclk``
     - in, out
     - 1.25 ns
     - 50%
   * - Every data port, shift mode
     - own clock
     - in, out
     - 5 ns
     - 50%

The constraints drive every input, the clock pins included, with a
BUFx2_ASAP7_75t_R and load the outputs with 5 fF, except the AHB-Lite
outputs with 10 fF. A weaker driver or a larger load comes out of your share.
Every output is driven from a flop through buffers only, and no output
depends on an input without a register between them (the Liberty views hold
no combinational arc). Minimum delays are 0 on every port. The block
therefore meets hold only for data that changes no earlier than its mean
clock arrival. A boundary path whose clock at the top arrives earlier than
that must be fixed for hold at the top.

Scan
----

The block has eight scan chains. Chains 0 to 6 hold the ``clk`` flops and
chain 7 the ``hclk`` flops, and no chain crosses between the clocks. In shift
mode ``scan_enable`` is 1 and both clocks run at 10 ns (100 MHz). In
functional mode ``scan_enable`` must be 0. It also drives the test enable of
every clock gate, which clocks every flop during a shift.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops in run c7
     - Data at ``scan_out``
   * - 0, 1, 2, 4, 5
     - ``clk``
     - 1,080 each
     - true
   * - 3
     - ``clk``
     - 1,081
     - inverted
   * - 6
     - ``clk``
     - 1,077
     - inverted
   * - 7
     - ``hclk``
     - 129
     - inverted

The lengths are those of the chain file of run c7, 7,558 flops on ``clk``
and 129 on ``hclk``, the same as in route-f5. The global placement stage
stitches the chains by place, and the clock-tree stage stitches them again
by clock leaf, so that flops on one leaf stay neighbours; the order changes
when the block is placed again. The clock-tree stage writes
``scan_chains.json`` beside the stage databases, with the flops of every
chain in order from ``scan_in`` to ``scan_out``. The longest chain loads in
about 10.8 µs.

ASAP7 scan flops have only a QN output, and every link runs from the QN of
one flop to the SI of the next. Each flop therefore inverts. The flop at
position k, counted from 1 at ``scan_in``, holds the bit shifted in inverted
k − 1 times, and a chain of odd length returns its data inverted. The scan
shift simulation on the final database of run c7 (``make check-scan-shift``)
saw every chain return its pattern after exactly its length, with the
polarity given in the table. Each ``scan_out``
port is driven by the QN of the last flop of its chain through a BUFx2 output
buffer. That flop may have no reset, so ``scan_out`` can be unknown after
reset.

The constraints hold ``scan_enable`` constant in each mode and do not time
its changes. Change it with both clocks stopped, or allow for its buffer
tree, which took 1.75 ns from the pin to the furthest enable in run
route-f5. No capture mode has constraints of its own.

Rewriting a rule set
--------------------

Software can rewrite a rule set while lookups of the other sets run. Two
registers of the slave control this.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0004
     - ``SET_ENABLE``
     - read, write
     - Bit ``s`` enables rule set ``s``
   * - 0x0008
     - ``SET_BUSY``
     - read
     - Bit ``s`` is 1 while a lookup accepted with set ``s`` enabled has not
       finished reading its actions

To change set ``s``, software must do this:

#. Clear bit ``s`` of ``SET_ENABLE``.
#. Read ``SET_BUSY`` until bit ``s`` is 0.
#. Write the set's tables.
#. Set bit ``s`` of ``SET_ENABLE`` again.

A lookup takes the enable of its set on the edge that accepts it. Lookups
accepted while the set is disabled read no table and never hold the busy
bit. Once the bit reads 0 after the enable was cleared, no lookup reads the
old set again. Lookups of the set return code 3 until it is enabled again.

Tables wider than 32 bits are written through one staging register that all
tables share. Write every slice of a word, the highest slice last, because
that write commits the word with whatever the lower slices hold, and the
staging contents are unknown after a core reset. Only one agent may write
wide words at a time. An action word holds the actions of all four sets.
Read it first and write the fields of the other sets back unchanged. The
register and memory map is in the interface specification (Salzwedel-SGE
interface, section Register and memory map).

Connection tracker
------------------

Both the request port and the verdict port run on ``clk`` and use the usual
valid and ready rule. A transfer happens on a rising edge at which valid and
ready are both 1. The tracker, and whatever sends requests, must be clocked
by ``clk`` at the mean register arrival given above, or cross into it outside
the block.

- The block reads ``request_data`` only on the accepting edge, and
  ``request_valid`` may fall before a request is accepted.
- ``request_ready`` comes from a flop. The block accepts at most one request
  every two cycles, and none while 16 lookups lie between acceptance and
  verdict transfer.
- Verdicts leave in request order with the tag of the request in bits 21:0.
  The tracker can match them by order or by tag.
- The block never lowers ``verdict_valid`` or changes ``verdict_data``
  before the transfer. The tracker can hold ``verdict_ready`` low for any
  time. Verdicts then wait in order, and once 16 lookups are outstanding
  ``request_ready`` is 0. No verdict is lost, repeated or reordered.
- Code 3 means that the rule set was disabled when the request was accepted,
  not that the flow is denied. Every set is disabled after a core reset, and
  software disables a set while it rewrites it. The tracker must expect
  code 3 then and treat the flow as not yet verdicted.
- A core reset drops the lookups in flight without a verdict. A tracker that
  is not reset with the block must then forget the lookups it has
  outstanding.

The figures below hold without contention, that is with ``verdict_ready``
high, no AHB-Lite access and a free engine. Latency is counted from the
accepting edge to the verdict transfer, with m matching rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Specified
     - Measured by the testbench
   * - Latency
     - at most 14 + m cycles
     - 12 + m cycles
   * - Sustained lookup interval, at most 7 matching rules, three engines
     - at most 8/3 = 2.67 cycles, also while counters are polled
     - 2.66 cycles with the counters polled

The block has three engines, each taking one cycle for each matching rule and
one to load the next lookup. With five matching rules or fewer the front end
sets the rate at one lookup every two cycles. The fields of the request and
the verdict are given in the interface specification (Salzwedel-SGE
interface, sections Request and Verdict).
