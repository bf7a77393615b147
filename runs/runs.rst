=============
Run records
=============

Each row is one run of the flow that decided something. Slack is at SS, in ps; hold is the worst
hold slack at the stage; overflow is global routing overflow (not yet run); area is the standard-cell
area without taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core / clk_host (func)
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - p1250, place
     - 4b9a3b4
     - placement
     - +95.6 / +37.9
     - 0
     - not repaired
     - not run
     - not run
     - 60,477
     - 9,716.5
   * - p1250, trial tree
     - 4b9a3b4
     - clock tree (no repair)
     - +24.9 / -38.3
     - -146.2
     - -67
     - not run
     - not run
     - 64,540
     - not recorded
   * - make ci, place
     - 01d36c1
     - placement
     - +62.3 / +0.5
     - 0 (capture bounded resets -546.4)
     - not repaired
     - not run
     - not run
     - 60,646
     - 9,779.2
   * - p1250, repair
     - 098690f on 01d36c1
     - repair after the tree
     - +49.7 / +11.7
     - 0
     - +26.2 SS, +7.6 FF
     - not run
     - not run
     - 68,471
     - 11,364.5
   * - p1250, global route
     - 098690f on 01d36c1
     - global route and repair
     - +5.6 / +6.2
     - 0
     - +31.5 SS, +3.3 FF
     - 1
     - first pass 20,964
     - not recorded
     - not recorded
   * - p1250 on the frozen RTL, place
     - 4b24cac
     - placement
     - +46.3 / +1.5
     - 0
     - not repaired
     - not run
     - not run
     - 61,208
     - 9,828.0
   * - p1250 on the frozen RTL, repair
     - 4b24cac, flow 0cc1744
     - repair in func, capture and shift
     - +16.1 / +13.0
     - 0
     - +16.2 SS, 0.0 FF; shift +9.6 FF
     - not run
     - not run
     - 78,048
     - 12,304.9
   * - p1250 on the frozen RTL, global route
     - 4b24cac, flow 0cc1744
     - global route and repair
     - +16.8 / +10.8
     - 0
     - +24.2 SS, +9.3 FF; shift -8.3 FF (10 endpoints)
     - 0
     - first pass 35,807 (trunk at double width)
     - not recorded
     - not recorded
   * - p1250 on the frozen RTL, detailed route
     - 4b24cac, flow d52521a
     - detailed route (trunk at double spacing)
     - -18.7 / +2.5 (extracted)
     - -122.9
     - -5.0 FF (13 endpoints)
     - 0
     - 0 after 20 iterations (89 min)
     - 80,732 placed
     - 12,579.2
   * - p1250 second pass, repair
     - 4b24cac, flow 2998253
     - repair in func, capture and shift
     - +40.1 / +37.4
     - 0
     - +35.8 SS, +10.1 FF; shift +18.7 FF
     - not run
     - not run
     - 82,740
     - 12,474.1
   * - p1250 second pass, global route
     - 4b24cac, flow 2998253
     - global route, slew and timing repair
     - +18.6 / +18.6 (after the shift session)
     - 0
     - +35.0 SS, +7.9 FF; shift +7.3 FF
     - 0
     - first pass 32,928
     - not recorded
     - not recorded
   * - p1250 second pass, detailed route and ECO
     - 4b24cac, flow 187e25a
     - detailed route, SLVT swap ECO, final
     - +20.0 / +21.8 (extracted; -23.8 / +21.8 before the ECO)
     - 0
     - +5.8 FF
     - 0
     - 0 after 32 passes (78 min)
     - 84,855 placed
     - 12,724.1
   * - p1250 from a clean checkout, repair
     - a75a923
     - repair in func, capture and shift
     - +40.1 / +37.4
     - 0
     - +35.8 SS, +10.1 FF; shift +18.7 FF
     - not run
     - not run
     - 82,740
     - 12,474.1
   * - p1250 from a clean checkout, global route
     - a75a923
     - global route, slew and timing repair
     - +31.9 / +26.8
     - 0
     - +41.3 SS, +20.0 FF; shift +2.8 FF
     - 0
     - first pass 39,324
     - not recorded
     - not recorded
   * - p1250 from a clean checkout, detailed route and ECO
     - a75a923
     - detailed route, SLVT swap ECO, final, sign-off
     - +11.4 / +11.8 (extracted; +0.8 / +11.8 before the ECO)
     - 0
     - +4.6 FF
     - 0
     - 0 after 33 passes (100 min)
     - 84,864 placed
     - 12,724.3
   * - p1250 of 09423ca (gated RTL, tree attempt 1), global route
     - 09423ca
     - global route and repair
     - +26.9 / +25.8 (estimated)
     - 0
     - +36.4 SS, +20.0 FF; shift +11.7 FF
     - 0
     - not run
     - 83,030 after repair
     - 12,548.7 after repair
   * - p1250 of 09423ca, detailed route, ECO and sign-off
     - 09423ca
     - detailed route, SLVT swap ECO, final, sign-off (SIGNOFF FAIL)
     - +24.7 / +18.0 (final; -30.0 before the ECO)
     - 0
     - -1.7 FF in shift at a scan input (sign-off)
     - 0
     - 0 router markers
     - 85,142
     - 12,806
   * - p1250 of 1c94e56 and 74ca501 (tree attempt 2), global route
     - 1c94e56, repair on 74ca501
     - global route and repair
     - +25.2 / +25.2 (estimated)
     - 0
     - +36.5 SS, +20.0 FF; shift +7.5 FF
     - 0
     - not run
     - 83,332 after repair
     - 12,599.5 after repair
   * - p1250 of 74ca501, detailed route, ECO and sign-off
     - 1c94e56, repair on 74ca501
     - detailed route, SLVT swap ECO, final, sign-off
     - +28.7 / +21.6 (final; -22.9 before the ECO)
     - 0
     - +3.2 FF (final)
     - 0
     - 0 router markers
     - 85,431
     - 12,855.8

