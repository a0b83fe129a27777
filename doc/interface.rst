Beam decoder interface
======================

This note gives everything that is seen at the ports and registers of
``beam_decoder``, fully enough to verify the block from it. Decoding itself is
specified in ``doc/spec.rst``. It covers the releases in use: 1.0.1, 1.1.1,
the 1.333 GHz grade's release 1.1.1 and 1.2. Release 1.1.1 has the drop
flags of ``STATUS`` and the revision in ``PARAMS``, which the grade and
release 1.2 keep; release 1.0.1 has neither.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_core``
     - 1
     - in
     -
     - core clock, 1.2 GHz
   * - ``clk_reg``
     - 1
     - in
     -
     - register clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - 1
     - in
     - async
     - register port reset, active low
   * - ``sc_valid``
     - 1
     - in
     - ``clk_core``
     - score beat valid
   * - ``sc_ready``
     - 1
     - out
     - ``clk_core``
     - score beat accepted when high with ``sc_valid``
   * - ``sc_data``
     - 320
     - in
     - ``clk_core``
     - 40 INT8 scores, destinations ``8b`` to ``8b+7`` of beat ``b``
   * - ``sc_start``
     - 1
     - in
     - ``clk_core``
     - first beat of a step
   * - ``sc_slot``
     - 1
     - in
     - ``clk_core``
     - slot of the step
   * - ``sc_first``, ``sc_last``
     - 1
     - in
     - ``clk_core``
     - the step is its chunk's first, last
   * - ``sc_head``, ``sc_tail``
     - 1
     - in
     - ``clk_core``
     - the chunk is its read's first, last
   * - ``sc_tag``
     - 16
     - in
     - ``clk_core``
     - read tag
   * - ``bs_valid``
     - 1
     - out
     - ``clk_core``
     - base beat valid
   * - ``bs_ready``
     - 1
     - in
     - ``clk_core``
     - base beat accepted when high with ``bs_valid``
   * - ``bs_data``
     - 64
     - out
     - ``clk_core``
     - 32 bases of two bits, the first in bits 1:0; bits above
       ``2 * bs_count`` are 0
   * - ``bs_count``
     - 6
     - out
     - ``clk_core``
     - bases in the beat, 0 to 32
   * - ``bs_tag``
     - 16
     - out
     - ``clk_core``
     - read tag of the chunk
   * - ``bs_slot``
     - 1
     - out
     - ``clk_core``
     - slot of the chunk
   * - ``bs_last``
     - 1
     - out
     - ``clk_core``
     - last beat of the chunk
   * - ``reg_req``
     - 1
     - in
     - ``clk_reg``
     - four-phase request
   * - ``reg_ack``
     - 1
     - out
     - ``clk_reg``
     - four-phase acknowledge
   * - ``reg_write``
     - 1
     - in
     - ``clk_reg``
     - write when high, read when low
   * - ``reg_addr``
     - 16
     - in
     - ``clk_reg``
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_reg``
     - write data
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - 1
     - in
     - shift
     - scan shift enable, test enable of every clock gate
   * - ``scan_mode``
     - 1
     - in
     - static
     - test mode, holds every SRAM macro idle
   * - ``scan_in``
     - 16
     - in
     - shift
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - shift
     - chain outputs, low in functional RTL

Score stream
------------

A transfer happens on a rising ``clk_core`` edge with ``sc_valid`` and
``sc_ready`` high. ``sc_valid`` may not fall, and the beat may not change,
until the transfer. A step is 128 beats. ``sc_start`` is high on the step's
first beat and low on the others. The sideband is read only with the first
beat. ``sc_tag``, ``sc_head`` and ``sc_tail`` count only on a chunk's first
step. Steps of the two slots may come in any order, but the steps of one slot
come in chunk order, and a chunk's steps run from one with ``sc_first`` to one
with ``sc_last`` (129 to 2,048 steps).

``sc_ready`` depends only on the block's state, never on ``sc_valid`` in the
same cycle. It is low during a core reset. It falls when the step buffer that
the next step of a slot needs is still in use. Since the stream is in order, a
step of one slot can hold back the other slot's steps behind it.

Base stream
-----------

``bs_valid`` does not fall, and the beat does not change, until a transfer.
Every beat carries the slot and tag of its chunk. Within a slot, beats come in
step order, and the chunk's last beat has ``bs_last`` set. ``bs_valid`` is low
during a core reset.

Register port
-------------

