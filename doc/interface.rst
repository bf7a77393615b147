=====================================
Horsforth-ERB interface specification
=====================================

Horsforth-ERB sits between one host link and the emulator. The host streams
time-stamped records into the block, and the block drives the payload of each
record to the emulator in the emulated cycle that its stamp names. In the other
direction the block stamps the emulator's responses with the emulated cycle in
which they arrived and streams them back to the host in the order in which they
arrived. Software configures and observes the block through an APB slave.

This document specifies what you see at the ports and registers, fully enough to
drive and check the block from outside. The structure behind the ports and the
derivation of the sizes and margins are in the Horsforth-ERB specification.

Clocks and cycles
=================

The block has three functional clocks, each asynchronous to the other two, and
one test clock.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Period
     - Ports timed on it
   * - clk_core
     - 1.25 ns
     - emulator ports, ticks and stall
   * - clk_host
     - 1.0 ns
     - host streams and ``host_in_free``
   * - pclk
     - 10 ns
     - APB
   * - scan_clk
     - 10 ns
     - every port, in scan shift only

Core edge *n* is a rising edge of clk_core, and core cycle *n* is the cycle that
follows it. A signal that the block drives in cycle *n* changes just after edge
*n*. A signal that you drive in cycle *n* is sampled by the block at edge *n* + 1.
Host edges and cycles are counted in the same way on clk_host, and pclk cycles
on pclk.

Every clock must run while any reset is asserted, because the block uses its
resets synchronously. If a fast clock stops without its clock-on bit being
cleared first, a write to a register of that domain, RESTART and SNAPSHOT wait
until the clock runs again, and so does every later access to a core, host or
both register. A read with no such transfer ahead of it completes normally.

Ports
=====

Every input and output is registered at the pin, with no logic between the port
and its flop. The one exception is ``host_out_tready``, which drives the load
enable of the output stage directly. The budget is the delay outside the block,
applied as both input and output delay against the mean arrival of the clock at
the port registers. In scan shift every port is timed on scan_clk with 4 ns in
and out.

Host streams
------------

The host ports sit on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - host_in_tdata
     - in
     - 256
     - clk_host
     - 450 ps
     - Two record slots. Slot 0 is bits 127:0 and slot 1 is bits 255:128.
   * - host_in_tkeep
     - in
     - 32
     - clk_host
     - 450 ps
     - Byte strobes. Bits 15:0 belong to slot 0 and bits 31:16 to slot 1.
   * - host_in_tvalid
     - in
     - 1
     - clk_host
     - 450 ps
     - The host offers a beat.
   * - host_in_tready
     - out
     - 1
     - clk_host
     - 450 ps
     - The block takes the offered beat. It comes from a flop, so it does not
       depend on ``host_in_tvalid`` in the same cycle.
   * - host_in_free
     - out
     - 32
     - clk_host
     - 450 ps
     - Free entries of each replay ring, 8 bits per domain, domain *d* in bits
       8d+7:8d. See section Ring limits and free entries.
   * - host_out_tdata
     - out
     - 256
     - clk_host
     - 450 ps
     - One or two capture records, slot 0 in bits 127:0 and slot 1 in bits
       255:128.
   * - host_out_tkeep
     - out
     - 32
     - clk_host
     - 450 ps
     - All ones for a beat with two records. Bits 15:0 ones and bits 31:16 zero
       for a beat with one record.
   * - host_out_tvalid
     - out
     - 1
     - clk_host
     - 450 ps
     - The block offers a beat.
   * - host_out_tready
     - in
     - 1
     - clk_host
     - 450 ps
     - The host takes the offered beat. It acts in the same cycle, without a pin
       register.

Emulator ports
--------------

The emulator ports sit on the south edge, grouped by domain. Domain *d* uses bits
64d+63:64d of each data bus and bit *d* of each valid and tick bus.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - emu_out_data
     - out
     - 256
     - clk_core
     - 680 ps
     - Payload of each domain. It changes only with a delivery and holds the last
       payload otherwise.
   * - emu_out_valid
     - out
     - 4
     - clk_core
     - 680 ps
     - Bit *d* is high for one cycle with each payload delivered to domain *d*.
   * - emu_in_data
     - in
     - 256
     - clk_core
     - 680 ps
     - Response of each domain.
   * - emu_in_valid
     - in
     - 4
     - clk_core
     - 680 ps
     - Bit *d* marks a response of domain *d* in that cycle.
   * - emu_tick
     - in
     - 4
     - clk_core
     - 680 ps
     - Bit *d* is high for one cycle for each emulated cycle of domain *d*.
   * - emu_stall
     - out
     - 1
     - clk_core
     - 680 ps
     - While high, the clock generator sends no tick on any domain. It comes
       from a flop.

APB
---

The APB ports sit on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 8 51

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - apb_paddr
     - in
     - 12
     - pclk
     - 4 ns
     - Byte address of a 32-bit register.
   * - apb_psel
     - in
     - 1
     - pclk
     - 4 ns
     - Selects the block.
   * - apb_penable
     - in
     - 1
     - pclk
     - 4 ns
     - Access phase.
   * - apb_pwrite
     - in
     - 1
     - pclk
     - 4 ns
     - Write when high, read when low.
   * - apb_pwdata
     - in
     - 32
     - pclk
     - 4 ns
     - Write data.
   * - apb_prdata
     - out
     - 32
     - pclk
     - 4 ns
     - Read data, valid with ``apb_pready`` in a read without error.
   * - apb_pready
     - out
     - 1
     - pclk
     - 4 ns
     - Ends the access. It can be low for several cycles.
   * - apb_pslverr
     - out
     - 1
     - pclk
     - 4 ns
     - The access failed and had no effect. Valid with ``apb_pready``.
   * - apb_irq
     - out
     - 1
     - pclk
     - 4 ns
     - Interrupt, high while an enabled error bit is set.

Clocks, resets and test
-----------------------

