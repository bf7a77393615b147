===============================
Horsforth-ERB integration guide
===============================

Horsforth-ERB is the event replay bridge between one host link and the
emulator. The emulator interface chip places two copies of it, one for each
host link. This guide tells you how to place each copy, bring its clocks and
resets to it, constrain its ports, test it and supply it. What you see at the
ports and registers is specified in the Horsforth-ERB interface specification,
and the structure behind them in the Horsforth-ERB specification.

Every figure below names the run that made it. Release 1.1 is ECO 1 on the
final database of release 1.0's design. Run p1250_eco1 of commit b9bee0d is its
build, made by ``make release`` in one piece from a clean checkout of commit
b9bee0d with an empty build folder. That one command runs the base's flow on
release 1.0's design, whose RTL is that of commit 74a1f7b, then ECO 1 with its
patch, ``eco/i14_available.patch``, and both sign-offs. The release notes,
section Release 1.1, describe ECO 1.

Because make rebuilds the base, the base is not release 1.0's database byte for
byte. Its databases match those of release 1.0's own build (run p1250 of commit
523b1a9) byte for byte through clock tree synthesis. The repair stage's
database differs from release 1.0's in 3 bytes, and the routed database and
every later one differ further.

Hand-off views
==============

``make views`` writes the views of one copy from the final database into
``build/flow/p1250_eco1/views``. Both copies use the same views.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - Files
     - Use
   * - Layout
     - ``erb.gds``
     - The block's layout. The twelve register files are empty cells named
       ``fakeregfile_128x64``, so your layout must supply them or treat them
       as black boxes, as the block's own checks do.
   * - Abstract
     - ``erb.lef``
     - Size, pins and blockages for placement and routing at the chip top
   * - Netlist
     - ``erb.v``
     - The final netlist without taps, fill and decap
   * - Parasitics
     - ``erb_SS.spef``, ``erb_TT.spef``, ``erb_FF.spef``
     - Extracted from the final database. The kit has one set of RC rules, so
       the three files are the same.
   * - Constraints
     - ``erb_func.sdc``, ``erb_shift.sdc``, ``erb_capture.sdc``
     - The block's constraints in each mode, with the tree built and each port
       delay set against a reference register
   * - Early and late timing models
     - ``erb_SS_min.lib`` and ``erb_SS_max.lib``, the same for TT and FF
     - The block in func mode at each corner, with its derates, for the early
       and the late paths of a top timed on models
   * - Constraints of the timing models
     - ``model/erb_func_SS_minmax.sdc``, the same for TT and FF
     - The func constraints that each corner's early and late models were
       written from, with each input's transition in place of its driver
   * - Single timing models
     - ``erb_SS.lib``, ``erb_TT.lib``, ``erb_FF.lib``
     - The models of release 1.0, one a corner without derates, kept for
       comparison. Do not time your top on them.
   * - Scan chain order
     - ``erb_scan.def``
     - The 32 chains in shift order, for ATPG

The corners are those of the kit: SS at 0.63 V and 100 C, TT at 0.70 V and
25 C, and FF at 0.77 V and 0 C. The timing models cover func mode only. To time
shift or capture at the chip level, use the netlist, the parasitics and the
mode's constraints.

Outline and pins
================

The block is a rectangle with its pins on three edges. The abstract blocks every
layer from M1 to M9 over the block, so you route no signal across it and reach
its supplies only through its M9 pins. Each layer's obstruction covers the whole
outline, the strip along the east edge where the block has no shapes included.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - Die
     - 191.214 x 137.970 um, 26,381.8 um2
     - p1250_eco1 of b9bee0d
   * - Core, inside a margin of 2.16 um on every side
     - 186.894 x 133.650 um
     - p1250_eco1 of b9bee0d
   * - Signal pins
     - 1,292
     - p1250_eco1 of b9bee0d
   * - Supply pins on M9
     - 34 VDD and 35 VSS
     - p1250_eco1 of b9bee0d

