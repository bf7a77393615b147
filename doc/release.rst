======================
Horsforth-ERB releases
======================

Release 1.1
===========

Release 1.1 is commit b9bee0d of the repository. It corrects design fault I14
of release 1.0 by a functional ECO on release 1.0's final database, rebuilt,
mends release 1.0's V1.S.2 marker in the same ECO, and hands off early and late
timing models that a chip top can time hold on. Every figure in this part is
from run p1250_eco1 of commit b9bee0d, ``make release`` in one piece from a
clean checkout with an empty build folder, unless its row says otherwise. The
records are in ``runs/signoff_b9bee0d.txt`` and ``runs/release_b9bee0d.txt``.
Commit b9bee0d builds from the same files as fae96e5, the commit of the
release's first run, and adds only records and documents.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Change
   * - RTL
     - None in ``rtl/``, which is release 1.0's. ``eco/i14_available.patch``
       adds each domain's clock-on bit to the register unit's access check, as
       the interface specification, section Access, states. ``make eco1``
       applies it to a copy of the RTL in the ECO's run folder and synthesizes
       that copy with the unchanged synthesis script.
   * - Layout
     - ECO 1 (``eco/eco1.tcl``) works on the base's final database, which is
       release 1.0's rebuilt. It finds the access check by query, from the gate-state
       and clock-on registers through buffers and inverters to the one pin
       whose logic reaches the access state, and adds one OR2x2 for each domain
       on the sites of a fill cell next to that pin. Every other cell stays
       locked where it was. The touched nets are routed again incrementally,
       with the flow's timing ECO and final stages after them.
   * - DRC marker
     - ECO 1 blocks the cuts V1 and V2 at release 1.0's V1.S.2 site, (124.69,
       49.51) um, listed in ``eco/reroute_sites.txt``, and routes again the two
       nets whose pins reach into the site: a clk_core leaf net and the gated
       clock of a capture queue entry. That is a metal-only change.
   * - Timing models
     - Each corner now has ``erb_CORNER_min.lib`` and ``erb_CORNER_max.lib``,
       with the block's derates carried into every delay and the earliest and
       latest clock-to-output arc. Their constraints set each input's
       transition. The integration guide, section Timing on the models, gives
       the settings of a top timed on them.
   * - Sign-off
     - ``signoff/erb_eco1.toml`` signs off ECO 1, the delivered database. It
       includes the same locked limits, keeps the base's ports, pins, pin
       order, outline, clock tree and placement under ``[frozen]``, and sets
       the ECO's own goals. ``signoff/erb.toml`` still signs off the base,
       which stands OPEN with the rows of design fault I14 on the pending list.

ECO 1's figures
---------------

The sign-off command's ``[frozen]`` check compared ECO 1's final database
with the base's and found the ports, pins, pin order, outline, clock tree and
placement unchanged. The goals are the configuration's own targets.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Figure
     - Goal
     - Run p1250_eco1 of b9bee0d
   * - Cells added (``cells_added``)
     - at most 2, the patch's two substitutions
     - 2, ``eco1_core_access_on`` and ``eco1_host_access_on``, both
       ``OR2x2_ASAP7_75t_L``, in place of two fill cells of the same width
   * - Cells moved (``cells_moved``)
     - 0
     - 0; cells removed 0 and resized 0. The timing ECO stage found no miss
       and swapped no cell
   * - Nets routed again (``nets_rerouted``)
     - at most 100
     - 53: the 10 that ECO 1 took off (the two gates' 6, the 2 at the DRC site
       and two nets of pins without an access point, below) and 43 that the
       detailed router ripped up to clear the markers of its first pass
   * - Flops, scan chains, pins
     - unchanged
     - no flop added; the scan check and the shift simulation pass on the
       final database with the base's 32 chains
   * - Router markers
     - 0
     - 125, 43, 38 and 0 after the detailed router's four passes, 22
       minutes and 30.1 GB at its peak
   * - Setup through the new gates, SS
     - 0 ps
     - +8,746.9 ps at the worst input, in func, shift and capture mode
       (pclk paths of 10 ns)
   * - Hold through the new gates, FF
     - 0 ps
     - +71.4 ps at the worst input, in every mode

