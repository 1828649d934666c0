Salzwedel-SGE interface
=======================

This document gives what you see at the ports and registers of ``sge``. It is
complete enough to verify the block from, and it settles the outcome wherever
two requests can meet on one address or resource. Sizes, pipeline and
floorplan are in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - clk
     - Core reset, active low, synchronous to ``clk``
   * - ``request_valid``
     - in
     - 1
     - clk
     - A request is offered
   * - ``request_ready``
     - out
     - 1
     - clk
     - The block accepts the request on this edge
   * - ``request_data``
     - in
     - 80
     - clk
     - Request fields, below
   * - ``verdict_valid``
     - out
     - 1
     - clk
     - A verdict is offered
   * - ``verdict_ready``
     - in
     - 1
     - clk
     - The consumer takes the verdict on this edge
   * - ``verdict_data``
     - out
     - 64
     - clk
     - Verdict fields, below
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, synchronous to ``hclk``
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_enable``
     - in
     - 1
     - both
     - Scan shift enable, 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - both
     - Scan chains 0 to 6 on ``clk``, chain 7 on ``hclk``

Both interfaces on ``clk`` use the usual valid and ready rule. A transfer
happens on a rising edge of ``clk`` at which valid and ready are both 1. The
block never lowers ``verdict_valid`` or changes ``verdict_data`` before the
transfer. The block does not need ``request_valid`` to stay high until it is
accepted, and it reads ``request_data`` only on the accepting edge.

Request
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Rule set, 0 to 3
   * - 33:2
     - Remote IPv4 address
   * - 49:34
     - Local port
   * - 57:50
     - Protocol
   * - 79:58
     - Tag, returned in the verdict

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 21:0
     - Tag of the request
   * - 23:22
     - Code: 0 no match, 1 allow, 2 deny, 3 rule set disabled
   * - 26:24
     - Number of logged rules kept, 0 to 4
   * - 34:27
     - First logged rule number
   * - 42:35
     - Second logged rule number
   * - 50:43
     - Third logged rule number
   * - 58:51
     - Fourth logged rule number
   * - 63:59
     - Number of matching rules, saturated at 31

Verdicts leave in the order of their requests. Logged rule fields beyond the
count are 0. A lookup whose rule set was disabled when it was accepted returns
code 3 with all other fields but the tag at 0.

Lookup
------

A lookup of rule set ``s`` computes three rule vectors of 256 bits, one bit a
rule, and ANDs them. Bit ``r`` of the result set means that rule ``r``
matches.

The address interval is found in two levels. Let ``A`` be the address, ``U``
the seven address upper boundaries of set ``s`` and ``L`` the seven slots of
the address lower word ``s * 8 + g``. All compares are unsigned.

#. ``g`` is the number of ``U[i]`` with ``U[i] <= A`` (0 to 7).
#. ``c`` is the number of ``L[i]`` with ``L[i] <= A`` (0 to 7).
#. The interval is ``8 * g + c`` (0 to 63), and the address vector is word
   ``s * 64 + 8 * g + c`` of the address vector table.

The port interval is found alike with the three port upper boundaries of set
``s`` (``g`` from 0 to 3), the fifteen slots of port lower word ``s * 4 + g``
(``c`` from 0 to 15), and the interval ``16 * g + c``. The port vector is word
``s * 64 + 16 * g + c`` of the port vector table.

These formulas hold for any table contents, sorted or not, so a lookup never
reads another set's words. With sorted boundaries, interval ``k`` holds the
keys from the ``k``-th smallest boundary up to the next one.

The protocol index is the lowest ``i`` (0 to 14) whose protocol entry of set
``s`` is valid and equals the protocol, or 15 if there is none. The protocol
vector is word ``s * 16 + index`` of the protocol vector table.

For each matching rule in ascending rule order the engine reads the rule's
action for set ``s``, a 16-bit field:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - Deny (0 allows)
   * - 1
     - Log
   * - 2
     - Count
   * - 10:3
     - Counter index, 0 to 255
   * - 15:11
     - Reserved, ignored

The verdict code is 2 if any matching rule denies, else 1 if any rule
matches, else 0. The logged rules kept are the four lowest-numbered matching
rules with the log bit set. Every matching rule with the count bit set adds
one to its counter. Counters are 32 bits wide and wrap. The counters are
shared by the four rule sets.

Performance
-----------

