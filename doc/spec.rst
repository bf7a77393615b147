===========================
Horsforth-ERB specification
===========================

Horsforth-ERB replays recorded host traffic into an emulator and returns the
emulator's live responses to the host. The host streams 128-bit records, each
with a 48-bit stamp, and the block drives each record's 64-bit payload to its
emulated clock domain in the emulated cycle that the stamp names. It stamps each
response with the cycle count of its domain and streams it back in the order in
which the responses arrived. When a due record cannot be delivered, the block
raises a stall that stops the emulated clocks.

The block is one flat level named ``erb`` in ASAP7, at 800 MHz, with about 50,000
placed instances and twelve two-clock SRAM macros. The emulator interface chip
instantiates it twice, once for each host link. The ports, registers and every
rule that you can observe at them are in the Horsforth-ERB interface
specification. This document describes how the block is built and derives its
sizes and margins.

Records flow from north to south and responses from south to north. The host
streams arrive on the north edge in the clk_host domain. They cross into the
clk_core domain through the SRAM macros, which stand in one row across the middle
of the die, and leave on the emulator ports on the south edge. Responses take the
same path in the other direction. Every crossing of bulk data between the two
fast domains goes through a macro, so the logic on each side of the row runs on
one clock.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 14 10 50 26

   * - Unit
     - Clock
     - Function
     - Main storage
   * - Ingress
     - clk_host
     - Registers each beat, checks slot strobes and the stamp order of each
       domain, writes each record into its domain's ring, and reports each
       ring's free entries on ``host_in_free``.
     - Pin register, two-beat skid buffer, check stage, last stamp and end
       state per domain, two write lanes
   * - Replay rings
     - both
     - Four rings of 128 records, one per domain, each in two 128x64 macros
       (low and high 64 bits).
     - 8 macros
   * - Replay engine
     - clk_core
     - Four slices, one per domain. Each has a 48-bit count with its count+3
       copy, seven record slots (four for the lookahead and three for the read
       latency), the stall term, the late and end tests and the output
       register.
     - 4 x 7 records of 128 bits
   * - Stall
     - clk_core
     - ORs the four replay terms, the capture back-pressure term and the stop
       request into the registered ``emu_stall``.
     - 1 flop
   * - Capture
     - clk_core
     - Registers each emulator input, stamps it with its domain count, queues it
       per domain, and merges the four queues in capture order into two rings.
     - 4 x CAP_DEPTH records
   * - Capture rings
     - both
     - Rings A and B of 128 records, each in two 128x64 macros.
     - 4 macros
   * - Drain
     - clk_host
     - Reads both capture rings in the same cycle and sends one or two records
       per beat in capture order.
     - Four records per ring and the output stage
   * - Registers
     - pclk
     - APB slave with limits, enables, clock-on bits, start values, status,
       errors and event counters. Copies configuration into the fast domains
       and takes counter snapshots back by handshake.
     - Configuration and snapshot registers
   * - Clocks and resets
     - each
     - Core and host OCCs, the pclk test clock controller, root clock gates,
       reset, enable and stop synchronizers.
     - None

The parameter CAP_DEPTH sets the depth of each capture queue. Its default is 8,
and at the first synthesis it is set within 8 to 12 to bring the placed design
nearest to 50,000 instances. Each step of CAP_DEPTH moves the design by about
500 flops and 1,320 cells in the synthesized capture unit. The requirements
accept 6 to 12, but the emulator's response latency rules out 6 and 7, as
section Capture back-pressure and CAP_DEPTH derives.

Pipeline
========

Ingress
-------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Host edge
     - Step
   * - *e*
     - The beat is taken and registered at the pins. A beat without a valid
       slot ends here.
   * - *e* + 1
     - The beat enters the check stage, or the two-beat skid buffer when the
       check stage is busy. Its records now count against their rings for
       ``host_in_free``. In the cycle that follows, each valid slot's domain is
       decoded, its stamp is compared with the last accepted stamp of that
       domain, and the limit and hold of its ring are tested. A beat for two
       domains takes one host cycle and a beat for one domain two.
   * - *e* + 2
     - The record, or the marker of a dropped END record, is registered in its
       write lane with the ring's write request. ``host_in_free`` shows the
       record.
   * - *e* + 3
     - The ring takes the write into its channel flops, and its write pointer
       and write-side count advance.
   * - *e* + 4
     - The macro writes the record, and the write pointer is published as a
       Gray code for the core side.

The table holds for a beat that does not wait. ``host_in_tready`` is a register,
raised only when the skid buffer has room for the beat in flight and the next
one. It falls at the first edge after a stop request or a reset is seen, so a
beat can still be taken on that edge.

``host_in_free`` is computed from the write-side count of each ring and a count
of the records taken at the port and not yet written or dropped. It is 0 while
the ring's hold is set or while the ring is at or over its limit. A limit above
128 acts as 128, and a limit of 0 leaves no room, although the registers never
pass on either value.

Replay slice
------------

Each slice holds up to seven records in flops, four for the lookahead and three
for the read latency, in seven slots with a one-hot head and tail. Every slot
takes part in the stall test. The slice keeps its own count of records held and
reads in flight. The read path has a latency R of three core cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Core edge
     - Step
   * - *k*
     - The slice decides to read, because its held records plus its reads in
       flight, counted after this cycle's delivery or drop, are fewer than
       4 + R = 7.
   * - *k* + 1
     - The read request is registered in the ring's channel flops.
   * - *k* + 2
     - The macro is read.
   * - *k* + 3
     - The read data is registered at the macro.
   * - *k* + 4
     - The record is written into a slot and can be the head.

A tick goes through two stages of its own.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Core edge
     - Step
   * - *g* + 1
     - The tick sent in cycle *g* is registered at the pin.
   * - *g* + 2
     - The count and its count+3 copy advance. If the head record's stamp
       equals the new count, its payload is loaded into the output register
       with ``emu_out_valid[d]``. A head record at or below the count is dropped
       as late, and a marker at the head is dropped and ends the stream.
   * - *g* + 3
     - The stall computed from the new count is registered on ``emu_stall``.

A slice delivers at most one record per core cycle. While its domain is
disabled, the count runs on, but the slice reads, delivers and drops nothing,
and its records wait. The tick flop has no reset, so a tick sampled in the last
cycle of a reset reaches the counter, which the restart after the reset loads
again in any case.