The host streams sit on the north edge, the emulator ports and ticks on the
south edge, and the APB, clock, reset and test pins on the west edge. The east
edge has no pins. The positions below are pin centres in the abstract of run
p1250_eco1 of commit b9bee0d, measured from the block's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 48 26 16

   * - Edge
     - Pins
     - Along the edge (um)
     - Layers
   * - North
     - Slot 0 of ``host_in_tdata`` and ``host_in_tkeep``, ``host_in_tvalid``,
       ``host_in_tready``
     - 2.2 to 63.7
     - M5, M7
   * - North
     - ``host_out_*``
     - 63.8 to 127.5
     - M5, M7
   * - North
     - Slot 1 of ``host_in_tdata`` and ``host_in_tkeep``
     - 127.5 to 190.4
     - M5, M7
   * - North
     - ``host_in_free``, split between the west and the east part
     - 55.3 to 63.5 and 149.7 to 155.3
     - M5, M7
   * - South
     - Domain 0: ``emu_out_data[63:0]``, ``emu_in_data[63:0]``, bit 0 of
       ``emu_out_valid``, ``emu_in_valid`` and ``emu_tick``
     - 4.1 to 47.8
     - M5, M7
   * - South
     - Domain 1, in the same way
     - 47.9 to 95.6
     - M5, M7
   * - South
     - Domain 2, in the same way, and ``emu_stall`` at 126.8
     - 95.7 to 143.4
     - M5, M7
   * - South
     - Domain 3, in the same way
     - 143.5 to 189.3
     - M5, M7
   * - West
     - APB
     - 9.5 to 36.5
     - M4, M6
   * - West
     - ``scan_clk``, ``pclk``, ``clk_core``, ``clk_host``
     - 120.1, 120.7, 122.3, 122.7
     - M6
   * - West
     - ``rst_apb_n``, ``rst_host_n`` and ``rst_core_n`` on M6,
       ``test_mode`` on M4
     - 25.4, 96.2, 98.5, 117.9
     - M4, M6
   * - West
     - ``scan_in`` and ``scan_out``, placed in release 1.1 beside the ends
       of its chains and kept there since, and ``scan_en`` at 134.7
     - 3.7 to 134.1
     - M4

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Edge
     - Pins
     - First layer
     - Second layer
   * - North
     - 612
     - M5, 394
     - M7, 218
   * - South
     - 525
     - M5, 442
     - M7, 83
   * - West
     - 155
     - M4, 119
     - M6, 36

These counts are from the abstract of run p1250_eco1 of commit b9bee0d.

Placing the second copy
-----------------------

Every pin of the block lies on a routing track of its layer, with the kit's
track pattern counted from the block's lower left corner. The abstract of run
p1250_eco1 of commit b9bee0d puts all 1,292 signal pins on track, and the figures
below follow from their coordinates.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 18 38

   * - Layer
     - Direction
     - Pitch (um)
     - First track (um)
     - Pin shape (um)
   * - M4
     - horizontal
     - 0.048
     - 0.012
     - 0.084 x 0.024, west
   * - M5
     - vertical
     - 0.048
     - 0.012
     - 0.024 x 0.084, north and south
   * - M6
     - horizontal
     - 0.064
     - 0.016
     - 0.069 x 0.032, west
   * - M7
     - vertical
     - 0.064
     - 0.016
     - 0.032 x 0.069, north and south

When your chip uses the same track pattern from its own origin, a copy in R0
keeps every pin on a chip track if its origin lies on a multiple of 0.192 um
(the least common multiple of 0.048 and 0.064) in both x and y. Place both
copies in R0 in this way.

A mirrored copy cannot keep all its pins on track. A mirror about the vertical
axis maps a pin at x to 191.214 − x. The M5 pins then land on chip tracks only
if the origin lies 0.042 um above a multiple of 0.048, and the M7 pins only if
it lies 0.050 um above a multiple of 0.064. The two conditions differ by 0.008
um modulo 0.016 um, so no origin puts both layers on track. The pins of at
least one layer stay off their tracks, by 0.008 um or more when the other layer
is on track. The difference comes from the track offsets, 0.012 um on a 0.048 um
pitch and 0.016 um on a 0.064 um pitch, and not from the die size, so no other
outline would remove it. A mirror about the horizontal axis does the same to
the west pins on M4 and M6.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Orientation
     - North and south pins
     - West pins
     - Result
   * - R0
     - on track
     - on track
     - Use it, with the origin on a multiple of 0.192 um.
   * - MY
     - M5 or M7 off by 0.008 um or more
     - on track
     - Do not use it.
   * - MX
     - on track
     - M4 or M6 off by 0.008 um or more
     - Do not use it. It also turns the host pins to the south.
   * - R180
     - M5 or M7 off by 0.008 um or more
     - M4 or M6 off by 0.008 um or more
     - Do not use it.
   * - R90, R270
     - on the wrong edge for their layer
     - on the wrong edge for their layer
     - Do not use it. Each pin would lie across the direction of its layer.