The figures below hold without contention, that is with ``verdict_ready``
high, no AHB-Lite access and a free engine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Latency from acceptance to verdict transfer, ``m`` matching rules
     - at most 14 + ``m`` cycles
   * - Sustained lookup interval with ``E`` engines and at most 7 matching rules
     - at most 8 / ``E`` cycles, also while counters are polled and
       action words and counters are written
   * - Lookups between acceptance and verdict transfer
     - at most 16
   * - Requests accepted
     - at most one every two cycles

A lookup goes to the lowest-numbered engine that is idle with an empty
next-vector register. Only when no engine is idle does it wait in the
next-vector register of the lowest-numbered engine that has that register
empty.

AHB-Lite slave
--------------

The slave supports single 32-bit transfers at word-aligned addresses. A
transfer starts in an address phase in which ``hsel``, ``hready`` and
``htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY transfers get a zero
wait-state OKAY. Every started transfer is answered by one of these:

.. list-table::
   :header-rows: 1

   * - Case
     - Response
     - Effect
   * - ``hsize`` other than 2 (32 bits)
     - ERROR
     - none
   * - Address not in the map below, or not word aligned
     - ERROR
     - none
   * - A core reset while the transfer is pending, or before it starts
     - ERROR, or OKAY after wait states
     - see Resets
   * - Any other transfer
     - OKAY after wait states
     - as the map says

An ERROR response takes two cycles, the first with ``hreadyout`` low and the
second with it high, ``hresp`` high in both. Every mapped transfer crosses to
the core clock and back, so it inserts wait states. A transfer completes
within 100 cycles of ``hclk`` at the functional clocks, and in release 1.2
within 40 cycles of ``hclk`` plus 80 cycles of ``clk`` at any clocks. ``hrdata`` is valid
in the last cycle of an OKAY read and is 0 otherwise.

Register and memory map
-----------------------

Addresses are byte addresses in ``haddr``. ``s`` is a rule set (0 to 3),
``i`` an entry, ``w`` a table word, ``j`` a 32-bit slice of a word (slice
``j`` holds bits ``32 * j + 31`` to ``32 * j``) and ``k`` a counter.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``INFO``
     - read
     - Bits 3:0 engine count ``E``, bits 15:8 revision 1, others 0
   * - 0x0004
     - ``SET_ENABLE``
     - read, write
     - Bit ``s`` enables rule set ``s``; bits 31:4 read 0
   * - 0x0008
     - ``SET_BUSY``
     - read
     - Bit ``s`` is 1 while a lookup accepted with set ``s`` enabled is in flight
   * - 0x0100 + 0x20 ``s`` + 4 ``i``, ``i`` 0 to 6
     - ``ADDRESS_UPPER``
     - read, write
     - Address upper boundary ``i`` of set ``s``, 32 bits
   * - 0x0200 + 0x10 ``s`` + 4 ``i``, ``i`` 0 to 2
     - ``PORT_UPPER``
     - read, write
     - Bits 15:0 port upper boundary ``i`` of set ``s``
   * - 0x0300 + 0x40 ``s`` + 4 ``i``, ``i`` 0 to 14
     - ``PROTOCOL``
     - read, write
     - Bits 7:0 protocol value, bit 8 valid
   * - 0x0800 + 0x20 ``w`` + 4 ``j``, ``w`` 0 to 63
     - ``ADDRESS_LOWER``
     - read, staged write
     - Word ``w = s * 8 + g``, slot ``i`` (0 to 6) in bits ``32 * i + 31`` to ``32 * i``
   * - 0x1000 + 0x20 ``w`` + 4 ``j``, ``w`` 0 to 63
     - ``PORT_LOWER``
     - read, staged write
     - Word ``w = s * 4 + g``, slot ``i`` (0 to 14) in bits ``16 * i + 15`` to ``16 * i``
   * - 0x1800 + 0x20 ``w`` + 4 ``j``, ``w`` 0 to 63
     - ``PROTOCOL_VECTOR``
     - read, staged write
     - Word ``w = s * 16 + index``, bit ``r`` for rule ``r``
   * - 0x2000 + 0x20 ``w`` + 4 ``j``, ``w`` 0 to 255
     - ``ADDRESS_VECTOR``
     - read, staged write
     - Word ``w = s * 64 + interval``, bit ``r`` for rule ``r``
   * - 0x4000 + 0x20 ``w`` + 4 ``j``, ``w`` 0 to 255
     - ``PORT_VECTOR``
     - read, staged write
     - Word ``w = s * 64 + interval``, bit ``r`` for rule ``r``
   * - 0x6000 + 0x8 ``r`` + 4 ``j``, ``r`` 0 to 255, ``j`` 0 or 1
     - ``ACTION``
     - read, staged write
     - Word ``r``, the action of set ``s`` in bits ``16 * s + 15`` to ``16 * s``
   * - 0x6800 + 4 ``k``, ``k`` 0 to 255
     - ``COUNTER``
     - read, write
     - Hit counter ``k``

