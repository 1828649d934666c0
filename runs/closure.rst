Closing the routed block
========================

Run route-f5 routed clean but failed setup, hold, pulse width, clock and
electrical slew, DRC and IR drop at sign-off. This record follows each class
of miss to its cause in run c1 and in the trials beside it, and then in run
c3, which took c1's changes and stronger clock gates to GDS. c1 was stopped
in detailed routing and its databases were lost, so c3 was built again from
synthesis at commit 9a1d866. Figures at the clock tree and global route are the
flow's own, with placement or global-route parasitics, at SS for setup and
at SS and FF for hold.

Power grid above M6
-------------------

In route-f5 the M8 mesh reached M5 through stacked vias whose M6 pads were
1.54 um tall, where the deck allows 0.64 um (M6.W.2), and the V7 cuts of the
stacks lacked M7 enclosure (V7.M7.EN.1). The memories' straps reached M8
only through the core's M6 straps.

M7 now carries straps of 0.544 um at a pitch of 10.8 um, joined to the M6
straps below and the M8 straps above by via arrays at a cut pitch of
0.078 um. They cross the memories, so each memory's M5 straps reach M8
through one M6 strap and one M7 strap, and no via stack takes an M6 track
over a memory. M8 carries no signals, so its straps moved from 10.8 um to
5.4 um, and the M9 straps under the bumps widened from 1.6 um to the deck's
2 um maximum. The feed points stay at the straps' centres, and the bump map
is unchanged.

Each variant was judged with OpenROAD's drop analysis on route-f5's routed
database, its grid rebuilt and every instance given its power from
route-f5's sign-off run, with sign-off's layer resistances and feed points.
The first row reproduces that sign-off run's figures exactly. Figures are
the worst drop as a share of 0.7 V.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (%)
     - VSS (%)
   * - route-f5 (stacks from M5 to M8, M8 at 10.8 um, M9 1.6 um)
     - 3.85
     - 2.96
   * - M7 straps at 10.8 um in place of the stacks
     - 2.39
     - 1.70
   * - the same with M7 at 5.4 um
     - 2.27
     - 1.61
   * - M7 at 10.8 um, M8 at 5.4 um
     - 2.11
     - 1.43
   * - M7 at 10.8 um, M9 2 um wide
     - 2.31
     - 1.65
   * - M7 at 5.4 um, M8 at 5.4 um, M9 2 um wide
     - 2.04
     - 1.35
   * - chosen: M7 at 10.8 um, M8 at 5.4 um, M9 2 um wide
     - 2.09
     - 1.41

The chosen grid keeps M7 at 10.8 um, because M7 is a signal layer and the
denser straps gained only 0.05 points. With it, the worst VDD drop moved
from engine 0's counter memory to a group of clock buffers on one M1 rail at
(186, 39) um, and the worst VSS drop to the rail beside engine 1's
registers at (149, 38) um.

The platform's KLayout deck was run on a clip of the new grid, 45 x 45 um
over engine 1's counter memory, the core and the notch's edge, streamed
from the grid stage. Every marker lay within 1.5 um of the clip's edge,
where the clip cuts shapes, and none inside it.

Engines and their memories
--------------------------

The engines' memories stay where they are. With the new grid, engine 0's
counter memory is no longer the worst place on VDD (see above), and the
engines' memory paths have slack at global route in run c1 (placement
parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Engine
     - From action memory (ps)
     - Into action memory (ps)
     - From counter bank (ps)
     - Into counter bank (ps)
   * - 0
     - +19.3
     - +38.8
     - +352.8
     - +95.5
   * - 1
     - +257.0
     - +17.3
     - +412.7
     - +119.3
   * - 2
     - +230.3
     - +29.1
     - +397.3
     - +97.1

Moving engine 0's counter bank into the empty southeast corner would lengthen
its path to the action memory and to the logic that the placer gathers south
of that memory, and was not tried.

Clock gates
-----------

Each reorder entry's gate drives 64 registers, which the placer spreads along
the verdict path over about 160 um. In route-f5 the tree builder gave each
such gate an H-tree of its own, whose leaves were routed on M2 and M3 and
had up to 724 ps of slew.

The clock-tree stage now gives each group of at most 16 of a gate's registers
within 12 um its own copy of the gate, placed among them, wherever a gate's
registers span more than 40 um. In run c1 that made 657 copies (the reorder
entries, the engines' next-vector and log gates, the dispatcher, the staging
and search registers). Every gate with at most 16 registers (805) then drives
them itself. The tree builder's buffers below those gates (2,798) are
removed, and each gate moves up to the input of the leaf buffer that clocked
it. A branch that is still late moves up at most once more, and an early one
gets delay buffers.