While the hold of its domain is set, the slice empties its slots, clears its END
state and its count of reads, ignores read data still returning, and loads
START[d] into the count in every cycle. Its stall term is raised through a
one-bit copy of the hold, which keeps the wide hold net out of the stall loop and
makes the term follow the hold one core cycle late at both ends. The hold must
last at least four core cycles, and the register handshake makes it far longer.
When the hold falls at core edge *H*, with replay_en[d] and stall_en set and
records at consecutive stamps from START[d] + 1 already in the ring, the slice
fills as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Core edge
     - Step
   * - *H*
     - The hold falls. The first read is issued in the cycle that follows.
   * - *H* + 7
     - The fourth record is written into its slot. The highest held stamp is now
       above count+3.
   * - *H* + 8
     - ``emu_stall`` falls, unless another term holds it.
   * - *H* + 11
     - The first payload is driven, from a tick sent in cycle *H* + 9.

At one tick per core cycle the slice then holds four records and has three reads
in flight in every cycle, and the stall does not rise again.

Capture and drain
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Core edge
     - Step
   * - *e*
     - The response is registered at the pin. Each domain's valid bit has an
       ungated flop, and its data flops are gated by the raw ``emu_in_valid``
       bit, so they load on the same edge.
   * - *e* + 1
     - The response is stamped with its domain's count as it stands after edge
       *e*, given a sequence number, and written into its domain's queue. Its
       captured or dropped event is registered. The entry can be picked in the
       cycle that follows.
   * - *e* + 2
     - The two oldest responses among the first two entries of every queue,
       ties going to the lower domain, are registered as the picks.
   * - *e* + 3
     - The ring writes are registered. The first pick goes to the ring named by
       the turn bit and the second to the other ring.
   * - *e* + 4
     - The ring takes the record into its channel flops, and its write-side
       count advances.

A queue holds exactly CAP_DEPTH entries, and an entry freed by a pick can be
written again from the next cycle. On the host side the drain reads both rings in
the same host cycle. It keeps up to four records of each ring read and not yet
sent, so that a ring can be read in every host cycle. A record returned in host
cycle *c* can be offered in cycle *c* + 1, and one or two records are loaded into
the output stage under ``host_out_tready``.

The sequence number advances only in core cycles in which a response is
accepted, so its range is set by the responses that can be queued at once rather
than by time. The merge compares two numbers by their difference, which is
correct while the queued responses span fewer than half its range. At most
4 x CAP_DEPTH responses are queued, so the number needs 6 bits for CAP_DEPTH 8
and 7 bits for CAP_DEPTH 9 to 12. Its width is derived from CAP_DEPTH, so it is
7 bits at CAP_DEPTH 12, and the comparison stays correct however long the host
holds the capture rings full.

Record format
=============

The record layout, slot placement and strobes are given in the interface
specification, section Record format. Inside the rings one flag bit has an
internal use. Ingress clears flag bits 7:1 of every record that it writes and
sets bit 1 only on the marker that replaces a dropped END record. The marker
carries END and the last accepted stamp, and the slice drops it at the head
without driving or counting it.

Memories
========

All twelve macros are ``fakeregfile_128x64`` (8.36 x 33.6 um, 281 um2), with
separate read and write clocks, addresses and enables, and pins on the left edge
on M4. The kit's behavioural model has the wrong ports, so the project has its own
model with the Liberty pin names, and each macro is instantiated behind the SRAM
wrapper with its write mask tied high. The macros have a typical Liberty view
only, so they carry a 10% derate at every corner and their timing and power
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Macros
     - Write clock
     - Read clock
     - Use
   * - 8
     - clk_host
     - clk_core
     - Replay rings 0 to 3, two macros each
   * - 4
     - clk_core
     - clk_host
     - Capture rings A and B, two macros each

Each ring is an asynchronous FIFO. Its write and read pointers cross as Gray
codes through two-flop synchronizers, and a location is read only after its write
pointer has crossed. Read and write requests are registered in channel flops
beside the macros, and the read data is registered at the macro before any
logic.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Event
     - Effect
   * - Write enable sampled at write edge *w*
     - Write pointer and write-side count advance at *w*. The macro writes and
       the Gray write pointer is published at *w* + 1.
   * - Gray write pointer published
     - The read-side count rises at the third read edge after it.
   * - Read enable in read cycle *t*
     - Request registered at *t* + 1, macro read at *t* + 2, read data and
       read valid at *t* + 3. The read-side count loaded at *t* + 1 leaves the
       read out.
   * - Macro read at read edge *r*
     - The write-side count falls at the third write edge after *r*.

A restart holds one ring on both sides. A held side sets its pointers and count
to 0 and takes no read or write. A writer that sees a read pointer ahead of its
own shows the ring as full, and a reader that sees a write pointer behind its
own shows nothing readable, so neither side acts on the other's stale copy. The
reading side is held first and both sides are released together, as section
Stream restart describes, so the write pointer never jumps under a running
reader.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 40

   * - Clock
     - Period
     - Source
     - Reaches
   * - clk_core
     - 1.25 ns
     - Chip PLL, through the core OCC and root gate
     - Replay, capture, macro read or write pins
   * - clk_host
     - 1.0 ns
     - Host PHY, through the host OCC and root gate
     - Ingress, drain, macro write or read pins
   * - pclk
     - 10 ns
     - APB fabric, through the pclk test clock controller
     - Registers
   * - scan_clk
     - 10 ns
     - Test pad
     - Every scan flop, in shift only

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - test_mode
     - scan_en
     - Clocks timed
   * - func
     - 0
     - 0
     - clk_core, clk_host and pclk
   * - shift
     - 1
     - 1
     - scan_clk at every scan flop, and the functional clocks at the clock
       controllers' own flops
   * - capture
     - 1
     - 0
     - clk_core, clk_host and pclk, each as two pulses from its controller

Each OCC has a fast leg and a scan leg, each behind a clock gate on its own
clock, and ORs the two. In func the fast leg is open. In shift the fast leg is
closed, and the scan leg opens only after the closed state of the fast leg has
crossed into scan_clk. When scan_en falls in test mode, the scan leg closes at
the end of any scan_clk pulse in progress, and the fast leg waits until its
synchronized shift request has been absent for a number of fast cycles that
outlasts that pulse: four cycles of clk_core and five of clk_host against a
scan_clk high phase of up to 7 ns (the clock controller testbench showed that
four cycles of clk_host, about 7.1 ns after scan_en falls, leave a runt low
phase when the high phase exceeds about 6.5 ns). It then opens for exactly two fast cycles. The select is therefore
glitch-free without help from the tester, and a testbench assertion checks
every pulse width at each controller output, in each mode and at each change of
mode. The pclk domain has a smaller controller of the same kind, with a wait of
two pclk cycles, so capture never depends on the phase of a free-running pclk.
The controllers' flops, synchronizers and gates are named ``occ_*`` and are not
scanned. The set-up rules that this gives the tester are in the interface
specification, section Test modes. Clocks are created on the four clock ports
only, and each mode's case analysis selects one input at each select, so no
generated clock is needed.

