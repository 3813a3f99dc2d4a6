=====================
BookCache interface
=====================

BookCache has one clock, ``clk``, and all ports other than ``rst_n`` are
sampled or driven on its rising edge. An edge in this document is a rising
edge of ``clk``. Updates enter on the west edge under a valid/ready
handshake, and events leave on the east edge with a valid only. The effect
of each packet on a book is given in the BookCache specification, sections
Packet semantics and Tier rules. This document gives what is seen at the
ports.

Ports
=====

Input and output delays count from the mean clock arrival at the port
registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs are
loaded with 4 fF. The minimum input and output delay is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 8 62

   * - port
     - dir
     - width
     - edge
     - timing budget
   * - ``clk``
     - in
     - 1
     - south
     - 1.25 ns in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous, active low, at most 1.25 ns to the synchronizer, no
       hold check
   * - ``upd_valid``
     - in
     - 1
     - west
     - 450 ps input delay
   * - ``upd_data``
     - in
     - 64
     - west
     - 450 ps input delay
   * - ``upd_ready``
     - out
     - 1
     - west
     - 450 ps output delay
   * - ``evt_valid``
     - out
     - 1
     - east
     - 550 ps output delay
   * - ``evt_data``
     - out
     - 144
     - east
     - 550 ps output delay
   * - ``scan_en``
     - in
     - 1
     - south
     - 4 ns input delay in ``shift``, held at 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - south
     - 4 ns input delay in ``shift``
   * - ``scan_out``
     - out
     - 8
     - south
     - 4 ns output delay in ``shift``

``scan_en`` must be low in functional operation. ``scan_in`` is then
ignored. In the RTL ``scan_out`` is tied to zero. In the scan-inserted
netlist it carries the last flop of each chain, and in functional
operation it has no meaning. While ``scan_en`` is high, ``upd_ready`` and
``evt_valid`` have no meaning. The state after a shift is undefined, so
functional operation starts with a reset.

Packet format
=============

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bits
     - field
     - contents
   * - 63:62
     - kind
     - 0 level update, 1 configuration, 2 and 3 rejected
   * - 61:60
     - op
     - level update: 0 add, 1 modify, 2 delete, 3 rejected
   * - 61:60
     - command
     - configuration: 0 set enables, 1 clear book, 2 and 3 rejected
   * - 59:51
     - series
     - level update, clear book
   * - 50
     - side
     - level update, clear book. 0 bid, 1 ask
   * - 59:56
     - group
     - set enables
   * - 49:34
     - price
     - level update, unsigned ticks
   * - 33:18
     - quantity
     - level update
   * - 31:0
     - mask
     - set enables. Bit i enables series group*32+i

Bits that a packet's kind and command do not use are ignored, bits 17:0
of a level update among them. The book of a level update or clear book is
``{upd_data[59:51], upd_data[50]}``.

Event format
============

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - bits
     - field
     - contents
   * - 143:142
     - kind
     - 0 book event, 1 configuration acknowledge, 2 rejected packet
   * - 141
     - top_changed
     - book event only
   * - 140
     - discarded
     - book event only
   * - 139
     - missing
     - book event only
   * - 138
     - duplicate
     - book event only
   * - 137:128
     - book
     - book event only, ``{series, side}``
   * - 127:0
     - levels
     - book event: the book's top word after the packet

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - levels bits
     - contents
   * - 31:0
     - level 0, the best: price in 31:16, quantity in 15:0
   * - 63:32
     - level 1
   * - 95:64
     - level 2
   * - 127:96
     - level 3

An empty level is all zero, and empty levels follow the occupied ones. An
acknowledge or a rejection carries the accepted packet in bits 63:0, its
kind in bits 143:142, and zero in all other bits.

Handshake
=========

A packet transfers at an edge at which ``upd_valid`` and ``upd_ready`` are
both high. ``upd_ready`` comes from a flop and does not depend on
``upd_valid`` in the same cycle. The block sets no rule on ``upd_valid`` or
``upd_data`` between transfers, so a sender may lower ``upd_valid`` or
change ``upd_data`` without a transfer. ``upd_valid`` must be 0 or 1 at
edge, and ``upd_data`` is ignored at an edge without a transfer.
While no stage of the pipeline holds, ``upd_ready`` stays high and one
packet can transfer at each edge.

``evt_valid`` is high for one cycle for each event, and events can follow
each other in consecutive cycles. The port has no ready, and the receiver
must take an event at every edge at which ``evt_valid`` is high.
``evt_data`` has no meaning while ``evt_valid`` is low.

Every accepted packet produces exactly one event, and events leave in the
order in which their packets transferred. Rejected and configuration
packets keep their places in that order. The only exception is a reset,
described below.

Latency
=======

For a packet that transfers at edge T, its event is first sampled at edge
T+5 when no stage holds it. That is the latency without contention, and
the requirement is at most 7. It holds for every kind of packet, including
one whose insert starts a chain and a clear of a book with four leaves,
because their events leave before the work that follows them. A stage holds a packet only in the cases
listed in the BookCache specification, section Pipeline, Stalls. With
holds, the event comes later but keeps its place in the order.

Meeting points
==============