In R0 the block's VSS stripes on M9 start at x = 3.36 + 5.4k um (k = 0 to 34)
and its VDD stripes at x = 6.06 + 5.4k um (k = 0 to 33), each 1.6 um wide, so
your M9 grid over the block must follow the same pitch and offsets.

Clocks
======

Each clock enters at its own pin on the west edge. A buffered route takes each
fast clock to its clock controller near the middle of the die, and a root clock
gate follows the controller. At most one bank clock gate stands between a root
gate and any register.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - Clock
     - Period
     - Controller
     - Root gate
     - Reaches
   * - clk_core
     - 1.25 ns
     - Core OCC, ``u_clocks.u_core_occ``
     - ``u_clocks.u_core_root``, opened by ``core_clock_on`` (CLOCK bit 0)
     - Replay, capture, and the register file pins on the core side
   * - clk_host
     - 1.0 ns
     - Host OCC, ``u_clocks.u_host_occ``
     - ``u_clocks.u_host_root``, opened by ``host_clock_on`` (CLOCK bit 1)
     - Ingress, drain, and the register file pins on the host side
   * - pclk
     - 10 ns
     - pclk test clock controller, ``u_clocks.u_apb_control``
     - none
     - Registers
   * - scan_clk
     - 10 ns
     - The scan leg of each of the three controllers
     - passes every gate in test
     - Every scan flop, in shift only

Software stops a fast domain by clearing its clock-on bit, as the interface
specification, section Clock off and on, describes. The root gate then closes
once the domain is quiet. Your clock keeps running at the pin.

Insertion delay
---------------

All port budgets count from the mean arrival of each clock at the block's
registers. Balance your tree so that the clock at each copy's clock pin leads
the clock at your own flops on that interface by this mean arrival. The figures
are in ps, in func mode, from the clock pin, with the block's derates, on the
final database of run p1250_eco1 of commit b9bee0d and its extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean arrival at the registers
     - SS
     - TT
     - FF
   * - clk_core
     - 389.9
     - 297.5
     - 248.2
   * - clk_host
     - 375.6
     - 286.2
     - 238.1
   * - pclk
     - 324.1
     - 256.5
     - 219.6

The next table gives the spread behind these means. The route from the pin to
the controller input lies outside the specification's budget of 350 ps
insertion delay and 80 ps skew, which counts from the controller input.

These figures include the BUFx4 driver that the block's constraints set on
each clock pin, which gives clk_core and clk_host about 88 ps of slew at the
pin. The abstract check times its two-copy top with no driver on the clock
pins, and there the clk_core route from the pin to its controller takes
75.8 ps at SS and 56.5 ps at FF, against 116.7 and 72.9 ps in the table. Your
own buffer at the pin sets this part of the delay, so time it with your driver.

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Clock
     - Corner
     - Pin to controller input
     - Controller input to registers
     - Skew
     - Pin to the latest register
   * - clk_core
     - SS
     - 116.7
     - 266.4 to 341.1
     - 74.7
     - 457.7
   * - clk_core
     - TT
     - 88.0
     - 203.5 to 265.1
     - 61.6
     - 353.0
   * - clk_core
     - FF
     - 72.9
     - 169.7 to 225.7
     - 56.0
     - 298.5
   * - clk_host
     - SS
     - 114.8
     - 251.2 to 320.1
     - 68.9
     - 434.9
   * - clk_host
     - TT
     - 86.2
     - 194.0 to 246.6
     - 52.6
     - 332.8
   * - clk_host
     - FF
     - 71.1
     - 163.1 to 207.1
     - 44.0
     - 278.2
   * - pclk
     - SS
     - 139.6
     - 184.8 to 226.1
     - 41.3
     - 365.7
   * - pclk
     - TT
     - 111.4
     - 143.9 to 180.6
     - 36.6
     - 292.0
   * - pclk
     - FF
     - 96.2
     - 121.4 to 156.2
     - 34.8
     - 252.4