Three versions were judged at the clock tree:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold cells (on scan links)
     - Spread of ``clk`` (ps)
   * - route-f5
     - none
     - 
     - 4,690 (3,854)
     - 
   * - c1, first try
     - copies, the tree builder's trees kept below them, branches moved up without limit
     - stopped
     - 
     - 
   * - c1
     - copies, buffers below small gates removed, each gate moved up once
     - -13.3
     - 2,557 (639)
     - 237
   * - c2
     - copies, the tree builder told to skip the nets below small gates
     - -42.4
     - 3,071 (1,193)
     - 188

In the first try the balancing moved 634 gated branches up a level in each
round, and after six rounds one trunk net drove 214 loads over 191 um. It
was stopped in timing repair at -397 ps on a gate's enable. c1 was taken on.

The spread of ``clk`` in c1 (474 to 710 ps) has three causes, read from the
clock path of the latest register:

- The clock port is on the west edge, 124 um from the tree's root buffer,
  and reaches it in 119 ps.
- The tree builder's latency balancing put five delay buffers (125 ps) on
  one trunk branch.
- A split buffer of the wide-leaf step drove 26 leaf buffers and gates and
  took 122 ps, because the moved gates made the net above them look like a
  leaf net.

Scan chains
-----------

Each chain keeps its flops and clock, and after the tree is built it is
stitched again leaf by leaf, in falling bands of 15 ps of clock arrival. It
starts with the bands at or below its clock's mean arrival, from which
``scan_in`` is timed, and ends with the later ones, so that only the link
between the two halves captures late. Each synchroniser's first stage stays
right before its second. In c1, 6,892 links were stitched again. With the
copies of the gates, the hold cells on scan links fell from 3,854 to 639.
Starting the chains at the mean arrival left them about the same (599 before,
639 after).

Global route
------------

c1 routed globally with no overflow on the first pass. M7 carries 3.2% of
the demand with its straps in place.

.. code-block:: text

   M2              646525        171176           26.48%             0 /  0 /  0
   M3              841249        252708           30.04%             0 /  0 /  0
   M4              648458        128274           19.78%             0 /  0 /  0
   M5              743299        123748           16.65%             0 /  0 /  0
   M6              792652        156870           19.79%             0 /  0 /  0
   M7              805945         25541            3.17%             0 /  0 /  0
   global route: setup at slow corner, worst slack -1.0 ps, total negative slack -2.7 ps
   global route: hold at slow corner, worst slack 2.8 ps, total negative slack 0.0 ps
   global route: hold at fast corner, worst slack 10.0 ps, total negative slack 0.0 ps

c3 also routed globally with no overflow (467 s at 8 threads). Its setup
is 7 ps worse than c1's, on three paths into the request unit's set select
and one reorder entry's valid flag, and hold keeps its margin at both corners.

.. code-block:: text

   M2              646530        169476           26.21%             0 /  0 /  0
   M3              841249        244273           29.04%             0 /  0 /  0
   M4              648458        121173           18.69%             0 /  0 /  0
   M5              743299        120436           16.20%             0 /  0 /  0
   M6              792652        161913           20.43%             0 /  0 /  0
   M7              805945         29143            3.62%             0 /  0 /  0
   global route: setup at slow corner, worst slack -7.9 ps, total negative slack -13.3 ps
   global route: hold at slow corner, worst slack 11.2 ps, total negative slack 0.0 ps
   global route: hold at fast corner, worst slack 4.5 ps, total negative slack 0.0 ps

The stage prints an empty overflow after its repair, because the
incremental router prints no congestion table. The stage script was not
changed during the run, and this stays open.

Clock gates' drive
------------------

In c1 the copies that drive their registers directly were ICGx2, and 3,206
register clock pins had more than 60 ps of slew at SS at global route (up
to 155 ps). ICGx1 and ICGx2 have about the same output stage (103 ps of
slew into 23 fF at TT), while ICGx5 gives 46 ps with the same 2.19 fF on its
clock pin. The clock-tree stage now gives every gate the ICGx5 of its own
threshold voltage before the tree is built (810 gates in c3), so the tree
builder sees their real input load and delay.