These ports sit on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 10 14 45

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - clk_core
     - in
     - 1
     -
     -
     - Core clock, 800 MHz.
   * - clk_host
     - in
     - 1
     -
     -
     - Host clock, 1.0 GHz.
   * - pclk
     - in
     - 1
     -
     -
     - APB clock, 100 MHz.
   * - scan_clk
     - in
     - 1
     -
     -
     - Scan shift clock, 100 MHz.
   * - rst_core_n
     - in
     - 1
     - asynchronous
     -
     - Reset of the clk_core domain, active low.
   * - rst_host_n
     - in
     - 1
     - asynchronous
     -
     - Reset of the clk_host domain, active low.
   * - rst_apb_n
     - in
     - 1
     - asynchronous
     -
     - Reset of the pclk domain, active low.
   * - test_mode
     - in
     - 1
     - static
     - 4 ns in shift
     - Low in functional mode, high in scan shift and at-speed capture.
   * - scan_en
     - in
     - 1
     - static
     - 4 ns in shift
     - High in scan shift. Held low in functional mode.
   * - scan_in
     - in
     - 32
     - scan_clk
     - 4 ns in shift
     - Scan chain inputs.
   * - scan_out
     - out
     - 32
     - scan_clk
     - 4 ns in shift
     - Scan chain outputs. They carry no meaning in functional mode.

The three modes are set by the two test inputs.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - test_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_core, clk_host and pclk run freely
   * - shift
     - 1
     - 1
     - scan_clk shifts every chain
   * - capture
     - 1
     - 0
     - each functional clock passes exactly two pulses after scan_en falls

Test modes
----------

Each clock controller selects its functional clock or scan_clk without a
glitch, but the tester must keep these rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Rule
   * - Entering shift
     - Hold test_mode and scan_en high for at least 40 ns, and give two scan_clk
       pulses, before the first shift pulse. A controller passes scan_clk only
       after the closed state of its functional leg has crossed into scan_clk,
       so without these two pulses the first two shift pulses are lost. No
       partial pulse is passed.
   * - Capture
     - Hold scan_en low for at least 60 ns, which the pclk controller needs to
       pass its two pulses. Each controller passes exactly two pulses of its
       functional clock.
   * - scan_clk
     - Every high phase lasts at most 7 ns.
   * - scan_en
     - Changes at least 5 ns before a rising edge of scan_clk. The 4 ns input
       delay in shift leaves 6 ns at 100 MHz.
   * - Reset ports
     - Change only while scan_en is high, at least 60 ns before scan_en falls.
       In test mode the reset synchronizers are bypassed, so a reset port
       reaches the logic directly; its paths are timed against a 4 ns bound in
       capture.

Record format
=============

Every record is 128 bits wide. The same layout is used for replay records on the
host input and for capture records on the host output.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Bits
     - Field
     - Meaning
   * - 127:80
     - stamp
     - Emulated cycle, 48 bits. A replay record's payload is driven when the
       domain count equals the stamp. A capture record's stamp is the domain
       count at which the response arrived.
   * - 79:16
     - payload
     - 64 bits for, or from, the emulator port of the domain.
   * - 15:8
     - port
     - Bits 9:8 give the domain. Bits 15:10 are reserved.
   * - 7:0
     - flags
     - Bit 0 (END) marks the last record of a domain's stream. Bits 7:1 are
       reserved.

On input the reserved port and flag bits are ignored and are not an error. On
output every reserved bit and the END flag are zero, and the port field holds
only the domain number.

Host input stream
=================

A beat is taken at a host edge at which ``host_in_tvalid`` and ``host_in_tready``
are both high. The block relies on the host to keep an offered beat stable until
it is taken. Beats are independent of each other, so the stream has no packet
boundaries.

Slots and strobes
-----------------

Each beat carries up to two records. A slot is valid when all 16 of its strobes
are 1 and empty when all 16 are 0. A slot with mixed strobes is treated as empty
and sets the STRB error bit. Either slot may be empty, and a beat with no valid
slot is taken and writes nothing.

The records of a beat are handled in slot order, slot 0 first. When the two
records go to different domains, both are written in the same host cycle. When
they go to the same domain, the beat takes two host cycles, because a ring
accepts one record per cycle. Ingress therefore sustains two records per host
cycle only for beats whose two records go to different domains.

Order check
-----------

Records of one domain must arrive in strictly increasing stamp order. Ingress
keeps the last accepted stamp of each domain. A record whose stamp is not greater
than that stamp is dropped, counted in ORDER_DROPS and flagged in the ORDER error
bit of its domain. Slot 1 is checked after slot 0 has been handled, so it is
compared with slot 0's stamp when slot 0 was accepted for the same domain. After
a restart there is no last stamp, and the first record is accepted whatever its
stamp.

End of stream
-------------

A record with END set is the last record of its domain's stream. Ingress accepts
it like any other record, and every later record of that domain is dropped as an
order error until the domain is restarted.

When ingress drops a record that carries END, whether for its stamp or because
the stream has already ended, it still passes the end of stream on to the replay
engine. It writes a marker in the record's place in the ring, which carries the
last accepted stamp and is never driven to the emulator or counted. The marker
takes one ring entry and so counts against the ring limit and ``host_in_free``
like a record. A dropped END record also ends the stream for ingress, so later
records of the domain are dropped until the domain is restarted.

Ring limits and free entries
----------------------------

Each domain has a ring of 128 entries. REPLAY_LIMIT[d] sets how many of them
ingress may fill. A beat waits while either ring that it writes holds as many
records as its limit or more, as seen on the host side, so records always
reach the rings in the order in which they arrived. A record that the host first
offered within the count on ``host_in_free``, as described below, waits only while its
ring holds 128 records, so a limit lowered after that count was shown does not
hold it. The wait depends only on the domains of the valid slots and not on
whether the order check will drop a record.
When the two records of a beat go to one ring with one entry left, slot 0 is
written and slot 1 waits for the next free entry.

Because one input stream feeds four rings and one stall stops every domain, a
host that sends into a full ring can deadlock the block. To avoid this, the host
sends records of domain *d* only within the count on ``host_in_free[8d+7:8d]``
and schedules the domains independently.