The paths are in ``runs/eco1_paths_b9bee0d.txt``, and the stage's report and
router passes in ``runs/eco1_stage_b9bee0d.txt``.

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Target
     - Limit
     - Release 1.1
     - Release 1.0
   * - Sign-off of the delivered database
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks (``signoff/erb_eco1.toml``), the lock and
       the frozen check among them
     - SIGNOFF PASS, 28 checks (``signoff/erb.toml``); the same database
       now stands OPEN on bench run gates
   * - Release bars
     - SIGNOFF PASS
     - SIGNOFF PASS, the same 30 checks
     - SIGNOFF PASS
   * - The project's own checks
     - all pass
     - 16 of 16
     - 16 of 16
   * - Bench runs
     - all pass
     - 18 of 18, run gates among them
     - 17 of 17; run gates, written after the release, fails
   * - Mutants killed, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Setup slack, all modes and corners
     - 0 ps
     - +20.8 ps at SS
     - +14.7 ps at SS
   * - Hold slack, all modes and corners
     - 0 ps
     - +8.0 ps at FF
     - +7.8 ps at FF
   * - Clock insertion delay, clk_core, clk_host, pclk, SS in shift mode
     - 350 ps
     - 345.5, 321.4 and 230.1 ps
     - 342.6, 321.2 and 231.3 ps
   * - Clock skew, clk_core, clk_host, pclk, SS
     - 80 ps
     - 74.7, 68.9 and 41.3 ps
     - 71.6, 68.3 and 44.7 ps
   * - Static IR drop
     - 2% per rail
     - 0.90%
     - 0.90%
   * - DRC, default draw and seeds 2 to 11
     - no marker
     - none
     - one V1.S.2 marker at (124.69, 49.51) um, with seeds 4 and 7
   * - Power at the workload, TT
     - a figure
     - 62.72 mW, 49.18 mW of it the register files
     - 62.73 mW, 49.18 mW of it the register files
   * - Idle standard-cell power
     - at most 15%
     - 14.74%, 2.86 of 19.40 mW
     - 14.78%, 2.86 of 19.36 mW
   * - Standard cells, SLVT share
     - about 50,000; at most 28%
     - 85,316; 4.64%
     - 85,356; 4.6%
   * - Timing abstract against flat timing, SS and FF
     - release 1.1: within 10 ps; release 1.0: 50 ps setup, 35 ps hold
     - setup -8.15 to -0.50 ps, hold +0.05 to +5.63 ps
     - setup up to +49.66 ps and hold up to +29.33 ps at SS

The idle ratio's workload figures moved, from 19.36 to 19.40 mW for the
standard cells and from 46.55 to 47.79 mW for the register files, while the
idle run's stayed at 2.86 mW; the cause was not looked into. The sign-off's
power, from its own window of the workload run, moved by 0.01 mW.

Release 1.1's base is release 1.0's flow rebuilt, not release 1.0's database:
on this machine its repair stage's database differed from release 1.0's own
build in 3 bytes, one instance's record, and routing and the later stages went
their own way from there. The base has 85,314 standard cells against 85,356,
setup +20.8 ps at SS against +14.7 ps, and hold +8.1 ps at FF against +7.8 ps;
its sign-off stands OPEN on the rows of design fault I14 alone, with its
figures within the record check of release 1.0's. In the control set
the sign-off command counted 18 of 20 mutants killed in the release's first run
(fae96e5) and 17 of 20 in this one: mutant 99, which its equivalence proof
settled in the first run, is a survivor in this one, on the same patched RTL;
the cause was not looked into. The project's module proof settles 99
(runs/mutant_survivors.rst), and both runs pass the bar of 14.

DRC review draws
----------------