Every tree of run p1250_eco1 of commit b9bee0d meets the specification's limits in
all three modes at every corner. The largest figures are those of clk_core at
SS, 341.1 ps in func and 345.5 ps in shift, where scan_clk enters at the
controller's scan leg, with 74.7 ps of skew. The latest clk_core register is a
read address bit of replay ring 2.

The timing models carry the clock insertion delay as the minimum and maximum
clock tree path of each clock pin, the minimum with the early derate and the
maximum with the late one. When your tools read the block through the early and
late models, they see the figures below, in ps, from the models written from
the final database of run p1250_eco1 of commit b9bee0d. The early and late models of
a corner state the same figures.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock tree path, minimum and maximum
     - SS
     - TT
     - FF
   * - clk_core
     - 94.3 and 416.9
     - 77.1 and 328.7
     - 66.8 and 282.2
   * - clk_host
     - 92.9 and 393.2
     - 75.3 and 308.0
     - 65.1 and 261.6
   * - pclk
     - 259.3 and 337.6
     - 208.9 and 274.5
     - 173.1 and 240.4

Neither figure is the mean arrival, and the maximum stays below the latest
register of the table before. Give your tree tool the mean arrival as the
insertion delay of each clock pin, rather than either figure of the timing
model.

Uncertainty and derates
-----------------------

The block was closed with these uncertainties and derates. Use at least the same
on the paths that you time into and out of the block.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Setup uncertainty, 3% of the period
     - Hold uncertainty
   * - clk_core
     - 37.5 ps
     - 8 ps
   * - clk_host
     - 30 ps
     - 8 ps
   * - pclk
     - 300 ps
     - 8 ps
   * - scan_clk
     - 300 ps
     - 8 ps

Cells and nets are derated by 5% early and late at every corner. The register
files are derated by 10% on their cell delays, because they have a typical view
only.

Timing on the models
--------------------

Each corner has an early model, ``erb_CORNER_min.lib``, and a late model,
``erb_CORNER_max.lib``. Both carry the block's derates in every delay inside
the block, so setup at an input is checked against the late data path and the
early clock, and hold against the early data path and the late clock. The late
model states the latest clock-to-output delay of each output and the early
model the earliest. Each model is written in an OpenROAD session of its own,
from the func constraints of its corner with each input's transition in place
of its driver.

To time a top on the models, use these settings at each corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - How
   * - Read both models
     - ``read_liberty -max erb_SS_max.lib`` and ``read_liberty -min
       erb_SS_min.lib`` (the same for FF and TT), before you link
   * - Derate the block once
     - The models already carry the block's 5% derate and the register files'
       10%, so give each copy a cell derate of 1, after your own derates:
       ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on the
       block instances
   * - Drive every input
     - Drive each input from a ``BUFx4_ASAP7_75t_L`` or a cell at least as
       strong, with at most 4 fF of wire. Each model's input checks hold for the
       transition that a BUFx4 gives on the pin's own load, 21 to 43 ps at SS
       and 11 to 21 ps at FF.
   * - Clock pins
     - The models take an ideal edge at each clock pin. A slower edge adds to the
       block's insertion delay, at SS about 6 ps for a 40 ps transition and
       11 ps for the 88 ps of a BUFx4 on the pin, and about half that at FF.
       Keep that much hold slack in hand at the inputs and setup slack at the
       outputs.
   * - Uncertainty
     - As in the table above, on your own clocks

``make abstract_check`` times a top of two copies with these settings, once on
the models and once flat from the netlist and parasitics. Each input of the top
is launched by a ``DFFHQNx1_ASAP7_75t_L`` through a ``BUFx4_ASAP7_75t_L``, and
each output is captured by a ``DFFHQNx1_ASAP7_75t_L``. The table gives the range
of the difference over the top's 2,438 port registers, on the models written
from the final database of run p1250_eco1 of commit b9bee0d, in ps. A positive
difference is slack that the models show and flat timing does not.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Corner
     - Check
     - Paths into the block
     - Paths out of the block
   * - SS
     - setup
     - −4.08 to −1.71
     - −5.55 to −0.51
   * - SS
     - hold
     - 2.14 to 5.63
     - 0.05 to 4.50
   * - FF
     - setup
     - −3.20 to −0.86
     - −8.15 to −0.50
   * - FF
     - hold
     - 1.00 to 3.09
     - 0.24 to 3.34

