Register port repairs and the unit rebuilt
==========================================

Three faults of the register port and its hand-off were mended together, and the unit was laid
out again from synthesis. The tile's RTL, layout and views are unchanged (its build repeats that
of ec807ba).

Read data lost in a register-port reset
---------------------------------------

A read acknowledged at the first `reg_clk` edge after `reg_rst_n` falls returned 0.
``read_hold`` was cleared by the handshake's copy of `reg_rst_n`, which takes effect two `clk`
edges after the fall, while the `reg_clk` side sees the reset only from its second edge and still
loaded `reg_rdata` from ``read_hold`` at the first. ``read_hold`` only holds data under the
handshake and is loaded with every access, so its reset was removed (86a19c2). ``ack_flag`` is
the only other `clk` register that the `reg_clk` side reads, and its clear in that window only
ends an acknowledge that the `reg_clk` side drops itself.

The bench's ``resets`` group now reads WINDOW_DEPTH, ID and CONTROL with `reg_rst_n` falling
0.28, 1.39 and 2.50 ns after the edge before the acknowledge, and a monitor compares `reg_rdata`
at every rise of `reg_ack` on a held read (10db95c).

.. code-block:: text

   register port of 8500153:
   BENCH FAIL resets edge 4596: reg_rdata 0x00000000 as reg_ack rose for a read of 0x05,
     expected 0x00000008 (reg_clk edge 1 of a register-port reset)
   mended:
   read of WINDOW_DEPTH with reg_rst_n 0.28 ns after edge R+2: reg_ack rose in the reset with
     reg_rdata 0x00000008, then reg_rdata 0x00000008 after the release
   BENCH PASS

All nine cases fail before the mend (with the error limit raised) and pass after it, at seeds 1
to 8. The bench stops at its first error, so the sign-off's bench run on the old RTL shows the
first case only.

Acknowledge and core reset in a race
------------------------------------

`reg_ack` could rise at the `reg_clk` edge at which ``u_core_in_reg_sync`` signals the core
reset, and both changes crossed back into `clk` by two flops each, with one register between
them. A skew of more than a `clk` period between the two crossings let the handshake take an
acknowledged write for one that was never acknowledged and perform it again after the reset. The
register ``core_rst_n_after_ack`` now holds the returned view one `reg_clk` edge longer (86a19c2),
so every rise of `reg_ack` enters its synchronizer at least one `reg_clk` cycle ahead of the file
reset. The register file is reset, and released, one `reg_clk` cycle later than before.

``make reg-port-crossing`` (9dbf96b) simulates ``fcu_reset``, ``fcu_reg_port`` and
``fcu_reg_file`` with the return of `reg_ack` to `clk` delayed, and `rst_n` falling for 30 ns at
160 positions 97.3 ps apart over a write of HASH_SEED, followed by reads of ID and HASH_SEED.
``make reg-port-crossing-faults`` runs it on a copy of ``fcu_reset.sv`` without the new register.

=========================== ================ ======================= ========================
Return delay of `reg_ack`   Positions        Before the mend, failed After the mend, failed
=========================== ================ ======================= ========================
0 ns                        160              0 (85 acknowledged by   0 (107)
                                             the second edge)
1.0 ns                      160              17 (85)                 0 (107)
3.2 ns                      160              51 (82)                 0 (82)
=========================== ================ ======================= ========================

Each failed position had the write's `reg_ack` at the second edge after the fall, kept the
written HASH_SEED, and the next read of ID returned 0 with the repeated write's acknowledge. The
counts of writes acknowledged by the second edge depend on the host's phase: this bench raises
`reg_req` at a falling `reg_clk` edge, and the two RTL versions meet the positions at different
`clk` phases. A withdrawn acknowledge that must stay up until `reg_req` drops is not exercised by
this bench.

Hand-off constraints
--------------------