A root clock gate follows each OCC. Its enable is the domain's clock-on bit,
synchronized on the clock ahead of the gate and forced on while the domain or
its peer is in reset, and its test enable is test_mode, so it is transparent in
both test modes. The reset synchronizers, enable and stop synchronizers,
handshake receivers and the gate controller sit ahead of the root gate, on the
free-running clock.

A root gate closes only after its domain is quiet. Clearing a clock-on bit sends
a stop request into the domain. When the core domain sees the request in cycle
*s*, ``emu_stall`` is high from edge *s* + 1, and after 8 stalled cycles with no
tick pending and no payload valid the domain reports quiet at edge *s* + 9. The
host domain holds ``host_in_tready`` low, offers no new output beat and lets an
offered one be taken. It reports quiet once ``host_out_tvalid`` is low and the
whole ingress pipeline is empty, so a beat that waits on a ring at its limit
keeps the host gate open. Only then does the gate controller close the gate.
Setting the bit again opens the gate first, and the stop request falls one edge
later. ``emu_stall`` falls at the next edge, unless another term holds it.
Clearing a replay or capture enable never closes a root gate.

Every bank of registers (a record slot, a queue entry, a count, an output
register, a configuration copy) has one clock gate. Its enable is the bank's
load condition ORed with its reset, and its test enable is scan_en. The control
state of each unit has a gate of its own as well: each side of a ring (pointers,
requests, Gray copy, count and the clock pins of its two macros), each replay
slice, each capture queue, the merge, the drain, and the control and credit
flops of ingress. Such an enable is high on every edge that can change the state
it clocks, including each hold and reset. A count that follows a synchronized
pointer or a ring count is compared with its next value, so that a pointer moved
by the other clock opens the gate. A macro writes or reads only on an edge whose
request flop is high, and that flop holds its side's gate open. At most one clock
gate stands between a root gate and any register.

Port valid flops and tick flops are never gated, because these ports have no
ready signal and a gate that opened one cycle late would lose a response or hold
a valid high. The stall flop and the stall status beside it, the host stream's
pin and ready flops, the synchronizers and the clock controllers' flops are not
gated either.

Configuration crosses from pclk by a request and acknowledge handshake that
copies a whole register set, and event counters come back the same way as a
snapshot. No multi-bit value crosses without such a qualifier or a Gray code.

Resets
======

Each domain has one active-low reset port. Each is synchronized for both
assertion and release by a three-flop synchronizer without asynchronous clear, on
the free-running clock ahead of the root gate. Only the synchronizer's output is
used, as a synchronous reset and as a term of the clock gate enables. ASAP7 has
no scan flop with an asynchronous reset, so no flop of the block has one. In
test_mode a multiplexer bypasses the synchronizer with the reset port.

Every ring belongs to both fast domains. Each fast domain therefore also takes
the other's reset as a synchronized peer reset, which clears its own side of
every ring and all of its stream logic. Both sides hold their ports not ready
until both are out of reset. The drain's output stage is the one exception, and
keeps an offered beat during a core reset alone. The hold bits of both fast
configuration copies reset to 1, so every domain stays held, and ``emu_stall``
high, from a fast reset until the restart that follows it. Every reset, the APB
reset alone included, ends with a restart of all four domains.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Then
   * - rst_core_n
     - The core domain, and through the peer reset the host domain's stream
       logic. The host output stage keeps an offered beat.
     - Configuration copied again and all four domains restarted
   * - rst_host_n
     - The host domain, including the output stage, and through the peer
       reset the core domain's stream logic
     - Configuration copied again and all four domains restarted
   * - rst_apb_n
     - The registers, which return to their defaults
     - Defaults copied into both fast domains with every domain held, and all
       four domains restarted, after which every domain is disabled

Stream restart
--------------

The register unit runs each restart on pclk, for a write to RESTART and after
every reset. A restart takes three configuration copies.

1. The core set is copied with the hold bit of each restarted domain set. This
   holds the reading side of the ring, the slice and the core counters of the
   domain.
2. After the core acknowledge, the host set is copied with the same hold bits.
   This holds the writing side of the ring, the domain's ingress state and the
   host counters.
3. After the host acknowledge, both sets are copied with the hold bits clear.
   The restart ends when both acknowledges have returned.

Holding the reading side first keeps the write pointer from jumping under a
running reader. Both sides are held together for at least 39.9 ns, far longer
than the pointer synchronizers and the four core cycles that the slice needs.
A restart takes about 17 pclk cycles.

Each configuration receiver notes a copy that holds all four domains as a
restart. Until it has taken one since its last reset, it holds every domain,
whatever its copy says. If a fast reset cuts a restart, the register unit keeps
every hold set and restarts all four domains again once both fast domains are
out of reset, so that no side is released before its partner has been held. The
writer hold bits in the register unit have no reset, because an APB reset must
not drop a writer hold that the host side may still take from an earlier copy.
The copy that follows every APB reset sets them before the host side takes
them.

Reset lengths
-------------

A reset takes four edges of each clock that it reaches, three in the
synchronizer and one at which the flops take it, with every clock gate forced
open. The host side and the register unit take one edge more: their logic is
reset from a register behind the synchronizer, while ``host_in_tready`` and the
APB access state machine are cleared from the synchronizer itself, one edge
earlier, so that no transfer is accepted while the logic behind its port is in
reset. On release the access state machine and ``host_in_tready`` stay in reset
until the delayed reset has fallen too. The peer side synchronizes the same port on its own clock at the same
time. The register unit does not need to see a fast reset, because the
receivers' restart notes fall with the reset and stay low until the automatic
restart has reached them. The shortest resets that work in simulation are four
edges of each clock.

In operation, the interface specification asks for 16 cycles of each fast
clock, 20 ns, for rst_core_n and rst_host_n, four times that floor. It asks for
4 pclk cycles for rst_apb_n, which covers its three synchronizer edges and the
clearing edge.

At power-up the clock controllers must pass a clock first. The pclk controller
passes its first pulse at the fourth pclk edge, after its mode synchronizer and
its enable register. The core OCC passes its first pulse at the eighth edge of
clk_core and the host OCC at the ninth edge of clk_host, after the mode
synchronizer, four or five quiet cycles and the enable register.
rst_apb_n therefore needs 8 pclk cycles at power-up. The fast resets must also
last until the register unit is out of reset, so that no copy of unknown
register contents reaches a fast domain, and are released no earlier than
rst_apb_n.

