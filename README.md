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
path (lane channels, six-deep queues per tile and bank, per-bank answer queues), routed with no
router violation, with clock trees, an ECO stage, fill, the GDS merge and hand-off views. The
tile meets setup and hold at sign-off; the unit misses setup at SS by 24.1 ps after its ECO, and
its sign-off IR drop is open (see below and `signoff/pending`).

## Targets

Each figure names the run that made it. The runs and their records are in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Culled stream throughput | at least 63.5 IDs per cycle | 63.99 | bench at 006b5fa |
| Latency without bank contention | at most 18 cycles | 14 (one batch, 1 to 40 back to back, one bank every cycle) | bench at 006b5fa, `latency,back_to_back,one_bank` |
| Workload lanes and bank occupancy | full rate, every bank busy | 64 IDs per cycle, 100% | bench at 006b5fa, `workload` |
| Setup at SS, tile | 0 ps | met at sign-off (+2.0 ps by the flow) | tile sign-off slack, build of 2e02800, run at 46367e1 |
| Hold at SS and FF, tile | 0 ps | met (+10.2 ps at FF, flow) | tile route, 2e02800 |
| Setup at SS, unit | 0 ps | -24.1 ps after the ECO (flow): **missed** | unit route, 31994da |
| Hold at SS and FF, unit | 0 ps | met (+9.4 ps at FF, flow) | unit route, 31994da |
| SLVT share | at most 35% | tile 21.0% | tile route, 2e02800 |
| Tile utilization at RTL freeze | 66% | 65.99% of the scan netlist | `make target-util`, 2e02800 |
| Tile outline | | 206.064 by 47.52 um (9,792 um2) | tile route, 2e02800 |
| Channels between tiles | at most 10 um | 4.99 um | unit floorplan, 31994da |
| Unit outline | tall, about 1:3 | 216.432 by 635.04 um, 1:2.93 | unit floorplan, 31994da |
| Static IR drop, unit, sign-off at the workload power | at most 2.0% | VDD 2.46%, VSS 2.62% on the previous layout: **missed** | unit sign-off ir, configuration of eba059b |
| Tile cells | planned 29,000 | 35,819 synthesized, 44,127 routed | tile route, 2e02800 |
| Top's own cells | planned 38,000 | 87,183 synthesized | unit synthesis, 2e02800 |

The SRAM model is an abstract with a typical-only view, so the SRAM's power and paths through it
are estimates. The window depth is 8, the accepted depth nearest the planned tile size (39,074
cells at 16 and 43,404 at 32 with answer queues of 16).

## RTL freeze

The RTL of the revised request path is frozen at commit 689cb12. The revision replaced the tile's
group channels, whose back-to-back batches missed the latency bound (bench run `back_to_back`, 19
and 22 cycles), by eight lane channels that reach any bank, with a link register, six-deep queues
per tile and bank and per-bank round-robin grants in the spine, and per-bank answer queues in the
tile. At the freeze the tile's scan netlist fills 66% of a 206.064 by 47.52 um outline.

## Building and testing

The project needs the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD, and the
team's synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is

    make ci

It runs the bench, mutants and coverage of both levels through the sign-off command, takes both
levels through the flow at full size to routed GDS and views, runs the early sign-off on each
placed layout, checks the floorplan and scan targets (and that the check fails on planted
faults), holds negative routed slack and router violations to the open items, and proves the
final netlists of the tile and the unit equal to their RTL.

`make signoff` builds every level and runs the whole sign-off of the tile and then of the unit,
and the project's own scripts: the target checks (`make targets`, tile utilization, channels,
SLVT share, IR at the margin load), the scan shift and four-state reset simulations and the flat
timing of the unit with its eight tiles (`make netlist-checks`), each with its planted faults. It
runs outside CI. Other targets: `make tile` and `make fcu` (the flow of each level), `make handoff`
(GDS, LEF, Liberty, netlists, SPEF and SDC of both levels with a manifest), `make model` (the
protocol models, outside CI).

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