``host_in_free[8d+7:8d]`` is REPLAY_LIMIT[d] minus the entries in use, and 0
when the ring is at or over its limit or while domain *d* is being restarted.
A record counts as an entry in use from the moment it is taken at the port, so
both records of a beat for one domain count at once, although the second is
written a cycle after the first. The value is registered, with the following
latency.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Seen on host_in_free
   * - A record of domain *d* is taken at host edge *e*
     - From host edge *e* + 2 on, for each record of the beat
   * - The core side reads an entry of ring *d* from the macro at a core edge
     - From the fourth host edge after that core edge. The slice reads a record
       up to seven records ahead of its delivery.
   * - A record taken at host edge *e* is dropped by the order check
     - Its entry is returned from host edge *e* + 4 on, or later if its beat
       waited. A dropped END record keeps its entry as a marker.
   * - Domain *d* is restarted
     - 0 from the hold of the host side until its release
   * - REPLAY_LIMIT[d] is written
     - Before the write completes on APB

So the value that you see in host cycle *k* accounts for every record taken at
or before edge *k* − 2. Before you offer records of domain *d* for edge *k* + 1,
subtract from it the records of *d* taken at edges *k* − 1 and *k*. A host that
keeps to this never finds a ring at its limit.

Emulator interface
==================

Ticks and the domain count
--------------------------

Each domain has a 48-bit count. Every core cycle in which ``emu_tick[d]`` is high
is one tick of domain *d*, so a domain can tick at most once per core cycle, at
any ratio, and the ratio can change at any time. The count of domain *d* in
core cycle *n* is START[d] plus the ticks of *d* in the cycles from the end of
its last restart up to cycle *n* − 2. The count advances on every tick, whatever
the domain's enables. While the domain is being restarted, the count holds
START[d] and ticks are not counted.
A stream must end before its count passes 2\ :sup:`48` − 1.
The count wraps to 0 after 2\ :sup:`48` − 1.

Delivery
--------

A record is delivered in the cycle in which the count of its domain becomes
equal to its stamp. A tick in core cycle *t* raises the count in cycle *t* + 2,
and the payload of the record with that stamp is on ``emu_out_data`` with
``emu_out_valid[d]`` high in cycle *t* + 2, for that one cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Core cycle
     - At the ports and inside
   * - *t*
     - ``emu_tick[d]`` is high.
   * - *t* + 1
     - The tick is in its pin register.
   * - *t* + 2
     - The count has advanced to *s*. The payload of the record with stamp *s*
       is on ``emu_out_data`` and ``emu_out_valid[d]`` is high.

The tick therefore reaches the payload in two core cycles. Deliveries of one
domain can follow each other in consecutive cycles. A stamp that no record
carries produces no delivery. Records are delivered only while replay_en[d] is
set. While it is clear the domain delivers nothing and drops nothing, and its
records wait in its slice and its ring.

Stall
-----

``emu_stall`` is a single output that stops every domain. It comes from a flop
that registers the OR of these terms.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Term
     - Raised when
   * - Replay stall of domain *d*
     - The domain is being restarted, whatever stall_en and replay_en[d] say.
       Otherwise, stall_en and replay_en[d] are set, its end of stream has not
       been reached, and no record held in the domain's slice has a stamp above
       the count plus 3.
   * - Capture back-pressure
     - stall_en is set and a capture queue or capture ring is near full, as
       section Capture back-pressure states.
   * - Stop
     - The core clock is being switched off, as section Clock off and on states.
   * - Reset
     - The core side is in reset, from rst_core_n or rst_host_n.

The slice of a domain holds up to seven records, four for the lookahead and
three for the ring's read latency. The exact cycle in which the replay term rises
therefore depends on when records come out of the ring, and the interface does
not fix it. What it fixes are these guarantees, which hold while stall_en is set
and the clock generator keeps the rules of the next section.

* No tick that can pass reaches a stamp whose record is still missing from the
  slice. Records become late only as section Late records lists.
* With consecutive stamps at one tick per core cycle, and the ring never empty,
  ``emu_stall`` does not rise once the slice has filled.
* Once a domain's end of stream has been delivered, dropped as late, or is held
  in its slice, that domain raises no replay stall until it is restarted.
* The counts can rise by at most 3 after the count from which a raised stall was
  computed.

These hold whatever stall_en says.

* While a domain is being restarted, ``emu_stall`` is high, so every domain
  stops. The replay term follows the restart one core cycle late at both ends,
  and no tick of the restarted domain is counted. A restart takes about 17 pclk
  cycles, so a RESTART of one domain stops the emulator for about 170 ns.
* From a fast reset until the automatic restart that follows it has ended,
  ``emu_stall`` is high.

The end of stream is reached in three ways. The END record is delivered, the END
record is dropped as late, or the marker of a dropped END reaches the head of
the slice. STATUS shows each term, ``emu_stall`` itself, and whether ingress is
blocked while the stall is high.

What the clock generator must do
--------------------------------

The emulator's clock generator and cable PHY must keep three rules.

1. Send no tick on any domain in the cycle after a cycle in which ``emu_stall``
   is high. Ticks are otherwise free.
2. Respond within RESP_LATENCY = 2 core cycles. A response of domain *d* in core
   cycle *c* is allowed only if a tick of *d* was sent in one of the cycles
   *c* − 2, *c* − 1 or *c*. So responses of *d* stop at most two cycles after
   its last tick.
3. Present each response on ``emu_in_valid[d]`` for exactly one cycle. Every
   cycle with the bit high is a separate response.

Late records
------------

A record whose stamp is at or below the count when it reaches the head of the
slice, while replay_en[d] is set, is late. It is dropped, counted in LATE_DROPS,
and flagged in the LATE error bit of its domain, and nothing is driven. A late
record that carries END still ends the stream. Markers are never late.

With stall_en set and the generator keeping its rules, a record becomes late only
in these cases.

* Its stamp is at or below START[d].
* The domain had replay_en clear while its count passed the record's stamp.
* replay_en[d] was set while ticks of the domain ran, and the ticks sent before
  ``emu_stall`` rose reached the record's stamp. Section Starting a replay shows
  how to avoid this.

A restart never makes a record late, because the stall is raised during it.

With stall_en clear nothing holds the emulator back, and every record that has
not reached the slice in time is late.

Responses and capture stamps
----------------------------

A response of domain *d* presented in core cycle *c* is taken while capture_en[d]
is set, and ignored otherwise. Its capture record has these fields.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Field
     - Value
   * - stamp
     - The count of domain *d* in cycle *c* + 1, that is START[d] plus the ticks
       of *d* up to cycle *c* − 1.
   * - payload
     - ``emu_in_data[64d+63:64d]`` in cycle *c*.
   * - port
     - The domain number in bits 9:8, other bits zero.
   * - flags
     - Zero.