The models never show more setup slack than flat timing, and at most 5.63 ps
more hold slack. When you time on them, keep 10 ps of setup and 10 ps of hold
in hand at every path into or out of the block, the margins that the check
holds the models to, or time the two copies flat. A driver weaker than a BUFx4
costs setup slack that the models do not show. Launched straight from a
``DFFHQNx1_ASAP7_75t_L``, ``emu_in_data[103]``, whose pin carries 7.6 fF inside
the block, has 14.8 ps less setup slack at SS than the models show. That
figure is from the models of release 1.0's final database (run p1250 of commit
523b1a9) and has not been measured again on this run.

Port budgets
============

Every input and output is registered at its pin, with no logic between the pin
and its flop. The one exception is ``host_out_tready``, which drives the load
enable of the host output stage directly. The block was closed with the delays
below outside it, applied as input and output delay against the mean arrival of
the clock at its registers. The figures agree with the specification, section
Port budgets, and the interface specification, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 16 42 12 14 16

   * - Interface
     - Ports
     - Clock
     - Outside, maximum and minimum
     - Inside, after uncertainty
   * - Host streams
     - ``host_in_tdata``, ``host_in_tkeep``, ``host_in_tvalid``,
       ``host_out_tready`` in, ``host_in_tready``, ``host_in_free``,
       ``host_out_tdata``, ``host_out_tkeep``, ``host_out_tvalid`` out
     - clk_host
     - 450 ps and 0
     - 520 ps
   * - Emulator ports and ticks
     - ``emu_in_data``, ``emu_in_valid``, ``emu_tick`` in, ``emu_out_data``,
       ``emu_out_valid``, ``emu_stall`` out
     - clk_core
     - 680 ps and 0
     - 532.5 ps
   * - APB
     - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata`` in, ``apb_prdata``, ``apb_pready``, ``apb_pslverr``,
       ``apb_irq`` out
     - pclk
     - 4 ns and 0
     - 5.7 ns
   * - Every port in shift
     - All but the clocks
     - scan_clk
     - 4 ns and 0
     - 5.7 ns
   * - Scan ports in func and capture
     - ``scan_in``, ``scan_out``
     - none
     - at most 4 ns, no hold check
     -
   * - Mode pins in func and capture
     - ``test_mode``, ``scan_en``
     - none
     - held constant
     -

Your paths to and from the block must fit these budgets. The minimum of 0 means
that an input may change at the mean arrival itself, and that an output changes
no earlier than it.

Every input was driven by a ``BUFx4_ASAP7_75t_L`` and every pin was loaded with
4 fF. The timing models leave the driver out, so your own driver applies to its
own delay, while the checks inside assume the BUFx4's transition at the pin. The
models give each output's delay and slew against its load up to 92 fF. A driver
weaker than the BUFx4, or a load above 4 fF, leaves less of the budget than the
block was closed with.

Crossings
---------

The block's three functional clocks are asynchronous to each other, and the two
copies' clocks are unrelated unless your chip relates them. Inside the block
every crossing is bounded by a maximum delay that ignores clock latency, with no
hold check.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Crossing
     - How it crosses
     - Bound inside the block
   * - clk_core and clk_host, both ways
     - Gray ring pointers through two-flop synchronizers
     - 1,000 ps
   * - pclk and clk_core, both ways
     - Register copy and snapshot under a request and acknowledge handshake
     - 1,250 ps
   * - pclk and clk_host, both ways
     - The same handshake
     - 1,000 ps
   * - clk_core, clk_host and pclk to scan_clk
     - Each controller's idle flag through a two-flop synchronizer
     - 1,250 ps
   * - ``rst_core_n``, ``rst_host_n`` into clk_core and clk_host
     - Three-flop synchronizer in each domain, bypassed in test mode
     - one period of the receiving clock in func, 4 ns in capture
   * - ``rst_core_n``, ``rst_host_n``, ``rst_apb_n`` into pclk
     - The same
     - 10 ns

Time none of these as a synchronous path. When you time a copy through its
timing model, no internal path remains, and you can declare clk_core, clk_host
and pclk of each copy asynchronous to each other. When you time a copy flat
through its netlist and parasitics, take its crossing bounds from its
constraints instead, because an asynchronous clock group would cut the bounds
above. Drive each reset port without glitches. The block bounds its reset
ports only by the figures above, so your path to them needs no timing against a
clock.