Words of 256 bits have slices 0 to 7 and action words slices 0 and 1. A write
to a slice below the highest goes to the staging register alone. A write to
the highest slice writes the whole word: that slice from ``hwdata`` and every
lower slice from the staging register. A write to the highest slice, slice 1
of an action word included, leaves the staging register unchanged. An action
word is written to the action table of every engine. A read of any slice
reads the word as stored and returns that slice, and leaves the staging
register as it is.

Slots that the lookup does not use (slot 7 of an address lower word, slot 15
of a port lower word, unused words, bits 15:11 of an action) are stored and
read back but have no effect. Writes to ``INFO`` and ``SET_BUSY`` and to
bits that read 0 are ignored.

A counter read returns the sum of counter ``k`` over the engines' banks,
modulo 2\ :sup:`32`. A counter write sets counter ``k`` to the written value.
A counter read that starts after a lookup's verdict has been transferred
includes every increment of that lookup.

Bits of a register or table entry that the map gives no field read 0 and
ignore writes (bits 31:16 of ``PORT_UPPER``, bits 31:9 of ``PROTOCOL``).

Rewriting a rule set
--------------------

Tables are written while lookups run. To change a rule set so that no lookup
sees a mix of old and new words, do this:

#. Clear the set's bit in ``SET_ENABLE``.
#. Read ``SET_BUSY`` until the set's bit is 0.
#. Write the set's tables.
#. Set the bit in ``SET_ENABLE`` again.

A lookup takes the set's enable as it is on the edge on which the lookup is
accepted. ``SET_BUSY`` bit ``s`` is 1 from the edge after a lookup of set
``s`` is accepted with the set enabled until its verdict has been computed,
which is after its last action read. Lookups accepted while the set is
disabled read no action and do not count, so traffic to a disabled set never
holds the bit at 1. So once a read returns the bit at 0 after the enable was cleared,
no lookup of that set reads its tables again before the set is enabled.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Table word write and a lookup that reads the word
     - The lookup sees the word either wholly before or wholly after the
       write. The order is free, and it can differ between the tables that
       one lookup reads.
   * - ``SET_ENABLE`` write and a request accepted near it
     - The request uses the enable on its accepting edge. Which side of the
       write a request falls on is free.
   * - Counter write and increments of the same counter
     - Ordered exactly in each bank. The counter ends at the written value
       plus the increments ordered after the write. No increment is lost
       or counted twice.
   * - Counter write or increment and the other counter of the same bank
       word (counters ``2n`` and ``2n + 1``)
     - The other counter is unchanged.
   * - Counter read and increments
     - The result lies between the sums before and after the increments
       that overlap the read.
   * - Partly written staging register
     - Each staging slice holds the last value written to that slice
       position, by a write to any table. A highest-slice write commits
       whatever the lower slices hold. After a core reset their contents
       are unknown, so write every slice of a word.
   * - Verdict back-pressure
     - Verdicts wait in order. Once 16 lookups lie between acceptance and
       verdict transfer, ``request_ready`` is 0. No verdict is lost,
       repeated or reordered.
   * - Two AHB-Lite transfers to one address
     - In bus order, because each transfer completes before the next.

Resets
------

``rst_n`` and ``hresetn`` are active low and synchronous to their own clocks.
Either can be asserted alone, at any time, for any number of its own cycles.
Below, C0 is the first ``clk`` edge at which ``rst_n`` is sampled low, and
C1 the first at which it is sampled high again.

.. list-table::
   :header-rows: 1

   * - Event
     - What you see
   * - Core reset (``rst_n`` low)
     - ``request_ready`` and ``verdict_valid`` are 0. Lookups in flight are
       dropped without a verdict. ``SET_ENABLE`` and ``SET_BUSY`` read 0
       afterwards. A write of ``SET_ENABLE`` pending at C0 may or may not
       stand afterwards, whatever its response. Table words, upper
       boundaries, protocol entries, counters and action words keep their
       contents. AHB-Lite transfers get ERROR or wait, as the release's
       table below gives.
   * - First cycles after the core reset ends
     - ``request_ready`` rises within 4 cycles of ``clk``, and the first
       request is handled normally. AHB-Lite transfers: see the release's
       table below.
   * - AHB-Lite reset (``hresetn`` low)
     - ``hreadyout`` is 1, ``hresp`` 0 and ``hrdata`` 0. No transfer is
       accepted. The core side and lookups go on.
   * - A transfer in progress when an AHB-Lite reset starts
     - Its response is lost. A write in progress completes at most once.
   * - First cycle after the AHB-Lite reset ends
     - A transfer may start there and is answered normally.