Capture records leave in capture order. Responses presented in an earlier cycle
go first, and responses presented in the same cycle go in domain order, 0 first.
This holds however long the host holds the output stream back. The interface
fixes no latency from a response to its beat on the host output, or from a
record at the host input to the fall of the replay term. Capture sustains
two responses per core cycle.

Capture back-pressure
---------------------

Each domain has a capture queue of CAP_DEPTH entries, and the queues are merged
into two capture rings of 128 entries. While stall_en is set the capture term of
the stall is raised when either condition holds.

* A queue holds CAP_DEPTH − 6 entries or more. Six more responses per domain can
  arrive after the queue state is seen, four from the stall's own delay and two
  from RESP_LATENCY, so the queue never overflows. With four domains responding
  in every cycle against full capture rings, a queue fills to exactly CAP_DEPTH.
* Either capture ring holds more than CAPTURE_LIMIT − CAPTURE_RESERVE records, as
  seen on the core side, where CAPTURE_RESERVE = 2 × CAP_DEPTH + 12. The reserve
  holds every queued response and every response still on its way, so that the
  merge can empty the queues after the stall. The core side's count drops a
  record a few core cycles after the drain reads it, and the drain reads up to
  four records of each ring ahead of the offered beat.

A response presented in core cycle *c* can raise ``emu_stall`` from cycle
*c* + 4 on. The merge itself writes until a capture ring holds 128 records. With
stall_en set and the emulator keeping RESP_LATENCY, no response is ever dropped.

Capture runs only while CAPTURE_LIMIT is above CAPTURE_RESERVE + 2, that is from
31 to 128 at CAP_DEPTH 8 and from 39 to 128 at CAP_DEPTH 12. Below
CAPTURE_RESERVE the term is raised even with both capture rings empty, so with
stall_en set the emulator stops for good. Up to CAPTURE_RESERVE + 2 the term is
raised by the few records on their way through a ring, so capture and replay
hardly move.

With stall_en clear there is no back-pressure, and STATUS bit 4 reads 0. A
response that finds its queue full is dropped, counted in CAPTURE_DROPS, and
flagged in the CAPDROP error bit of its domain, whether or not stall_en is
set.

Host output stream
==================

The drain sends capture records in capture order. A beat carries two consecutive
records when two are ready, with the older record in slot 0 and ``host_out_tkeep``
all ones. When only one record is ready, the beat carries it in slot 0, with
``host_out_tkeep[31:16]`` and ``host_out_tdata[255:128]`` zero. A beat never
carries slot 1 alone. One-record beats can appear at any point of the stream,
not only at its end, and the last record of a burst is never held back to wait
for a partner.

A beat is taken at a host edge at which ``host_out_tvalid`` and
``host_out_tready`` are both high. Once offered, a beat stays offered with the
same data until it is taken. The only exception is a reset of the host domain,
which withdraws it. Because ``host_out_tready`` acts in the same cycle, the block
can send one beat in every host cycle, and it loses or repeats no beat when
``host_out_tready`` changes in every cycle. The drain can move up to two records
per host cycle.

APB registers
=============

Access
------

The slave follows APB with wait states and error response. Every register is 32
bits wide at a word-aligned byte address, and every access reads or writes the
whole register. Reserved bits read as 0 and ignore writes. The APB inputs are
registered at the pins, so every transfer has at least two wait states. With
both fast clocks running and no other operation in progress, a transfer takes
these numbers of pclk cycles, from its setup cycle to the cycle in which
``apb_pready`` is high.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Transfer
     - pclk cycles
   * - Read or write of an apb register
     - 4
   * - Read of a core, host or both register
     - 5
   * - Write to a core or host register
     - 9
   * - SNAPSHOT write
     - 8
   * - RESTART write
     - about 17
   * - Transfer that fails for its address, its access or its value
     - 4
   * - Transfer that fails for a fast domain in reset or with its clock off
     - 5

Transfers to apb registers, and those that fail for their address, access or
value, take these cycles whatever the fast clocks, resets and operations in
progress do.

A transfer to a core, host or both register first waits for any configuration
copy, restart or snapshot in progress, including the automatic restart after a
reset, so the first such transfer after a host reset waits about 210 ns. A
write to a core or host register completes only after the whole new set has
been copied into that domain. RESTART and SNAPSHOT complete only when their
operation is done. Reads of core and host configuration registers return the
value last written. While both fast clocks run, every transfer completes within
32 pclk cycles of the end of the operation ahead of it. Status and error bits
follow their cause in the fast domains within the same 32 pclk cycles.

A transfer completes with ``apb_pslverr`` high and has no effect in these cases.

* The address is not in the register map, or ``apb_paddr[1:0]`` is not zero.
* It writes a read-only register.
* It writes 0, or a value above 128, to bits 7:0 of CAPTURE_LIMIT or
  REPLAY_LIMIT[d].
* The register belongs to the core or host domain, or to both, and either fast
  domain is in reset, as STATUS bits 7 and 8 show.
* The register belongs to the core or host domain, or to both, and that domain's
  clock-on bit is 0, or its gate is not yet open, as STATUS bits 9 and 10 show.
* It was still waiting for an operation ahead of it when a fast domain entered
  reset.

Register map
------------

