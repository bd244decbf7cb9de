# Cero-FCU

Cero-FCU is the frontier compaction unit of a graph-analytics accelerator. Eight tiles each take a
batch of eight 32-bit vertex IDs per cycle, drop foreign IDs and duplicates within the batch and
against a window of recent survivors, and test the rest against a visited bitmap of 256K bits held
in 32 two-port SRAM banks in the spine. Each vertex that is new in the traversal is emitted once,
compacted in lane order with a 32-bit append offset. The unit is built in ASAP7 for 1.35 GHz at
SS, 0.63 V and 100 C, as two levels: `fcu_tile`, hardened once and placed eight times, and `fcu`,
which holds the banks, queues, crossbar, clear sequencer and register port.

<img src="doc/images/fcu_placed.png" alt="Placed unit" height="360">

The design is **not signed off**. Both levels are synthesized and placed at full size on the
designed floorplan. Clock trees, routing, GDS and the full sign-off run have not been done yet.

## Targets

The figures come from the CI run at commit e32b304 ("CI at e32b304" in
[runs/runs.rst](runs/runs.rst)) unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Culled stream throughput | at least 63.5 IDs per cycle | 63.98 | CI at e32b304, bench `culled` |
| Latency without bank contention | at most 18 cycles | 16 | CI at e32b304, bench `latency` |
| Workload lanes and bank occupancy | full rate, every bank busy | 64 IDs per cycle, 100% | CI at e32b304, bench `workload` |
| Setup at SS, tile | 0 ps | -69.4 ps WNS, placed, ideal clocks | CI at e32b304 |
| Setup at SS, unit | 0 ps | -83.2 ps WNS, placed, ideal clocks | CI at e32b304 |
| Hold at SS and FF | 0 ps | not measured: no clock tree yet | |
| SLVT share, tile | at most 35% | 15.4% of placed cells | CI at e32b304 |
| Tile utilization at RTL freeze | 66% | 66.2% with scan flops, 69.3% after repair (RTL not frozen) | CI at e32b304 |
| Channels between tiles | at most 10 um | 4.99 um | CI at e32b304 |
| Unit outline | tall, about 1:3 | 203.0 by 594.0 um, 1:2.93 | CI at e32b304 |
| Static IR drop, unit share at 1.25 times power | at most 2.0% | 3.37% VDD, 3.98% VSS (estimate, assumed activity) | unit placement on the 205.2 um tile, 42f28c7 |
| Tile cells | planned 29,000 (limit 58,000) | 37,272 at window depth 8 | CI at e32b304 |
| Top's own cells | planned 38,000 (limit 76,000) | 40,096 | CI at e32b304 |

The window depth is set to 8, the accepted depth that comes nearest the planned tile size. At
the planned 32 entries the tile synthesized to 45,732 cells. The IR figure is an estimate on an
older placement with an assumed switching activity of 0.5, not the workload's, and it is over the
limit. Open items are listed in `signoff/pending`, and the next work is the clock trees, routing,
the hand-off views and a whole sign-off run at both levels.

## Building and testing

The project needs the installed sign-off command `signoff`, Verilator, Yosys, OpenROAD, and the
team's synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command is

    make ci

It runs the bench and mutants of both levels through the sign-off command, synthesizes and places
both levels at full size, runs the early sign-off on each placed layout, checks the floorplan and
scan targets (and that the check fails on planted faults), holds negative placed slack to the open
items, and proves each level's placed netlist equal to its RTL.

Other targets: `make tile` and `make fcu` (the flow of each level), `make model` (the protocol
models, outside CI), and `signoff run signoff/NAME.toml` for a whole sign-off run of a level.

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