An access is a four-phase handshake on ``clk_reg``. The host sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``. It holds
them until ``reg_ack`` rises. ``reg_rdata`` is valid from the edge where
``reg_ack`` rises until ``reg_ack`` falls. The host then lowers ``reg_req``,
and the block lowers ``reg_ack`` after that. A new request may be raised once
``reg_ack`` is low.

The access itself is made in the ``clk_core`` domain. The request crosses
through a two-flop synchroniser, the access is made, and the acknowledge comes
back through another. ``reg_ack`` and ``reg_rdata`` are ``clk_reg`` flops,
gated at the port by the synchronised register reset.
Read data is captured once, in the cycle in which the synchronised acknowledge
is first seen, and is not changed again while ``reg_ack`` is high. The
internal request falls as soon as the acknowledge is seen, and the next one is
raised only after the synchronised acknowledge has fallen. An access is made
exactly once. A write returns 0 on ``reg_rdata``.

The host must lower ``reg_req`` while ``rst_reg_n`` is low. A request held
through a register reset is started again when the reset ends, and a write
that the core had already taken is then made a second time.

Registers
---------

Registers are 32 bits at word addresses. An unlisted address reads 0 and
ignores writes. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000``
     - ``PARAMS``
     - RO
     - K
     - bits 7:0 K, bits 15:8 cycles of a period, bits 23:16 revision
       (``0x0011A080`` at K = 128 in release 1.1.1)
   * - ``0x0004``
     - ``MARGIN``
     - RW
     - 128
     - bits 15:0 pruning margin; a write whose bits 15:0 are below 128
       stores 128, and bits 31:16 of a write are ignored and read as 0
   * - ``0x0008``
     - ``STATUS``
     - RO
     - 3
     - bit 0 slot 0 discarding, bit 1 slot 1 discarding, bits 3:2 held
       flags of slot 0's contexts 1 and 0, bits 5:4 those of slot 1,
       bit 6 slot 0 dropped a step, bit 7 slot 1 dropped a step
   * - ``0x000C``
     - ``STEPS``
     - RO
     - 0
     - list periods completed, wraps at 2^32
   * - ``0x0010``
     - ``BASES``
     - RO
     - 0
     - bases accepted on the base stream, wraps at 2^32
   * - ``0x0014``
     - ``CHUNKS``
     - RO
     - 0
     - last beats accepted on the base stream, wraps at 2^32
   * - ``0x0018``
     - ``CONTROL``
     - WO
     - 0
     - writing bit 0 as 1 clears ``STEPS``, ``BASES`` and ``CHUNKS``; reads 0

The reset column gives the value after a core reset. The register port reset
changes no register.

The revision in ``PARAMS`` bits 23:16 holds the major release in bits 23:20
and the minor one in bits 19:16. Releases 1.1.1 and 1.2 and the grade read
``0x11``. Release 1.0.1 has no revision field and reads 0 there, as it does
in ``STATUS`` bits 7:6. The field names the register map, not the layout:
release 1.0.1 reads as release 1.0 did and release 1.1.1 as release 1.1 did.

A chunk takes the margin when the list starts its first step, which can be up
to two steps after that step's beats were accepted, or later while its slot
has no free context. To give a chunk a new margin, write ``MARGIN`` before
its first step is sent and after the list has started every earlier chunk of
both slots.

Drop flags
~~~~~~~~~~

In releases 1.1.1 and 1.2 and the grade, ``STATUS`` bit 6 is the drop flag
of slot 0 and bit 7 that of slot 1. A slot discards (``STATUS`` bits 1:0) from a core reset until the
loader takes a first beat of that slot with ``sc_first``. The flag of a slot
is set when the loader drops a whole step of that slot because the slot
discards, that is, when it takes a first beat (``sc_start`` high) of that
slot with ``sc_first`` low while the slot discards. Only a core reset clears
the flag. A ``CONTROL`` write and the register port reset leave it as it is.
A set flag therefore means that the slot lost steps since the last core
reset.

Nothing else sets a flag. Beats that the loader drops while it waits for a
first beat (``sc_start`` low, such as the rest of a step that a core reset
cut) do not, and neither does the step with ``sc_first`` that ends the
discard, nor any step of a slot that does not discard.