The domain column tells which domain a register acts in, and so which resets and
clock-on bits make an access fail.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 10 44

   * - Address
     - Register
     - Access
     - Domain
     - Reset value
   * - 0x000
     - ID
     - RO
     - apb
     - 0x45524201
   * - 0x004
     - CTRL
     - RW
     - core
     - 0x00000000
   * - 0x008
     - CLOCK
     - RW
     - apb
     - 0x00000003
   * - 0x00C
     - RESTART
     - WO
     - both
     - reads 0
   * - 0x010
     - IRQ_EN
     - RW
     - apb
     - 0x00000000
   * - 0x014
     - CAPTURE_LIMIT
     - RW
     - core
     - 0x00000080
   * - 0x020 + 8d
     - START_LO[d]
     - RW
     - core
     - 0x00000000
   * - 0x024 + 8d
     - START_HI[d]
     - RW
     - core
     - 0x00000000
   * - 0x040 + 4d
     - REPLAY_LIMIT[d]
     - RW
     - host
     - 0x00000080
   * - 0x060
     - STATUS
     - RO
     - apb
     - live values
   * - 0x064
     - ERRORS
     - RW1C
     - apb
     - 0x00000000
   * - 0x070
     - SNAPSHOT
     - WO
     - both
     - reads 0
   * - 0x080 + 4d
     - ACCEPTED[d]
     - RO
     - host
     - 0x00000000
   * - 0x090 + 4d
     - ORDER_DROPS[d]
     - RO
     - host
     - 0x00000000
   * - 0x0A0 + 4d
     - DELIVERED[d]
     - RO
     - core
     - 0x00000000
   * - 0x0B0 + 4d
     - LATE_DROPS[d]
     - RO
     - core
     - 0x00000000
   * - 0x0C0 + 4d
     - CAPTURED[d]
     - RO
     - core
     - 0x00000000
   * - 0x0D0 + 4d
     - CAPTURE_DROPS[d]
     - RO
     - core
     - 0x00000000
   * - 0x0E0 + 8d
     - COUNT_LO[d]
     - RO
     - core
     - 0x00000000
   * - 0x0E4 + 8d
     - COUNT_HI[d]
     - RO
     - core
     - 0x00000000

Every other address up to 0xFFF is unmapped.

Register fields
---------------

ID (0x000, RO, apb)

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 31:0
     - id
     - 0x45524201
     - Identifies the block and its register layout.

CTRL (0x004, RW, core)

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 3:0
     - replay_en
     - 0
     - Bit *d* enables delivery of domain *d* and its replay stall term.
   * - 7:4
     - capture_en
     - 0
     - Bit 4 + *d* enables capture of domain *d*'s responses.
   * - 8
     - stall_en
     - 0
     - Enables every stall term except the stop of the core clock.
   * - 31:9
     - reserved
     - 0
     -

CLOCK (0x008, RW, apb)

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - core_clock_on
     - 1
     - Clearing it stops the core domain and then closes its root clock gate.
   * - 1
     - host_clock_on
     - 1
     - Clearing it stops the host domain and then closes its root clock gate.
   * - 31:2
     - reserved
     - 0
     -

RESTART (0x00C, WO, both)

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 3:0
     - restart
     - reads 0
     - Writing 1 to bit *d* restarts the stream of domain *d*. The write
       completes when the restart is done. Bits written 0 have no effect.
   * - 31:4
     - reserved
     - 0
     -

IRQ_EN (0x010, RW, apb)

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 13:0
     - irq_en
     - 0
     - Bit *i* enables ERRORS bit *i* onto ``apb_irq``.
   * - 31:14
     - reserved
     - 0
     -

CAPTURE_LIMIT (0x014, RW, core)

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 7:0
     - capture_limit
     - 128
     - Occupancy limit of each capture ring. A write of 0 or above 128 fails
       with ``apb_pslverr``. Values from 1 to CAPTURE_RESERVE + 2 are taken but
       keep capture back-pressure raised, as section Capture back-pressure
       states, so the range in use is CAPTURE_RESERVE + 3 to 128.
   * - 31:8
     - reserved
     - 0
     -

START_LO[d] (0x020 + 8d, RW, core) and START_HI[d] (0x024 + 8d, RW, core)

.. list-table::
   :header-rows: 1
   :widths: 18 18 12 52

   * - Register and bits
     - Field
     - Reset
     - Meaning
   * - START_LO 31:0
     - start[31:0]
     - 0
     - Low part of the count that domain *d* loads at its restart.
   * - START_HI 15:0
     - start[47:32]
     - 0
     - High part of the same count.
   * - START_HI 31:16
     - reserved
     - 0
     -

A new start value takes effect only at the domain's next restart, so the two
halves can be written in either order.

REPLAY_LIMIT[d] (0x040 + 4d, RW, host)

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 7:0
     - replay_limit
     - 128
     - Occupancy limit of ring *d*, from 1 to 128. A write of 0 or above 128
       fails with ``apb_pslverr``.
   * - 31:8
     - reserved
     - 0
     -

STATUS (0x060, RO, apb)

Every STATUS bit is a live value, synchronized into pclk.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - stall_terms
     - Bit *d* is 1 while domain *d* raises its replay stall term, which
       includes a restart. All four bits are 1 while the core side is in reset.
   * - 4
     - capture_stall
     - The capture back-pressure term is raised. It reads 0 while stall_en is
       clear.
   * - 5
     - stall
     - ``emu_stall`` is high.
   * - 6
     - blocked
     - A beat waits on a ring at its limit while ``emu_stall`` is high. Both
       causes are synchronized on their own and combined on pclk. A beat that
       waits for a restart can also set it.
   * - 7
     - core_reset
     - rst_core_n is asserted.
   * - 8
     - host_reset
     - rst_host_n is asserted.
   * - 9
     - core_gate_open
     - The root clock gate of the core domain is open.
   * - 10
     - host_gate_open
     - The root clock gate of the host domain is open.
   * - 14:11
     - restart_busy
     - Bit 11 + *d* is 1 while domain *d* is being restarted, by RESTART or
       after a reset.
   * - 15
     - snapshot_busy
     - A snapshot is being taken.
   * - 31:16
     - reserved
     - Reads 0.

ERRORS (0x064, RW1C, apb)

Each bit is set by its event and stays set until you write 1 to it. When an event
and a clear of the same bit meet in one cycle, the bit stays set.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Bits
     - Field
     - Reset
     - Set when
   * - 3:0
     - ORDER
     - 0
     - Ingress drops a record of domain *d* for its stamp or after its END.
   * - 7:4
     - LATE
     - 0
     - Domain *d* drops a late record.
   * - 11:8
     - CAPDROP
     - 0
     - Domain *d* drops a response for a full queue.
   * - 12
     - BLOCKED
     - 0
     - STATUS bit 6 was seen high at a pclk edge. A wait shorter than about two
       pclk cycles can pass unseen.
   * - 13
     - STRB
     - 0
     - A slot had mixed strobes.
   * - 31:14
     - reserved
     - 0
     -