Floorplan
=========

Outline
-------

The outline is derived from the cell area at the intended size of 50,000 instances.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Figure
   * - 12,000 scan flops at 0.3645 um2, the area of SDFHx1
     - 4,370 um2
   * - 38,000 other cells at about 0.09 um2
     - 3,420 um2
   * - Standard cells at 50,000 instances after the scan swap
     - about 7,800 um2
   * - 12 macros at 281 um2
     - 3,370 um2
   * - Cells and macros
     - about 11,170 um2
   * - Core at 53% utilization
     - about 21,080 um2
   * - Height at 1.4 to 1, the square root of 21,080 / 1.4
     - about 123 um
   * - Width, 1.4 times the height
     - about 172 um

The utilization is measured on the netlist after the scan flops have been
swapped in. Synthesis maps plain flops, and the swap adds about 0.073 um2 per
flop, about 875 um2 in all, which an outline sized from the synthesis area would
leave out.

Two limits hold whatever the measured area.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Limit
     - Derivation
     - Figure
   * - Least width
     - Six rings of two macros and a 10 um channel, 6 x (2 x 8.36 + 10) um, plus
       the end rows
     - 160.3 um, about 164 um with end rows
   * - Least height
     - South band 50 um, macro row 33.6 um, north band 35 um
     - 118.6 um

The derived outline of about 172 x 123 um clears both limits. The final outline,
die and core, was fixed at RTL freeze from the measured area after the scan swap of
the frozen RTL (commit 4b24cac, flow run p1250): 9,845.9 um2 of standard cells and
3,370.8 um2 of macros at 53% and 1.4 to 1 give a core of 186.894 x 133.650 um
(24,978 um2, starting utilization 52.9%) and, with a 2.16 um margin on every side,
a die of 191.214 x 137.970 um. Since the freeze the floorplan places exactly this
die and core, whatever the area of the netlist, and reports the starting
utilization that results. The floorplan check fails when the placed die or core
differs from these figures by even one database unit (1 nm), or when the starting
utilization leaves 53% by more than 1.5 points.

Macro row
---------

The macros stand upright in one row, with their bottom edges about 50 um above
the core's bottom edge. The two macros of a ring face each other across a 10 um
channel, and neighbouring rings abut on their pinless edges, so each ring takes
26.72 um of the row. Each channel holds its ring's request and data registers and
the tie cells for the write masks. Routes from north to south cross the row on
M5 and M7 over the macros, whose obstructions end at M4.

.. list-table::
   :header-rows: 1
   :widths: 10 20 22 24 24

   * - Place
     - Ring
     - West macro
     - East macro
     - Read data pins
   * - 1
     - Replay ring 0
     - FN, pins east
     - N, pins west
     - Bottom, towards the slices
   * - 2
     - Replay ring 1
     - FN, pins east
     - N, pins west
     - Bottom
   * - 3
     - Capture ring A
     - S, pins east
     - FS, pins west
     - Top, towards the drain
   * - 4
     - Capture ring B
     - S, pins east
     - FS, pins west
     - Top
   * - 5
     - Replay ring 2
     - FN, pins east
     - N, pins west
     - Bottom
   * - 6
     - Replay ring 3
     - FN, pins east
     - N, pins west
     - Bottom

Places run from west to east. Each replay ring sits above its domain's slice and
the capture rings sit above the merge.

Bands
-----

The band north of the row, about 35 um high, holds ingress and drain under the
host pins. The band south of it, about 50 um high, holds the four domain slices
side by side, each with its lookahead, count, output registers, capture inputs
and queue, and the merge and stall OR in the middle. The registers, resets and
scan ports sit against the west edge. The OCCs and root gates are placed at the
centroid of their domain's sinks near the middle of the die.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 10 38 9 10 33

   * - Edge
     - Interfaces
     - Pins
     - Layers
     - Spacing on the derived outline
   * - North
     - Host input 290, host output 290, ``host_in_free`` 32
     - 612
     - M5, M7
     - 306 per layer in 172 um, one every 0.56 um, about 11 M5 or 8 M7 tracks
   * - South
     - Emulator output 260, emulator input 260, ticks and stall 5
     - 525
     - M5, M7
     - 263 per layer in 172 um, one every 0.65 um
   * - West
     - APB 82, clocks and resets 7, test 66
     - 155
     - M4, M6
     - 78 per layer in 123 um, one every 1.6 um

The south pins are grouped by domain. Each domain's 131 pins (64 data and one
valid out, 64 data and one valid in, and its tick) sit under its own slice, and
``emu_stall`` sits in the middle. The block has 1,292 signal pins.

From release 1.2 on, the floorplan puts every signal pin on its shape in release
1.1's abstract, from the pin table of that abstract, so the pins no longer move
with the placement. The scan chains are joined to the scan ports where they sit.

Power grid
----------

The grid has M1 and M2 rails, vertical M5 straps every 2.7 um that also cross
the macros and reach their M4 supply pins, horizontal M6 straps every 5.4 um,
narrow vertical M7 straps every 11.52 um, and a mesh of 1.6 um straps every
5.4 um on M8 and M9 that brings the supply in from the M9 pins. Each strap layer
connects only to the next, since a via stack from M5 to M8 leaves an M6 pad
taller than M6 may be. The M7 straps take about 7.5% of the M7 tracks and the M5
straps about 20% of the M5 tracks. Signals use M1 to M7 only. The static IR drop
at the typical corner must stay within 2% per rail, with 1.5 mW drawn by each
macro.

Sizes and margins
=================

Stall loop
----------

The emulator's clock generator suppresses the next tick on the stall flop, so the
stall must be computed and registered in one core cycle. A tick goes round this
loop.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Core edge
     - Event
   * - *g*
     - The generator sends a tick in cycle *g*.
   * - *g* + 1
     - The block registers the tick at the pin.
   * - *g* + 2
     - The count advances to *c*, and the count+3 copy to *c* + 3.
   * - *g* + 3
     - The stall computed from *c* is registered on ``emu_stall``.
   * - *g* + 4
     - The generator sees the stall and sends no tick in cycle *g* + 4.

Ticks sent in cycles *g* + 1, *g* + 2 and *g* + 3 are already on their way, so the
count can reach *c* + 3 after a stall computed from *c*. The slice therefore
raises its term when no held record has a stamp above *c* + 3. When it does not,
a held record has a stamp of at least *c* + 4, and records are held in stamp
order, so every record that the next ticks can reach is already in the slice.
Each tick that passes was thus allowed by a test four edges earlier that saw a
record beyond every count the tick can reach. The term stays low when the domain
is disabled or has reached its end of stream, and an end held in the slice
counts as reached. While the domain is held for a restart, the term is raised
whatever stall_en and replay_en say, so that no tick passes during a restart
and the count starts from START[d].

