Netlist checks
==============

Beside the sign-off command, the netlists of both levels go through three checks of the
project's own: a scan shift simulation through every chain, a four-state reset simulation, and
flat timing of the unit with its eight tiles. Each has a make target in ``tests/netlist.mk``
that prints its progress and ends with a PASS or FAIL line, and a fault target that shows it
failing on a bad input.

======================== =================================================================
Target                   What it checks
======================== =================================================================
``scan-sim-tile``        Every chain of the tile netlist, alone
``scan-sim-fcu``         All 40 chains of the unit netlist with the tile netlist in its
                         eight instances
``reset-sim``            Control outputs after both resets, on the unit's RTL, the unit
                         netlist and the tile netlist
``flat-timing``          Setup and hold in ``func`` and ``shift`` at SS and FF, paths
                         across the tile ports and clock arrival at spine and tile
                         registers
``netlist-checks``       All four
``netlist-faults``       The fault targets ``scan-sim-tile-faults``,
                         ``scan-sim-fcu-faults``, ``reset-sim-faults`` and
                         ``flat-timing-faults``
======================== =================================================================

By default the targets read the final netlists and parasitics of the layout flow
(``$(T)/final.v``, ``$(U)/final.v`` and ``fcu_tile_SS.spef`` and so on beside them). You can name
others with ``NETLIST_TILE``, ``NETLIST_FCU`` and ``SPEF_TILE_SS`` to ``SPEF_FCU_FF``. Before
routing, ``make netlist-placed`` writes the placed netlists of both levels and
parasitics estimated from the placement, and ``NETLIST_STAGE=placed`` makes every target read
them, with ideal clocks in flat timing. Results go to ``$(BUILD)/netsim``.

How the checks work
-------------------

Scan shift
   A trace of the netlist (``tests/scan/trace_chains.tcl``) follows each chain from its
   ``scan_in`` through buffers, inverters and scan flops, and through the tile instances in the
   unit, to its ``scan_out``. It counts the flops and the inversions and names the clock of each
   step, and it fails on a chain that ends, forks, loops or reaches another output, and on a scan
   flop that is on no chain. The testbench then holds ``scan_en`` and ``test_mode`` at 1, leaves
   every functional input unknown, drives ``clk`` and ``reg_clk`` together at 10 ns, and shifts
   a pseudo-random stream of its own into each chain. Each output must stay unknown until exactly
   the traced length and then give back its chain's stream, inverted where the trace says so.

Reset
   The testbench starts from unknown inputs and state, asserts both resets together for their
   minimum lengths and releases them, as the Cero-FCU interface gives them in section Resets. The
   control outputs (``lane_ready``, ``out_valid`` and ``reg_ack``, and at the tile also
   ``req_valid``, ``tile_idle`` and the event counts) must be known and 0 from the interface's
   bounds on, and known in every later cycle. The run then reads the ID register, waits for the
   lanes to open after the clear, sends one batch of new vertices a tile and counts them out.