Run p1250: first full-size placement
====================================

The block was synthesized at CAP_DEPTH 8 with ABC targets of 1.25 ns and 1.0 ns. Both gave the same
netlist, since ABC maps the worst path to 686 ps, below both targets, so the default stays at 1.25 ns.
Synthesis gave 60,121 cells (15,964 DFFHQNx1, 11,831 INVx1, 157 clock gates kept, 12 macros). After
the scan swap the outline was derived from 9,735.9 um2 of standard cells and 3,370.8 um2 of macros at
53% and 1.4 to 1, which gives a core of 186.084 x 133.110 um, larger than the least outline of
164.120 x 118.600 um that the macro row, its channels and the bands need.

::

   Standard cells placed and repaired (no taps or fill): 60477
   Flops: 15964, scan flops: 15926
   Utilization: 53.3% (cells, taps and macros over the core)
   Setup at SS, func mode, place stage (ps)
   clk_core          95.6         0.0         0
   clk_host          37.9         0.0         0

Placed timing meets the milestone's bar (-62 ps on clk_core, -50 ps on clk_host) in func and capture
with margin. The worst clk_host path runs from the ingress slot and order decision through a 72-load
select into the lane record registers (26 levels). The worst clk_core path runs from the restart flag
through the 48-bit count+3 carry chain.

CAP_DEPTH stays at 8, because the capture threshold (CAP_DEPTH - 6) must be at least 2 for the
sustained workload with a response latency of two core cycles. At 60,477 cells the block is above the
planned 50,000; about 10,000 of the cells are inverters behind the QN-only flops. A trial that stores
flops inverted gave 54,460 cells but would need the equivalence check to match inverted registers, so
it was not adopted.

Trial clock tree
----------------

The controllers and root gates are placed at the centroid of their domain's registers, moved into the
nearest ring channel when that centroid falls on the macro row, and upsized. Macro clock pins are taken
off before the tree and hung on the register tree afterwards through their own SLVT buffers. Measured by
the project's own script from each controller input:

::

   Clock tree at SS, from each controller input (ps)
   clock      sinks  macros     min    mean     max   skew  result
   clk_core   11106      12   277.2   306.0   350.8   73.6  missed
   clk_host    4385      12   272.3   286.0   335.2   62.9     met
   pclk         459       0   176.3   185.7   204.7   28.4     met

clk_core misses the 350 ps limit by 0.8 ps on the ungated register branch. With propagated clocks and
no repair, clk_host has -38.3 ps on six clock-gate enables in ingress, where the gates' clock arrives
about 115 ps before the flops that launch the enable. That needs the enable computed a stage earlier
in the RTL. Hold after the tree is -67 ps and was not repaired in this run. Routing was not run.

Run p1250 after the ingress and OCC changes: repair and routing
================================================================

The ingress bank gates now open on registered flags, which removed the clock-gating misses after the
tree, and the host OCC waits five quiet cycles. The flow was extended past the tree. Repair after the
tree reads SS and FF as corners and repairs setup and hold in func and capture with 10 ps margins:

::

   Slack after repair, func mode (ps)
   corner  check        WNS         TNS  failing
   SS      setup       11.7         0.0        0
   SS      hold        26.2         0.0        0
   FF      setup      280.6         0.0        0
   FF      hold         7.6         0.0        0

Global routing on M2 to M7 ended with one overflow. The global routes cost 41 ps of setup on clk_host
and 33 ps of hold at FF, which a second repair on the global routes took back (setup +5.6 ps at SS,
hold +3.3 ps at FF). Clock nets use the signal layers too, because the ring channels leave too few M5
and M7 tracks for the gated trees that cross the macro row.

After repair the clk_core tree is 362.8 ps at SS (79.6 ps of skew), over the 350 ps limit by
12.8 ps, on the ungated register branch (ring read pointers). The first pass of the detailed router
left 20,964 violations after 33 minutes and was still running when this record was written, so the
routed figures, the GDS and the full sign-off are not available yet.

The placed timing of make ci on commit 01d36c1 also showed that the capture mode's bounded reset paths,
which go from the reset ports through the synchronizers' test bypass to the ring occupancy flops,
miss their 1000 ps bound by 64 ps.
That bound assumed one functional period. In capture the tester changes a reset only while scan_en is
high, well before the two capture pulses, so the capture mode now bounds the reset ports by the 4 ns
test pad budget (commit 0c435f0). On the same placement the capture mode's bounded paths then have
+481.7 ps, and the early sign-off still passes.

Run p1250 on the frozen RTL: scan in the stage sequence, routing, ECO and sign-off
==================================================================================

This run takes the RTL of commit 4b24cac (the RTL freeze) through every stage with the flow of
commits 0cc1744 to d52521a. The scan chains are now stitched between placement and the tree,
and shift mode is repaired in a session of its own after repair and after global routing, because
OpenSTA cannot replace an input delay that has a reference pin when the mode changes.

::

   Synthesis: 60,861 cells
   After the scan swap: 61,729 cells, 9,845.9 um2; macros 3,370.8 um2
   Core 186.894 x 133.650 um, die 191.214 x 137.970 um, starting utilization 52.9%
   Placed: 61,208 standard cells, utilization 53.3%
   Placed setup at SS (func and capture): clk_core +46.3 ps, clk_host +1.5 ps
   Scan: 32 chains, clk_core 24 x 462..463, clk_host 6 x 730..731, pclk 2 x 230 flops

The tree builder no longer puts its double-spacing rule on the root net of every gated branch
(555 nets, most of them on M2 and M3 among the cell pins); only the 15 trunk nets carry a rule.
With that, the detailed router's first pass took 18 minutes instead of 38, and its second 18
instead of 54, for about the same number of first-pass markers (35,807 against 36,082).

