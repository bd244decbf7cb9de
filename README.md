# Cero-FCU

Cero-FCU is the frontier compaction unit of a graph-analytics accelerator. Eight tiles each take a
batch of eight 32-bit vertex IDs per cycle, drop foreign IDs and duplicates within the batch and
against a window of recent survivors, and test the rest against a visited bitmap of 256K bits held
in 32 two-port SRAM banks in the spine. Each vertex that is new in the traversal is emitted once,
compacted in lane order with a 32-bit append offset. The unit is built in ASAP7 for 1.35 GHz at
SS, 0.63 V and 100 C, as two levels: `fcu_tile`, hardened once and placed eight times, and `fcu`,
which holds the banks, queues, crossbar, clear sequencer and register port.

<img src="doc/images/fcu_routed.png" alt="Routed unit" height="360">

The design is **not signed off**. Both levels are laid out at full size on the revised request
path with the register port's repairs, routed with no router violation, with clock trees, an ECO
stage, a hold check at FF alone, fill and the GDS merge. The tile's whole sign-off at ec807ba gives
SIGNOFF OPEN with every check passing except its outline goal, a locked limit that states the
outline of the netlist before the revised request path; the tile is unchanged since. The unit was
laid out again from synthesis at 4ea62d8, and its whole sign-off there gives SIGNOFF OPEN: 24
checks pass, drc, slack, ir, bench, gatesim, coverage and mutants among them; levels is open,
and clocks, sdc, constrained and exceptions are open as a fault of the sign-off command. Its
timing audit behind those four searches the paths from each of the unit's 2,206 data inputs twice
in each mode, and its timer walks every endpoint of the unit for each search (5 to 7 s), so the
audit needs 7 to 9 hours, more than a working session. The unit's configuration lets it run 2
hours, and the project's own `make routed-constraints` stands in for it
([runs/unit_signoff.rst](runs/unit_signoff.rst)). The unit's whole run found no run of the tile in
its build folder; the tile's whole run on that build (98e86c8, SIGNOFF OPEN on its outline goal
alone) and a run of the unit's power, ir and levels after it give 325.78 mW with the tiles, the
same drop, and levels open on the tile's goal
([runs/register_port_repair.rst](runs/register_port_repair.rst)). Flat timing of the unit with its
eight tiles passes in both modes at both corners. Every open sign-off item is listed with its
cause in `signoff/pending`, and the release note [doc/release.rst](doc/release.rst) lists the
misses.

## Targets

Each figure names the run that made it. The runs and their records are in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Culled stream throughput | at least 63.5 IDs per cycle | 63.99 | tile sign-off at ec807ba and unit sign-off at 4ea62d8 (bench) |
| Latency without bank contention | at most 18 cycles | 14 | tile sign-off at ec807ba and unit sign-off at 4ea62d8 (bench) |
| Workload lanes and bank occupancy | full rate, every bank busy | 64 IDs per cycle, 100% | tile sign-off at ec807ba and unit sign-off at 4ea62d8 (bench) |
| Setup at SS, tile | 0 ps | +6.2 ps | tile sign-off at ec807ba, and at 98e86c8 on the build of 4ea62d8 |
| Hold, tile | 0 ps | +9.3 ps | tile sign-off at ec807ba and at 98e86c8 |
| Setup, unit | 0 ps | +11.3 ps, met in both modes at SS and FF | unit sign-off at 4ea62d8 (slack), build of 4ea62d8 |
| Hold, unit | 0 ps | +9.3 ps | unit sign-off at 4ea62d8 (slack) |
| Flat timing, unit with eight tiles | 0 ps | setup +2.2 ps at SS, hold +9.6 ps at FF | `make flat-timing`, build of 4ea62d8 |
| Static IR drop, tile, at the workload power | at most 0.4% | 0.18% on each rail | tile sign-off at ec807ba |
| Static IR drop, unit, fed at the bumps | at most 2.0% | VDD 0.67%, VSS 0.62% | unit sign-off at 4ea62d8 (ir), and the same with the tiles' power in the run of power, ir and levels at 4ea62d8 |
| Combined drop at 1.25 times the power | at most 3% | 1.33% on VDD (tile 0.33%, unit 1.00%), 1.35% on VSS | `make targets`, build of 4ea62d8 |
| SLVT share | at most 35% | tile 21.8%, unit's own cells 15.8%, unit with tiles 20.0% | `make targets`, build of 4ea62d8 |
| Tile utilization at RTL freeze | 66% | 66.0% of the scan netlist | `make targets`, build of 4ea62d8 |
| Tile outline | goal at most 9,626 um2 | 207.36 by 47.52 um (9,854 um2): **open** | tile sign-off at ec807ba |
| Unit outline | tall, about 1:3 | 217.728 by 635.04 um, 1:2.92 | unit floorplan, build of 4ea62d8 |
| Tile cells | planned 29,000 | 36,301 synthesized, 44,118 routed | `make cell-classes`, build of 4ea62d8 |
| Top's own cells | planned 38,000 | 86,804 synthesized, 144,684 routed (11,347 hold cells) | `make cell-classes`, build of 4ea62d8 |
| Equivalence, unit final netlist | proved | EQUIVALENT, 15,113 points | `make equiv-fcu`, build of 4ea62d8 |
| Routed constraints of the unit | every item | 31 items pass in `func` and `shift` | `make routed-constraints` on the build of 4ea62d8 |
| Register port crossing under a core reset | every write undone or repeated as the interface states | 160 positions pass at each of 0, 1.0 and 3.2 ns on the return of `reg_ack` | `make reg-port-crossing`, 9dbf96b |
| Hand-off SDC read alone | every file | 4 files read in the open timer, inputs counting from the stated register | `make check-handoff-sdc`, run handoff_r7 at 4ea62d8 |