Flat timing
   ``flow/common/flat_timing.tcl`` links both netlists, reads the unit's SPEF and the tile's
   SPEF once for each tile instance (``read_spef -path``), and times one mode at one corner in
   each session, with the committed constraints of that mode. It fails (exit 1) on a missing
   input, on a net with loads and no parasitics (tie cells' constant nets aside), and on an
   empty report section. The target passes only if all four sessions run through, with
   propagated clocks and no negative slack.

Run on the final netlists
-------------------------

The first final netlists and parasitics of both levels were copied from the layout build
folders into ``/var/cache/cero-fcu/netsim/final`` under the flow's own names, and the scripts at
commit 018da53 ran on them with ``make BUILD=/var/cache/cero-fcu/netsim/final THREADS=2``. The
tile came from ``/var/cache/cero-fcu/tile-pnr`` (RTL of commit 896d50d, 55,928 cells, 7,232 scan
flops, SPEF written for SS and FF), and the unit from ``/var/cache/cero-fcu/unit-pnr``, routed on
that tile's views (RTL as of commit 36cb1d2, 95,292 cells of its own, 15,429 scan flops). The RTL
run of the reset check read ``rtl/`` at commit 018da53.

================= ========= ========================================================== =======
Target            Result    Figures                                                    Time
================= ========= ========================================================== =======
scan-sim-tile     PASS      Four chains of 1,808 flops, not inverted, no wrong bit     4 s
scan-sim-fcu      PASS      The 32 tile chains and 8 top chains of 1,929 flops,        14 s
                            inverted, no wrong bit
reset-sim         PASS      No unknown sample in 416 cycles on any of the three runs,  4 s
                            lanes open 144 cycles after release, ID read after 4
                            ``reg_clk`` cycles, 64 and 8 vertices emitted
flat-timing       FAIL      Negative setup slack at SS in ``func``                     182 s
================= ========= ========================================================== =======

====== ====== ============ ============== ============ ============
Mode   Corner Setup WNS    Setup TNS      Hold WNS     Hold TNS
====== ====== ============ ============== ============ ============
func   SS     -55.2 ps     -95,663.7 ps   22.2 ps      0.0 ps
func   FF     134.1 ps     0.0 ps         2.5 ps       0.0 ps
shift  SS     4,572.6 ps   0.0 ps         22.2 ps      0.0 ps
shift  FF     5,251.4 ps   0.0 ps         2.5 ps       0.0 ps
====== ====== ============ ============== ============ ============

Every SPEF annotated every loaded net. The worst setup path lies inside each tile
(``u_slots.g_slot[12].data[8]`` to ``u_issue.req_bit[37]``, -55.2 ps), as in the tile's own
final report, and the eight tiles' misses make up nearly all of the TNS. The worst paths across
the tile ports are

.. code-block:: text

   Startpoint: lane_valid[26] (input port clocked by clk)
   Endpoint: u_tile_3/tile_idle$_SDFF_PP1_
           -39.9   slack (VIOLATED)

   Startpoint: u_tile_5/ready$_SDFF_PP0_
   Endpoint: lane_ready[5] (output port clocked by clk)
           -26.6   slack (VIOLATED)

Both are lane port paths, timed against the unit's 300 ps budgets with the clock arrival of the
mean register. Hold is met. Its least slack in flat timing is 2.5 ps at FF, from
``lane_valid[61]`` into ``u_tile_7/batch_valid[5]``, where the tile alone reads 6.1 ps.

Each tile's mean clock arrival lies within 17.3 ps of the spine's at SS:

========= ========= ========== ========== ========== ===========
Group     Registers Early min  Late mean  Late max   Mean offset
========= ========= ========== ========== ========== ===========
spine     15,422    465.4 ps   553.5 ps   592.3 ps   0.0 ps
u_tile_3  7,232     462.5 ps   549.2 ps   568.5 ps   -4.3 ps
u_tile_4  7,232     463.2 ps   549.9 ps   569.1 ps   -3.6 ps
u_tile_5  7,232     481.4 ps   570.8 ps   590.0 ps   17.3 ps
u_tile_7  7,232     478.6 ps   567.2 ps   586.4 ps   13.6 ps
========= ========= ========== ========== ========== ===========

The table gives the ``func`` mode at SS, with the innermost tiles and the two farthest from the
spine's mean. A tile register clocked late can meet a spine register clocked early 124.6 ps
apart, and the other way round 129.8 ps. At FF the offsets lie within 8.4 ps.

Every fault target passed on these netlists, that is, each check failed on its bad input:

====================== ============================================ ===========================
Target                 Bad input                                    How the check failed
====================== ============================================ ===========================
scan-sim-tile-faults   Chain 1 cut at its 500th flop                Trace: chain 1 ends after
                                                                    500 flops. Simulation:
                                                                    chain 1 never known
scan-sim-tile-faults   Scan inputs of two flops in chains 1 and 2   Trace: each chain ends at
                       swapped                                      the other's output.
                                                                    Simulation: chains 1 and 2
                                                                    wrong, the others pass
scan-sim-fcu-faults    The same swap in top chains 33 and 36        As above, on chains 33 and
                                                                    36
reset-sim-faults       RTL without the reset of ``ack_flag``        ``reg_ack`` unknown after
                                                                    the reset
reset-sim-faults       Unit netlist with tile 3's ``rst_n`` tied    ``lane_ready[3]`` and
                       high                                         ``out_valid[31:24]``
                                                                    unknown
flat-timing-faults     Tile SPEF missing                            Missing input
flat-timing-faults     Tile SPEF without 20 of its nets             160 loaded nets without
                                                                    parasitics
flat-timing-faults     Constraints that cut every path through a    No path across the tile
                       tile port                                    ports in any section
====================== ============================================ ===========================

Earlier runs
------------

Before routing, the checks ran on the placed databases of the main build (window depth 32, RTL
before commit a208663) with ``NETLIST_STAGE=placed``, scripts at commit 42776c1. Chains, resets
and the fault targets passed as above. Flat timing, on placement estimates with ideal clocks,
read -208.8 ps of setup at SS, and its worst path into the tiles ran from the spine's working
hash seed to the slot data of the farthest tile (``u_sequencer.cfg_hash_seed[4]`` to
``u_tile_7/u_slots.g_slot[13].data[35]``, -204.4 ps). The tile of commit 896d50d registers its
configuration at its entry, and the final run no longer shows that path.

A routed trial of the tile (RTL of commit 8732178) with the unit's detailed route, extracted
here, gave the first propagated-clock figures: -196.1 ps at SS on ``lane_ready[1]``, which then
passed five hold buffers of the unit (153 ps) after its port buffer. The worst ``lane_ready``
path of the final unit passes none.

What is not checked yet
-----------------------

- The final netlists of this run came from the layout folders of the day. The checks must run
  again at every new final netlist, which is what the targets read by default.
- Chain 32 passes between ``clk`` and ``reg_clk`` registers in the register port, 20 times in
  the final unit. The shift constraints drop hold between the two clocks on the grounds that no
  chain holds registers of both, so hold on those steps is timed nowhere. The simulation drives both clocks in phase without delays and cannot show it.
- The simulations run without cell delays. They show connectivity, order, inversion and reset
  values, not timing.
- Nets driven by tie cells are not required to carry parasitics. The placed unit has 73, which
  the placement estimate leaves out.
- The fault cases cut and swap flops at fixed chain positions, and drop the reset of a register
  by name. A change of the chains' lengths or of that name makes the fault target fail with a
  message, not pass.
