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

![Final layout of erb by unit, run p1250 of commit c5b7ae3](runs/final_units_c5b7ae3.png)

Final database of run p1250 of commit c5b7ae3, the respin, standard cells coloured by unit (colour key in
[runs/final_units_c5b7ae3.txt](runs/final_units_c5b7ae3.txt), `make unit_image`): twelve register file
macros in one row across the middle, ingress and drain to the north, the replay slices at the west and
east edges, the capture queues and the merge to the south and the event counters in bands above and
below the macro row. Cells with a synthesis name take the unit of most of their neighbours, so the
borders between units are approximate. The plain layout picture is
[runs/final_c5b7ae3.png](runs/final_c5b7ae3.png) (`make route_image`). Release 1.1's final database by
unit is [runs/final_units_b9bee0d.png](runs/final_units_b9bee0d.png), release 1.0's placed database
[runs/place_units_523b1a9.png](runs/place_units_523b1a9.png), and its final clk_core tree by level below
its controller [runs/clock_tree_523b1a9.png](runs/clock_tree_523b1a9.png).

## Status

**The block is not signed off: its idle ratio at SS misses the specification.** The respin, run p1250
of commit c5b7ae3 (`make release` from a clean checkout with an empty build folder, and the sign-off
again with `SIGNOFF_RECORD=--record` at 4f015b5, as runs/signoff_c5b7ae3.txt tells), carries the mends
of three faults: a record that the host first offered within `host_in_free` no longer waits at a
lowered ring limit, also when it waited on `host_in_tready` while the count fell; the counter registers
change only at a snapshot; and `make idle_ratio` measures the idle ratio at SS, 0.63 V, 100 C, where the
requirements set it. The sign-off command gives **SIGNOFF PASS** on its final database (29 checks) and
under the release bars (29 checks), and 17 of the 18 own checks pass. The idle ratio is **25.89% at SS**
against 15% (15.01% at TT), after three attempts at the leakage that makes up half of the idle power
there; it stands open in [signoff/pending](signoff/pending). The DRC draws of seeds 2 to 11 were not run
on this database. The records are runs/runs.rst, sections "Respin for three faults: run p1250 of
9e2336c" and "Respin, continued: run p1250 of c5b7ae3", runs/signoff_c5b7ae3.txt, runs/route_c5b7ae3.txt,
the final layout runs/final_c5b7ae3.png and runs/final_units_c5b7ae3.png, and
runs/leakage_attempts_9e2336c.txt. Release 1.1 (below) is the last release that signed off in full.

**Release 1.1 is commit b9bee0d**, built by run p1250_eco1 of that commit with `make release` from a
clean checkout with an empty build folder. It is functional ECO 1 on release 1.0's final database,
rebuilt, and gave **SIGNOFF PASS** in `make signoff` and under the release bars, with all 16 own checks
and ten further DRC draws passing. It builds from its own commit (`git checkout b9bee0d`, then `make
release`), where its ECO files and configuration are; its records are runs/signoff_b9bee0d.txt and
runs/release_b9bee0d.txt, and doc/release.rst describes it and release 1.0 (commit 523b1a9).

The flow takes the RTL through synthesis, floorplan, placement, scan stitching, the clock tree, repair
in all three modes, global and detailed routing, the reroute and ECO stages, the final database, the
GDS and the hand-off views, all by make. `make signoff` runs the sign-off command in all three modes at
SS, TT and FF beside the project's own checks.