The flag is set at the first ``clk_core`` edge after the edge at which the
dropped step's first beat is transferred (``sc_valid`` and ``sc_ready``
high). The loader takes that beat in the cycle after its transfer, because
beats wait in the skid buffer only behind a stalled first beat and leave it
within a few cycles, long before the next step's first beat arrives. A
``STATUS`` read returns the flags as they are in the ``clk_core`` cycle in
which the core makes the access, so it sees every flag set at an earlier
edge. A read whose ``reg_req`` rises after that edge always sees the flag.
A slot's discard bit clears at the same edge after the transfer of the first
beat with ``sc_first`` that ends the discard.

Resets
------

Each reset is asynchronous at its pin and synchronised in its own domain. The
domain is in reset from the second edge after the pin falls to the second
edge after it rises. A reset pulse must last at least two cycles of its
domain's clock, and the clock must run during it. At power-up both resets
are applied.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_core_n``
     - Clears the decoder: loader, step buffers, list and shadow valid bits,
       contexts, traceback jobs, LIFO and output. ``sc_ready`` and
       ``bs_valid`` stay low. Registers take their reset values. Both slots
       then discard their steps until a step with ``sc_start`` and
       ``sc_first`` of that slot. A register access waits and completes after
       the reset ends. An access that the core has already acknowledged is not
       made again, and ``reg_rdata`` does not change while ``reg_ack`` is high.
   * - ``rst_reg_n``
     - Clears the register port: ``reg_ack`` stays low, ``reg_rdata`` is 0
       and no new access starts. The decoder keeps running with its programmed values. A write
       that the core has taken completes.

In the first cycle after either reset ends, every port may transfer: the
score stream can accept a beat, and a register request raised then is served.
``sc_ready`` is its flop gated by the synchronised reset, so it is low in
every cycle of a core reset and can be high in the first cycle after it.
``bs_valid``, ``reg_ack`` and ``reg_rdata`` are likewise gated, so
``bs_valid`` and ``reg_ack`` are low and ``reg_rdata`` is 0 in every cycle of
their domain's reset.

No control output (``sc_ready``, ``bs_valid``, ``bs_last``, ``reg_ack``) is
unknown from the third edge of its clock after its reset pin falls.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Place
     - Requests
     - Outcome
   * - survivor list
     - a candidate and an entry of equal score
     - the entry stays ahead; of equal candidates, the one that arrived first
   * - list period
     - both slots ready
     - the slot not started last goes first
   * - backpointer memory
     - shadow write and traceback read in one cycle
     - the write; the read waits a cycle
   * - backpointer row
     - shadow write to a row that a traceback of that slot has still to read
     - the write waits; such a write is never issued by a period start,
       because the period would not start
   * - traceback jobs
     - jobs of both slots pending
     - in the order requested
   * - beam memory
     - expansion read and shadow write of one slot
     - cannot meet, since a period starts only after its slot's beam is written
   * - step buffer
     - loader write and expansion read
     - cannot meet, since a buffer is loaded only when free
   * - ``MARGIN``
     - a write and a chunk's first step in one cycle
     - the chunk takes the value from before the write
   * - counters
     - an increment and a ``CONTROL`` clear in one cycle
     - the clear
   * - drop flags
     - a flag set and a ``STATUS`` read made in one cycle
     - the read returns the flag as it was before that cycle's edge
   * - chunk contexts
     - a chunk's first step with both contexts of its slot held
     - the step waits
   * - score stream
     - a step of one slot whose buffers are full
     - it waits, and the steps behind it wait too

North edge pin order
--------------------

The spine router that abuts the north edge has frozen ports, so this order is
frozen with the RTL. Pins run from west to east in this order, bit 0 first
within each bus.

.. list-table::
   :header-rows: 1

   * - Position
     - Pins
   * - 0 to 7
     - ``sc_valid``, ``sc_ready``, ``sc_start``, ``sc_slot``, ``sc_first``,
       ``sc_last``, ``sc_head``, ``sc_tail``
   * - 8 to 23
     - ``sc_tag[0]`` to ``sc_tag[15]``
   * - 24 to 343
     - ``sc_data[0]`` to ``sc_data[319]``
   * - 344 to 407
     - ``bs_data[0]`` to ``bs_data[63]``
   * - 408 to 413
     - ``bs_count[0]`` to ``bs_count[5]``
   * - 414 to 429
     - ``bs_tag[0]`` to ``bs_tag[15]``
   * - 430 to 433
     - ``bs_slot``, ``bs_last``, ``bs_valid``, ``bs_ready``

The register port and both clocks and resets are on the west edge, and the
scan ports on the south edge.