The compare is 49 bits wide, so a count+3 near the top of the 48-bit range
cannot wrap below a missing record. The count+3 copy is kept in its own register,
so no adder sits in the loop.

The loop runs from the count+3 register through the magnitude compares against
the seven held records of each slice, the OR over those records and over the
four domains, the capture term and the stop request, into the stall flop. The
hold enters it through a one-bit register per slice, not through the wide hold
net. The plan's estimate from the Liberty delays at SS is about 560 ps, including
wire across the four slices, of the 1,212 ps that the 1,250 ps period leaves
after 37.5 ps of setup uncertainty. Generic synthesis of the replay engine gives
536 ps over 14 cells at SS without wires. The placed figure is to be measured.

Tick to payload
---------------

The tick is registered at the pin, and the count, due test and output register
share the next edge, so a tick reaches its payload at the port in two core
cycles. The requirements allow four. The two spare cycles are kept so that the
due test can be pipelined if placement needs them, which would change the
delivery latency that the interface specification states and the stall loop's
count of ticks on their way.

Read-ahead depth
----------------

At one tick per core cycle with consecutive stamps, one record leaves the slice
in every cycle. A read that is issued when a lookahead entry frees arrives R =
3 cycles later, so a four-entry lookahead refilled that way cannot stay full, and
the stall would rise after every delivery. The slice therefore issues a read
whenever its held records and its reads in flight are fewer than 4 + R = 7,
counted after the delivery or drop of the same cycle. In the steady state three
reads are in flight and the slice holds four records with stamps *c* + 1 to
*c* + 4. The highest is above *c* + 3, so the stall does not rise after the slice
has filled. The three extra slots take the records that arrive while the head
is being replaced, and all seven count in the stall test. Counted before the
delivery, the rule lets one read replace a delivery only a cycle late, and a
dense run of 1,200 records stalled for 683 cycles.

Capture back-pressure and CAP_DEPTH
-----------------------------------

The emulator must respond within RESP_LATENCY = 2 core cycles of a tick. The
capture term is raised when a queue holds CAP_DEPTH − 6 entries or more. The six
come from this sequence, in which the queue state is seen at edge *t*.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Core edge
     - Event
   * - *t*
     - The queue occupancy reaches the threshold.
   * - *t* + 1
     - The capture term is registered.
   * - *t* + 2
     - ``emu_stall`` is registered. The last tick can still be sent in cycle
       *t* + 2.
   * - *t* + 3
     - The generator sends no tick.
   * - *t* + 5
     - The last response, sent in cycle *t* + 4, is in the pin register.
   * - *t* + 6
     - That response is written into the queue.

Responses are written at edges *t* + 1 to *t* + 6, one per cycle per domain, so
4 + RESP_LATENCY = 6 more responses can follow the decision. The threshold
CAP_DEPTH − 6 therefore never lets a queue overflow. With four domains
responding in every cycle against full rings, a queue peaks at exactly
CAP_DEPTH entries, so the threshold leaves no spare entry. The term is registered from the
registered occupancy, so a response sampled at edge *e* can raise it at *e* + 2
and ``emu_stall`` at *e* + 3. The term is raised only while stall_en is set. A
response that finds its queue full is dropped whether or not stall_en is set,
which with stall_en set happens only if the emulator breaks RESP_LATENCY.

The sustained capture load, two domains each responding in every core cycle,
keeps about one entry in each queue, so the threshold must be at least 2 for
that load never to stall. That makes CAP_DEPTH at least 8. At CAP_DEPTH 8 the
threshold is 2, and at 12 it is 6.

Capture ring reserve
--------------------

The capture term is also raised when either capture ring holds more than
CAPTURE_LIMIT − CAPTURE_RESERVE records. After that decision the merge can still
take every queued response, at most 4 x CAP_DEPTH, and the 6 responses per domain
on their way, 24 in all. It writes them to rings A and B alternately, so each
ring needs half of that.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Formula
     - CAP_DEPTH 8
     - CAP_DEPTH 12
   * - CAPTURE_RESERVE per ring
     - 2 x CAP_DEPTH + 12
     - 28
     - 36
   * - Term raised above, at CAPTURE_LIMIT 128
     - 128 − CAPTURE_RESERVE
     - 100
     - 92
   * - Queue threshold
     - CAP_DEPTH − 6
     - 2
     - 6
   * - Least CAPTURE_LIMIT allowed
     - CAPTURE_RESERVE + 3
     - 31
     - 39

The merge itself stops only when a ring holds 128 records, so the reserve lets it
empty the queues after the stall.

The ring test compares the write-side count plus CAPTURE_RESERVE with
CAPTURE_LIMIT. Below CAPTURE_RESERVE the term is raised with both rings empty,
so it stays raised. From CAPTURE_RESERVE to CAPTURE_RESERVE + 2 it is raised
while a ring holds one to three records, which the records on their way through
a ring nearly always make up while capture runs. Capture therefore runs only
while CAPTURE_LIMIT is above CAPTURE_RESERVE + 2.

Insertion delay
---------------

The budget is 350 ps from each OCC input to every flop and macro clock pin, with
at most 80 ps of skew per domain. Every two-clock macro takes both fast trees, so
the macros share this budget with the flops.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Part
     - SS, LVT
     - SS, SLVT
     - Budget
   * - OCC select, pulse gate and root gate
     - about 125 ps
     - about 105 ps
     - 105 ps
   * - Tree from the root gate, with one bank gate and the leaf
     -
     -
     - 245 ps
   * - Total
     -
     -
     - 350 ps

For that reason every clock cell from the OCC down is SLVT, at most one clock
gate stands below the root gate, and the OCCs and root gates are placed at the
centroid of their sinks. The clock pins on the west edge reach each OCC through a
buffered route ahead of the OCC input, outside the budget.

Each fast tree is built in these levels.

.. list-table::
   :header-rows: 1
   :widths: 20 44 18 18

   * - Stage
     - Cells
     - Levels
     - Budget at SS
   * - Shared
     - OCC pulse gate (ICGx4), the OR that joins the scan leg (OR2x6), root
       gate (ICGx8DC)
     - 3 cells
     - 75 ps
   * - Trunk
     - BUFx12 from the root gate to each bank gate's clock pin, with delay
       cells where a short branch must be held back
     - 1 or 2
     - what the total leaves
   * - Branch
     - Bank gate (ICGx4) driving its BUFx12 leaf buffers, each leaf at most
       35 ps of slew at its registers
     - gate and 1 or 2
     - 190 ps
   * - Ungated
     - From the root gate to a register without a bank gate, through a chain of
       HB4 delay cells and BUFx4 and a BUFx12 tree
     - chain and 2 to 4
     - 275 ps