::

   After repair (func and capture, SS and FF, then shift):
     78,048 standard cells, 12,304.9 um2, SLVT 5.1%
     func/capture: setup +13.0 ps (SS), hold +16.2 ps (SS), 0.0 ps (FF)
     shift: 1,098 hold buffers, hold +19.5 ps (SS), +9.6 ps (FF)
   Global route: 0 overflow
     after repair, func/capture: setup +10.8 ps (SS), hold +24.2 ps (SS), +9.3 ps (FF)
     shift after its repair: hold +20.7 ps (SS), -8.3 ps (FF) on 10 endpoints
   Clock trees on the global routes, SS (project's report):
     clk_core 344.5 ps, skew 64.8 ps; clk_host 331.6 ps, skew 81.6 ps; pclk 224.6 ps, skew 55.4 ps
     worst sink slew 135.6 and 173.3 ps, at register file clock pins

Most of the 7,700 hold buffers of the repair sit on the register files' input pins, which need
about 50 ps of hold at every corner.

The first detailed route kept the trunk at double width. After 16 iterations 45 markers were left,
33 of them Rect Only on the trunk nets, where the kit's RECTONLY rule breaks at each joint of a
wide wire with a via or a pin. That route was stopped, and the route stage now keeps the trunk's
double spacing at the default width (design review I12).

The second detailed route, with the trunk at double spacing and the default width, ended with no
marker after 20 iterations in 89 minutes (8 threads, 28 GB at its peak). On the extracted wires the
routed database misses setup by 18.7 ps on 8 clk_core endpoints at SS and hold by 5.0 ps at FF.

The ECO stage was meant to mend those and to move each register file clock buffer beside its pin.
In this OpenROAD a timing repair on the routed database stopped in each form tried (RSZ-0074 with the
stored global routes, EST-0104 with the extracted wires beside an estimate), and with the clock fixes
alone the router's first pass over the routed database counted 1.2 million markers and was stopped.
The ECO stage therefore only extracts and reports for now, and the final database is the routed one.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` on this run (flow commit 8437508) built the views and ran
``signoff run`` in full on the final database and GDS, all three modes at SS, TT and FF, beside the
project's own checks: 53 minutes in all at ``-j 6``. The verdict is SIGNOFF OPEN: 22 checks pass,
6 are open (ir, drc, slack, clocks, electrical, constrained), each with its row in signoff/pending,
and 6 do not apply (rebuilt, frozen, antenna, levels, faults, and record, whose figures this run
wrote to runs/signoff.csv). Of the project's own checks and their failure tests 11 pass and the idle
ratio (29.9%) is open. Excerpt in runs/signoff_p1250.txt.

An earlier full run of the same routed database through the ECO stage as it then was failed LVS on
17 M2 shapes: the stage had written its database after the extraction, which drops the router's
patches. The stage now writes it first, and the final DEF equals the one written straight from the
routed database, whose own full run had given the same 22 passes.

::

   placed cells 80,732, cell area 12,579 um2, core 24,978 um2, utilization 64.3%
   wire 556,979 um, 860,334 vias, router markers 0
   power 94.57 mW (macros 77.65 mW by the specification's 1.5 mW each; standard cells 16.93 mW)
   clock latency 436 ps (largest mean arrival, shift mode at SS), clock slew 72.9 ps at TT
   setup -18.7 ps (SS), hold -5.0 ps (FF), IR drop 3.44%
   idle ratio 29.9% (6.73 of 22.52 mW of standard-cell power at TT)
   clock trees (project's report, extracted wires): 27 of 27 domain, mode and corner cases met,
   worst insertion 341.0 ps, worst skew 74.9 ps

Run p1250, second pass on the frozen RTL: grid, tree and repair for the sign-off misses
=======================================================================================

This run takes the same RTL (commit 4b24cac) through the flow of commits 2998253 to 1c14145, which
answer the six open items of the first full sign-off. Synthesis gave the same netlist as before
(60,861 cells, byte for byte), and placement the same 61,208 cells.

Power grid. The sign-off drop sat in the macro row, where current ran up to about 10 um along the
0.12 um M5 straps to the next stacked via up to M8; with M5's resistance set to nearly zero the old
grid's drop fell from 3.44% to 1.40%, while M6 hardly mattered. The M6.W.2 markers came from the
M5-M8 via stacks, whose M6 pads are 1.146 um tall. The new grid has M5 straps every 2.7 um, narrow
M7 straps every 11.52 um, a 1.6 um M8 and M9 mesh every 5.4 um (34 VDD and 35 VSS pins on M9), and
connects each strap layer only to the next (-cut_pitch 0.078 from M6 to M8, 0.114 from M8 to M9).
With sign-off's own instance power and layer resistances, OpenROAD's analyze_power_grid on the old
grid gave exactly sign-off's 3.44% and 3.23%, and on the new grid 1.13% and 1.23%. The kit's deck,
run from M3 and V2 upwards on a layout of the grid alone, found 455 M6.W.2 markers on the old grid
and none on the new one, and no V6 to V8 spacing, width or enclosure markers. The straps take about
20% of the M5 tracks and 7.5% of the M7 tracks.

Clock tree. The 30 register clock pins over 60 ps were already over it at the tree stage's own
estimate: the tree builder clusters registers only on nets of 200 or more loads, and ends a smaller
gated branch at 15 registers a leaf however far apart they sit (for example 6 capture flops over
44 x 44 um on one buffer). The stage now builds with BUFx12 leaves, clusters the gate pins (10 within
80 um), adds no dummy loads, places each register file clock buffer beside its pin, takes out the
balancing chains between each clock port and its controller's own flops (16, 16 and 9 buffers), and
splits each leaf net whose register pins read over 35 ps at SS onto a copy of its buffer on the same
input net (70 copies). At the stage's estimate the worst register clock pin is 34.8 ps and the worst
register file clock pin 34.3 ps at SS (83.2 and 196 ps before); the tree has 2,892 cells against
4,010. The project's clock report meets all 27 cases at the tree stage, worst insertion 344.8 ps
(clk_core, shift, SS), worst skew 70.5 ps.

Repair before routing. The 1,510 slew misses sat on 100 nets, most of them placement buffers with
55 to 101 loads. All existed at the repair stage with the same loads; the placement estimate put
every one of those pins at or under 320 ps, the global routes put 567 over, and the extracted wires
1,510 (extracted over global-route slew: median 1.17, at most 1.48; over the placement estimate:
median 1.39, at most 3.05). The setup miss ran through one of those nets (716 ps of input slew). The
repair stage now limits fanout to 24 and keeps a 20% slew margin, and the global-route stage runs
two passes of slew repair on the global routes with a 30% margin before its timing repair, whose
margins are 25 ps of setup and 20 ps of hold.

::

   After repair: 82,740 standard cells, 12,474.1 um2, SLVT 3.8%
     func/capture: setup +37.4 ps (SS), hold +35.8 ps (SS), +10.1 ps (FF)
     shift: hold +39.7 ps (SS), +18.7 ps (FF)
   Global route: 0 overflow, 85,142 nets, 715,124 um
     slew repair: 258 then 15 violations on the global routes, 482 buffers
     func/capture after repair: setup +25.2 ps (SS), hold +42.0 ps (SS), +20.0 ps (FF)
     after the shift session: func setup +18.6 ps (SS), hold +7.9 ps (FF); no slew or
     capacitance violator
   Detailed route: 0 markers after 32 iterations, 78 minutes (8 threads, 30 GB at its peak),
     908,487 vias
   Extracted, before the ECO: setup -23.8 ps at SS on 21 func endpoints (-4.4 ps on one in capture),
     hold +5.8 ps at FF, no slew or capacitance miss

The setup misses on the extracted wires run from the core peer synchronizer's last stage through a
chain of eight buffers (fanout 24 each, up to 195 ps of slew) to the capture merge's select
registers; at global route, after the shift session, the worst func setup slack had read +18.6 ps.

The ECO stage as committed in 79b151d repaired those on the extracted wires (30 slew buffers, 3
resizes, 10 hold buffers; 40 cells, 92 nets to route again) and rerouted incrementally. The detailed
router stopped once on a scan enable pin without an access point (DRT-1231, u_capture.age[4]); on the
second attempt its first pass left 1,703 markers, and it held at 454 markers from its eighth pass through all 41
iterations, about 40 minutes at 31 GB, before the script failed on a marker file name that it did not
substitute. That database was not used. The stage now swaps each LVT cell of a path under 10 ps of
setup slack for its SLVT twin (commit 187e25a), which keeps footprint, pins and wires: 110 cells in one
round, setup at SS from -23.8 to +21.8 ps in func and capture, hold unchanged at +5.8 ps at FF, on the
routed database's extracted wires, in 7 minutes.

The tree stage's two walks through the tree buffers are now one procedure (commit 79b151d); rerun
from this run's scan database, the stage wrote a database whose DEF is byte for byte the one of this
run, so the later stages were kept.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` on this run built the final database, the GDS and the views
and ran ``signoff run`` in full beside the project's own checks (32 minutes at ``-j 6``). Every check
of the sign-off command passed; the verdict was SIGNOFF FAIL only because signoff/pending still held
the rows of the first pass's misses (slack, electrical, clocks, ir and drc), under which nothing
failed any more. With those rows removed, ``signoff run signoff/erb.toml -j 8 --record`` on the same
files gave SIGNOFF PASS: 28 checks passed and 6 did not apply (frozen, antenna, rebuilt, levels,
faults, record). Excerpt in runs/signoff_p1250.txt, figures in runs/signoff.csv.

::

   placed cells 84,855, cell area 12,724 um2, utilization 64.9%
   wire 576,358 um, 908,487 vias, router markers 0, DRC 0 (52,556 markers of the kit's stock rules)
   setup +21.8 ps (SS, func and capture), hold +5.8 ps (FF)
   clock slew 46.2 ps at TT, clock latency 408 ps (largest mean arrival, shift mode at SS)
   IR drop 1.22% (8.54 mV)
   power 92.08 mW (macros 77.65 mW by the specification's 1.5 mW each)
   mutants 96.7%, in control logic 90%; coverage 100% of lines and branches

The project's own checks in the same run: the first pass of ``make signoff`` found the scan chain
check and the shift simulation failing on the final database, because the chain check knew only the
LVT scan flops and the ECO had swapped 30 of them to SLVT. With the twins counted (commit 3bb6642)
both pass. Of the 12 own checks and failure tests, 10 pass and 2 are open with their pending rows:

::

   idle ratio 28.8% (5.56 of 19.31 mW of standard-cell power at TT) against 15%
   clock trees (project's report, extracted wires): 24 of 27 cases met; clk_core at SS
   358.1 ps of insertion (361.7 ps in shift) against 350, and 84.9 ps of skew against 80

Run p1250 from a clean checkout: make signoff in one piece
-----------------------------------------------------------

``make signoff`` ran in a fresh clone of commit a75a923 with an empty build folder, on 8 threads
beside other work on the same machine. It built every stage from the RTL (synthesis, floorplan,
placement, scan stitching, the tree, repair, global and detailed routing, the ECO, the final
database, the GDS and the views) and then ran ``signoff run`` in full beside the project's own
checks, in 207 minutes: 168 to the views, of which the detailed route took 100 (30.8 GB at its
peak), and 39 for the sign-off and the own checks. Stage reports in runs/stages_p1250_clean.txt.

The synthesized netlist and the placed, stitched and tree stage databases are byte for byte those
of the second pass. The repaired database differs in its bytes but not in its slack figures, and
from global routing on the figures move by a few ps. The ECO swapped 18 cells to SLVT (110 in the
second pass).

``signoff run`` gave SIGNOFF PASS: 28 checks passed in all three modes at SS, TT and FF, and none
is open. The record check compared 21 figures with runs/signoff.csv and all lie within its bounds,
so the file was not renewed. The lock check did not apply in the clone's folder, which has no lock
beside it; ``signoff lock`` in the project's folder gave LOCK PASS. Excerpt in
runs/signoff_p1250.txt.

::

   placed cells 84,864, cell area 12,724 um2, utilization 64.9%
   wire 576,430 um, 907,558 vias, router markers 0, DRC 0 (52,189 markers of the kit's stock rules)
   setup +11.8 ps (SS, func and capture), hold +4.6 ps (FF)
   clock slew 52.2 ps, clock latency 401 ps (largest mean arrival, shift mode at SS)
   IR drop 1.22% (8.54 mV)
   power 92.09 mW (macros 77.65 mW by the specification's 1.5 mW each)
   mutants 29 of 30, in control logic 17 of 20 (one more proved equivalent); coverage 100% of
   lines and branches

Of the project's 12 own checks and failure tests, 10 pass and 2 stay open with their pending rows:

::

   idle ratio 28.8% (5.57 of 19.33 mW of standard-cell power at TT) against 15%
   clock trees (project's report, extracted wires): 21 of 27 cases met; clk_core at SS
   366.2 ps of insertion (369.9 ps in shift) against 350 and 91.6 ps of skew against 80,
   and 80.7 ps of skew at TT (runs/clock_tree_final_p1250.txt)

The tree stage's estimate of the same tree read 341.6 ps and 70.5 ps at SS in func mode, and the
estimate from the global routes 373.3 ps and 99.2 ps: the extracted wires lie between the two
(design review I13).

Gated RTL after the freeze: the idle ratio
==========================================

Run p1250 from a clean checkout read an idle ratio of 28.8% (5.57 of 19.33 mW of standard-cell power at
TT) against 15%. Its idle run left 940 flops on the root gates clocked (ring pointers, requests, Gray
copies and counts, the replay slices', queues', merge's, drain's and ingress's control), with the trees
to them. Commit 74a1f7b gives each of those units a clock gate at the bank-gate level, one level below
the root gate, whose enable is high on every edge that can change the state it clocks; the ring sides'
gates also gate the register files' clock pins. The flops left on the root gates fell from 940 to 218.
Function checks on that commit: ``signoff run --only lock,design,bench,coverage,mutants`` passed (bench
17 of 17, mutants 28 of 30 and 17 of 20), and the clock controller bench and the four-state run passed
and failed on their faults. The gate-level runs, equivalence and crossings on the new netlist are those
of the sign-off runs below.

.. list-table::
   :header-rows: 1

   * - Run
     - Idle
     - Workload
     - Ratio
   * - p1250 of a75a923 (RTL of 4b24cac)
     - 5.57 mW
     - 19.33 mW
     - 28.8%
   * - p1250 of 09423ca (gated RTL, tree attempt 1)
     - 3.13 mW
     - 19.20 mW
     - 16.31%
   * - p1250 of 74ca501 (gated RTL, tree attempt 2)
     - 3.13 mW
     - 19.64 mW
     - 15.94%
   * - p1250 of 523b1a9 (gated RTL, tree attempt 3, free-running buffers shrunk)
     - 2.86 mW
     - 19.36 mW
     - 14.78%

Each figure is the project's ``make idle_ratio`` on the final netlist and extracted wires of its run,
standard cells only, at TT. The idle run keeps both fast clocks running with the clock-on bits set, the
rings full and no ticks.

The clk_core tree: stage report and wire calibration
====================================================

runs/clock_stages_p1250.txt lists the earliest and latest register path of each fast domain on run
p1250's final database and SS parasitics, cell by cell. From the clk_core controller input to the root
gate output took 68.6 ps (ICGx4, OR2x6, ICGx4). Each gated register then sat three BUFx12 levels below
the root gate and three more below its bank gate, since the tree builder puts a buffer at the head of
every clock net, gate outputs included. The latest register was a synchronizer on the ungated branch,
behind 112 ps of balancing buffers and a BUFx12 tree of its own four levels deep across the core. The
earliest sat at 274.6 ps.

runs/clock_wire_calibration_p1250.txt estimates that same final tree from its placement with several
clock wire values and compares with its extraction. M5's values, the tree stage's until then, read
clk_core 343.2 ps and 70.4 ps of skew and clk_host 324.5 and 63.1, against 366.2/91.6 and 334.2/71.5
extracted. M3's values (0.0363 kohm and 0.154 fF per um) read 362.8/83.3 and 334.5/67.7, the closest
of the candidates over both domains (errors of -3.4, -8.3, +0.3 and -3.8 ps), so the tree stage now
uses them. On the new trees the tree stage still read about 10 ps of insertion and skew less than the
extraction on attempt 1, and 10 and 3 ps less on attempt 2: the repair, the hold buffers and the
legalization move the leaves after the tree stage, which a calibration on one finished tree cannot
see.

Gated RTL and the first tree of its own (run p1250 of 09423ca, attempt 1)
-------------------------------------------------------------------------

The stage report of run p1250's final database (runs/clock_stages_p1250.txt) showed where the
clk_core tree spent its budget. From the controller input to the root gate output took 68.6 ps.
Every gated register sat three BUFx12 levels below the root gate and three more below its bank
gate, because the tree builder puts a buffer at the head of every clock net. The latest register
was a synchronizer on the ungated branch, behind 112 ps of balancing buffers and a tree of its own
four levels deep across the core.

Commit 09423ca took the builder's root buffer off every gate output (ICGx4 at the bank level,
ICGx8DC at the root), rebuilt the balancing chains from HB4 delay cells and BUFx4, trimmed the
chains on the latest paths towards 325 ps and padded early bank gates. It also moved the clock wire
estimate to M3's values (runs/clock_wire_calibration_p1250.txt). The whole flow ran from a clean
checkout of that commit (with the gated RTL of 74a1f7b and the frozen outline), and the sign-off
command ran in full.

::

   tree stage (calibrated estimate)  clk_core 346.3 ps, skew 82.8   clk_host 304.1, 70.8
   global routes                      clk_core 358.7, 89.2          clk_host 315.9, 69.5
   extracted, SS                      clk_core 356.9 (361.7 in shift), 92.9   clk_host 314.4, 68.4
   clock report                       24 of 27 cases met (21 on run p1250); clk_core misses at SS
   idle ratio                         16.31% (3.13 of 19.20 mW at TT), from 28.8%
   hold buffers                       9,652 + 571 after the tree, 1,248 in shift, 297 on the global routes
                                      (run p1250: 1,259 + 299, 1,076 and 572)
   sign-off                           SIGNOFF FAIL: slack (hold in shift at FF, -1.7 ps from scan_in[27]
                                      to a replay slice's SI, 2 endpoints) and record (power 62.7 mW
                                      against 92.1 recorded, wire length and excepted endpoints moved)

The trim could not move the ungated branch: its own tree spread its registers over about 70 ps, so
taking out any chain cell would have put its earliest register below the skew floor. The latest
register after extraction was a replay read register behind a ring's read gate, reached through a
balancing buffer that the power step had shrunk to BUFx4 while it drove 87 um of wire (43.9 ps) and
an ICGx4 with 16 loads (49.5 ps). The register files now sit on their ring sides' gates without a
tree level of their own, which moved their clock pins against the launching registers and took the
hold repair from 1,259 to 9,652 buffers.

Ungated leaves on the trunk, padded leaves (run p1250 of 1c94e56, attempt 2)
----------------------------------------------------------------------------

Attempt 1 showed two causes that trimming could not reach: the ungated registers' own tree, whose
spread blocked every chain cell above it, and branches left short after the root buffers came off.
Commit b6bba1e hung each ungated leaf buffer below a root gate on the nearest trunk net that feeds
bank gates and took the separate tree and its chain out, split tree nets whose wire delays a load by
more than 15 ps, gave ICGx8DC to bank gates whose branch spans more than 60 um, and padded leaf
buffers whose registers arrived more than the skew target before the latest. A chain cell that early
registers below it would block is now taken out after those leaves are lifted. Commit 349d9c8 left
the trunk without a stage budget and set the skew target to 60 ps, and commit 1c94e56 puts a
trimmed cell back when taking it out made the latest register later (which happened on this
placement: 333.5 ps became 342.1 ps).

The run started from a clean checkout of 1c94e56. Hold repair after the tree stopped with RSZ-0060
after 14,331 buffers, so commit 74ca501 let it add up to 40% of the cells, and the run went on from
the repair stage in the same folder; the synthesized netlist, placement, chains and tree are those
of the clean checkout, and no file that they depend on changed. The sign-off step ran with --record,
since the gating moved the power and wire figures that runs/signoff.csv held.

::

   tree stage (calibrated estimate)  clk_core 326.9 ps, skew 67.8   clk_host 303.5, 56.5
   extracted, SS                      clk_core 336.8 (341.1 in shift), 71.2   clk_host 313.7, 63.7
   extracted, TT and FF               clk_core skew 57.7 and 52.9
   clock report                       27 of 27 cases met; stages at SS: shared 66.8 of 75 ps,
                                      branch 162.2 of 190, ungated 247.4 of 275, trunk 208.2
   setup, hold (final database)       +21.6 ps at SS (-22.9 before the ECO swapped 336 cells to SLVT),
                                      +3.2 ps at FF in func
   hold buffers in the final database 17,336 (17,556 on run p1250 and 17,367 on attempt 1)

The tree stage missed its own targets by 1.9 ps of insertion and 2.8 ps of skew on clk_core, and the
extracted tree met the specification's 350 and 80 ps with 13.2 and 8.8 ps to spare. The latest
clk_core register after extraction is a counter bit behind its count gate, reached through the trunk's
balancing cells (runs/clock_stages_74ca501.txt); the shrunk BUFx4 balancing cells that drive long wires
(36.7 ps on 50 um) are the next place to take delay out. RSZ-0032 counted 15,449 hold buffers in the
first repair pass against 9,652 on attempt 1, but the final databases hold about the same number as
run p1250's, so moving the register files' clock pins onto their gates did not add hold buffers in the
end. The repair and ECO stages aim at 40 ps of setup and 20 ps of hold after the tree, 25 and 20 on
the global routes, and 10 ps of setup on the extracted wires.

Sign-off of run p1250 of 74ca501
--------------------------------

The sign-off step ran as ``make signoff SIGNOFF_RECORD=--record`` once the views were written, since
the gating moved power (92.08 to 63.01 mW, the register files' clocks now gated) and wire length
beyond runs/signoff.csv's bounds; attempt 1 had failed its record check for that reason. The sign-off
command took 36 minutes and gave SIGNOFF FAIL on one check, with 26 passed. Excerpt in
runs/signoff_74ca501.txt.

::

   fail drc: rule V1.S.2, 1 marker (corner-to-corner spacing of two V1 cuts with M2 end caps, 23 nm)
             at (120.59, 48.97); the deck ran on 56 of the die's 280 windows
   slack: setup +21.6 ps (SS), hold +5.1 ps (FF), 54 of 54 items
   clocks 27 of 27, electrical, routing, LVS, equivalence, gate-level runs, crossings, rtl: pass
   power 63.01 mW (register files 49.18 mW, an estimate from their typical view), IR drop 0.90%
   coverage 100%, mutants 28 of 30 and 17 of 20
   placed cells 85,431, SLVT 4.62%, cell area 12,856 um2, die area 26,381.8 um2 (the locked goal)

Of the project's own checks, 10 passed with their failure tests and the idle ratio stayed open. The
clock tree check passed, and the own-check summary asked for its pending row to go, which the commit
that records this run does. The marker lies below the macro row, where the router reported no
violation, so the router's rules miss this via spacing; the next step is a scripted reroute of the
nets at that point and the sign-off run again. Run p1250 of a75a923 had no such marker.

Reroute of the V1.S.2 marker on run p1250 of 74ca501
----------------------------------------------------

The detailed router works from the technology LEF, which does not hold the kit's V1.S.2 rule (the
corner-to-corner spacing of two V1 cuts with M2 end caps), so the marker at (120.59, 48.97) came
with 0 router violations. The marker lies on the clock pin of a capture queue's entry gate
(ICGx8DC), where the leaf clock net's V1 stood at (120.573, 48.951). Commit a115fb1 added the
reroute stage between detailed routing and the ECO, which reads flow/reroute_sites.txt.

Both tries ran on the routed database of run p1250 of 74ca501 with that one site listed (the
committed list stays empty, since a site belongs to one routing), then the ECO, final and GDS stages,
then ``signoff run signoff/erb.toml --only drc`` with an output folder of its own:

.. list-table::
   :header-rows: 1

   * - Try
     - Router
     - Sign-off drc
   * - Mirror the cell under the site in place (a115fb1), 25 nets routed again
     - 0 violations
     - fail: V1.S.2 at (120.58, 48.97); the clock pin spans most of the cell, and the router took a
       point 10 nm from the old one
   * - Block V1 and V2 within 60 nm of the site (523b1a9), 25 nets routed again
     - 0 violations
     - pass, on the same 56 of 280 windows

Each reroute took 40 to 50 minutes on 6 threads beside other runs, most of it in the router's first pass over the whole
block. Excerpt in runs/drc_reroute_74ca501.txt.

Free-running clock buffers shrunk at the tree stage (run p1250 of 523b1a9, attempt 3)
-------------------------------------------------------------------------------------

Attempts 1 and 2 left the idle run with 3.13 mW of standard-cell power. ``make idle_breakdown`` on run
p1250 of 74ca501 (runs/idle_breakdown_p1250.txt) put 1.40 of its 2.79 mW of switching and internal
power in BUFx12 clock buffers, 157 of which still toggle with every bank gate closed: the port
buffers, the trunk from the root gates with its balancing cells, the ungated leaves and the free
clocks. Most of that is the cells' internal power, which a smaller cell lowers whatever its load. On
that final netlist, those 157 cells as BUFx8 read 14.76%, as BUFx10 15.27%. The rest is not the
tree's: 0.48 mW in flops (the 563 ungated ones and the data pins of the port registers, which the
idle run's random port data toggles), 0.29 mW in hold buffers and 0.24 mW in port buffers on those
same port paths, and 0.16 mW in the clock gates' own clock pins.

Commit 523b1a9 (after 69da38f) ends the tree stage with a step that takes each of those buffers in
clk_core, clk_host and pclk to the smallest of BUFx12, BUFx8 and BUFx4 that keeps every clock pin
below it no later than its domain's latest pin and its loads' slew within 35 ps, timed as the clock
report times the tree. A first version timed each swapped cell without its wires, since swapMaster
drops a cell's nets' estimated parasitics, and the clock report then read clk_core at 343.4 ps and
80.6 ps on run p1250's tree; the step now estimates the cell's nets again after each swap. On run
p1250's tree the fixed step read 325.3/66.9 and 302.9/58.1 ps and, with its swaps put into the final
netlist of run p1250, an idle ratio of 14.80%. The whole flow then ran from a clean checkout.

::

   buffers shrunk            clk_core 38 of 64, clk_host 25 of 37, pclk 47 of 52
   tree stage (estimate)     clk_core 328.9 ps, skew 68.5   clk_host 304.7, 60.7   pclk 205.4, 34.0
   extracted, SS             clk_core 338.2 ps (342.6 in shift), skew 71.6   clk_host 320.0, 68.3   pclk 227.2, 44.7
   clock report              27 of 27 cases met; stages at SS: shared 67.4 of 75 ps, branch 164.0 of 190,
                             ungated 253.1 of 275, trunk 208.6
   idle ratio                14.78% (2.86 of 19.36 mW at TT), from 15.94% on attempt 2: met
   hold buffers (final)      17,274 (17,336 on attempt 2)

The tree stage read 2.0 ps more insertion for clk_core than attempt 2 (328.9 against 326.9 ps): the step
times the tree in the tree stage's own session, which reads the latest pin about 7 ps later than a
new session on the saved database, so branches moved up towards a ceiling that the clock report does
not see. The extracted trees kept 7.4 ps of insertion and 8.4 ps of skew to spare on clk_core (28.8
and 11.7 ps on clk_host). Of the idle run's 0.27 mW saved, the workload lost 0.28 mW as well, since
the same buffers run there. What the idle run still spends is in runs/idle_breakdown_523b1a9.txt.

Sign-off of run p1250 of 523b1a9: make signoff in one piece
-----------------------------------------------------------

``make signoff`` ran in a fresh clone of commit 523b1a9 with an empty build folder and signoff/pending
empty, on 8 threads, in 4 hours 37 minutes beside other runs: synthesis to global routing in 73
minutes, detailed routing in about 120, the ECO, final database, GDS and views in about 35, and the
sign-off command with the own checks in 50. Excerpt in runs/signoff_523b1a9.txt.

::

   sign-off command     SIGNOFF PASS: 28 passed; not applicable: lock (no lock folder beside the
                        clone), frozen, antenna, rebuilt, levels, faults; record within runs/signoff.csv
   own checks           16 of 16 passed, each failure test among them
   slack                setup +14.7 ps (SS, func and capture), hold +7.8 ps (FF); the ECO swapped 344
                        cells to SLVT on the extracted wires
   drc                  pass, on 56 of the die's 280 windows; the reroute stage had no site to mend
   clocks               27 of 27 cases; clk_core 342.6 ps (shift, SS) and 71.6 ps of skew
   idle ratio           14.78% (2.86 of 19.36 mW at TT)
   power                62.73 mW (register files 49.18 mW, an estimate from their typical view),
                        IR drop 0.90%
   cells                85,356 placed, SLVT 4.6%, cell area 12,836 um2, wire length 593,010 um
   abstract check       pass; setup differs by up to 49.7 ps at SS against a margin of 50 ps
                        (runs/abstract_check_523b1a9.txt)

This run closes design review I11. The clock trees are recorded stage by stage in
runs/clock_tree_final_523b1a9.txt, the idle run by class of cell in runs/idle_breakdown_523b1a9.txt,
and the layout by unit in runs/final_units_523b1a9.png and runs/place_units_523b1a9.png, with the
clk_core tree by level in runs/clock_tree_523b1a9.png.

Release 1.0: the release bars on run p1250 of 523b1a9
------------------------------------------------------

``signoff run signoff/erb.toml --release`` ran on the build folder of the clean
``make signoff`` of commit 523b1a9 above, with its own output folder. It gave
SIGNOFF PASS with the same 28 checks passed and the same figures as that run
(excerpt in runs/release_523b1a9.txt). The lock check, not applicable there
since no lock folder stands beside that checkout, passed on its own
(``--only lock``) on a checkout of 523b1a9 that has one. Commit 523b1a9 is
release 1.0.

A release run of commit 78b1998, whose flow and RTL are those of 523b1a9, was
started from a clean checkout and stopped in detailed routing when bench run
gates found the fault of design review I14, since its result could only repeat
run p1250 of 523b1a9.

The fixed RTL and the tree stage (commits 68c7e86 and db078a4)
----------------------------------------------------------------

Commit 68c7e86 makes the register unit require a domain's clock-on bit as well
as its open gate before an access, and adds bench run gates to the sign-off
list. On it, ``signoff run --only lock,design,bench,mutants`` passed (bench 18
of 18 items, the mutants check with the same five survivors) and ``.ci/run``
passed (4 passed, 0 failed) on a clean checkout.

Its run p1250 from a clean checkout stopped in the tree stage: the legalizer
after the leaf splits could not place the core controller's clock gate
(DPL-0017). The synthesized netlist had 61,418 cells against 61,307, and
placement put the register centroids so that the clk_core and clk_host fences
traded ring channels (clk_core at 109.0, 65.8 um instead of 82.2, 66.3). Cell
positions printed after each step of the tree stage showed that the tree
builder itself moves each controller's OR and root gate towards their loads
and out of the fence: the core OR went from 106.5 to 74.9 um in x, 31 um from
its fence, beyond the legalizer's reach of 500 sites (27 um). On run p1250 of
523b1a9 the same cells lay inside their fences after the tree stage, so either
they moved less or the legalizer brought them back; the tree stage's own steps
were not printed there. Commit db078a4 puts every fence member that lies outside its
fence at the fence's centre right after the tree builder.

Further DRC draws on release 1.0
--------------------------------

The sign-off's drc check runs the kit's deck on 56 of the die's 280 windows of
10 um, and ``--seed`` draws others. Five further draws on the build of run p1250
of 523b1a9 (seeds 2 to 6, ``--only drc``) passed but one: seed 4 found one
V1.S.2 marker at (124.69, 49.51) um, of the same rule as the marker that the
reroute stage cleared on run p1250 of 74ca501. Release 1.0 keeps it; it is
listed in the release notes and the README.

Run p1250 of db078a4: the fixed RTL from a clean checkout
----------------------------------------------------------

``make final views`` ran from a clean checkout of commit db078a4 with an empty
build folder. The tree stage moved 5 controller cells back into their fences
and read clk_core at 334.5 ps with 70.8 ps of skew (328.9 and 68.5 ps on
523b1a9); the shrink step made 41 of 61, 28 of 35 and 46 of 51 free-running
buffers smaller. After repair at global route, setup was +21.1 ps and hold
+20.0 ps in func mode, with no overflow.

Detailed routing converged more slowly than on 523b1a9: 1,276 markers after the
third optimization pass against 458, 7 at the nineteenth, about 2 h 35 min in,
and still 7 when the router's cap of 40 passes ended the stage. The markers of the tenth
pass (235) lay in two 10 um squares under capture ring 1's macros, x 100 to
120 um and y 40 to 50 um, on signal nets of the capture slices (shorts and end-of-line
keep-outs on M2 to M5). The V1.S.2 markers of runs p1250 of 74ca501 and
523b1a9 lie in the same band. On this placement the clk_core and clk_host
fences traded channels, so the clk_core controller sits in the channel at
109.0 um between capture ring 1's macros, just above that band. Whether its
double-spaced trunk nets add to the band's crowding was not checked. The run went on through the ECO stage, which swapped 229 cells to SLVT (func
and capture setup at SS, hold at FF), to the final database (the flow's own
timing: setup +14.6 ps at SS, hold +4.5 ps at FF) and the views. The clock
report on the final database met 24 of 27 cases: clk_core at SS has 90.3 ps of
skew against 80 ps in all three modes (252.2 to 342.4 ps from its controller,
latest register ``u_regs.core_receive.restarted``), so the own clock tree check
fails. The sign-off command ran on it, as ``make signoff`` and with
``--release``, side by side, in about 30 minutes (excerpt in
runs/signoff_db078a4.txt):

::

   sign-off command     SIGNOFF FAIL in both runs: 28 passed (lock among them); failed: routing,
                        5 of 10 items (the router's 7 markers: 6 at x 110 to 114 um, y 48 to 50 um,
                        and one between VDD and a signal net at 71.3, 5.6 um)
   drc                  pass on the default draw
   slack                setup +14.6 ps (SS), hold +4.5 ps (FF); the ECO swapped 229 cells to SLVT
   own checks           14 of 16 passed; failed: clock tree (clk_core skew 90.3 ps at SS) and
                        the abstract check (setup differs by 61.77 ps at SS against the 50 ps margin)
   idle ratio           14.30% (2.77 of 19.38 mW at TT), met
   power                62.68 mW; SLVT 4.81%

So the fixed RTL needs another layout attempt: the crowded band under capture
ring 1 (where the clk_core fence now sits in the ring channel), the clk_core
skew at SS, and the abstract margin, which this placement's port paths exceed
by 11.8 ps.