``apb_irq`` is the registered OR of ERRORS AND IRQ_EN, so it rises one pclk cycle
after an enabled bit is set and falls one cycle after the last one is cleared or
disabled.

SNAPSHOT (0x070, WO, both)

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - snapshot
     - reads 0
     - Writing 1 copies every event counter and count of both fast domains into
       the counter registers. The write completes when both copies are done.
   * - 31:1
     - reserved
     - 0
     -

Event counters and counts (RO)

Each of these registers reads the value taken by the last snapshot.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Register
     - Domain
     - Counts
   * - ACCEPTED[d]
     - host
     - Records of domain *d* written to ring *d*. Markers are not counted.
   * - ORDER_DROPS[d]
     - host
     - Records of domain *d* dropped by the order check, including those after
       END.
   * - DELIVERED[d]
     - core
     - Payloads driven to domain *d*.
   * - LATE_DROPS[d]
     - core
     - Late records of domain *d* dropped.
   * - CAPTURED[d]
     - core
     - Responses of domain *d* queued.
   * - CAPTURE_DROPS[d]
     - core
     - Responses of domain *d* dropped for a full queue.
   * - COUNT_LO[d]
     - core
     - Bits 31:0 of the count of domain *d*.
   * - COUNT_HI[d]
     - core
     - Bits 15:0 hold bits 47:32 of the count of domain *d*. Bits 31:16 read 0.

The event counters are 32 bits wide and wrap. A reset of their domain and a
restart of their domain clear them.

Configuration copies
--------------------

The core and host registers are held in the pclk domain and copied into their
fast domain by a request and acknowledge handshake, which copies the whole set of
that domain's registers at one edge of its clock. So a write never reaches a fast
domain in part, and every decision made after the copy edge uses the new set.
Whether a decision in the cycle of the copy edge itself uses the old or the new
set is not fixed. The write completes after the copy, so when ``apb_pready``
rises, the new value is in force.

Snapshots
---------

A snapshot copies all counters of the host domain at one host edge and all
counters and counts of the core domain at one core edge. The two edges are not
related to each other. Each counter register therefore reads a value that the
counter really had, and COUNT_LO[d] and COUNT_HI[d] always form one count. An
event in the cycle of the copy edge is in this snapshot or in the next one, which
one is not fixed, but it is never lost and never counted twice.

The counter registers are held in the fast domains and change only at a
snapshot's copy edge. A fast reset clears the counters, and the restart that
follows it takes a snapshot, so the counter registers read the cleared counts
from then on. Until that snapshot they keep the last one. An APB reset
does not clear them, so after an APB reset alone they hold a snapshot taken
before or during that reset until the next SNAPSHOT completes.

Operating sequences
===================

Starting a replay
-----------------

The count of a domain runs whenever it gets ticks. A domain raises its stall
term during its restart whatever its enables say, and after it while the domain
is enabled and its slice holds no record beyond the count plus 3. To start replay
without late records, use this sequence.

1. Write START_LO[d], START_HI[d], REPLAY_LIMIT[d], CAPTURE_LIMIT, and CTRL with
   replay_en[d] and stall_en set.
2. Make sure that no record of domain *d* is on its way at the host input, then
   write RESTART with bit *d* set and wait for the write to complete.
3. Let the host send the stream of domain *d*, within ``host_in_free``.

The emulator's ticks of *d* can run throughout, as long as they keep the rules
on ``emu_stall``. The restart discards the ticks before it, ``emu_stall`` is high
while it runs, and after it ``emu_stall`` stays high until the slice holds a
record with a stamp above START[d] + 3, or its END. If replay_en[d] is instead
set after the restart while ticks of *d* run, the ticks sent before
``emu_stall`` rises are counted, and records with the stamps that they reach are
late.

Stream restart
--------------

A restart makes domain *d* ready for a new stream. It is started by a write to
RESTART, and automatically for all four domains after every reset, the APB reset
included. It has these effects.

* Ring *d* is emptied on both sides, and its records are discarded.
* Ingress forgets the last stamp and the end of stream of domain *d*.
* The slice of *d* discards the records that it holds and its end of stream.
* The count of *d* is loaded from START[d].
* The six event counters of *d* are cleared.

The restart holds the core side of domain *d* first and its host side after
that, and then releases both. It takes about 17 pclk cycles, and STATUS bit
11 + *d* is 1 while it runs. While it runs, ``host_in_free[8d+7:8d]`` is 0, a
beat with a record of *d* waits, the slice of *d* drives nothing, and ticks of
*d* are not counted. ``emu_stall`` is high, so the other domains get no ticks
either, but they keep their state and ingress goes on writing their rings. A
beat that waits for *d* holds back the records behind it. Capture is not
affected, so responses of *d* that are already queued or in the capture rings
are still sent.

Records of *d* taken at the port before or during the restart may be discarded
by it or kept as the first records of the new stream, and which happens is not
fixed. So have no records of *d* on their way when you write RESTART, and send
the new stream only after the write has completed.

Clock off and on
----------------

Clearing a clock-on bit in CLOCK stops its domain cleanly and then closes the
domain's root clock gate. The CLOCK write itself completes at once, and STATUS
bits 9 and 10 show when the gates are closed. Changing replay_en or capture_en
never closes a gate.

When core_clock_on is cleared, this happens in the core domain.

1. ``emu_stall`` is forced high, whatever stall_en is.
2. The domain waits 8 core cycles, so that ticks and responses already on their
   way are counted and captured.
3. The domain reports that it is quiet, and the root gate closes.

While the core clock is off, ``emu_stall`` stays high and ``emu_out_valid`` stays
low. Ticks and responses are not taken, so the emulator must send none. State is
kept, including queued responses and records in the slices.

When host_clock_on is cleared, this happens in the host domain.

1. Ingress holds ``host_in_tready`` low.
2. The drain offers no new beat. A beat already offered stays offered until the
   host takes it.
3. The domain reports that it is quiet, and the root gate closes.

While the host clock is off, ``host_in_tready`` and ``host_out_tvalid`` stay low
and ``host_in_free`` carries no meaning. The host domain is quiet only once no
beat is offered and every beat already taken has been written to its ring. So if
the host never takes an offered beat, or a beat waits on a ring at its limit,
the host gate stays open.