AHB-Lite transfers around a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 ends the recovery after a core reset by an exchange between the
two sides and holds at any ratio of the ``clk`` and ``hclk`` periods with
the ``hclk`` period at least the ``clk`` period, which every timed ``hclk``
period (2.5 ns and slower) meets. A transfer starts at the ``hclk`` edge
that samples its address phase, and it is pending from then until the slave
gives its response. The slave sees the core's not-ready flag 2 or 3 ``hclk``
edges after C0, however short the reset is.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response and effect in release 1.2
   * - Pending at C0, or started at one of the first 3 ``hclk`` edges after
       C0
     - ERROR, or a normal response once the recovery has ended. After ERROR
       a write that started before C0 may or may not have taken effect. One
       that started at C0 or later has no effect, unless another reset of
       either side came less than 14 ``hclk`` plus 8 ``clk`` cycles before
       C0. A write never takes effect twice, and a read never returns the
       data of another transfer.
   * - Started from the fourth ``hclk`` edge after C0 up to the second
       ``hclk`` edge after C1, in a core reset of at least two ``hclk``
       cycles and with no AHB-Lite reset since C0
     - ERROR with no effect.
   * - Any other transfer started up to the third ``hclk`` edge after C1
     - ERROR with no effect, or a normal response once the recovery has
       ended.
   * - Started after the third ``hclk`` edge after C1
     - A normal response.

So a transfer that starts more than 3 cycles of ``hclk`` after C1 never gets
ERROR from that reset, and one that starts more than 3 cycles of ``hclk``
after C0 never gets ERROR with an effect. Every transfer completes within
40 cycles of ``hclk`` plus 80 cycles of ``clk`` after it starts or after C1,
whichever is later. The first transfer after an AHB-Lite reset takes a few
wait states more, because the slave first closes the handshake with a flush
that performs no access.

This holds for a core reset of any length, one ``clk`` cycle included, and
for a second reset of either side at any point of the recovery. The bus
never hangs, and a transfer never gets the answer of another. A counter
write or an action write that a core reset cuts takes effect in every
engine or in none, so every lookup follows the action word that a read of
``ACTION`` returns.

Releases 1.0 and 1.1 end the recovery after a fixed wait of 16 ``clk``
cycles. They hold only while the ``hclk`` period is at most 3.5 times the
``clk`` period. After an AHB-Lite reset they hold only while
T_hclk − 2 T_clk exceeds the request path's delay less the hold-register
paths' shortest delay, which excludes every ``hclk`` period under twice the
``clk`` period. No constraint of those releases bounds that difference.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Response and effect in releases 1.0 and 1.1
   * - Pending at C0
     - ERROR, or a normal response. After ERROR a write may or may not have
       taken effect.
   * - Started from the fourth ``hclk`` edge after C0 up to the second
       ``hclk`` edge after C1, in a core reset of at least two ``hclk``
       cycles and with no AHB-Lite reset since C0
     - ERROR with no effect.
   * - Starts in the first 4 cycles of ``hclk`` after C1, or less than 13
       cycles of ``clk`` minus 2 cycles of ``hclk`` after C1, whichever is
       later
     - ERROR with no effect, or answered normally.
   * - A counter write or an action write cut by the core reset
     - It can take effect in some engines and not in others. The counter
       then reads a mix of the written value and old shares, and lookups on
       different engines can follow different action words, while a read of
       ``ACTION`` returns the word of engine 0.
   * - Any transfer, with an ``hclk`` period over 3.5 times the ``clk``
       period
     - Not supported. The transfer after a core reset can get ERROR with no
       effect.
   * - The transfers after an AHB-Lite reset that cut a transfer, outside
       the condition above
     - Not supported. The first can get the response of the cut transfer
       (design review, R19), and the core side can perform a write that no
       transfer issued, with every response OKAY (design review, R25).

After power-up, assert both resets. Every rule set is disabled until you
enable it, and the tables and counters hold unknown values until you write
them.