Unless a row says otherwise, a figure below is from run p1250 of c5b7ae3, the respin above, and its sign-offs (runs/signoff_c5b7ae3.txt).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Ingest throughput | 2.0 records per host cycle | 2.000 | sign-off bench |
| Capture throughput | 2.0 responses per core cycle | 2.000 | sign-off bench |
| Bench, gate-level runs, equivalence, RTL match, crossings, structure, routing, LVS, power | pass | pass; bench 18 of 18 runs, gate-level 24 of 24 | sign-off |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93.3%), 18 of 20 (90%); survivors 3, 24 and 91 stay open, and 96 is settled by a module proof (runs/mutant_survivors.rst); the sign-off proved 99 equivalent | sign-off |
| Placed setup at SS, clk_core / clk_host (func and capture) | no worse than -62 / -50 ps | +46.3 / +1.5 ps | run p1250 on commit 4b24cac (RTL before the gating) |
| Outline | die area 26,381.0 to 26,382.5 um2, frozen | 191.214 x 137.970 um (26,381.8 um2); starting utilization 53.1% on the gated RTL | floorplan check, sign-off goals |
| Scan chains | at most 32, one domain each, balanced | 32: 24 x 462..463, 6 x 736..737, 2 x 230; shift simulation passes on the final database | `make scan_check_final scan_sim_final` |
| Global route overflow | 0 | 0 | global route stage |
| Detailed route markers | 0 | 0 after 8 passes in 47 minutes (runs/route_c5b7ae3.txt) | route stage, sign-off routing |
| Setup slack, all modes and corners | 0 ps | +10.3 ps (func and capture, SS) | sign-off |
| Hold slack, all modes and corners | 0 ps | +1.9 ps (func and capture, FF) | sign-off |
| Slew, capacitance, fanout | Liberty's limits | no miss; worst slew 264.4 ps at SS against 320 | sign-off |
| Clock pin slew at TT | 60 ps (kit) | 46.9 ps | sign-off |
| Insertion delay, worst over modes and corners, clk_core / clk_host / pclk | 350 ps | 335.8 / 335.4 / 198.3 ps (SS, shift); all 27 cases met | `make clock_report_final`, extracted wires |
| Skew, worst over modes and corners, clk_core / clk_host / pclk | 80 ps | 70.3 / 62.2 / 33.7 ps (SS) | `make clock_report_final`, extracted wires |
| Static IR drop | 2% per rail | 1.02% (VSS), 0.81% (VDD) | sign-off |
| DRC (kit deck) | none | none on the default draw; the ten further draws (`make drc_draws`) were not run on this database | sign-off |
| Timing abstract against flat timing, SS and FF | within 10 ps | setup -7.82 to -0.53 ps, hold +0.04 to +6.48 ps | `make abstract_check` |
| Power at the workload | at most 62.73 mW (goal) | 61.55 mW, of which 49.18 mW the register files (an estimate: typical view only) | sign-off |
| Standard cells (no taps or fill) | about 50,000 | 73,550 at the end, 11,587.8 um2 | flow reports |
| SLVT share | at most 28% of cells | 5.38% (3,958 of 73,550 cells) | `make slvt_share` |
| Clock controller pulse widths | no runt, two capture pulses | pass | `make clock_bench` |
| No control output unknown after reset | none | none | `make xcheck` (own check of this run) |
| Idle standard-cell power | at most 15% of full load, at SS | **25.89%, a miss** (4.35 of 16.79 mW at SS; 15.01% at TT), open in signoff/pending | `make idle_ratio` on the final netlist and extracted wires |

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
release 1.0's database, with `rtl/` left as it was; it now stands in `rtl/erb_regs.sv`.

Two more changes have failing bench runs as their reason (commits 8d708da and 2edf83a, bench runs
`limit_lower`, `limit_lower_held` and `reset_reads`, run inside the sign-off runs `ingress` and `resets`).
Ingress marks each record that the host first offered within `host_in_free`, and a marked record waits
only for a full ring, so lowering REPLAY_LIMIT[d] no longer holds back records already on their way and
stops the block; a beat that waits on `host_in_tready` keeps the credit of the first edge at which it
was offered. The snapshot
registers change only at a snapshot, which the register unit qualifies by its handshake; the restart after
a fast reset takes the snapshot of the cleared counters, so no counter register changes under a read.