Beside the sign-off's default draw of 56 of the die's 280 DRC windows,
``make ECO=eco1 drc_draws`` ran ``signoff run signoff/erb_eco1.toml --only drc
--seed N`` for N = 2 to 11, each with its own output folder, on ECO 1's GDS of
run p1250_eco1 of b9bee0d, after ``make release`` and alone. They passed on the
GDS of the release's first run (fae96e5) too.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Seed
     - Release 1.1 (ECO 1's GDS)
     - Release 1.0
   * - 2, 3, 5, 6
     - pass
     - pass
   * - 4
     - pass
     - fail: V1.S.2 at (124.69, 49.51) um
   * - 7
     - pass
     - fail: the same marker
   * - 8, 9, 10, 11
     - pass
     - pass

No draw found a marker, so the site list needed no further entry. The draws on
release 1.0 ran on the release's own build, seeds 2 to 6 after the release and
7 to 11 before ECO 1's run.

Errata of release 1.0 that it closes
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Erratum
     - In release 1.1
   * - Design fault I14: an access or a RESTART while a clock-on bit is 0 but
       its gate still open completes without ``apb_pslverr``
     - Corrected by ECO 1. Bench run gates passes on the patched RTL, on its
       synthesis and on the ECO's final netlist, and the equivalence check
       proves the ECO's netlist equal to the patched RTL's synthesis. The
       software workaround of release 1.0 is no longer needed.
   * - The V1.S.2 marker at (124.69, 49.51) um
     - Mended by ECO 1. Every DRC draw of seeds 2 to 11 passes on ECO 1's GDS,
       where seeds 4 and 7 found it on release 1.0.
   * - The timing abstract's margin of 50 ps setup and 35 ps hold
     - The early and late models read 0.48 to 8.13 ps less setup slack and 0.05
       to 5.76 ps more hold slack than flat timing, at SS and FF, where the
       single models read up to 49.66 ps more setup and 29.33 ps more hold
       slack. The chip top keeps 10 ps of setup and 10 ps of hold in hand at
       the block's ports, with each input driven by a BUFx4 or a stronger cell.

Building it
-----------

``make signoff`` from a clean checkout builds everything: the base's flow to
its final database and GDS, release 1.0's rebuilt, then ECO 1's routed
database alone, since a detailed route of this block takes about 30 GB of
memory, then the base's sign-off beside the rest of ECO 1 (its timing ECO and
final stages, GDS, views and path report), and last ECO 1's sign-off beside the
project's own checks on ECO 1's database. ``make release`` adds the release
bars, ``signoff run signoff/erb_eco1.toml --release``.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - To build
     - Run
     - You get
   * - ECO 1 alone, on a built base
     - ``make eco1``
     - ``build/flow/p1250_eco1/``: ``src/`` (the patched RTL and its design
       description), ``synth/synth.v``, ``reroute.odb``, ``eco.odb``,
       ``final.odb``, ``final.gds``, ``views/`` and the path report
       ``reports/eco1_paths_SS.txt`` and ``_FF.txt``
   * - Any target on ECO 1
     - ``make ECO=eco1 TARGET``, such as ``make ECO=eco1 clock_report_final``
     - That target's files in ECO 1's run folder
   * - The DRC review draws
     - ``make ECO=eco1 drc_draws``
     - ``build/signoff/eco1_drc/summary.txt``, one verdict for each of the
       seeds 2 to 11
   * - The sign-off of both
     - ``make signoff``
     - ``build/signoff/base`` (OPEN), ``build/signoff/eco1`` and
       ``build/signoff/eco1_own``
   * - The release
     - ``make release``
     - ``build/signoff/release``

If the detailed router stops on a pin without an access point (DRT-1231), the
ECO stage lists the pin in ``eco1_access_pins.txt`` in its run folder, takes
that pin's net off too, and starts again, up to eight times. In run p1250_eco1
of b9bee0d it stopped once, on two pins far from the changes (the scan input of
a replay ring's write data register and the data input of a capture entry
register), and routed on the second attempt. In the release's first run, on
another routing of the base, it stopped once on the scan enable of a replay
stamp register.