Resets
======

Each functional clock domain has one active-low reset port, synchronized inside the block
for both assertion and release, so you can assert and release it at any time
relative to the clocks. Every clock must run while any reset is asserted. Keep
both clock-on bits at 1 across any reset, because the restart that follows it
needs both fast clocks.

At power-up, assert all three resets together in func mode with every clock
running. Release ``rst_apb_n`` first, or together with the others. In
operation you can reset any domain alone, and you can release the resets in any
order.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Least length at power-up
     - Least length in operation
   * - rst_core_n
     - 8 pclk cycles, 80 ns, released no earlier than ``rst_apb_n``
     - 16 cycles of clk_core and of clk_host, 20 ns
   * - rst_host_n
     - 8 pclk cycles, 80 ns, released no earlier than ``rst_apb_n``
     - 16 cycles of clk_host and of clk_core, 20 ns
   * - rst_apb_n
     - 8 pclk cycles, 80 ns
     - 4 pclk cycles, 40 ns

These lengths are those of the interface specification, section Minimum
lengths, which the specification, section Reset lengths, derives. The power-up
length comes from the clock controllers, which pass their first pulse at the
fourth edge of pclk, the eighth of clk_core and the ninth of clk_host.

A reset of one domain alone acts on the ports as follows. Every ring belongs to
both fast domains, so a reset of either fast domain clears the stream logic on
both sides. When both fast domains are out of reset, the block copies its whole
configuration again and restarts all four domains, which ends about 210 ns after
a host reset.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Ports
     - rst_core_n alone
     - rst_host_n alone
     - rst_apb_n alone
   * - ``host_in_tready``
     - 0 until both fast domains are out of reset
     - 0 until both fast domains are out of reset
     - Not forced low. Stop the host input first, because records on their
       way may be kept or discarded by the restart.
   * - ``host_in_free``
     - 0 until the restart releases each domain
     - 0 until the restart releases each domain
     - 0 during the restart
   * - ``host_out_tvalid`` and data
     - A beat already offered stays offered until taken, then 0 until both
       fast domains are out of reset
     - 0, and an offered beat is withdrawn
     - Queued responses are still sent
   * - ``emu_out_valid``, ``emu_out_data``
     - 0
     - 0
     - Nothing is delivered, and every domain is disabled afterwards
   * - ``emu_stall``
     - 1 until the restart ends
     - 1 until the restart ends
     - 1 during the restart
   * - ``emu_tick``, ``emu_in_*``
     - Not counted or taken until the restart
     - Not counted or taken until the restart
     - Not counted during the restart, responses ignored afterwards
   * - APB
     - An access to a core, host or both register fails with
       ``apb_pslverr`` while STATUS shows the reset
     - The same
     - ``apb_pready`` stays low, so a transfer waits for the reset to end

After a fast reset the count of each domain is START[d] and every event counter
is 0. After an APB reset every register holds its reset value, so software must
enable the domains again. The interface specification, section Resets, gives the
complete rules and the first access after each reset.

Test
====

Two pins set the mode. Your test controller drives them, and holds both low in
normal operation.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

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
     - Each functional clock passes exactly two pulses after scan_en falls

In shift each controller passes scan_clk, and the root gates (test enable
``test_mode``) and the bank gates (test enable ``scan_en``) are transparent, so
scan_clk reaches every scan flop. At SS in run p1250_eco1 of commit b9bee0d it
arrives 325.3 ps to 485.2 ps after the ``scan_clk`` pin. In capture each
controller passes two pulses of its own functional clock at the functional
rate, so your PLL, host link PHY and APB clock must run. Each controller starts
its pulses from its own synchronizer after scan_en falls, so the pulses of the
three domains are not aligned with each other, and ATPG must mask every capture
across two domains.

The tester must keep the rules of the interface specification, section Test
modes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Rule
   * - Entering shift
     - Hold test_mode and scan_en high for at least 40 ns, and give two
       scan_clk pulses, before the first shift pulse.
   * - Capture
     - Hold scan_en low for at least 60 ns.
   * - scan_clk
     - Every high phase lasts at most 7 ns.
   * - scan_en
     - Changes at least 5 ns before a rising edge of scan_clk.
   * - Reset ports
     - Change only while scan_en is high, at least 60 ns before scan_en falls.
       In test mode they act directly, without their synchronizers.