At global route in c3 no register clock pin is over 60 ps at TT (worst
53.9 ps, 7,700 pins, global-route parasitics, read with a scratch script
that is not part of the flow). The tree came out as follows (SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - c1
     - c3
   * - ``clk`` insertion delay (ps)
     - 474 to 710
     - 474 to 667
   * - ``clk`` spread (ps)
     - 237
     - 193
   * - Hold cells after the tree (on scan links)
     - 2,557 (639)
     - 2,464 (774)
   * - Setup after the tree (ps)
     - -13.3
     - +0.3
   * - Hold after the tree, SS and FF (ps)
     - met
     - +11.0, +3.5
   * - Stage time at 8 threads
     - 
     - 276 s

Read at global route, the earliest registers (490 ps) hang on two level-5
buffers of the tree, the ungated registers lie mostly between 500 and
550 ps, and the gated ones between 525 and 650 ps. A gate moved up to its
leaf buffer's input still adds about 50 ps more than the leaf buffer that it
stands beside. The own limits (470.5 ps of insertion and 94.1 ps of spread)
are therefore still missed, and the insertion delay alone would miss them
with the clock port 124 um from the root.

Clock tree builder
------------------

The tree of c3 was deep. Reading its arrivals at the clock-tree stage, a
register sat 11 to 18 cells below the clock port, with chains of up to 14
BUFx12 in a row. The tree builder had put the 807 clock gates of ``clk`` on
a tree of their own (clusters of 4 over up to 177 um), built a tree below
each gate, and then padded the register tree with delay buffers until the
two matched. The flow then took the trees below the small gates out again
and moved the gates up a level, so the padding was left behind, the gated
branches came out early, and the balancing step delayed them back. The
same step left upper nets with many loads (the delay buffer's net of 84),
and those nets broke the slew limit after routing.

The clock-tree stage was run again on c3's placement in scratch trials, one
change at a time (SS, placement parasitics, arrivals of the 7,558 ``clk``
registers):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Insertion (ps)
     - Mean (ps)
     - Spread (ps)
   * - c3
     - as built
     - 474 to 667
     - 538
     - 193
   * - b
     - gates clustered like registers, no delay padding
     - 410 to 663
     - 486
     - 253
   * - a
     - ``-no_insertion_delay``: gates clustered with the registers
     - 301 to 551
     - 417
     - 250
   * - d
     - a, and at most 16 loads on a net that a gate moves up to
     - 301 to 532
     - 392
     - 231
   * - f
     - d at 24 loads, no move past the leaf span, every leaf balanced to the
       90th percentile
     - 273 to 533
     - 446
     - 260
   * - g
     - f, at 16 loads, with registers on upper nets balanced as branches
     - 417 to 541
     - 452
     - 124
   * - h
     - g, at 24 loads, to the 75th percentile
     - 398 to 529
     - 426
     - 132
   * - i
     - h, with the leaf buffers left on a wide net when its other loads are
       split
     - 393 to 508
     - 417
     - 116
   * - j
     - i, with every gate of more than 16 registers copied, compact or not
     - 392 to 490
     - 413
     - 99

In trial a the upper nets took up to 78 loads once the gates moved up, and
their registers spread from 310 to 535 ps. A first form of f took the target
again each round, and since the delay chains overshoot it rose from 432 to
509 ps in six rounds, so the target is now fixed in the first round. The flow
takes trial h (commit 89ded06). 69% of its registers lie between 380 and
420 ps, and its late tail (up to 529 ps) holds the gates that could not move
up, such as the search unit's port gates below a split buffer. No upper net
keeps more than 27 loads, and only two pins (both hold buffers) broke the
slew limit at the stage. The own limits of 470.5 ps and 94.1 ps are still
missed by that tail.

Trials i and j were run while c4 was in detailed routing, and their
changes go into the next run. In h, the leaf buffers on a wide net went
below a split buffer with the net's registers and gates, and became the
latest branches. In i the latest registers (up to 508 ps) were those of a
configuration staging gate with 32 registers, compact enough to escape the
copies, which kept a tree of its own below it. In j such gates are copied
too (668 copies, 821 gates drive their registers directly), and 76% of the
registers lie between 380 and 420 ps. Its latest registers (478 to 490 ps)
sit below gate copies that stayed below a leaf buffer whose own registers
were delayed. Setup at the stage is +0.2 ps and hold is met at both corners
(+11.9 ps at SS, +9.5 ps at FF). The own spread limit of 94.1 ps is missed
by 4.6 ps and the insertion limit by 20 ps.

Global route of c4
------------------

c4 took trial h's tree to global route from commit 89ded06, with the same
placement as c3 (the placement stages reproduced c3's databases). c3's
detailed routing had begun with 25,160 of its 28,359 violations on M2 and
M3, the layers of the cells' pin access, so the global router now keeps
55% of M2 and 45% of M3 free (25% before), and 30% of M4. Demand moved from
M2 and M3 to M4 to M7, with 1.2% more wire, and there was no overflow
(342 s at 8 threads):

.. code-block:: text

   M2              359927        114770           31.89%             0 /  0 /  0
   M3              572856        197414           34.46%             0 /  0 /  0
   M4              579977        156319           26.95%             0 /  0 /  0
   M5              743299        152010           20.45%             0 /  0 /  0
   M6              792652        180097           22.72%             0 /  0 /  0
   M7              805945         50536            6.27%             0 /  0 /  0
   global route: setup at slow corner, worst slack 0.9 ps, total negative slack 0.0 ps
   global route: hold at slow corner, worst slack 18.4 ps, total negative slack 0.0 ps
   global route: hold at fast corner, worst slack 3.0 ps, total negative slack 0.0 ps

The clock-tree stage reproduced trial h (398 to 529 ps, mean 426 ps) and
ended with setup at -0.2 ps and hold met at both corners.

Detailed route
--------------

c3 routed clean in 17,425 s at 8 threads (4 h 50 min), with no antenna
violation. The violations of the router's iterations fell as follows, and
the last 28 (20 of them M2 spacing) took one stubborn-tiles iteration of
58 minutes, which peaked at 41 GB.

.. code-block:: text

   iteration   0      1      2     3     4     5     6     7     8
   violations  28,359 6,051  5,079 659   160   51    28    28    0

On the flow's own extraction, setup and hold were worse than at global
route:

.. code-block:: text

   detailed route: setup at slow corner, worst slack -45.6 ps, total negative slack -1914.7 ps
   detailed route: hold at slow corner, worst slack -6.7 ps, total negative slack -6.7 ps
   detailed route: hold at fast corner, worst slack -33.2 ps, total negative slack -104.9 ps

The worst setup paths end in the reorder unit's verdict data and valid
flags, and the worst hold paths in the search unit's stage-1 address
flags. 610 pins were over the 320 ps slew limit at SS: 487 scan-enable pins,
among them the clock gates' SE pins at up to 1,299 ps on nets of about 135
loads, and 63 clock pins of gate copies at up to 404 ps. The latter hang on
nets of the tree's own steps that drive many loads (a delay buffer's net with
84 loads, and a split buffer's with 31). At global route the scratch reading
had found no register clock pin over 54 ps at TT, so the global router's
estimate hid these nets' wire resistance.

Detailed route of c4
--------------------

c4 routed clean in 9,276 s at 8 threads (2 h 35 min, against 4 h 50 min for
c3), with no antenna violation and a peak of 22 GB (41 GB in c3). With more
of M2 and M3 kept free at global route, the first iteration began with 27%
fewer violations, and each iteration took about two thirds of c3's time:

.. code-block:: text

   iteration   0      1      2      3     4     5     6     7     8     9
   c3          28,359 6,051  5,079  659   160   51    28    28    0
   c4          20,569 3,560  3,089  281   41    13    13    1     1     0
   c4 (min)    30     40     30     19    6     3     3     17    2     0

On the flow's own extraction:

.. code-block:: text

   detailed route: setup at slow corner, worst slack -27.3 ps, total negative slack -209.4 ps
   detailed route: hold at slow corner, worst slack -3.9 ps, total negative slack -3.9 ps
   detailed route: hold at fast corner, worst slack -9.0 ps, total negative slack -48.5 ps

In the functional mode 36 pins were over the 320 ps slew limit at SS,
against 610 in c3, and none by more than 26 ps: the enable pins of the
gate copies of three search-unit gates (up to 346 ps) and a few scan-enable
pins (up to 332 ps).

The project's own clock check on this database (``make check-clocks``,
extracted, scratch output folder) reads:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - c3, final
     - c4, detailed route
     - Limit
   * - Insertion at SS (ps)
     - 448 to 659
     - 371 to 527
     - 470.5
   * - Register spread at SS (ps)
     - 210.8
     - 155.9
     - 94.1
   * - Register spread at FF (ps)
     - 158.5
     - 107.4
     - 94.1
   * - Memory offset at SS (ps)
     - +48.0
     - -35.9 to +55.7
     - 47.1

At SS 90% of the registers lie between 379 and 496 ps. The memory that
misses is the search unit's lower port memory (+55.7 ps at SS, +35.6 ps at
FF).

Clock tree and global route of c5
---------------------------------

The machine that held c4's build was replaced, so c4's databases were lost
before its timing ECO. c5 was built from scratch at commit d6a8da1 with trial
j's tree (every clock gate of more than 16 registers copied, leaf buffers
left on a split net), FLOW_THREADS = 8. The placement stages took 3 minutes
and the clock-tree stage 224 s. Its figures, on the placement estimate:

