# Horsforth-ERB

Horsforth-ERB is the time-stamped event replay bridge of an emulator interface chip. The host streams
recorded traffic as 128-bit records on a 256-bit AXI4-Stream input, and the block drives each record's
64-bit payload to one of four emulator ports in the emulated cycle that its stamp names, raising a stall
when a due record is not yet there. In the other direction it stamps the emulator's live responses with
their domain count, merges them in capture order and streams them back to the host. Records cross
between clk_host (1.0 GHz) and clk_core (800 MHz) through twelve fakeregfile_128x64 two-clock register
files, and an APB slave on pclk holds limits, enables, start counts and event counters. The design is
SystemVerilog, implemented in ASAP7 with the project's own Yosys and OpenROAD Tcl flow, as one flat
level named `erb`.

![Final layout of erb by unit, run p1250_eco1 of commit b9bee0d](runs/final_units_b9bee0d.png)

Final database of run p1250_eco1 of commit b9bee0d, release 1.1, standard cells coloured by unit (colour
key in [runs/final_units_b9bee0d.txt](runs/final_units_b9bee0d.txt)): twelve register file macros in one
row across the middle, ingress and drain to the north, the replay slices, the capture queues and the
merge to the south. ECO 1's two gates stand at (55.5, 77.0) and (55.5, 78.0) um, among the register
unit's cells. Cells with a synthesis name take the unit of most of their neighbours, so the borders
between units are approximate. Release 1.0's placed database is
[runs/place_units_523b1a9.png](runs/place_units_523b1a9.png), and its final clk_core tree by level
below its controller [runs/clock_tree_523b1a9.png](runs/clock_tree_523b1a9.png) (`make unit_image`,
`place_unit_image`, `clock_tree_image`); ECO 1 moves no cell of either.

## Status

**Release 1.2 is not signed off yet.** Its flow puts design fault I14's fix in `rtl/`, signs off
`signoff/erb.toml` as the delivered configuration, and cuts the hold buffers at their cause: release
1.1's 17,218 hold buffers sat mostly on scan links between clock branches (runs/hold_b9bee0d.txt), so the
chains are now stitched branch by branch and the repair aims at 10 ps of hold. The fourth candidate, run
p1250 of c7951af (`make signoff` from a clean checkout with an empty build folder; its route stage was
run by a second make in the same build, as runs/route_c7951af.txt tells), keeps release 1.1's pins and
outline, routes with no marker, and gives **SIGNOFF PASS** in `make signoff` (28 checks) and with
`--release` (29 checks); the DRC draws of seeds 2 to 11 pass. It has 74,449 cells, 11,622 um2 of cells,
61.83 mW, 5,637 hold cells of which 502 are input port buffers, and an idle ratio of 14.39%. One own
check fails: the timing abstract reads three emulator inputs 12.6 to 14.8 ps from flat timing at SS,
beyond its 10 ps, since their port buffers became hold cells at the end of long port wires. Commit
597f903 keeps such port buffers as buffers; its full run has not been made. The clk_core skew, 78.8 ps at
SS, is within the specification's 80 ps but above release 1.2's target of 75 after three attempts, set by
the controller's free-running branch (runs/runs.rst, sections "Release 1.2, fourth candidate" and "The
idle ratio of run p1250 of 7e72989"; runs/signoff_c7951af.txt).
The figures below are still release 1.1's, made at its commit b9bee0d, where the commands in the last
column run; at later commits the same checks run without `ECO=eco1`.