Run p1250_eco1 of b9bee0d is ``make release`` in one piece from a clean
checkout with an empty build folder, on a 15-core machine with 47 GB of memory:
4 hours 20 minutes to the end of ``make signoff`` (the base's detailed route
stage 68 minutes, ECO 1's stage 46), and 4 hours 59 minutes with the release
bars. A rebuild does not repeat
the database exactly, even on the same machine: this run's base matched
release 1.0's own build byte for byte through the scan stage and the clock
tree, and differed from its repair stage on. So ECO 1 finds its cells by query
and stops with an error when the netlist is not as the patch expects; on this
rebuild it found the same gate and placed the two OR2x2 on the same sites as on
release 1.0's own database. What repeats is the verdict and the figures within
the record check.

What is open in release 1.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Why it is open
   * - The abstract's driver assumption
     - The models hold within 10 ps only for inputs driven by a
       ``BUFx4_ASAP7_75t_L`` or a stronger cell. Launched straight from a
       ``DFFHQNx1_ASAP7_75t_L``, ``emu_in_data[103]`` read 14.8 ps less setup
       slack than the models show at SS, on release 1.0's models. The models
       take an ideal clock edge, and the TT models are written but not checked
       against flat timing.
   * - ECO 1's detailed route
     - The router loads the whole block, about 30 GB, and stopped once on
       pins without an access point on nets that the ECO did not touch
       (DRT-1231), which the stage works round by routing those nets again too.
       It then ripped up 43 neighbouring nets to clear its first pass's 125
       markers.
   * - Items of release 1.0
     - The three surviving mutants, the idle ratio's margin (0.26 points),
       the clock trunk's routing, a host reset and the core reader, the clock
       pin slew and the register files stand as release 1.0's notes below
       give them.

The rest of this document is release 1.0's notes, which hold for release 1.1
too where this part does not say otherwise.

Release 1.0
===========

Release 1.0 is the first hand-off of Horsforth-ERB to chip integration. It is
commit 523b1a9 of the repository, and every figure below is from run p1250 of
commit 523b1a9. That run is ``make signoff`` in one piece from a clean checkout
of the commit with an empty build folder, which gave SIGNOFF PASS with every
own check passed. The sign-off command's release bars, ``signoff run
signoff/erb.toml --release``, then ran on the same build folder and gave
SIGNOFF PASS. The records are in ``runs/signoff_523b1a9.txt`` and
``runs/release_523b1a9.txt``. The integration guide tells you how to place and
connect the two copies of the block. This document tells you what the release
holds, how to build each part of it, what it meets and what is still open.

What the release holds
----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Part
     - Where
     - What it is
   * - RTL
     - ``rtl/``, listed in ``design.json``
     - The block ``erb`` in SystemVerilog, one module per file, frozen at
       commit 4b24cac with one later change for the idle power (commit 74a1f7b)
   * - Register file model
     - ``model/fakeregfile_128x64.sv``
     - The behaviour of the twelve two-clock register files, for simulation
       and for the equivalence checks
   * - Testbench
     - ``tb/``, ``model/``
     - The self-checking testbench with its reference model
   * - Constraints
     - ``constraints/``
     - One SDC per mode, func, shift and capture, with shared files by clock
       and interface
   * - Flow
     - ``Makefile``, ``flow/``, ``scripts/``
     - Synthesis, floorplan, placement, scan, clock tree, repair, routing,
       reroute, ECO, final database, GDS and views, each a make target
   * - Sign-off configuration
     - ``signoff/erb.toml``, ``signoff/erb.limits.toml``
     - The sign-off command's configuration and the specification's limits.
       ``signoff/pending`` lists what is open, and is empty.
   * - Documents
     - ``doc/``
     - The specification, the interface specification, the design review
       and the integration guide. The integration guide's figures and these
       notes were written after the release commit, on the main line, from
       the release run.
   * - Run records
     - ``runs/``
     - The run table, report excerpts and layout pictures of each run

The hand-off views are built files, not committed ones. Build them as below.

Building it
-----------

You need the sign-off command ``signoff``, Yosys with read_slang, OpenROAD,
Verilator 5, Icarus Verilog, KLayout's Python module in ``$PYTHON_EXE``, and
the ASAP7 platform under ``$FLOW_HOME``. Make ``build`` a link to a disk with
room for about 20 GB, then run make from the repository's root. Each stage
saves its database under ``build/flow/p1250/`` and runs again only when one of
its inputs changes. After a new checkout, ``make restamp`` dates each file by
its last commit, so that an existing build folder is reused where it can be.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - To build
     - Run
     - You get, under ``build/flow/p1250/``
   * - The synthesized netlist
     - ``make synth``
     - ``synth/synth.v``
   * - The placed and stitched database
     - ``make place scan_stitch``
     - ``place.odb``, ``scan.odb``, ``scan_chains.def``
   * - The routed database
     - ``make route reroute eco``
     - ``route.odb``, ``reroute.odb``, ``eco.odb``
   * - The final database and GDS
     - ``make final``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``
   * - The hand-off views
     - ``make views``
     - ``views/``: ``erb.gds``, ``erb.lef``, ``erb.v``, ``erb_SS.spef``,
       ``erb_TT.spef``, ``erb_FF.spef``, ``erb_func.sdc``, ``erb_shift.sdc``,
       ``erb_capture.sdc``, ``erb_SS.lib``, ``erb_TT.lib``, ``erb_FF.lib``,
       ``erb_scan.def``
   * - One view alone
     - ``make build/flow/p1250/views/erb.lef``, and so on
     - That file
   * - The sign-off
     - ``make signoff``
     - Everything above, then the sign-off command in
       ``build/signoff/full`` beside the project's own checks in
       ``build/signoff/full_own``
   * - The release
     - ``make signoff``, then
       ``signoff run signoff/erb.toml --release --out build/signoff/release``
     - The sign-off command's release bars in ``build/signoff/release``.
       Commits after the release do both with ``make release``.

A clean build on 8 threads takes about 4 hours and 40 minutes: synthesis to
global routing about 75 minutes, detailed routing about 2 hours, the ECO, final
database, GDS and views about 35 minutes, and the sign-off about 50. Detailed
routing needs about 30 GB of memory.

Every OpenROAD stage runs on 8 threads, but a rebuild does not give the same
database on every machine. What repeats is the verdict, and the main figures
within the 2% of the sign-off command's record check. A clean ``make signoff``
of commit 523b1a9 on another 15-core machine took 147 minutes and gave SIGNOFF
PASS with 29 checks, the lock among them, and all 16 own checks passed. Its
database was not this run's, though: 85,314 cells against 85,356, setup +17.8
ps against +14.7 ps, hold +7.7 ps against +7.8 ps, clk_core 345.0 ps of
insertion in shift mode with 73.6 ps of skew against 342.6 and 71.6 ps, and an
idle ratio of 14.79%. So a later change to this database must find its cells by
query, and never by a name that a stage generated.

Targets and measured figures
----------------------------

Every figure is from run p1250 of commit 523b1a9 unless its row says
otherwise. The limits are those of the specification and of the locked
sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 30 24 46

   * - Target
     - Limit
     - Measured
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks passed. Not applicable: lock (no lock
       folder beside that checkout; it passed on its own on a checkout of
       523b1a9 that has one), frozen, antenna, rebuilt, levels and faults
   * - Release bars of the sign-off command
     - SIGNOFF PASS
     - SIGNOFF PASS, the same 28 checks
   * - The project's own checks
     - all pass
     - 16 of 16 passed, each failure test among them
   * - Ingest throughput
     - 2.0 records per host cycle
     - 2.000, sign-off bench
   * - Capture throughput
     - 2.0 responses per core cycle
     - 2.000, sign-off bench
   * - Line and branch coverage
     - 90%
     - 100% and 100%
   * - Mutants killed, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 17 of 20
   * - Outline
     - die area 26,381.0 to 26,382.5 um2
     - 191.214 x 137.970 um, 26,381.8 um2
   * - Setup slack, all modes and corners
     - 0 ps
     - +14.7 ps at SS; the ECO swapped 344 cells to SLVT
   * - Hold slack, all modes and corners
     - 0 ps
     - +7.8 ps at FF
   * - Slew, capacitance and fanout
     - Liberty's limits
     - no miss
   * - Clock insertion delay, clk_core, clk_host, pclk
     - 350 ps
     - 342.6, 321.2 and 231.3 ps at SS in shift mode; all 27 cases met
   * - Clock skew, clk_core, clk_host, pclk
     - 80 ps
     - 71.6, 68.3 and 44.7 ps at SS
   * - Static IR drop
     - 2% per rail
     - 0.81% on VDD and 0.90% on VSS
   * - DRC with the kit's deck
     - no marker
     - none, on the 56 of the die's 280 windows that the deck drew.
       Five further draws (seeds 2 to 6) found one V1.S.2 marker, at
       (124.69, 49.51) um with seed 4
   * - Power at the workload, TT
     - a figure
     - 62.73 mW, of which 49.18 mW the register files, an estimate
       from their typical view
   * - Idle standard-cell power
     - at most 15% of full load
     - 14.78%, 2.86 of 19.36 mW at TT
   * - Standard cells
     - about 50,000
     - 85,356 placed, 12,836 um2 of cell area
   * - SLVT share
     - at most 28% of cells
     - 4.6%, 3,956 of 85,356 cells
   * - Scan chains
     - at most 32, one domain each, balanced
     - 32: 24 of 462 or 463 flops, 6 of 730 or 731, 2 of 230; the shift
       simulation passes on the final database
   * - Timing abstract against flat timing
     - within 50 ps setup and 35 ps hold
     - setup up to 49.66 ps and hold up to 29.33 ps at SS, within the
       margins

What is open
------------

The sign-off command's pending list is empty. These items are open
nonetheless, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Why it is open
   * - Erratum: register accesses while a clock-on bit is 0
     - Found by bench run gates after the release (design review, item I14).
       When software clears a clock-on bit while that domain's gate is held
       open, as the host gate is while the drain offers a beat that the host
       has not taken, a read or write of that domain's registers and a
       RESTART complete without ``apb_pslverr``. A RESTART made so leaves the
       host side of the ring without its hold, and the old stream is driven
       again once the bit is set. Until the fix is built, software must not
       access a core or host register, nor write RESTART, while that domain's
       clock-on bit is 0. The RTL fix follows the release on the main line,
       with the tree stage's change that its layout needed.
   * - A V1.S.2 marker
     - A further draw of the sign-off's DRC windows (seed 4) found one V1.S.2
       marker at (124.69, 49.51) um, a corner-to-corner spacing of two V1 cuts
       that the router's technology LEF does not hold. The default draw, which
       the sign-off judges, does not cover it. The reroute stage mends such a
       site once it is listed in ``flow/reroute_sites.txt``, as it did on an
       earlier run, but release 1.0 was built without it.
   * - Three surviving mutants
     - Of the five mutants that the testbench does not kill, 96 and 99 are
       proved to change no port of their module. Mutant 91 is proved equal only
       under the assumption that a stop lasts two read clock edges, which a
       hold cut by the core root gate can break. The proof of 24 on the
       register unit does not close by induction. Mutant 3 rests on a guarantee
       that the specification gives by timing only. Bench run overlap kills 3
       and 91, but only by clearing a clock-on bit during the restart that
       follows a reset, which the interface specification, section Clock off
       and on, forbids, so it is not among the sign-off's runs. The
       testbench's mutation score meets the limits.
   * - The timing abstract's margin
     - The model writer leaves out the derates and writes one clock-to-output
       arc, so a top timed on the models reads more slack than flat timing.
       The chip top must keep 50 ps of setup and 35 ps of hold in hand. On
       run p1250 of commit 523b1a9 the setup difference is 49.66 ps at SS,
       inside the 50 ps by 0.34 ps.
   * - The idle ratio's margin
     - The idle ratio is 14.78% against 15%. A change of placement or of
       the clock tree can move it by a few tenths of a point.
   * - Timing ECOs
     - The ECO stage mends setup only by swapping cells to their SLVT
       twins, which keeps every wire. An ECO that added cells and routed
       again stalled at 454 router markers on this block.
   * - The clock trunk's routing
     - The trunk is routed at double spacing and the default width on the
       layers that the router picks, not on M6 and M7 at double width as the
       specification plans (design review, item I12).
   * - A host reset and the core reader
     - A host reset can let the core reader see a moving write pointer for a
       few cycles (design review, item I6). The stale record is cleared before
       delivery.
   * - The clock pin slew
     - The constraints set no maximum transition on the clock paths, so the
       requirement on clock pin slew is judged by the kit's limit and the
       clock report's worst sink slew, not by a separate check.
   * - The register files
     - They have a typical Liberty view and no layout. Every path, power and IR
       figure that touches them is an estimate, and the GDS holds them as empty
       cells.

Building a derivative or an ECO
-------------------------------

A derivative
~~~~~~~~~~~~

Two make variables change the build without a change of source.
``PERIOD`` sets the clock target of synthesis in ps and ``CAP_DEPTH`` the
depth of the capture queues. Each setting builds in its own folder, such as
``build/flow/p1000`` or ``build/flow/p1250_c16``. The sign-off configuration
names the files of the default run, so give a derivative a configuration of
its own with its ``[files]`` pointing at its folder.

The outline is fixed. The floorplan places the frozen die and core whatever
the netlist's area, and the floorplan check fails on any other outline. A
derivative that needs more room must change the outline in
``flow/settings.tcl`` and the goal of the die area in the limits together, and
its chip top must allow for the new size. The specification, section
Floorplan, gives the figures that the outline follows.

An RTL change rebuilds everything from synthesis. Record its reason with it
under ``runs/``, run ``make ci`` for the testbench, the mutants and the early
checks, and then ``make signoff``.

A timing ECO
~~~~~~~~~~~~

The ECO stage runs in two sessions. ``flow/eco_timing.tcl`` extracts the
routed wires and lists each mode and corner whose setup slack is under 5 ps,
whose hold slack is under 5 ps, or which misses a slew or capacitance limit.
``flow/eco.tcl`` then swaps the cells of every path with less than 10 ps of
setup slack to their SLVT twins, in up to four rounds. A twin has the same
footprint and pins, so the wires stand and only the GDS changes. The stage
mends no hold miss: one would stay for the sign-off to show. To rerun it after
a change of constraints, change the SDC and run ``make signoff``: make
rebuilds from the first stage that reads the SDC.

A DRC marker
~~~~~~~~~~~~

The detailed router works from the technology LEF, which leaves out some of
the kit's rules. When the sign-off's DRC reports a marker, add its site to
``flow/reroute_sites.txt`` as x and y in um, with a comment that names the rule
and the run. ``make signoff`` then rebuilds from the reroute stage, which
blocks the cuts V1 and V2 around each site and routes the nets of the nearby
cells again, and then the ECO, the final database, the GDS and the views. A
site applies only to the routing that it was found in, so empty the list when
any stage before routing changes.

A metal or cell change by hand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow has no stage for a functional ECO on the routed database. For a
change of cells, edit the RTL and rebuild. To try a change on the database
first, read ``build/flow/p1250/eco.odb`` in OpenROAD, make the change, and
write it as ``eco.odb`` again: ``make final views signoff`` then build the
final database, the GDS and the views from it. Such a database can't be built
again from the repository, so turn the change into a script stage before you
release it.