.. code-block:: text

   clock gates: 668 copies added, 821 gates drive their registers directly
   clock clk: 7558 registers, insertion delay 391.5 to 490.2 ps, mean 412.6 ps, spread 98.7 ps
   clock tree: setup at slow corner, worst slack 0.2 ps, total negative slack 0.0 ps
   clock tree: hold at slow corner, worst slack 11.9 ps, total negative slack 0.0 ps
   clock tree: hold at fast corner, worst slack 9.5 ps, total negative slack 0.0 ps
   clock tree: 41002 cells, 6274.3 um2 of standard cells

c3 lost 48.6 ps of setup between global route and the extracted detailed
route, and c4 28.2 ps, with hold at FF 12 ps worse and 36 pins over the slew
limit that the global router's estimate had met. The global routing stage
therefore repairs, after its usual repair, once more with margins: 15% on
slew and capacitance, 30 ps on setup and 20 ps on hold. The first try let
hold repair use the setup margin up (``-setup_margin 0``); it put two hold
cells on the input path from ``request_data[1]``, whose setup slack fell
to -23.5 ps after the incremental route. Hold repair now keeps the setup
margin (commit e2788af), and the second try ended:

.. code-block:: text

   global route, before the margins: setup at slow corner, worst slack 0.2 ps, total negative slack 0.0 ps
   global route, before the margins: hold at fast corner, worst slack 10.0 ps, total negative slack 0.0 ps
   global route: 45802 cells, 6766.0 um2 of standard cells
   global route: setup at slow corner, worst slack 11.7 ps, total negative slack 0.0 ps
   global route: hold at slow corner, worst slack 27.6 ps, total negative slack 0.0 ps
   global route: hold at fast corner, worst slack 11.1 ps, total negative slack 0.0 ps