The table gives the outcome wherever requests meet on one book, bank,
block or table. In all cases the events are those of the packets applied
one at a time in acceptance order, as the BookCache specification gives
them. Only the timing differs, and the table says where.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two packets on one book at consecutive edges, top word only
     - The second packet sees the result of the first through the
       register tier. Neither is held, and the events follow at
       consecutive edges.
   * - two packets on one book at consecutive edges, the first with deep
       work (refill, demote, deep access or clear). A deep access is a
       packet whose price is absent from a full top word and worse than
       slot 3, on a book with leaves, or an add of such a price. On a book
       without leaves such a modify or delete is top word only
     - The second waits in sort until the first leaves deep, then sees its
       result. Its event is later by the cycles it waited.
   * - packets on one book behind a chain
     - The chained packet's event leaves at once, and a chain engine
       makes the remaining hops. Later packets on the book wait in sort
       until the engine has written the book's root word, about four
       cycles after the chained packet leaves deep, and see the book as
       the chain left it.
   * - packets on other books during a chain
     - They pass deep beside the chain without a hold, unless their leaf
       read meets an engine's read or pending write in its bank. Deep then
       reads again once the bank has no pending write and no engine read,
       up to four cycles later when both engines work in that bank. The
       wait is bounded, because deep starts no chain while it holds.
   * - a chain while both chain engines are busy
     - A packet that may start a chain waits in deep until an engine is
       free, even when its price turns out to be present. This is an
       insert into a full target leaf that cannot split, unless the leaf is
       the last one and no earlier leaf has room (rules 4, 5 and 6 of the
       deep insert with i < n-1). An insert into the full last leaf of a
       book with no room elsewhere drops a level there and does not wait.
       The packets behind it hold. The outcome is unchanged.
   * - two books on one bank at consecutive edges
     - A miss reads the top and root banks in each cycle that it spends
       in lookup with a victim, and uses the data of the cycle in which it
       leaves. One packet is in lookup at a time, so the reads do not
       meet. No hold.
   * - a bank read against a write-back to the same top or root bank
     - The read goes first and the write-back waits for a free cycle. A
       book that has an entry always hits and reads no bank, and a victim
       is clean before it is taken, so a read always returns the latest
       word. Not visible at the ports.
   * - a miss with no clean entry free
     - Lookup holds the miss without reading any bank while write-backs
       clean an entry. The outcome is unchanged, and the miss goes on when
       an entry is clean.
   * - a leaf read against a pending leaf write to the same bank
     - The write goes first, whether it comes from deep or from a chain
       engine. The packet moves into deep, which issues the read again
       once the bank has no pending write and no engine read. The read
       returns the written data.
   * - a split whose only free blocks lie in the full leaf's bank
     - The split takes a block in the same bank and writes the two leaves
       on successive cycles. The outcome is the same as with a block in
       another bank.
   * - an allocation against a free
     - A block freed by a packet can be allocated by the next accepted
       packet. Deep holds every insert whose rule depends on the pool (a
       book without leaves, or a full target leaf with fewer than four
       leaves) for one cycle after a change of the free map, whatever the
       free candidates show. Which block is allocated is not visible. When the
       pool is empty, whether a level is kept depends only on the number
       of free blocks left by the earlier packets.
   * - clear book against pending deep work on the same book
     - The clear waits in sort until the earlier packet on that book has
       left deep and any chain on the book has ended. It frees the book's
       blocks only once every write register, the chain engines'
       included, is empty, so no pending write lands in a block given to
       another book. Later packets on the book see it empty.
   * - clear book on an empty book
     - Acknowledged. Nothing changes.
   * - set enables against level updates in flight
     - Packets accepted before the set enables are checked against the old
       enables, and every packet accepted after it, the next one included,
       against the new enables. Disabling a series leaves its books as
       they are. Their levels are still there when it is enabled again.
   * - a rejected packet between updates on one book
     - The rejection changes nothing and keeps its place in the order.
   * - reset in mid-traffic
     - See Reset below. The packets in flight are discarded. The events
       that still appear belong to the earliest accepted packets that have
       no event yet, in order, and are correct. No event appears for the
       rest, and they leave no trace in the state.
   * - a packet offered in the first cycle of reset
     - If ``upd_ready`` is high, the packet transfers into logic that is
       not yet in reset, and is discarded with no event.
   * - a packet offered in the first cycle after reset ends
     - ``upd_ready`` is low until the init sweep ends, so the packet waits.
       It transfers at the first edge at which ``upd_ready`` is high and
       sees the state after reset. A level update is rejected, because
       all series are disabled. A configuration packet is acknowledged.

Reset
=====

``rst_n`` must be low at 4 consecutive edges at least. A shorter assertion
is outside this specification. ``rst_n`` may fall and rise at any time
relative to ``clk``. Let R be the first edge at which ``rst_n`` is sampled
low, and F the first edge at which it is sampled high again. When
``rst_n`` changes inside the setup window of the synchronizer, R or F can be
one edge later.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - edges
     - ports
   * - R to R+2
     - ``upd_ready`` and ``evt_valid`` behave as before the reset, so a
       packet can still transfer and an event can still be sampled
   * - R+3 onwards
     - ``upd_ready`` and ``evt_valid`` are low, and stay low while
       ``rst_n`` is low
   * - F onwards
     - ``upd_ready`` stays low through two synchronizer cycles, one cycle
       of ``logic_reset`` and the 256 cycles of the init sweep, then rises.
       ``upd_ready`` is first high at edge F+260.
       ``evt_valid`` stays low until the first event of a new packet

A packet that transferred at or before R+2 and has no event sampled by
R+2 is discarded. No event is sent for it and it has no effect. A sender
must wait for ``upd_ready`` after a reset and must not count cycles. After
reset all books are empty, all series are disabled and all 1,024 blocks
are free. No control output (``upd_ready``, ``evt_valid``) is unknown at
any edge from R+3 on.
