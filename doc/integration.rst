Cero-FCU integration notes
==========================

The unit is delivered as one hard block, `fcu`, that holds eight copies of the hardened tile
`fcu_tile`. You place it as a macro, connect its ports as the Cero-FCU interface describes, and
feed its supply from the bumps above it. These notes give what you need at the chip level. The
state of each view is given at the end, since the unit is not yet signed off.

Outline and pins
----------------

The unit is a tall rectangle of about 1:3 (223.8 by 663.1 um on the tile of 213.4 by 58.3 um that
the frozen RTL gives). Pins are on three edges.

============ ================================================= ==============================
Edge         Pins                                              Layer
============ ================================================= ==============================
West         `lane_valid`, `lane_id`, `lane_ready`, each       M4
             tile's slice level with its tile. `clk` and
             `rst_n` at the height of the spine's centre
East         `out_valid`, `out_id`, `out_offset`,              M4
             `out_ready`, level with their tile
North        `reg_*`, `reg_clk`, `reg_rst_n`, `scan_en`,       M3
             `test_mode`, `scan_in`, `scan_out`
South        none
============ ================================================= ==============================

The expansion lanes should abut the west edge, and the queue writer sits across a channel on
the east edge. Every port has a buffer inside the unit.

Timing
------

Port budgets are given against the mean arrival of `clk` (or `reg_clk`) at the unit's own
registers. The unit's constraints are in `constraints/fcu.func.sdc` and
`constraints/fcu.shift.sdc`.

==================== ===================== =========================================
Ports                Budget outside (max)  Notes
==================== ===================== =========================================
`lane_*`             300 ps                Inputs and `lane_ready`
`out_*`              330 ps                Outputs and `out_ready`
`reg_*`              2.5 ns on `reg_clk`   Half the register-port period
`scan_*`             4 ns in shift mode    Not timed in functional mode
`rst_n`, `reg_rst_n` asynchronous          Synchronized inside, 740 ps bound
==================== ===================== =========================================

The core clock is 740.7 ps (1.35 GHz) at SS, 0.63 V and 100 C. `reg_clk` is 5 ns and has no
phase relation to `clk`. In scan shift every clock runs at 10 ns, `scan_en` and `test_mode` are
1, and the 40 chains run from `scan_in[i]` to `scan_out[i]`. Chains 0 to 31 pass through the
tiles (chain 4t+i through tile t), chains 32 to 38 hold the top's own flops on `clk`, and chain
39 holds those on `reg_clk`. Hold `scan_en`
and `test_mode` at 0 in functional use.

Resets
------

Both resets are active low and may be asserted and released at any time. Hold `rst_n` low for
at least 16 `clk` cycles and 2 `reg_clk` cycles, and `reg_rst_n` for at least 4 `reg_clk` cycles and 16 `clk` cycles.
After a core reset the unit clears its bitmap before it opens the lanes, so wait for
`lane_ready` (or STATUS.LANES_OPEN) rather than a fixed time. The Cero-FCU interface gives what
each reset does to traffic and to a register access in flight.

Power
-----

VDD and VSS come only from the bumps over the unit, each rail on a 50 um square pitch with VSS
offset 25 um from VDD in both axes. `make fcu-bumps` writes the bump map
(`build/fcu/bumps/fcu_bumps.csv`, bump centres and nets) from the built grid. M8 and M9 carry
power only, so the chip's signal routing may not cross the unit above M7. The unit's share of the
static drop limit is 2.5% at 1.25 times its worst-case power (2.0% at that power), and the tile's
0.5% (0.4%).

Views and their state
---------------------

`make tile` builds the tile's GDS, netlist and SPEF, its LEF, and its timing views at SS, TT and
FF, each written in a session of its own from the routed tile. `make fcu` builds the unit's GDS,
with the tiles' GDS merged in, and its netlist, SPEF, LEF and Liberty at each corner from the
routed unit (`make fcu-views`). The SRAM is an abstract with a typical-only timing view, so paths
through it are estimates. Neither level is signed off yet: setup at SS misses at both levels, and
the README and `signoff/pending` list the open items.