The setup margin took 78 buffers and 98 resized cells. The hold margin took
4,554 endpoints with less than 20 ps at FF and added about 4,700 hold cells
(45,802 cells against 41,059 before the margins, +2.3% of area with the
memories); RSZ-0064 reports that it left some endpoints below 20 ps. Of the
database's 5,879 hold cells, 4,736 drive a scan input (SI), 24 a data input
and 1,119 other cells, mostly the next hold cell of a chain (a scratch
count over the cells named ``hold*``). No pin was over a slew or capacitance limit on
the global router's estimate. The first route had no overflow (22.1% of the
resources used); the incremental routes after repair print no overflow
table, which the stage now says. The stage took 1,085 s.

Detailed route of c5
--------------------

c5 routed clean in 9,426 s at 8 threads (2 h 37 min), with no antenna
violation and a peak of 28.1 GB:

.. code-block:: text

   iteration   0      1      2      3     4     5     6     7
   c5          20,604 3,736  3,051  278   38    21    21    0

With the margins of its global route, the flow's own extraction read:

.. code-block:: text

   detailed route: setup at slow corner, worst slack 1.1 ps, total negative slack 0.0 ps
   detailed route: hold at slow corner, worst slack 31.1 ps, total negative slack 0.0 ps
   detailed route: hold at fast corner, worst slack -3.0 ps, total negative slack -3.0 ps

One endpoint missed hold, a data pin of the search unit's lower port memory,
and no pin was over the slew or capacitance limit in the functional mode at
SS (36 in c4). The own clock check on this database (``make check-clocks``,
scratch output folder):

.. list-table::
   :header-rows: 1

   * - ``clk``
     - c4, detailed route
     - c5, detailed route
     - Limit
   * - Insertion at SS (ps)
     - 371 to 527
     - 364.6 to 476.9
     - 470.5
   * - Register spread at SS (ps)
     - 155.9
     - 112.3
     - 94.1
   * - Register spread at FF (ps)
     - 107.4
     - 71.8
     - 94.1
   * - Memory offset at SS (ps)
     - -35.9 to +55.7
     - -35.2 to +4.0
     - 47.1

The tree of trial j thus met the FF limits and the memory offsets, and
missed the SS insertion by 6.4 ps and the SS spread by 18.2 ps.

Timing ECO of c5
----------------

The first timing ECO on c5 (the stage as of commit a8d63f5) repaired the
one hold miss with 12 hold cells and routed 44 nets again in one routing
pass, with the other 47,149 routed nets held as special wires: 61
violations after the first iteration and none after one repair iteration.
The stage took 281 s and ended with nothing failing on the flow's own
extraction (setup +1.1 ps, hold +11.4 ps at FF). Sign-off's first run on
that database (runs/signoff_c5.rst) found three things that the stage had
not:

- Setup -20.9 ps at SS from ``request_data[1]`` to
  ``u_request.held_request[1]``. The constraints time the core clock's
  ports from the register nearest the mean register arrival, chosen when
  they are read. The flow reads them before the parasitics, so the chosen
  register arrived at 372.8 ps on the extracted wires, against a mean of
  about 400 ps. Read again after the parasitics, the flow gave -23.6 ps
  on the same path, and sign-off, which averages over SS, TT and FF,
  -20.9 ps.
- Nine corner-spacing markers on M2 and M3 in sign-off's routing check,
  and six of the deck's M2.S.6 and M3.S.6 markers at the same places. Each
  pairs a net that the ECO had routed again (its shapes differ between
  9_detail_route.odb and 9_eco_timing.odb) with one that it had held.
  The router had reported none: it misses these rules between the nets that
  it routes and those held as special wires.
- Clock-pin slew of 70.6 ps at TT on 7 register clock pins, against 60 ps,
  which the flow does not time (see below).

The stage now reads the constraints again after each extraction and repairs
setup to a 10 ps margin (the mean over three corners moved the reference by
2.7 ps). For the routing, the router's checker was run on the first ECO's
final database in a fresh session: on the box of each of six rerouted nets'
wires, 1 um larger, it found exactly the nine corner-spacing markers of
sign-off (41 s), while over the whole die it gave 604 markers in 170 s, most
of them on one net's own shapes, which sign-off's check, reading the wires
back from DEF, does not report. The stage keeps only the markers between a
routed net and another net.

