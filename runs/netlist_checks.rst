Netlist checks
==============

Beside the sign-off command, the netlists of both levels go through three checks of the
project's own: a scan shift simulation through every chain, a four-state reset simulation, and
flat timing of the unit with its eight tiles. Each has a make target in ``tests/netlist.mk`` that prints
its progress and ends with a PASS or FAIL line, and a fault target that shows it failing on a bad
input.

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
others with ``NETLIST_TILE``, ``NETLIST_FCU`` and ``SPEF_TILE_SS`` to ``SPEF_FCU_FF``. Until
routed results exist, ``make netlist-placed`` writes the placed netlists of both levels and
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

Run on the placed netlists
--------------------------

The scripts at commit 42776c1 were run on the placed databases of the main build
(``build/fcu_tile/5_place.odb`` and ``build/fcu/5_place.odb``, at window depth 32, from the RTL
before commit a208663), with ``make BUILD=/var/cache/cero-fcu/netsim THREADS=2
NETLIST_STAGE=placed`` after ``make netlist-placed``. The tile netlist has 46,556 cells and
7,729 scan flops, and the unit's own netlist 67,613 cells and 15,008 scan flops. The RTL run of
the reset check read ``rtl/`` at commit 896d50d.

================= ========= ========================================================== =======
Target            Result    Figures                                                    Time
================= ========= ========================================================== =======
scan-sim-tile     PASS      Chains of 1,933, 1,933, 1,933 and 1,930 flops, no wrong    11 s
                            bit
scan-sim-fcu      PASS      32 tile chains as above and 8 top chains of 1,876 flops,   20 s
                            no wrong bit
reset-sim         PASS      No unknown sample in 416 cycles on any of the three runs,  9 s
                            lanes open 144 cycles after release, ID read after 4
                            ``reg_clk`` cycles, 64 and 8 vertices emitted
flat-timing       FAIL      Negative setup and hold slack, and ideal clocks            88 s
================= ========= ========================================================== =======

====== ====== ============ ============== ============ ============
Mode   Corner Setup WNS    Setup TNS      Hold WNS     Hold TNS
====== ====== ============ ============== ============ ============
func   SS     -208.8 ps    -945,920.8 ps  25.4 ps      0.0 ps
func   FF     47.5 ps      0.0 ps         -9.2 ps      -187.3 ps
shift  SS     5,215.5 ps   0.0 ps         25.4 ps      0.0 ps
shift  FF     5,495.8 ps   0.0 ps         -9.2 ps      -187.3 ps
====== ====== ============ ============== ============ ============

The worst setup path lies inside every tile (``u_issue.row_select[4]`` to
``u_issue.row_bits[4]``, -208.8 ps), the same path and slack that the tile's own placed report
gives. The worst path into the tiles runs from the spine's working copy of the hash seed to the
slot data of the farthest tile::

   Startpoint: u_sequencer.cfg_hash_seed[4]$_DFFE_PP_
   Endpoint: u_tile_7/u_slots.g_slot[13].data[35]$_DFF_P_
          -204.4   slack (VIOLATED)

It passes an inverter and nine buffers in the spine and four inverters in the tile before the
hash logic. The RTL change that registers the configuration at the tile entry (commit 896d50d)
cuts this path at the tile's edge, and the routed run below no longer shows it. The worst path out of the tiles
(``u_tile_7/tile_idle`` to ``u_reg_file.busy``) meets setup by 50.4 ps. The hold miss at FF
(``u_group_3.zero_enable`` to an SRAM input, -9.2 ps) comes before any hold repair, which the
flow does after the clock tree.

Every fault target passed, that is, each check failed on its bad input:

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

Run on routed netlists
----------------------

Routed netlists of both levels then came from the layout work in progress, not yet from a
committed flow run: the tile's final netlist and SPEF from a routing trial at RTL commit 8732178
(window depth 8, configuration registered at the tile entry, 55,048 cells, 7,232 scan flops), and
the unit's detailed-route database (``8_detail_route.odb`` in ``/var/cache/cero-fcu/unit-pnr``),
written out as a netlist and extracted with the platform's rules. The unit had been placed and
routed on the abstract of the placed tile at window depth 32, whose ports are the same, so the
wires to the tile pins are those of the older outline. All targets ran on this pair with
propagated clocks, with the scripts at commit 98cec45 and the trace's comment fix after it.