``make handoff`` copied ``constraints/*.sdc``, which source the sign-off command's SDC helper and
take the port budgets' reference from it. A timer without the helper stopped at that line, and
with the helper but without the flow's tree flag every budget counted from the clock pin. The
hand-off SDC is now written from the routed layout (29e1288): the drivers unconditional, the
clocks propagated, and each reference a named register, the one nearest the mean arrival at SS
whose clock passes no clock gate, with the mean and its own arrival in a comment. The open timer
passes only the falling `clk` edge through the kit's clock gate while `scan_en` is held at 1, so
the register that the flow picks for the tile, which sits behind a gate, left no port of the
shift mode timed there.

``make check-handoff-sdc`` reads each file alone in ``sta`` with the kit's cells at SS and the
hand-off netlist, views and parasitics, and fails on a message while reading, an ideal clock, or
an input that does not count from the stated arrival within 1 ps.

.. code-block:: text

   committed constraints of the unit (make check-handoff-sdc-faults):
   sdcread: fcu func, clock clk is ideal: FAIL
   sdcread: fcu func, lane_valid[0] counts from 0.00 ps of clk (early 0.00, late 0.00),
     reference 419.1 ps, mean 419.1 ps: FAIL
   hand-off constraints, run handoff_r7:
   sdcread: fcu func, lane_valid[0] counts from 428.31 ps of clk (early 398.84, late 457.79),
     reference 428.4 ps, mean 428.4 ps: PASS
   sdcread: fcu func, reg_req counts from 165.42 ps of reg_clk (early 154.57, late 176.27),
     reference 165.5 ps, mean 165.5 ps: PASS
   sdcread: 4 hand-off constraints files read alone: PASS

In shift mode this timer times no path from a scan chain input, where the flow's timer does. The
integration notes say so.

The unit laid out again
-----------------------

The RTL change reaches the unit's synthesis, so the unit was built again from synthesis into the
build folder that holds the tile of ec807ba, at four threads. The floorplan, grid, scan chains
and clock structure are those of the scripts, unchanged.

Routed timing read two ways at first. ``make route-timing`` read the constraints before the
extracted wires, so the constraints chose the port budgets' reference register on wires without
parasitics, and it gave hold -2.7 ps at FF on ``u_tile_7/lane_valid[3]`` and setup 0.0 ps at SS.
A first hold stage at FF alone, written with the same order, padded 643 tile inputs. Sign-off's
slack check on that layout (``--only slack``) read the same pins at +9.3 ps hold and +11.3 ps
setup, because it picks its reference on its own extraction. Read after the wires, the flow's
sessions agree with sign-off to a few ps, and the gaps of earlier builds between the flow and
sign-off on the port paths (-5 ps at 470d109) have the same cause. The routed sessions and the
hold stage now read the parasitics first (4ea62d8), and the hold stage, which remains as the
check of FF alone after the two-corner ECO, finds 10.7 ps and adds no pad.

=================================== ============================ ============================
Figure                              Build of 470d109 (release)   Build of 4ea62d8
=================================== ============================ ============================
Top's own cells, synthesized        87,143                       86,804
Top's own cells, routed             145,128                      144,684
Hold cells of the top               12,123                       11,347
SLVT share, unit's own cells        16.1%                        15.8%
Spine registers, mean at SS         419.1 ps                     428.4 ps
Routed setup at SS, func            +6.0 ps (constraints first)  +7.6 ps
Routed hold at FF, func             +8.7 ps (constraints first)  +10.7 ps
Sign-off setup, slack check         +7.7 ps                      +11.3 ps
Sign-off hold, slack check          +3.9 ps                      +9.3 ps
Flat timing, setup SS / hold FF     +2.2 / +9.4 ps               +2.2 / +9.6 ps
Router violations after the ECO     0                            0
=================================== ============================ ============================

The flat timing's worst paths are inside the tiles; into the tiles it reads +15.0 ps setup at SS
and out of them +4.3 ps. ``make equiv-fcu`` proves the final netlist equal to the RTL (15,113
compare points), the scan shift and four-state reset simulations pass on the new netlist, and
``make routed-constraints`` passes its 31 items.

No ECO script or metal change of an earlier layout remains in the tree, since the unit was built
from synthesis and every stage is a script of the flow.

Sign-off
--------

The unit's whole run from a clean checkout of 4ea62d8, on its build::

    signoff run signoff/fcu.toml -D build=build -j 8 --record --out OUT

with OUT a folder of its own outside the build, gave SIGNOFF OPEN in 2 hours 39 minutes:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 785 s
   PASS  bench        16 of 16 items passed, 828 s
   PASS  slack        36 of 36 items passed, 2170 s
   PASS  gatesim      24 of 24 items passed, 2934 s
   PASS  ir           2 of 2 items passed, 3504 s
   PASS  mutants      2 of 2 items passed, 5179 s
   PASS  drc          3 of 3 items passed, 5940 s
   OPEN  clocks       0 of 1 items passed, 9551 s
         error run: openroad had not finished after 120 minutes
   OPEN  levels       0 of 1 items passed, 0 s
         fail fcu_tile: no run of its own has judged this GDS
   SIGNOFF OPEN fcu (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions, levels

Lock, size, placement, design, structure, grid, rtl, equiv, lvs, corners, coverage, macros,
power, routing, parasitics, electrical and goals passed as well. The mutation check left the
survivors of release 1.0 (3, 19, 27 and 102) and no new one. Setup is +11.3 ps and hold +9.3 ps.
Clocks, sdc, constrained and exceptions are the command's audit, which timed out at 2 hours as the
unit's configuration sets it (tool rows in signoff/pending).

The tile's whole run of ec807ba was made on another machine, and this build folder held no run
of the tile, so the unit's run found no tile run for its levels check and counted the tiles with
the power of their timing views, which have none: its power figure in runs/signoff.csv, 129.51 mW,
leaves out the eight tiles.

The tile's whole run was then made on this build, from a clean checkout of 98e86c8 with its
output under ``build/signoff/fcu_tile``. It gives SIGNOFF OPEN in 35 minutes with 26 checks
passed and only its outline goal open, and the same 17 figures as at ec807ba (setup +6.2 ps, hold
+9.3 ps, 24.53 mW). A run of the unit's power, ir and levels after it (``--only power,ir,levels``,
26 minutes) counts each tile with the 24.53 mW of its run: 325.78 mW, and a drop of 0.67% on VDD
and 0.62% on VSS, the same as in the whole run. Levels now reads the tile's run and stays open on
the tile's outline goal, as signoff/pending states.