Setting a clock-on bit again opens the gate first and then lets the domain run,
from the state in which it stopped. A reset of a fast domain forces its gate open
while the reset lasts. Keep both clock-on bits at 1 across any reset, because
the automatic restart that follows it needs both clocks.

Resets
======

Each domain has its own active-low reset port. Each reset is synchronized for
both assertion and release inside the block, so it can be asserted and released
at any time relative to the clocks. In test_mode the reset ports act directly.

Minimum lengths
---------------

At power-up all three resets are asserted together, in func mode, with every
clock running.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - At power-up
     - In operation
   * - rst_core_n
     - 8 pclk cycles, 80 ns, which is 64 cycles of clk_core. Released no
       earlier than rst_apb_n.
     - 16 cycles of clk_core and 16 cycles of clk_host, so 20 ns
   * - rst_host_n
     - 8 pclk cycles, 80 ns, which is 80 cycles of clk_host. Released no
       earlier than rst_apb_n.
     - 16 cycles of clk_host and 16 cycles of clk_core, so 20 ns
   * - rst_apb_n
     - 8 pclk cycles, 80 ns
     - 4 pclk cycles, 40 ns

The Horsforth-ERB specification derives these figures. A reset that is at least
this long leaves no partial effect, in whatever cycle of a transfer between
clocks it arrives. A configuration copy, restart or snapshot that it cuts is
completed by the automatic restart or repeated by software, as the next sections
state.

Core or host reset alone
------------------------

Every ring belongs to both fast domains, so a reset of either fast domain clears
the stream logic on both sides. The block behaves as follows during a reset of
rst_core_n alone or rst_host_n alone.

* All six rings, the slices, the capture queues and the stream state of every
  domain are cleared. Records taken from the host and not yet delivered, and
  responses not yet sent, are lost.
* ``emu_stall`` is high and ``emu_out_valid`` is low. Ticks and responses are not
  taken. STATUS bits 3:0 read 1111.
* ``host_in_tready`` is low and ``host_in_free`` is 0. ``host_in_tready`` falls
  one host edge before the ingress logic takes the reset, so no beat is taken
  while that logic is in reset. A beat taken at the edge at which
  ``host_in_tready`` falls was accepted before the reset and is then cleared with
  the rest of the stream.
* On rst_host_n, ``host_out_tvalid`` falls, and an offered beat is withdrawn.
* On rst_core_n alone, a beat already offered on the host output keeps
  ``host_out_tvalid`` and its data until the host takes it. After that
  ``host_out_tvalid`` stays low until both fast domains are out of reset.
* The register unit is not reset. While STATUS bit 7 or 8 shows a fast reset,
  every transfer to a core, host or both register completes with
  ``apb_pslverr``. ERRORS, IRQ_EN and CLOCK keep their values.

When both fast domains are out of reset, the register unit copies the whole
configuration into both of them again and restarts all four domains. Every
domain stays held from the reset until that restart releases it, so
``emu_stall`` stays high and no tick is counted until then. After it the count
of each domain is START[d] and every event counter is 0. STATUS bits 14:11 show
the automatic restart, which ends about 210 ns after a host reset.

APB reset alone
---------------

A reset of rst_apb_n alone returns every register to its reset value. The
register unit then copies the defaults into both fast domains with every domain
held and restarts all four domains, as after a fast reset.

* Replay, capture and the stall are disabled for every domain. Both clock-on bits
  return to 1, so both root gates open.
* The rings are emptied, ingress forgets every last stamp and end of stream, each
  count is loaded with START[d], which is now 0, and the event counters are
  cleared.
* ``emu_stall`` is high during the restart and falls after it, unless the core
  clock is still being stopped.
* As for a RESTART, records on their way at the host input may be discarded by
  the restart or kept as the first records of the new streams, so stop the host
  input before an APB reset. Responses already queued or in the capture rings are
  still sent.
* The counter registers keep a snapshot from before or during the reset until
  the next SNAPSHOT, as section Snapshots states.

An APB reset that cuts a RESTART leaves no ring half emptied, because the
restart that follows the reset covers all four domains. While the register unit
is in reset, ``apb_pready`` is low, so a transfer waits and completes once the
reset is over. A transfer to a core, host or both register then also waits for
the defaults copy and the restart.

All resets together
-------------------

When every reset is asserted together, the whole block is cleared. When the
resets have been released, the registers hold their defaults, and the automatic
restart runs for all four domains as soon as pclk and both fast domains are out
of reset. In operation the resets can be released in any order, but at power-up
the fast resets are released no earlier than rst_apb_n. Nothing is delivered or
captured until software enables it.

Outputs in reset
----------------

No control output is unknown after a reset. An output takes its value at the
latest at the fifth edge of its clock after the reset port falls.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Value in reset
   * - host_in_tready
     - 0 during a core or host reset, until both fast domains are out of reset
   * - host_in_free
     - 0 during a core or host reset, until the automatic restart releases each
       domain
   * - host_out_tvalid
     - 0 during a host reset. During a core reset alone it follows the keep
       rule above.
   * - host_out_tdata, host_out_tkeep
     - 0 after a host reset, and carry no meaning while ``host_out_tvalid`` is 0
   * - emu_out_valid
     - 0 during a core or host reset
   * - emu_out_data
     - 0 after a core or host reset
   * - emu_stall
     - 1 during a core or host reset, until the automatic restart ends
   * - apb_pready, apb_pslverr, apb_irq
     - 0 during an APB reset
   * - apb_prdata
     - Carries no meaning outside a read

First access after a reset
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Reset just released
     - Access
     - Outcome
   * - rst_apb_n
     - Any APB access in the first pclk cycle after release
     - ``apb_pready`` stays low until the register unit is out of reset. The
       access then completes normally. A transfer to a core, host or both
       register completes after the defaults copy and the restart, about 17 pclk
       cycles later.
   * - rst_core_n or rst_host_n
     - APB access to a core, host or both register
     - Completes with ``apb_pslverr`` while STATUS shows the reset. In the few
       cycles in which the release is crossing into pclk, either that or the
       next outcome can occur. After that the access waits for the automatic
       restart, which ends about 210 ns after a host reset, and completes
       normally.
   * - rst_core_n or rst_host_n
     - Beat on the host input
     - Not taken until both fast domains are out of reset. Records of domain *d*
       are written only after its restart, when ``host_in_free[8d+7:8d]`` is
       above 0, and until then the beat holds back the beats behind it.
   * - rst_core_n or rst_host_n
     - Tick or response
     - ``emu_stall`` is high and no tick is counted until the automatic restart
       has ended. A response is captured once the restart's configuration copy
       has enabled capture again.

