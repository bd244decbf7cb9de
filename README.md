# Cero-FCU

Cero-FCU is the frontier compaction unit of a graph-analytics accelerator. Eight tiles each take a
batch of eight 32-bit vertex IDs per cycle, drop foreign IDs and duplicates within the batch and
against a window of recent survivors, and test the rest against a visited bitmap of 256K bits held
in 32 two-port SRAM banks in the spine. Each vertex that is new in the traversal is emitted once,
compacted in lane order with a 32-bit append offset. The unit is built in ASAP7 for 1.35 GHz at
SS, 0.63 V and 100 C, as two levels: `fcu_tile`, hardened once and placed eight times, and `fcu`,
which holds the banks, queues, crossbar, clear sequencer and register port.

<img src="doc/images/fcu_routed.png" alt="Routed unit" height="360">

The design is **not signed off**. Both levels are laid out at full size to routed GDS on the
designed floorplan, with clock trees, an ECO stage, fill, the GDS merge and hand-off views, and
each level has had a sign-off run at full size. Setup at SS still misses at both levels, and two
back-to-back batches in one bank group exceed the latency bound (see below and
`signoff/pending`).

## Targets

Each figure names the run that made it. The runs and their records are in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Culled stream throughput | at least 63.5 IDs per cycle | 63.92 | bench at 9ad60e5 |
| Latency without bank contention, one batch | at most 18 cycles | 16 | bench at 9ad60e5, `latency` |
| Latency, batches back to back in one group | at most 18 cycles | 19 (two), 22 (three): **missed** | bench at 9ad60e5, `back_to_back` |
| Workload lanes and bank occupancy | full rate, every bank busy | 64 IDs per cycle, 100% | bench at 9ad60e5, `workload` |
| Setup at SS, tile | 0 ps | -8.0 ps on 71 endpoints: **missed** | tile sign-off timing, tile built at e5cc998 |
| Hold at SS and FF, tile | 0 ps | met | tile sign-off timing, e5cc998 |
| Setup at SS, unit | 0 ps | -27.6 ps on 74 endpoints: **missed** | unit sign-off, unit built at 64eac66 |
| Hold at SS and FF, unit | 0 ps | met (+0.4 ps) | unit sign-off, 64eac66 |
| SLVT share | at most 35% | tile 27.5%, top 15.6% | tile route e5cc998, unit route 64eac66 |
| Tile utilization at RTL freeze | 66% | 51.2% of the scan netlist: **missed** (64% routed) | tile route e5cc998 |
| Outline that 66% gives | | 165.1 by 58.3 um (the routable tile is 213.4 by 58.3 um) | tile route e5cc998 |
| Channels between tiles | at most 10 um | 4.99 um | unit route 64eac66 |
| Unit outline | tall, about 1:3 | 223.8 by 663.1 um, 1:2.96 | tile route e5cc998 |
| Static IR drop, tile share at 1.25 times power | at most 0.5% | VDD 0.276%, VSS 0.348% | tile IR map, e5cc998 grid |
| Static IR drop, unit share at 1.25 times power | at most 2.5% | VDD 1.055%, VSS 1.090% | unit IR map, 64eac66 (old tile grid) |
| Static IR drop, unit, sign-off at the workload power | at most 2.0% | VDD 2.46%, VSS 2.62%: **missed** | unit sign-off ir, configuration of eba059b |
| Static IR drop, both levels at 1.25 times power | at most 3% | VDD 1.59%, VSS 1.97% (old tile grid) | IR maps, 64eac66 |
| Unit power at the workload, TT | | 364.9 mW (SRAMs counted at 2.0 mW each) | power at 64eac66 |
| Tile cells | planned 29,000 (limit 58,000) | 37,714 synthesized, 53,931 routed | tile route e5cc998 |
| Top's own cells | planned 38,000 (limit 76,000) | 41,298 synthesized, 94,041 routed | unit route 64eac66 |

On the final netlists of the CI build at fd44e5c the scan shift simulation passes on all 40
chains (1,809 flops in a tile chain, 2,199 in the longest top chain, 39 in the `reg_clk` chain),
the four-state reset simulation finds no unknown control output, and flat timing of the unit with
its eight tiles reads -18.4 ps of setup at SS with hold met at both corners.

The IR figures of the unit come from the project's own maps (`make ir-maps`) at 1.25 times the
workload's power, fed only at the bumps. The SRAM model is an abstract, so the SRAM's power and
paths through it are estimates. The window depth is 8, the accepted depth that comes nearest the
planned tile size.

## RTL freeze

The RTL is frozen at commit 9ad60e5. Later RTL changes need a reason from a report, a review or
a failing test. The bench run `back_to_back` is such a test: it fails, and the change that it
calls for (a tile reaching more than one bank of a group in a cycle, with more credits) is not
made. At the freeze the tile's scan netlist fills 51.2% of its core, in an outline of 213.4 by
58.3 um. An outline sized for 66% would be 165.1 by 58.3 um, and at 62% and above the tile's
routing ran out of M4 tracks.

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
tile's final netlist equal to its RTL.

`make signoff` builds every level and runs the whole sign-off of the tile and then of the unit,
and the project's own scripts: the target checks (`make targets`, tile utilization, channels,
SLVT share, IR at the margin load), the scan shift and four-state reset simulations and the flat
timing of the unit with its eight tiles (`make netlist-checks`), each with its planted faults. It
runs outside CI. Other targets: `make tile` and `make fcu` (the flow of each level), `make model`
(the protocol models, outside CI).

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