The tree builder puts a buffer at the head of every clock net. The tree stage
takes that buffer off each gate output, so that the gate drives the branches
itself, and it rebuilds the builder's balancing chains from delay cells. It then
trims the chains on the latest paths to 325 ps and pads the leaf buffers whose
registers arrive more than 60 ps before the latest, which leaves 25 ps of
insertion and 20 ps of skew for the extracted wires. The clock report holds
every mode's tree at SS to these stage budgets, besides the total of 350 ps and
the skew of 80 ps. The trunk has no budget of its own, because the delay cells
that balance a short branch sit in it, and it takes what the total leaves.
Each ungated leaf hangs on the trunk net whose buffer is nearest, and the
controller's free-running branch takes a BUFx12 of its own beside the OR, so
that the OR drives only the root gate and that buffer. Wires are estimated with
M4's resistance and capacitance per micron, which put each clk_core register
of run p1250 of commit 1d2cd24 within 5.6 ps rms of its extracted arrival,
where M3's values read the skew 33 ps short. Macro clock pins behind a ring side's gate
stay on that gate's net. The trunk nets from each controller and root gate have
double spacing.

Last, the tree stage shrinks the buffers that still toggle when every bank gate is
closed: the buffers on the clock ports, the trunk with its delay cells, the
ungated leaves, the controllers' free-running clocks and the pclk tree. These set most of the
idle power (see Idle power). Each takes the smallest of BUFx12, BUFx8 and BUFx4
that keeps every clock pin below it no later than the domain's latest pin and the
slew at its loads within 35 ps. A buffer on the latest path keeps its size, so
the insertion delay does not grow.

Port budgets
------------

Port delays count from the mean arrival of the clock at the port registers, so
the insertion delay does not reduce them, and only the spread of the port
registers' clock arrival does.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 14 18 24

   * - Interface
     - Period
     - Outside
     - Setup uncertainty
     - Left inside
     - Contents
   * - Host streams
     - 1,000 ps
     - 450 ps
     - 30 ps
     - 520 ps
     - Pin flop and wire
   * - Emulator ports and ticks
     - 1,250 ps
     - 680 ps
     - 37.5 ps
     - 532 ps
     - Pin flop and wire
   * - APB
     - 10 ns
     - 4 ns
     - 0.3 ns
     - 5.7 ns
     - Pin flop and wire
   * - Every port in shift
     - 10 ns
     - 4 ns
     - 0.3 ns
     - 5.7 ns
     - Scan path

About 520 ps inside the block is enough for a flop and the wire to its pin, but
not for logic, so every input and output is registered at the pin. The one
exception is ``host_out_tready``, which drives the load enable of the output
stage directly, because an AXI4-Stream sender cannot work from a registered
ready. Its path is estimated at about 250 ps of the 520 ps, and its placed figure
is to be measured.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 18 28 30 24

   * - Path
     - Needed
     - Provided
     - Unit testbench
   * - Ingest
     - Two records per host cycle, 2.0 per ns, when a beat's records go to
       different domains
     - Each ring takes one record per host cycle, and a beat writes two rings
     - 2.000 records per host cycle
   * - Replay of one domain
     - One record per core cycle at one tick per core cycle
     - One ring read per core cycle and the read-ahead of seven records
     - No stall after the fill, four records held and three reads in flight
   * - Replay of four dense domains
     - 3.2 records per ns at one tick per core cycle each
     - Ingest gives 2.0 per ns, so over a long run the stall holds such a load
       to about 62% of full rate. The rings absorb bursts of 128 records per
       domain.
     -
   * - Capture
     - Two responses per core cycle, 1.6 per ns
     - The merge picks two per core cycle and writes one into each capture ring
     - 2.000 responses per core cycle, no back-pressure, at most one entry per
       queue
   * - Drain
     - 1.6 records per ns
     - Both rings are read in one host cycle, two records per beat, 2.0 per ns
     - 1.98 records per host cycle from full rings

The testbench measures two figures in its sustained run, and each must reach 2.0.

* ``ingest_records_per_host_cycle`` is the number of records written to the
  rings per host cycle, over at least 256 host cycles in which every beat carries
  two records for different domains and no ring is at its limit.
* ``capture_responses_per_core_cycle`` is the number of responses written to the
  capture rings per core cycle, over at least 256 core cycles in which two
  domains each present a response in every core cycle and the host takes every
  output beat, with no response dropped.

The rings hold 512 records together, so the ingest window needs the core side to
read the rings while it runs. The unit testbench figures above come from each
unit's own testbench. The top-level figures are to be measured.

Idle power
----------

With the emulator stopped and the rings full, standard-cell power must be at most
15% of the power at full load. In that state no tick, response, host beat or ring
read arrives, and no pointer moves, so every clock gate below the root gates
stays closed and the twelve macros get no clock edge. The flops in the table
below are still clocked. The counts are taken from the synthesized netlist, by
tracing each flop's clock pin back through buffers to the root gate or clock
controller that drives it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Ungated flops
     - Count
   * - Ring pointer synchronizers, two stages of 8 bits on each side of six
       rings
     - 192
   * - Port valid, tick, stall and ready flops, and the stall status beside
       the stall flop
     - 26
   * - Reset, clock-on, stop and quiet synchronizers, gate controllers and
       handshake receivers on the free-running clocks
     - 38
   * - OCCs and the pclk test clock controller
     - 39
   * - Registers on pclk, which runs at one eighth of the core clock's rate
     - 268
   * - Total, of 15,974 flops
     - 563, 3.5%

The 158 clock gates below the root gates also keep receiving the clock, with the
top of each tree above them. The ratio itself is measured from the idle run of
the testbench against the sustained run, on the same netlist and parasitics, at
SS, 0.63 V, 100 C, like the other targets. At that corner leakage is a large part
of the idle power, because the kit's LVT and SLVT cells leak five to eight times
their typical figure there.

Area
----

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Estimate
     - Measured
   * - Placed instances, standard cells without taps and fill
     - about 50,000
     - to be measured
   * - Flops
     - about 12,000
     - to be measured
   * - Synthesized cell area
     - about 6,900 um2 before the scan swap
     - to be measured
   * - CAP_DEPTH
     - 8
     - to be measured
   * - Utilization after the scan swap
     - 53%
     - to be measured