CAP_DEPTH is 8. The capture back-pressure threshold is CAP_DEPTH - 6 entries, which must be at least 2
for the sustained workload, so 8 is the smallest depth that the emulator's response latency of two core
cycles allows, and the one nearest to 50,000 instances. About 10,000 of the placed cells are inverters
on the outputs of the scan-ready flops (ASAP7's DFFHQN and SDFH have only QN). Release 1.1 held 17,218
hold buffers, 14,556 of them on scan inputs (runs/hold_b9bee0d.txt, `make hold_census`).

## Open items
signoff/pending holds one row, the idle ratio at SS (below).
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
- Idle ratio at SS: 25.89% on run p1250 of c5b7ae3 against 15%. The idle run draws 13.7% of the
  workload's power at SS without leakage, and leakage at SS (2.33 mW idle, eight times TT's) takes it
  the rest of the way; leakage cuts alone would have to remove nine tenths of it, so the idle run's
  switching and internal power have to fall as well. The SLVT clock tree drew 1.02 of 1.76 mW of leakage at the
  tree stage of run p1250 of 9e2336c. Three attempts at the leakage did not close it
  (runs/leakage_attempts_9e2336c.txt): the leakage recovery stage (`make leakage`) cut leakage by 25% on
  a placed trial but its timer crashed (signal 11) on a routed database; LVT leaf buffers through the
  tree stage's settings left the builder's own leaves SLVT and missed clk_host's skew; and LVT leaves
  swapped into a finished tree saved 0.50 mW but added 9.6 ps of clk_core skew, which the 80 ps limit
  does not leave room for.
- Slew. The routed ECO stage swaps cells to SLVT on paths short of setup but repairs no slew. The
  global route stage now repairs slew a third time after its timing repair, and run p1250 of c5b7ae3
  ended with no slew miss (worst 264.4 ps at SS), where run p1250 of 9e2336c had left net5073 at
  372.9 ps against 320.
- The repair stage mirrors cells in a session of its own (flow/mirror.tcl). Two runs of 20b0131 from the
  same files gave byte-identical databases from synthesis to the global route. The global route stage
  still mirrors inside its own session, so its repeatability rests on that one comparison.
- The flow's routed timing stage times the functional and capture modes only; shift mode is repaired
  on the global routes, three rounds at most, to the 10 ps hold margin.
- The scan links between clock branches keep hold buffers; no lockup latch is used.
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
| `make leakage` | outside the chain to the final database: swaps cells with setup slack to spare to their RVT twins (SLVT ones to LVT) on the routed database |
| `make idle_breakdown` | the idle run's power at SS on the final netlist by class of cell (a report, no check) |
| `make views` | the hand-off views: GDS, abstract LEF, netlist, SPEF per corner, SDC per mode, early and late Liberty models per corner (`erb_CORNER_min.lib`, `erb_CORNER_max.lib`) with their model SDC, and release 1.0's single Liberty model per corner |
| `make signoff` | the flow to its final database, GDS and views, then the sign-off command (`build/signoff/base`) beside the project's own checks (`build/signoff/base_own`); `SIGNOFF_RECORD=--record` renews the run's figures in runs/signoff.csv |
| `make release` | `make signoff`, then the sign-off command's release bars in `build/signoff/release` |
| `make drc_draws` | the sign-off's DRC on ten further draws of the die's windows (`--seed` 2 to 11), five side by side, with each verdict in `build/signoff/base_drc/summary.txt` |
| `make hold_census`, `hold_census_test` | the hold buffers of the repair, global route and routed ECO stages and of the final database, by the endpoint that each protects (`build/flow/p1250/reports/hold/`), and the census failing on a hold buffer that drives nothing |
| `make pins_compare`, `pins_compare_test` | the abstract LEF's pins and outline against release 1.1's pin table (runs/pins_b9bee0d.txt, written by scripts/lef_pins.py), and the compare failing on a moved pin (own checks of `make signoff`) |
| `make clock_report`, `clock_report_final`, `clock_report_test` | insertion delay, skew and sink slew in every mode and corner, and the report failing on a late register |
| `make scan_check`, `scan_sim`, `scan_check_final`, `scan_sim_final` | the scan chains and the shift simulation, on the stitched and on the final database |
| `make idle_ratio`, `slvt_share` (and `_test`) | the idle power ratio of the final netlist at SS (checked) and TT (reported), and its SLVT share, each failing on a bad input |
| `make clock_bench`, `xcheck` | the clock controller testbench and the four-state reset run |
| `make bench_cap12` | the testbench's ring limit runs (`limit_lower`, `limit_lower_held`) built at CAP_DEPTH 12; `scripts/bench_run.sh [--cap-depth N] TEST...` builds and runs any bench test by name |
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