The SRAM model is an abstract with a typical-only view, so the SRAM's power and paths through it
are estimates. The window depth is 8, the accepted depth nearest the planned tile size (39,074
cells at 16 and 43,404 at 32 with answer queues of 16).

## RTL freeze

The RTL of the revised request path is frozen at commit 689cb12. The revision replaced the tile's
group channels, whose back-to-back batches missed the latency bound (bench run `back_to_back`, 19
and 22 cycles), by eight lane channels that reach any bank, with a link register, six-deep queues
per tile and bank and per-bank round-robin grants in the spine, and per-bank answer queues in the
tile. At the freeze the tile's scan netlist fills 66% of a 207.36 by 47.52 um outline, since the
tile's port budgets of 3fce899. The register port was mended after the freeze, at 86a19c2: the
read data now survives a register-port reset that meets a read's acknowledge, and the register
file's reset follows the last possible rise of `reg_ack` by one `reg_clk` cycle. The tile's RTL is
unchanged.

## Building and testing

The project needs the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD with
OpenSTA (`sta`), and the
team's synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is

    make ci

It runs the bench, mutants and coverage of both levels through the sign-off command, takes both
levels through the flow at full size to routed GDS and views, runs the early sign-off on each
placed layout, checks the floorplan and scan targets (and that the check fails on planted
faults), holds negative routed slack and router violations to the open items, checks the routed
unit's constraints (`make routed-constraints`, below, with its planted faults), simulates the
register port's crossing under a core reset with the acknowledge's return delayed
(`make reg-port-crossing`), reads the hand-off SDC of both levels alone in the open timer
(`make check-handoff-sdc`), each with a planted fault, and proves the final netlists of the tile
and the unit equal to their RTL.

`make signoff` builds every level and runs the whole sign-off of the tile and then of the unit,
and the project's own scripts: the target checks (`make targets`, tile utilization, channels,
SLVT share, IR at the margin load), the scan shift and four-state reset simulations and the flat
timing of the unit with its eight tiles (`make netlist-checks`), and the routed constraints check
of the unit (`make routed-constraints`) and the register port crossing, each with its planted
faults. It runs outside CI.

`make routed-constraints` stands in for the sign-off's clocks, sdc, constrained and exceptions
checks of the unit, whose timing audit does not end within a working session (see above).
In both modes at SS, in the flow's timer, it checks that every clock pin is clocked through the
tree, that clock periods and uncertainties are as the limits state, that every register and macro
input is timed unless a held port drives it, that every input and output is timed and only the
allowed inputs are unread, and that every path exception matches paths and has a written reason.
It does not judge port budgets, drivers and loads against the limits, clock slew or the reference
of the port budgets; the early sign-off in CI judges those on the placed unit. Other targets: `make tile` and `make fcu` (the flow of each level), `make handoff`
(GDS, LEF, Liberty, netlists, SPEF and SDC of both levels with a manifest; the SDC is written from
the routed layout with each clock's reference register named, so it reads without the sign-off
command's helper), `make route-timing`
(routed timing of both levels, one mode and corner a session, which CI's routed gate reads),
`make cell-classes` (cells by class and stage) and `make model` (the protocol models, outside CI).
A make call with another `THREADS` than the build's redoes every stage, since the stage stamps
count it.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/` | The self-checking testbench and its reference model |
| `sim/` | Simulation models of the SRAM and the clock-gate cell |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Layout scripts, one per stage, for `fcu_tile` and `fcu` |
| `tools/` | Everything that names the team's tools |
| `protocol/` | Murphi models of the visited-bitmap protocol |
| `signoff/`, `designs/` | Sign-off configurations, limits and open items |
| `doc/` | Specification, interface, design review, protocol models |
| `runs/` | The table of runs and their records |
| `tests/` | Inputs that the project's own checks use |