Scan chains
-----------

The block has 32 chains, each within one clock domain, balanced by flop count
within the domain. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``, and
the chains are numbered from south to north by the height of their ends. The
scan flops are SDFH cells, whose only output is inverted, so a chain of odd
length delivers its input inverted at ``scan_out``. The clock controllers' own
flops are in no chain, and neither are the twelve register files, so ATPG must
treat the register files' read data as unknown. The table is from the chain
check on the final database of run p1250_eco1 of commit b9bee0d.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Domain
     - Chains
     - Length
     - Scan flops
   * - clk_core
     - 24
     - 462 to 463
     - 11,094
   * - clk_host
     - 6
     - 730 to 731
     - 4,381
   * - pclk
     - 2
     - 230
     - 460

A load of the longest chain takes 731 shift pulses, 7.31 us at 100 MHz.

=====  ========  ======  ============
Chain  Domain    Length  At scan_out
=====  ========  ======  ============
0      clk_core  462     true
1      clk_core  462     true
2      clk_core  462     true
3      clk_core  463     inverted
4      clk_core  462     true
5      clk_core  462     true
6      clk_core  462     true
7      clk_core  463     inverted
8      clk_core  462     true
9      clk_core  462     true
10     clk_core  462     true
11     clk_core  463     inverted
12     pclk      230     true
13     clk_core  462     true
14     clk_core  462     true
15     clk_core  462     true
16     clk_core  463     inverted
17     clk_core  462     true
18     clk_core  462     true
19     clk_core  462     true
20     pclk      230     true
21     clk_host  730     true
22     clk_core  463     inverted
23     clk_core  462     true
24     clk_core  462     true
25     clk_core  462     true
26     clk_host  730     true
27     clk_core  463     inverted
28     clk_host  730     true
29     clk_host  730     true
30     clk_host  730     true
31     clk_host  731     inverted
=====  ========  ======  ============

Chain order file
----------------

The scan stitch step writes the order of every chain into ``erb_scan.def``,
which ``make views`` places beside the other views. It holds one DEF scan chain
for each port, named ``chain_k``, with the chain's clock domain as its
partition. Each chain starts at the pin ``scan_in[k]``, lists its flops in shift
order, each entered at SI and left at QN, and stops at the pin ``scan_out[k]``.
Later stages only add buffers between the flops of a chain and swap some scan
flops for their SLVT twins under the same names, so the order holds for the
final netlist. In run p1250_eco1 of commit b9bee0d the chain check on the final
database found the same first flop, last flop and length in every chain as the
stitch step.

Power
=====

The block has one supply, VDD, and its ground, VSS, both as vertical M9
stripes over the whole height of the core. Connect your M9 grid to every
stripe. The block's own grid runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 20 30

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.27
     - Rails along the cell rows
   * - M5
     - vertical
     - 0.12
     - 2.7
     - Straps, which also reach the register files' M4 supply pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Straps
   * - M7
     - vertical
     - 0.288
     - 11.52
     - Straps
   * - M8
     - horizontal
     - 1.6
     - 5.4
     - Mesh
   * - M9
     - vertical
     - 1.6
     - 5.4
     - Mesh and the supply pins

Each strap layer connects only to the next. Signals use M1 to M7 only.

The figures below are from the sign-off of run p1250_eco1 of commit b9bee0d at TT
(0.70 V), with the activity of the testbench's sustained workload run.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - Power at the workload, in all
     - 62.72 mW
     - p1250_eco1 of b9bee0d
   * - Of which the twelve register files
     - 49.18 mW, 2.95 to 4.71 mW each
     - p1250_eco1 of b9bee0d
   * - Of which the standard cells
     - 13.54 mW
     - p1250_eco1 of b9bee0d
   * - Static IR drop, VDD
     - 0.81%, 5.68 mV
     - p1250_eco1 of b9bee0d
   * - Static IR drop, VSS
     - 0.90%, 6.29 mV
     - p1250_eco1 of b9bee0d