Synthesis of the units alone gives these flop counts.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Flops
   * - Replay engine
     - 4,145, of which 4,024 behind 36 clock gates
   * - Each ring
     - 354
   * - Ingress
     - 1,474
   * - Drain
     - 1,305
   * - Capture, per step of CAP_DEPTH
     - about 502, with about 1,320 cells

Test
====

The block has 32 scan chains, each within one clock domain: 24 for clk_core, 6
for clk_host and 2 for pclk, balanced by flop count. No chain ends on the first
stage of a synchronizer. The scan flops are SDFH cells, swapped in by the
project's own script, because the flow's scan replacement does not work on
ASAP7. Bank clock gates take scan_en on their test pin and root gates take
test_mode. LVT is the main cell flavour, and SLVT is used only where a path needs
it and in the clock tree, within 28% of cells.

Protocol model check
====================

A record reaches the emulator at its exact stamp only if the tick and stall
protocol and the replay slice's read-ahead pipeline work together. Both are
checked in Murphi with the rumur model checker. The model of the messages
(``tick_stall.m``) follows the clock generator and two replay slices that
share one stall. The model of the pipeline (``replay_pipeline.m``) follows
one slice of the design as built, cycle by cycle, with its ring table, read
requests, ring read stages, seven record slots, read decision and stall
term.

You run both with ``make model``. It generates each verifier under
``build/model/``, compiles it with ``cc -O2 -mcx16``, runs it on two threads
and prints the state count, the time and PASS or FAIL. A model fails when it
finds an error or runs longer than five minutes, and its trace then stays in
``build/model/<name>.log``. The target is not part of CI.

Both models advance in steps of one core clock edge, at which every register
is loaded from the values of the cycle before. The clock generator launches a
tick at edge g, the pin register takes it at g+1, and the count advances and
the payload register is loaded at g+2. The stall term computed from that
count is registered at g+3, and the generator sees it in the next cycle, so
the tick that it would launch at g+4 is the first one suppressed. In every
cycle the generator either launches a tick or not, which covers every tick
ratio and every change of ratio, and it never launches one while it sees the
stall.

What is checked
---------------

Every check is an assertion or an invariant. The checker's own deadlock test
is not used, because a finished stream with no ticks is a legal resting
state. Deadlock is instead ruled out by the two bounds on progress, which
fail in any state from which the stall can't fall or the stream can't finish.

.. list-table::
   :header-rows: 1
   :widths: 60 12 12

   * - Check
     - tick_stall
     - replay_pipeline
   * - Records leave the head in stream order, each exactly once (driven,
       dropped as late, or removed as a VOID marker)
     - yes
     - yes
   * - With the stall enabled, no record is late unless its stamp is at or
       below the start count
     - yes
     - yes
   * - With the stall enabled, the count never reaches the stamp of a record
       that the host has not yet written
     - yes
     - yes
   * - A payload is driven at the edge at which the count reaches its stamp,
       measured against the ticks that the generator sent, and the count
       always equals those ticks less the ones still in flight
     - no
     - yes
   * - Read data never arrives without a free slot, the records held and in
       flight never exceed the seven slots, and no record written before a
       restart reaches the slice after it
     - no
     - yes
   * - The stall stays raised for at most the bound below while every domain
       that raises it has a record above count+3, or an END, in its ring or
       further along
     - 4 cycles
     - 7 cycles
   * - Once the host has sent END, and the generator ticks whenever it may,
       every record is consumed and END is seen within the bound below, and
       the stall is low once every stream has ended
     - 17 cycles
     - 19 cycles
   * - At one tick per cycle with consecutive stamps and the ring kept full,
       the stall never rises after the lookahead has filled, until a stream
       without END runs out (R2)
     - no
     - yes

The two bounds are the longest runs that the models reach at their sizes. A
bound one cycle shorter fails in each case.

Sizes and results
-----------------

Stamps and the count are reduced to small ranges. In the pipeline model the
count has 4 bits and the count+3 register has 5, which is the 49-bit compare
of the full design reduced to one wrap bit.

.. list-table::
   :header-rows: 1
   :widths: 14 54 12 8

   * - Model
     - Size
     - States
     - Time
   * - tick_stall
     - two domains sharing one stall flop, two records per stream and one
       VOID END marker, stamp steps 1 to 4, four held records per slice,
       stamps kept relative to the count
     - 1,748,395
     - 28 s
   * - replay_pipeline
     - one domain, ring of 4 entries, three read stages, seven slots, streams
       of up to 6 records with stamp steps 1 to 4 from start counts 0 and 11,
       stall enabled or not, END on or off, one VOID END marker and one
       restart with a hold of at least 4 cycles, and dense streams of up to
       15 consecutive stamps from count 0
     - 1,941,539
     - 53 s

Times are wall-clock seconds on two threads of a shared machine.

Counterexamples
---------------

The pipeline model finds a fault in each of three weaker rules. The design
uses the rule that passes, and each case is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - Input sequence and outcome with the weaker rule
     - Design rule and test
   * - Read-ahead one record short (R2)
     - Weaker rule: seven slots, and a read only while fewer than 7 records
       are held or in flight, counted before the record that leaves the head
       at the same edge. Start count 0, stall enabled. The host writes
       stamps 1, 2, 3 and onwards and keeps the ring full. The generator
       sends a tick in every cycle in which it sees the stall low. The stall
       falls once the slots hold stamps 1 to 4. When the first tick arrives
       the slots hold 1 to 7, and from then on a read is issued only in the
       cycle after a delivery. After the fourth payload (count 4) the slice
       holds only 5, 6 and 7, because record 8 is still in the ring's read
       data register, and the stall rises again. The same rule also fails
       the bound on finishing a stream.
     - The slice has seven slots, four for the lookahead and three for the ring
       read latency, and compares all seven in the stall test. It issues a read
       while fewer than 7 records are held or in flight after this edge's
       delivery or drop, so at one tick per cycle a read replaces each delivery
       in the same cycle. Bench case: consecutive stamps at one tick per cycle
       for at least 1,000 cycles, with no stall after the lookahead fills.
   * - Restart while the generator runs
     - Weaker rule: the stall term is low while the domain is held. Start
       count 0, stall and replay enabled. The generator ticks whenever it
       sees the stall low. The domain is restarted, so a tick launched in the
       last held cycles is still in flight when the hold ends. That tick is
       counted before the first record arrives, and the record with stamp 1
       is dropped as late. At one tick per cycle, up to three records are
       lost.
     - While a domain is held for a restart, its stall term is raised whatever
       the stall enable and the replay enable say. Each hold bit resets to 1,
       so reset also holds the domain. The count stays at the start value and
       no tick is counted while the domain is held. Bench case: restart a
       domain during ticks at one per cycle, then send stamps 1, 2, 3 and
       onwards. Every record is driven at its stamp, and the late count stays
       at zero.
   * - Restart hold of 3 cycles
     - Weaker rule: a hold of 3 core cycles. The design raises the stall
       term from a one-cycle copy of the hold, so the term rises one cycle
       after the hold and falls one cycle after it. Start count 0, stall
       enabled. The slice holds a record with END, so its stall term is low,
       and the generator ticks at one per cycle. The domain is restarted. In
       the first held cycle the term still sees the END record, the copy
       raises it in the second, and the stall flop in the third, so the
       generator launches a tick at the end of the second held cycle. That
       tick reaches the pin at the edge that ends the hold and is counted, so
       the record with stamp 1 of the new stream is late. A held record above
       count+3 has the same effect.
     - The hold lasts at least 4 core cycles on the core side. The
       configuration handshake of a restart keeps it far longer. Bench case, at
       the slice: hold for exactly 4 cycles while the slice holds END and ticks
       run at one per cycle, then send stamps 1, 2, 3 and onwards. Every record
       is driven at its stamp, and the late count stays 0.