The second timing ECO (commit fa5abc6) ran that checker in the routing
session itself. It found setup at -23.6 ps and hold at -3.0 ps, and repaired
them with two threshold-voltage swaps and nine hold cells. It routed 37 nets
again in one pass (61 violations after the first iteration, none after one
repair iteration) and took 435 s:

.. code-block:: text

   eco    62.9 s: timed the input, setup at the slow corner -23.6 ps; hold at the fast corner -3.0 ps
   eco    81.4 s: repaired with 11 new or resized cells
   eco   355.1 s: routing pass 1: 0 router violations, 0 more found by the router's checker with every net released
   after the timing ECO: setup at slow corner, worst slack 17.5 ps, total negative slack 0.0 ps
   after the timing ECO: hold at slow corner, worst slack 31.1 ps, total negative slack 0.0 ps
   after the timing ECO: hold at fast corner, worst slack 11.4 ps, total negative slack 0.0 ps

Sign-off's second run (runs/signoff_c5.rst) met setup and hold and found ten
corner-spacing markers, the nine of the first run's places among them: in
the routing session the checker had kept the router's view of the held nets
and found none. Three more ECO runs followed on the same input:

- The checker in a separate session on the written database found all ten
  markers after the first routing pass. The stage then routed both nets of
  each marker again with the rest held, and the router stopped with DRT-0218
  ("Guide is not connected to design") on two neighbours whose wires had
  been destroyed after they were held and released.
- Leaving the nets within 3 um of the routed nets' pins unheld (16,155 of
  47,153 routed nets) made the router check and repair against them, but its
  first iteration had found 2,039 violations at half the die after 6
  minutes, against 61 for the whole iteration with every other net held, and
  the run was stopped.
- The stage as committed at cc60408 routes as the second ECO did and runs the
  separate-session checker once over every net it routed, reporting the
  markers in reports/eco_route_check.rpt without repairing them. Sign-off's
  routing and drc checks judge them, and they stand in signoff/pending.

The flow's own stages before the ECO still read the constraints before the
parasitics, so their port paths are timed from a register about 25 ps early
after extraction (the detailed routing and final stages' reports). That is
open: common.tcl's extraction should read them again too, which reruns
every stage.

Routing of the timing ECO, and the swaps that replaced it
---------------------------------------------------------

Every timing ECO on c5 that routed nets again left corner-spacing markers
between a rerouted net and a neighbour held as a special wire. The trials
below all started from c5's routed databases (flow at commit 1e2f925 and
after) and were judged by the router's checker in a session of its own,
which had found exactly sign-off's markers before.

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed
     - Result
   * - Temporary obstructions on the ten markers, rest held
     - 5
     - 3, 6 and 9 violations against the obstructions in three passes, stopped
   * - Nothing held, every access point cleared
     - 5
     - 4,155 violations by 30% of the first iteration, stopped
   * - Nothing held, access points kept
     - 7
     - none by 20% of the first iteration and 4,162 by 30%, stopped
   * - Both nets of each marker, new guides, rest held, fresh session
     - 15
     - no router violation, 5 markers
   * - The same on those 5 markers
     - 9
     - 4 markers
   * - Clock-pin slew repair on registers and gates, then marker rounds
     - 147
     - 127 markers; the first round stopped with DRT-0218
   * - Clock-pin slew repair on registers alone, then marker rounds
     - 58
     - 37 markers, then 32 after a round of 50 nets, stopped

A marker round in the routing session stopped with DRT-0218 (guides that
missed pins) once the global router had been started a second time, and the
router's own second pass in a session hit the same error on a net routed in
its first. In a fresh session the rounds ran, but each rerouted net made
about 0.6 new markers, so they did not converge. The router misses the
corner-spacing and end-of-line rules against shapes held as special wires,
and without the holding its first iteration reported thousands of
violations in a band of the die that the ECO had not touched. That cause
was not found.

So the routed wires now stay as they are wherever possible. ASAP7's three
threshold-voltage flavours of a cell share one layout except for the
implant layers, so a swap needs no routing. On c5's detailed-route database
the timing ECO's new steps gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells swapped
     - Setup SS (ps)
     - Hold FF (ps)
     - ``clk`` registers at SS (ps)
   * - Input
     -
     - -23.6
     - -3.0
     - 364.6 to 476.9
   * - Clock tree balanced by swaps
     - 135
     - -23.6
     - -3.0
     - 379.3 to 467.4
   * - Data cells swapped on the failing paths
     - 8
     - +15.2
     - +2.9
     - 379.3 to 467.4

OpenROAD's ``repair_timing -sequence vt_swap`` crashed (signal 11) on the
same database, and the stage's own swap loop crashed the timer until it
searched the paths again after every swap. After ``replace_cell`` the
timer's running worst slack read -1,204.2 ps while no path failed, so the
stage reads slack from its path search.