Where requests meet
===================

This table gives the outcome, or says that the order is free, wherever two
requests meet on one address or resource. The sections above give the rules that
it applies.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Two valid records of one beat for one domain
     - Written in two host cycles, slot 0 first. Slot 1 is checked against slot 0
       when slot 0 was accepted.
   * - Two valid records of one beat for different domains
     - Both written in the same host cycle.
   * - A beat whose ring is at its limit
     - The whole beat waits, including a record for another domain, and nothing
       is lost or reordered. BLOCKED is set if ``emu_stall`` is high meanwhile.
   * - Both records of a beat for one ring with one entry left
     - Slot 0 is written, and slot 1 waits for a free entry.
   * - A stamp equal to the last accepted stamp of its domain
     - Dropped as an order error, also when slot 1 repeats slot 0.
   * - A record after END of its domain
     - Dropped as an order error until the domain is restarted.
   * - END record delivered
     - Driven normally. The domain raises no replay stall from then on.
   * - END record late
     - Dropped and counted as late. The stream has ended as if it had been
       delivered.
   * - END record dropped by ingress
     - Its marker takes one ring entry, ends the stream when it reaches the head
       of the slice, and is neither driven nor counted as delivered or late.
   * - A record that reaches the head at or below the count
     - Dropped as late, unless replay_en[d] is clear, in which case it waits.
   * - A tick while the slice is still filling from its ring
     - The tick is counted normally. The record whose stamp the count reaches
       is driven two cycles after the tick if it is in the slice in the cycle
       after the tick, even if it entered the slice in that very cycle. The
       stall rule makes sure that it is.
   * - A tick while the domain is being restarted
     - Not counted. ``emu_stall`` is high during the restart, so ticks stop on
       every domain.
   * - A tick in the cycle after ``emu_stall`` was high
     - Not allowed. The generator must not send it.
   * - Responses of several domains in one cycle
     - Sent in domain order, lower domain first.
   * - A response to a full queue with stall_en clear
     - Dropped, counted and flagged.
   * - A response to a full queue with stall_en set
     - Cannot occur while the emulator keeps RESP_LATENCY. If it breaks the
       rule, the response is dropped, counted and flagged.
   * - A response of a domain with capture_en clear
     - Ignored and not counted.
   * - Only one capture record ready for the output
     - Sent alone in slot 0.
   * - ``host_out_tready`` changing in every cycle
     - Every beat is sent exactly once, in order.
   * - An APB write to CTRL while the domains run
     - The whole new set takes effect at one core edge before ``apb_pready``.
   * - Lowering REPLAY_LIMIT[d] below the records in ring *d*
     - No record is removed. ``host_in_free[8d+7:8d]`` reads 0 and beats for *d*
       wait until the ring drains below the new limit. Records that the host
       first offered within ``host_in_free`` before it showed the new limit still enter
       the ring, which can then hold more records than the new limit.
   * - Writing START[d] while domain *d* runs
     - The count is not changed. The value is used at the next restart.
   * - A counter read while the counter is incrementing
     - The read returns the last snapshot. An event in the cycle of a snapshot's
       copy edge is in that snapshot or the next, never in both and never lost.
   * - An error event and a write of 1 to the same ERRORS bit in one cycle
     - The bit stays set.
   * - An access to a core, host or both register while either fast domain is
       in reset
     - Completes with ``apb_pslverr`` and has no effect.
   * - An access to a core, host or both register while that domain's clock-on
       bit is 0 or its gate is not yet open
     - Completes with ``apb_pslverr`` and has no effect.
   * - A transfer to a core, host or both register when a fast domain enters
       reset
     - If it still waits for an operation ahead of it, it completes with
       ``apb_pslverr`` and has no effect. If its own copy, restart or snapshot
       has started, it completes without error, and a new configuration takes
       effect with the automatic restart. Near the edge at which the reset
       reaches pclk, which of the two happens is not fixed.
   * - An access to an unmapped or unaligned address, a write to a read-only
       register, or a write of 0 or above 128 to a limit register
     - Completes with ``apb_pslverr`` and has no effect.
   * - A transfer in progress when rst_apb_n is asserted
     - A transfer that completes within four pclk edges of the fall is carried
       out, and the reset then returns every register to its default.
       ``apb_pready`` stays low through the reset. The transfer is then carried
       out in full, after the defaults copy and the restart of all four domains
       when it goes to a core, host or both register.
   * - Records of *d* sent while a RESTART of *d* runs
     - Either discarded or kept as the start of the new stream. The order is
       free, so the host waits for the write to complete.
   * - RESTART and traffic of other domains
     - Other domains keep their state, and ingress goes on writing their rings.
       ``emu_stall`` stops their ticks for the length of the restart. A beat
       waiting for *d* holds back the records behind it.
   * - rst_apb_n while a RESTART runs
     - The restart of all four domains that follows the reset empties both
       sides of every ring, and the RESTART write is then carried out again.
   * - CAPTURE_LIMIT at or below CAPTURE_RESERVE + 2 with stall_en set
     - Capture back-pressure stays raised or is raised in nearly every cycle,
       so the emulator hardly moves.
   * - Clearing host_clock_on while a beat is offered and not taken
     - The beat stays offered until taken, then the gate closes.
   * - rst_core_n alone while a host output beat is offered and not taken
     - The beat stays offered and unchanged until taken.
   * - rst_host_n alone while a host output beat is offered
     - The beat is withdrawn.
   * - rst_core_n or rst_host_n alone while a host input beat is offered
     - A beat taken at the edge at which ``host_in_tready`` falls is accepted
       while ingress is still out of reset, and is cleared by the reset one edge
       later.
       A later beat is taken once both fast domains are out of reset, and its
       records wait until the restart of their domains has ended.
   * - rst_apb_n alone while the domains run
     - Every register returns to its default, and all four domains are
       restarted and then left disabled. ``emu_stall`` is high during the
       restart.