The specification's 1.5 mW per register file is not the register files' own
figure. Their typical Liberty view gives each file 1.45 to 3.21 mW at the
workload's activity (31.18 mW for the twelve), and the analysis adds the
specification's 1.5 mW to each file's figure rather than using it in its place.
So the power in all and the IR drop assume 2.95 to 4.71 mW for each register
file, 4.10 mW on average and 49.18 mW for the twelve. The analysis holds every
M9 pin at its ideal supply. The drops of your grid and the block's add, so to
stay within the specification's 2% per rail, your grid may drop at most 1.19%
(8.3 mV) on VDD and 1.10% (7.7 mV) on VSS at the block's M9 pins.

Idle power
----------

The specification asks that, with the emulator stopped and the rings full, the
standard-cell power be at most 15% of that at full load, at SS, 0.63 V, 100 C
like its other targets. The ratio is measured with ``make idle_ratio`` from two
testbench runs on the final netlist, which are traced in a gate-level
simulation without cell delays and then evaluated on the extracted wires at SS,
where it is checked, and at TT, where it is reported for comparison. The
register files are left out of both sides of the ratio. ``make signoff`` runs it
among its own checks on the final database, and that figure is the block's
delivered idle ratio.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Condition
     - Idle run
     - Workload run
   * - Clocks
     - clk_core, clk_host and pclk running
     - clk_core, clk_host and pclk running
   * - Clock-on bits
     - Both set
     - Both set
   * - Enables
     - Replay, capture and the stall on every domain
     - Replay on every domain, capture on domains 0 and 1, and the stall
   * - Rings
     - Every replay ring filled to its limit before the window, with no tick
     - Filled and emptied as the streams run
   * - Traffic in the window
     - No tick, no response and no host beat
     - Ticks on domains 0 and 1 in every core cycle and on 2 and 3 every
       second, responses on domains 0 and 1 in every core cycle, host beats of
       two records within the credit, every output beat taken
   * - Window
     - 1,965.9 to 5,964.9 ns, 3,200 core cycles
     - 416.4 to 5,097.4 ns

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Figure
     - Value
     - Run
   * - Standard-cell power at TT, idle
     - 2.86 mW
     - p1250_eco1 of b9bee0d
   * - Standard-cell power at TT, workload
     - 19.40 mW
     - p1250_eco1 of b9bee0d
   * - Idle ratio at TT
     - 14.74%
     - p1250_eco1 of b9bee0d
   * - Register files, idle and workload
     - 1.55 mW and 47.79 mW
     - p1250_eco1 of b9bee0d
   * - Standard-cell power at SS, idle and workload
     - 4.35 mW (2.33 mW leakage) and 16.79 mW (2.06 mW leakage)
     - p1250 of c5b7ae3
   * - Idle ratio at SS, where it is checked
     - 25.89%, against 15%, missed
     - p1250 of c5b7ae3
   * - Idle ratio at TT, reported
     - 15.01%
     - p1250 of c5b7ae3

Most of the idle power is in the clock buffers that still toggle with every
bank gate closed: 1.30 mW of switching and internal power, of which 0.65 mW in
BUFx12 cells. The flops take 0.48 mW, the hold buffers 0.33 mW, the port
buffers 0.24 mW and the clock gates 0.16 mW, and leakage adds 0.34 mW
(``make idle_breakdown`` on the same idle run).

The sign-off's figures at the workload, 13.54 mW for the standard cells and
31.18 mW for the register files before the added 1.5 mW each, come from a
different window of activity, 7,646.4 ns long, than the ratio's 19.40 mW and
47.79 mW. For your standby budget, count the idle standard-cell power, 2.86 mW,
and the register files' idle power, 1.55 mW from their typical view, or
19.55 mW with the specification's 1.5 mW added to each file as the sign-off
does.

What the figures rest on
========================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Basis
     - Effect on the figures
   * - The register files have a typical Liberty view only
     - Every path that starts or ends at a register file pin, the clock
       arrival at their clock pins, every power figure of theirs, idle or at
       the workload, the power in all and the IR drop are estimates. Their
       timing carries a 10% derate at every corner.
   * - The register files have no layout
     - The GDS holds them as empty cells, and the block's layout checks took
       them as their LEF pins.
   * - One set of RC rules
     - The same parasitics serve SS, TT and FF.
   * - Activity from simulation without cell delays
     - Glitch power is left out of every power figure.
   * - Timing models in func mode only
     - Shift and capture must be timed on the netlist with the mode's
       constraints.