The clock-pin slew of the leaf that sign-off found at 70.6 ps at TT needs a
larger driver: a faster flavour of its BUFx8 took it only from 83.5 to
77.0 ps at SS. The repair moved to the global routing stage of run c6,
before detailed routing, where resized buffers cost no ECO routing. There
the global router's estimate read 81.3 ps at SS on that leaf where c5's
extraction read 83.4 ps, and 244 ps against 233 ps on the worst clock-gate
pin. Resizing there stopped ``repair_design`` with EST-0104 (inconsistent
parasitics state) until a placement estimate was made between the resizing
and the next global-routing estimate.

Global route of c6
------------------

Run c6 starts from c5's tree (cts-c5) and reruns global routing with the
clock-pin slew repaired before the repairs of slew, setup and hold, and with
the constraints read again on each global-routing estimate. On the estimate,
33 clock nets had a register or clock-gate pin over 66 ps at SS. Twenty-three
drivers were resized, among them the two leaves that sign-off had found over
the limit at TT:

.. code-block:: text

   clock slew: clkbuf_leaf_141_clk BUFx8_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L, worst load 62.5 ps
   clock slew: clkbuf_leaf_142_clk BUFx8_ASAP7_75t_L -> BUFx12_ASAP7_75t_L, worst load 62.8 ps
   clock slew: clock_delay_269 BUFx2_ASAP7_75t_L -> BUFx24_ASAP7_75t_L, worst load 107.4 ps
   clock slew: clkbuf_leaf_143_clk BUFx8_ASAP7_75t_L -> BUFx24_ASAP7_75t_L, worst load 107.0 ps

Two nets stay over the limit with the largest buffer, each driving nine or
ten clock gates of the reorder unit over about 60 um, so their slew is set
by the wire; splitting them is left to the next tree. Ten nets driven by the
port-range gates of the search unit (16 registers each) read up to 68 ps on
the estimate and have no buffer to resize; on c5's extraction they read
61.9 ps at SS. Only register clock pins count in sign-off.

With the ports timed on the estimate, setup before repair read -77.1 ps.
After the repairs
and margins, global routing ended with no overflow, setup +22.1 ps, hold
+27.0 ps at SS and +8.9 ps at FF (RSZ-0064 left a few endpoints under the
20 ps margin), 45,751 cells and 6,762.4 um2 of standard cells. The stage
took 1,655 s, longer than c5's 1,085 s, partly because a second global
routing of the same stage was started by mistake and ran beside it for
about four minutes before it was stopped.

A trial of the same global route with a hold margin of 10 ps in place of
20 ps (the stage run by hand into a scratch folder, not committed) ended
with setup +29.7 ps, hold +15.1 ps at SS and +9.9 ps at FF, 41,376 cells
(6,316.0 um2, against 45,751 and 6,762.4 um2) and utilization 55.2% of the L core (19,724 of 35,744 um2) against 56.4% at
20 ps, which passes the 53% +/- 3 target. Since the timing ECO now mends
small hold misses by threshold-voltage swaps without routing, the next run
can take the smaller margin. c6 itself keeps 20 ps, because its detailed
routing had started.

Run c6 after global route
-------------------------

c6 went on through detailed routing, the timing ECO, the final stage and a
whole sign-off run with ``--record``, but the machine that held its build
was replaced before the reports were read, and only the figures that the
run wrote into runs/signoff.csv survived, uncommitted: setup +11.4 ps and
hold +3.2 ps over both modes and three corners, 6,762.4 um2 of standard
cells, 484,510 um of wire and 40.2 mW at the virus load. Its verdict and
its failing items are not known. c7 replaced it.

Run c7
------

c7 was built from an empty build folder on a clean checkout of 928ec97, by
``make signoff`` (README, Using the repository), with the global route's
hold margin at 10 ps. At 8 threads the stages took 69 s for global
placement, 33 s for detailed placement, 217 s for the clock trees, 373 s for
global routing and 10,432 s for detailed routing.

Global routing ended as the trial of c6 with the same margin had: no
overflow, setup +29.7 ps, hold +15.1 ps at SS and +9.9 ps at FF, 41,376
cells and 6,316.0 um2 of standard cells, 55.2% of the L core. It took 373 s
against c6's 1,655 s, and ended with 4,375 fewer cells. The
own clock check on the global route's estimate read ``clk`` at 365.7 to
476.1 ps at SS (spread 110.4 ps), as c5 had before its timing ECO balanced
the tree.

Detailed routing ended with 0 violations and 0 antenna violations after
2 h 54 min. Its eighth iteration, the router's "stubborn tiles" pass on 21
violations, took about 35 minutes and grew the router to 38 GB of the
machine's 47 GB; a 32 GB swap file was added on the build disk while it
ran, outside the repository, and showed no use each time it was read. On the stage's own extraction
setup was -3.9 ps and hold +13.3 ps at SS and -7.3 ps at FF.