The models were also run on variants with a known fault, to show that the
checks catch each one. Every variant below fails.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Fault
     - Model
     - Check that fails
   * - Stall test at count+2 instead of count+3
     - tick_stall
     - count passes an unwritten record
   * - Generator suppresses ticks one cycle later than stated
     - both
     - count passes an unwritten record
   * - END held in the lookahead does not clear the stall term (R1)
     - both
     - stall held while records are available
   * - count+3 register without the wrap bit (R10)
     - replay_pipeline
     - count passes an unwritten record
   * - Restart hold of 3 cycles
     - replay_pipeline
     - count passes an unwritten record
   * - Stall term low while the domain is held
     - replay_pipeline
     - count passes an unwritten record
   * - Read decision without the credit for the record leaving the head
     - replay_pipeline
     - stall raised in a dense run, stream with END does not finish
   * - Due test one stamp late
     - replay_pipeline
     - payload away from its stamp
   * - Reads issued without the limit of 7
     - replay_pipeline
     - reads exceed the slice's slots

The first two variants show that count+3 is the smallest safe offset, and
that it is safe only if the clock generator acts on the stall in the cycle
after the stall flop is loaded.

Rules the models fix
--------------------

The models check the design with the following rules, which the RTL and the
reference model follow.

* The head of the lookahead is tested in this order in each cycle. A VOID
  marker is removed and sets the END state. A record whose stamp is at or
  below the count is dropped as late, even in a cycle with a tick. A record
  whose stamp equals count+1 is driven when a tick is registered.
* A held VOID marker counts as a held END record in the stall test, because
  it carries END.
* The count+3 register is loaded with the new count plus 3 at every edge,
  and with the start value plus 3 while the domain is held.
* The slice keeps its records in seven slots in stream order, and all seven
  take part in the stall test. Read data from the ring is written behind the
  records held, and the head can leave at the same edge.
* A read is issued while fewer than 7 records are held or in flight after
  this edge's delivery or drop. The record that leaves the head at the same
  edge therefore frees its place for the read.
* While a domain is held, its stall term is raised whatever the enables say.
  The term takes the hold from a one-cycle copy, which resets to 1, so it
  rises one cycle after the hold and falls one cycle after it.
* While a domain is held, the slice ignores the ring's read data. The hold
  must last at least 4 core cycles on the core side, so that the ticks and
  reads in flight when it begins are absorbed within it. The configuration
  handshake keeps it far longer.
* No record is late if its stamp is above the count at the time when the
  stall term first took effect. You should therefore set the stall enable
  and the domain's replay enable before the generator sends the domain's
  first tick, or restart the domain after setting them. If replay is enabled
  while the domain's ticks are running, records with stamps up to the count
  plus 3 can be late.

What is left out
----------------

* The message model reduces the read path to one record per cycle from the
  ring into four held registers, keeps two records per stream, and checks
  only with the stall enabled. Its first record lies 1 to 4 stamps above the
  start count, so late records at the start are left to the pipeline model.
  It leaves out restarts and the count's absolute value, so it does not
  cover the wrap bit.
* The pipeline model follows one domain. The other three domains, capture
  back-pressure and the core stop request only add stall cycles. To the
  slice, a stall cycle is the same as a cycle in which the generator sends no
  tick, which the model already chooses freely. The stall bound of 7 cycles
  therefore holds only for a stall raised by this domain alone.
* The ring's write side and pointer synchronizers are reduced to a host that
  writes at most one record per core cycle, readable in the next cycle. Ring
  limits and ``host_in_free`` are not modelled.
* The stall enable and the replay enable are fixed for a run, and the replay
  enable is always set. A run has at most one restart after the first. The
  first hold of a run starts with the stall low, as a restart of a running
  domain does.
* Payloads are represented by the record's sequence number. Event counters,
  error flags and capture are not modelled.
* The count never passes the top of its reduced range, where the generator
  stops.

Measured figures
================

The figures below come from the runs named with them. Figures of the
register-file macros rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Value
     - Run
   * - Synthesized cells
     - 60,121 (11,839 um2 with the macros)
     - flow run p1250, synthesis
   * - CAP_DEPTH
     - 8, the smallest depth that the response latency allows and the one nearest to 50,000 instances
     - flow run p1250
   * - Placed standard cells (no taps or fill), flops
     - 60,477, 15,964 (15,926 scan flops)
     - flow run p1250, placement
   * - Utilization after the scan swap, outline
     - 52.9%, core 186.084 x 133.110 um, die 190.404 x 137.430 um
     - flow run p1250, floorplan
   * - Placed setup slack at SS, func and capture
     - clk_core +95.6 ps, clk_host +37.9 ps
     - flow run p1250, placement
   * - Trial tree at SS: insertion delay and skew
     - clk_core 350.8 and 73.6 ps, clk_host 335.2 and 62.9 ps, pclk 204.7 and 28.4 ps
     - flow run p1250, trial tree
   * - ``ingest_records_per_host_cycle``, ``capture_responses_per_core_cycle``
     - 2.000, 2.000
     - testbench run ``test=workload``
   * - Model check
     - both models pass, 1.75 and 1.94 million states, 28 and 53 s
     - ``make model``
   * - Idle power ratio
     - to be measured on the final netlist
     -
   * - Outline at RTL freeze
     - core 186.894 x 133.650 um, die 191.214 x 137.970 um, starting utilization 52.9%
     - flow run p1250 on commit 4b24cac, floorplan