================= ========= ========================================================== =======
Target            Result    Figures                                                    Time
================= ========= ========================================================== =======
scan-sim-tile     PASS      Four chains of 1,808 flops, not inverted, no wrong bit     4 s
scan-sim-fcu      PASS      32 tile chains as above and 8 top chains of 1,879 flops    16 s
reset-sim         PASS      As on the placed netlists                                  4 s
flat-timing       FAIL      Negative setup slack at SS in ``func``                     189 s
================= ========= ========================================================== =======

====== ====== ============ ============== ============ ============
Mode   Corner Setup WNS    Setup TNS      Hold WNS     Hold TNS
====== ====== ============ ============== ============ ============
func   SS     -196.1 ps    -172,082.5 ps  11.6 ps      0.0 ps
func   FF     63.6 ps      0.0 ps         0.5 ps       0.0 ps
shift  SS     4,720.6 ps   0.0 ps         11.6 ps      0.0 ps
shift  FF     5,308.0 ps   0.0 ps         0.5 ps       0.0 ps
====== ====== ============ ============== ============ ============

Every SPEF annotated every loaded net. The worst path of the unit crosses out of a tile. It
leaves ``u_tile_1/ready`` for ``lane_ready[1]``, and after the port buffer it passes five hold
buffers of the unit (``hold49665`` to ``hold49669``, 153 ps), which a 300 ps budget outside
cannot take::

   Startpoint: u_tile_1/ready$_SDFF_PP0_
   Endpoint: lane_ready[1] (output port clocked by clk)
     39.8 1116.8 v hold49669/Y (BUFx2_ASAP7_75t_R)
          -196.1   slack (VIOLATED)

The worst path into the tiles runs from ``lane_id[937]`` to ``u_tile_3/batch_id[169]``
(-98.9 ps), and no path from the working configuration is among the worst, since this tile
registers it at its entry. Hold is met in flat timing. The least slack is 0.5 ps at FF inside the
spine (a queue's ``occupied`` to another queue's ``read_pointer``), and 4.7 ps on the paths into
the tiles.

The clock reaches the tiles' registers close to the spine's. Each tile's mean late arrival lies
within 21.6 ps of the spine's mean at SS and within 13.1 ps at FF:

========= ========= ========== ========== ========== ===========
Group     Registers Early min  Late mean  Late max   Mean offset
========= ========= ========== ========== ========== ===========
spine     15,027    272.0 ps   320.6 ps   350.6 ps   0.0 ps
u_tile_3  7,232     255.2 ps   307.6 ps   327.1 ps   -13.1 ps
u_tile_7  7,232     273.2 ps   327.8 ps   347.4 ps   7.2 ps
========= ========= ========== ========== ========== ===========

The table gives the FF corner of ``func``, with the innermost and the farthest tile of each
half. Every fault target failed its bad input on these netlists too, as in the table above.

What is not checked yet
-----------------------

- The routed pair above did not come from committed flow runs of both levels, and the unit was
  routed for the older tile outline. The checks must run again on the final netlists and SPEF of
  ``make tile`` and ``make fcu``, which the targets read by default.
- Chain 32 passes between ``clk`` and ``reg_clk`` registers in the register port, 9 times in the
  placed unit and 33 times in the routed one. The shift constraints drop hold between the two
  clocks on the grounds that no chain holds registers of both, so hold on those steps is timed
  nowhere. The simulation drives both clocks in phase without delays and cannot show it.
- The simulations run without cell delays. They show connectivity, order, inversion and reset
  values, not timing.
- Nets driven by tie cells are not required to carry parasitics. The placed unit has 73, which
  the placement estimate leaves out.
- The fault cases cut and swap flops at fixed chain positions, and drop the reset of a register
  by name. A change of the chains' lengths or of that name makes the fault target fail with a
  message, not pass.