First timing ECO of c7
~~~~~~~~~~~~~~~~~~~~~~

The timing ECO of 928ec97 swapped 54 clock tree cells for the balance
(registers at 376.4 to 464.5 ps at SS) and 7 data cells, after which setup
read +10.5 ps and hold +2.5 ps at FF. The balance had given the leaf buffer
of the reorder unit's verdict registers (``clkbuf_leaf_141_clk``, whose
registers lie about 50 um east of it) a slower flavour, and its pins then
read over 66 ps at SS, so the clock-pin slew repair made it a BUFx24. The
larger cell's output pin moved, its net was routed again with the others
held, and one marker round left the routing clean. On the extracted routing
hold at FF then read -7.5 ps from ``scan_in[6]`` to
``u_reorder.verdict_data[48]`` (SI), where the estimate before routing had
read +5.4 ps: the leaf's new route put 33 ps of wire delay and 101 ps of
slew at FF on that register's clock pin, and the clock arrived 24 ps later
than at detailed routing.

Sign-off of that database (runs/signoff_c7.rst) failed hold at TT and FF on
the same endpoints, clock-pin slew at TT (109.2 ps on 6 of the leaf's
registers against 60 ps), and the slew limit at FF on one clock gate's
scan-enable pin (320.8 ps against 320 ps), which had been over the limit
already at detailed routing and which the ECO's repair did not mend.

Second timing ECO of c7
~~~~~~~~~~~~~~~~~~~~~~~

The cause is a repair that moves a pin and so routes a clock net again,
which the estimate before routing cannot judge. The timing ECO now keeps
every wire where it can:

- Clock pins over the slew limit first take a faster flavour of their net's
  driver, before the balance. The ECO's own limit is 60 ps at SS: on c7's
  extraction the worst pin read 62.9 ps at SS and 58.0 ps at TT, a ratio of
  1.085, so the flow's 66 ps at SS (taken from the global router's
  estimate) had left 2 ps at TT.
- The balance refuses a slower flavour that takes a clock pin below the
  cell over that limit, and once no swap moves the earliest register, it
  moves the latest ones earlier instead.
- Pins over the slew limit take a faster flavour of their driver, to 2 ps
  under the limit.
- A larger clock buffer, with its net routed again, is the last resort, and
  what still fails on the extracted routing is swapped once more, in the
  database on disk.

On c7's detailed routing the ECO then swapped three leaf buffers of the
reorder unit to SLVT for the slew (leaves 141, 142 and 144), 20 clock tree
cells for the balance (registers at 371.3 to 457.8 ps at SS, spread
86.5 ps, against the own limits of 470.5 ps and 94.1 ps), the scan-enable
buffer ``wire8566`` from RVT to SLVT (316.8 ps at the gate's pin) and 7 data
cells, and routed nothing. Setup read +10.5 ps, hold +12.9 ps at SS and
+2.2 ps at FF, and the worst register clock pin 56.6 ps at TT (timed with
the TT libraries on the detailed routing's extraction). The stage took
77 s. These figures come from a run of the stage into a scratch folder; the
run of the flow itself is recorded in runs/signoff_c7.rst.

Timing ECO of c3
----------------

The flow's stage 9_eco_timing was run on c3's routed database (commit
9e55d6f for the second try). The first try stopped in repair_design with
RSZ-0074, on a net whose global-route tree, rebuilt from its detailed wires,
reached 1 of its 12 pins. repair_design now resumes like repair_timing, but
it met 50 such nets in a row and gave up, so slew was not repaired.

Setup and hold repair resized 38 cells and added one hold buffer and 612
delay cells on hold leftovers, 751 new or resized cells in all, in 216 s:

.. code-block:: text

   after repair, before routing: setup at slow corner, worst slack 5.3 ps, total negative slack 0.0 ps
   after repair, before routing: hold at slow corner, worst slack -7.8 ps, total negative slack -7.8 ps
   after repair, before routing: hold at fast corner, worst slack -9.9 ps, total negative slack -18.4 ps

Routing the 1,430 nets of the changed cells and 1,029 nets over them, with
41,063 nets held as special wires, took about 50 minutes and left one
violation after 64 iterations. The second pass, on the two nets of that
violation, stopped with DRT-0053 (updateGCWorker cannot find frNet in
DRWorker) after 3,599 s in all, and wrote no database. The routing of the
ECO stays open: a pass over so few nets should skip the hold of every other
net, and the first pass spent most of its time in iterations that kept one
or two violations.

The whole sign-off run below therefore judged the routed database without
the timing ECO. For it, 9_detail_route.odb was copied to 9_eco_timing.odb by
hand and the final stage run from it, with no stamp written for the ECO
stage, so make runs the ECO again next time.