**Release 1.1 is commit b9bee0d**, built by run p1250_eco1 of that commit: `make release` in one piece
from a clean checkout with an empty build folder, on this machine, with no other run beside its routes. It is ECO 1,
which corrects design fault I14 of release 1.0 on release 1.0's final database, rebuilt, mends release
1.0's V1.S.2 marker, and hands off early and late timing models per corner. In `make signoff` the
sign-off command gave **SIGNOFF PASS** on ECO 1's database (30 checks, the lock and the frozen check
among them) and all 16 of the project's own checks passed; the release bars (`signoff run
signoff/erb_eco1.toml --release`) gave **SIGNOFF PASS** (the same 30 checks); the ten further DRC draws (seeds 2 to 11) all passed, run after it.
The base, release 1.0's flow under `signoff/erb.toml`, stands **SIGNOFF OPEN** with only the rows of
design fault I14 on [signoff/pending](signoff/pending). The records are
[runs/signoff_b9bee0d.txt](runs/signoff_b9bee0d.txt), [runs/release_b9bee0d.txt](runs/release_b9bee0d.txt)
and [runs/eco1_stage_b9bee0d.txt](runs/eco1_stage_b9bee0d.txt); the release notes are
[doc/release.rst](doc/release.rst), and the chip team's user guide is [doc/integration.rst](doc/integration.rst).

Commit b9bee0d builds from the same files as fae96e5, whose run first signed ECO 1 off but was not one
piece (its base's routed database was copied from release 1.0's build after a route killed for memory;
runs/runs.rst keeps its record). A rebuild does not repeat the database exactly: this run's base
matched release 1.0's own build byte for byte through the clock tree stage and went its own way from
the repair stage on (85,314 cells against 85,356, setup +20.8 against +14.7 ps), and ECO 1 found its
gate by query and put its two cells on the same sites.

ECO 1 (`make eco1`) adds two OR2x2 gates, one a domain, on the sites of two fill cells next to the
register unit's access check, routes again the 10 nets that it takes off (53 with the router's
rip-ups) and moves no cell; the clock tree, the scan chains and the pins are those of its base. Release 1.0 (commit 523b1a9) is described in
[doc/release.rst](doc/release.rst) too.

The flow takes the RTL through synthesis, floorplan, placement, scan stitching, the clock tree, repair
in all three modes, global and detailed routing, the reroute and ECO stages, the final database, the
GDS and the hand-off views, all by make; ECO 1 then works on that final database. `make signoff` runs
the sign-off command in all three modes at SS, TT and FF on the base and on ECO 1, beside the project's
own checks on ECO 1.

The respin of the fixed RTL (run p1250 of db078a4, runs/signoff_db078a4.txt) failed the sign-off's
routing check with 7 router markers and missed the clk_core skew limit; it is not part of release 1.1.

Unless a row says otherwise, a figure below is from run p1250_eco1 of commit b9bee0d, `make release` in one piece.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Ingest throughput | 2.0 records per host cycle | 2.000 | sign-off bench |
| Capture throughput | 2.0 responses per core cycle | 2.000 | sign-off bench |
| Bench, gate-level runs, equivalence, RTL match, crossings, structure, routing, LVS, power | pass | pass, on ECO 1's patched RTL, its synthesis and its final netlist; bench 18 of 18 runs, gate-level 24 of 24 | sign-off |
| ECO 1 against its base, release 1.0 rebuilt | ports, pins, pin order, outline, clock tree and placement kept; 2 cells added, 0 moved, at most 100 nets routed again | all kept; 2 OR2x2 added, 0 moved, removed or resized; 53 nets routed again (10 taken off by the ECO) | sign-off frozen check and goals |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 17 of 20 (85%); survivors 3, 24 and 91 stay open, and 96 and 99 are settled by module proofs (runs/mutant_survivors.rst) | sign-off |
| Placed setup at SS, clk_core / clk_host (func and capture) | no worse than -62 / -50 ps | +46.3 / +1.5 ps | run p1250 on commit 4b24cac (RTL before the gating) |
| Outline | die area 26,381.0 to 26,382.5 um2, frozen | 191.214 x 137.970 um (26,381.8 um2); starting utilization 53.1% on the gated RTL | floorplan check, sign-off goals |
| Scan chains | at most 32, one domain each, balanced | 32: 24 x 462..463, 6 x 730..731, 2 x 230; shift simulation passes on the final database | `make ECO=eco1 scan_check_final scan_sim_final` |
| Global route overflow | 0 | 0 | base's global route |
| Detailed route markers | 0 | 0; ECO 1's router passes left 125, 43, 38 and 0 | ECO 1's stage |
| Setup slack, all modes and corners | 0 ps | +20.8 ps (SS); paths through ECO 1's gates +8,746.9 ps | sign-off, runs/eco1_paths_b9bee0d.txt |
| Hold slack, all modes and corners | 0 ps | +8.0 ps (FF); paths through ECO 1's gates +71.4 ps | sign-off, runs/eco1_paths_b9bee0d.txt |
| Slew, capacitance, fanout | Liberty's limits | no miss | sign-off |
| Clock pin slew at TT | 60 ps (kit) | 42.5 ps | sign-off |
| Insertion delay, worst over modes and corners, clk_core / clk_host / pclk | 350 ps | 345.5 / 321.4 / 230.1 ps (SS, shift); all 27 cases met | `make ECO=eco1 clock_report_final`, extracted wires |
| Skew, worst over modes and corners, clk_core / clk_host / pclk | 80 ps | 74.7 / 68.9 / 41.3 ps (SS) | `make ECO=eco1 clock_report_final`, extracted wires |
| Static IR drop | 2% per rail | 0.90% | sign-off |
| DRC (kit deck) | none | none, on the default draw and on ten further draws (seeds 2 to 11), where release 1.0 had one V1.S.2 marker at (124.69, 49.51) um with seeds 4 and 7 | sign-off, `make ECO=eco1 drc_draws` |
| Timing abstract against flat timing, SS and FF | within 10 ps | setup -8.15 to -0.50 ps, hold +0.05 to +5.63 ps (release 1.0's single models: up to +49.7 and +29.3 ps) | `make ECO=eco1 abstract_check` |
| Power at the workload | (figure) | 62.72 mW, of which 49.18 mW the register files (an estimate: typical view only) | sign-off |
| Standard cells (no taps or fill) | about 50,000 | 85,316 at the end | flow reports |
| SLVT share | at most 28% of cells | 4.64% (3,956 of 85,316 cells) | `make ECO=eco1 slvt_share` |
| Clock controller pulse widths | no runt, two capture pulses | pass | `make clock_bench` |
| No control output unknown after reset | none | none, on ECO 1's patched RTL | `make ECO=eco1 xcheck` (own check of this run) |
| Idle standard-cell power | at most 15% of full load | 14.74% (2.86 of 19.40 mW at TT) | `make ECO=eco1 idle_ratio` on the final netlist and extracted wires (design review I11) |

## RTL freeze

The RTL is frozen at commit 4b24cac. The outline is fixed from the scan-swapped area of that RTL at
53% starting utilization and 1.4 to 1: core 186.894 x 133.650 um, die 191.214 x 137.970 um (2.16 um
margin on every side), as the specification states under Floorplan, Outline. From here on an RTL
change needs a reason from a report, a review or a failing test, recorded in runs/ with the change.

One RTL change came after the freeze, with its reason in a report: commit 74a1f7b gates the control
state of every unit at the bank-gate level for the idle ratio of run p1250 (design review I11). Since
then the floorplan places the frozen die and core as fixed figures, whatever the netlist's area, and
the floorplan check fails on any other outline.

A second change follows release 1.0, with a failing bench run (bench run gates) as its reason: the
register unit also requires a domain's clock-on bit before it starts an access to that domain's
registers, as the interface specification, section Access, states (design review I14,
runs/host_clock_on_access.rst). Without it, an access or a RESTART made while a clock-on bit was 0 but
its gate still open completed without `apb_pslverr`. Release 1.1 made the change as functional ECO 1 on
release 1.0's database, with `rtl/` left as it was; from release 1.2 it stands in `rtl/erb_regs.sv`.

CAP_DEPTH is 8. The capture back-pressure threshold is CAP_DEPTH - 6 entries, which must be at least 2
for the sustained workload, so 8 is the smallest depth that the emulator's response latency of two core
cycles allows, and the one nearest to 50,000 instances. About 10,000 of the placed cells are inverters
on the outputs of the scan-ready flops (ASAP7's DFFHQN and SDFH have only QN). Release 1.1 held 17,218
hold buffers, 14,556 of them on scan inputs (runs/hold_b9bee0d.txt, `make hold_census`).

## Open items
signoff/pending holds no row.
- Three of the five mutant survivors of the gated RTL stay open. Mutant 91 is proved equal on the
  ring only under the assumption that a stop lasts two read clock edges, which a hold cut by the core
  root gate can break, the proof of 24 on the register unit does not close, and 3 needs a guarantee
  that the specification gives by timing only (runs/mutant_survivors.rst).
- The timing abstract holds within 10 ps of flat timing only for a top that drives each input from a
  BUFx4_ASAP7_75t_L or a stronger cell, as the block's constraints assume: launched straight from a
  DFFHQNx1, `emu_in_data[103]` read 14.8 ps less setup slack than the models show at SS on release
  1.0's models. The models take an ideal clock edge, and the TT models are written but not checked.
- Bench run overlap kills mutants 3 and 91, but only by clearing a clock-on bit during the restart
  after a reset, which the interface specification forbids, so it is not among the sign-off's runs
  (runs/mutant_survivors.rst).
- Release 1.2's second candidate (run p1250 of 20b0131) misses two sign-off checks: the slew of one
  net's seven loads at SS, and 2.9 ps of hold in shift mode at FF across the clk_core and clk_host trees.
  The routed ECO stage times only the func and capture modes and repairs no slew.
- Release 1.2's targets that run p1250 of 20b0131 does not reach yet: clk_core's skew is 78.2 ps against
  the target of 75 (the limit of 80 is met), the idle ratio is 14.31% against 14.0% (the limit of
  15% is met), and power is 62.839 mW against 62.73. Each has had two attempts (runs p1250 of 1d2cd24
  and of 20b0131).
- The south mouth of capture ring 1's channel was the densest place of the core (M3 94.7%, M5 94.1% at
  global route on the respin). Global placement now holds 40% of its sites and those of a band under the
  capture rings; on run p1250 of 20b0131 the mouth reads 87.3% on M3 and 62.3% on M5, and the router
  ended with no marker in 14 passes.
- The repair stage mirrors cells in a session of its own (flow/mirror.tcl). Two runs of 20b0131 from the
  same files gave byte-identical databases from synthesis to the global route. The global route stage
  still mirrors inside its own session, so its repeatability rests on that one comparison.
- The flow's routed timing stage times the functional and capture modes only; shift mode is repaired
  on the global routes, three rounds at most, to the 10 ps hold margin.
- The scan links between clock branches keep hold buffers (16 on run p1250 of 20b0131); no lockup latch is used.
- The clock trunk is routed at double spacing and the default width, on the layers that the router
  picks, not on M6 and M7 at double width (design review I12).
- A host reset can let the core reader see a moving write pointer for a few cycles (design review I6);
  the stale record is cleared before delivery.
- The SDC sets no `set_max_transition -clock_path`, so the per-pin clock slew check of the
  requirements does not apply; the clock report still gives the worst sink slew per domain.

## Using it

The tools that the project needs are on the machine: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and
rumur for the protocol models (`apt-get install rumur`). The ASAP7 platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | **The test command**: bench, mutants and lock checks, the flow through placement and scan stitching, `signoff run --early` on the placed database with its chains, the floorplan check, the clock controller bench and the four-state reset run, each with its failure test |
| `make synth`, `floorplan`, `place`, `scan_stitch`, `cts`, `repair`, `global_route`, `route`, `reroute`, `eco`, `final` | the flow stage by stage, each saving a database under `build/flow/p1250/`; `reroute` routes again the sign-off DRC sites listed in flow/reroute_sites.txt (none) |
| `make idle_breakdown` | the idle run's power on the final netlist by class of cell (a report, no check) |
| `make views` | the hand-off views: GDS, abstract LEF, netlist, SPEF per corner, SDC per mode, early and late Liberty models per corner (`erb_CORNER_min.lib`, `erb_CORNER_max.lib`) with their model SDC, and release 1.0's single Liberty model per corner |
| `make signoff` | the flow to its final database, GDS and views, then the sign-off command (`build/signoff/base`) beside the project's own checks (`build/signoff/base_own`); `SIGNOFF_RECORD=--record` renews the run's figures in runs/signoff.csv |
| `make release` | `make signoff`, then the sign-off command's release bars in `build/signoff/release` |
| `make drc_draws` | the sign-off's DRC on ten further draws of the die's windows (`--seed` 2 to 11), five side by side, with each verdict in `build/signoff/base_drc/summary.txt` |
| `make hold_census`, `hold_census_test` | the hold buffers of the repair, global route and routed ECO stages and of the final database, by the endpoint that each protects (`build/flow/p1250/reports/hold/`), and the census failing on a hold buffer that drives nothing |
| `make pins_compare`, `pins_compare_test` | the abstract LEF's pins and outline against release 1.1's pin table (runs/pins_b9bee0d.txt, written by scripts/lef_pins.py), and the compare failing on a moved pin (own checks of `make signoff`) |
| `make clock_report`, `clock_report_final`, `clock_report_test` | insertion delay, skew and sink slew in every mode and corner, and the report failing on a late register |
| `make scan_check`, `scan_sim`, `scan_check_final`, `scan_sim_final` | the scan chains and the shift simulation, on the stitched and on the final database |
| `make idle_ratio`, `slvt_share` (and `_test`) | the idle power ratio and the SLVT share of the final netlist, and each failing on a bad input |
| `make clock_bench`, `xcheck` | the clock controller testbench and the four-state reset run |
| `make bench_cap12` | the testbench's ring limit run (`limit_lower`) built at CAP_DEPTH 12; `scripts/bench_run.sh [--cap-depth N] TEST...` builds and runs any bench test by name |
| `make restamp` | date files by their last commit after a new checkout, so only changed stages rebuild |
| `make timing`, `cts_timing` | setup and hold reports in every mode at SS |
| `make clock_stages`, `clock_calibration` | the earliest and latest register path of each fast domain cell by cell, and the tree's placement estimate with candidate clock wire values against its extraction |
| `make abstract_check`, `lef_check` (and `_test`) | the timing abstract against flat timing of a top with two bridges at SS and FF, and the abstract LEF against the pin plan, each failing on a bad view (own checks of `make signoff`) |
| `make mutant_proofs` | an induction proof that a surviving mutant changes no net (outside CI; undecided so far) |
| `make mutant_module_proofs` | induction proofs that the surviving mutants change no port of the smallest module holding each change, with the checks on killed mutants (outside CI; fails while 3, 24 and 91 are open) |
| `make check`, `check_test` | floorplan and scan targets, and the check failing on a bad utilization and on a die that has left the frozen outline |
| `make image`, `route_image` | the layout picture of the placed and of the final database |
| `make unit_image`, `place_unit_image`, `clock_tree_image` | the final and the placed database with cells coloured by unit, and the final clk_core tree by level below its controller, each with a colour key beside the picture under `build/flow/p1250/reports/` |
| `make model` | the Murphi protocol models (outside CI) |
| `signoff run signoff/erb.toml --only bench` | the testbench alone |

`PERIOD=1000` synthesizes at the second ABC target and `CAP_DEPTH=n` overrides the capture depth;
each run builds in its own folder. Make the build folder a link to a disk with room
(`ln -s /var/cache/erb-build build`).

Release 1.1 (ECO 1 on release 1.0's database) builds from its own commit: `git checkout b9bee0d`, an
empty build folder, then `make release` there, as its README says; its ECO files and configuration
(eco/, signoff/erb_eco1.toml) are in that commit.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| model/ | the reference model used by the bench, the register file model, the Murphi models |
| tb/ | the self-checking testbench |
| constraints/ | one SDC per mode, with shared files by clock and interface |
| flow/ | synthesis, floorplan, scan swap, power grid, placement and clock tree scripts |
| scripts/ | the floorplan check, the clock tree report, the layout picture, the CI summary |
| signoff/ | the sign-off configuration (erb.toml), its shared settings, the specification's limits and the pending list |
| doc/ | the specification, the interface specification, the design review, the integration guide and the release notes |
| tests/ | the two-bridge top of the abstract check and the mutant proof lists |
| runs/ | the run table, run records, report excerpts and layout pictures |
