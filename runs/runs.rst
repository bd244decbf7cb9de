Runs
====

Figures are at the slow corner with placement parasitics and ideal clocks unless the record says
otherwise. Area is the standard-cell area without taps.

============================= ======== ========= ========== ========== ========= ======== ===== ===========
Run                           Level    Stage     WNS (ps)   TNS (ns)   Hold (ps) Overflow DRC   Area (um2)
============================= ======== ========= ========== ========== ========= ======== ===== ===========
Outline 268.7 by 43.2 um      fcu_tile placement -115.1     -88.6      -11.6     not run  not   7,490
                                                                                          run
Outline 205.2 by 54.0 um      fcu_tile placement -63.5      -26.3      -11.9     not run  not   7,510
                                                                                          run
Unit, first placement         fcu      placement -133.8     -13.6      25.2      not run  not   not
                                                                                          run   recorded
Unit on the 205.2 um tile     fcu      placement -329.7     -14.5      9.4       not run  not   not
                                                                                          run   recorded
CI at e32b304                 fcu_tile placement -69.4      -21.9      -12.9     not run  not   6,456
                                                                                          run
CI at e32b304                 fcu      placement -83.2      -5.0       25.2      not run  not   not
                                                                                          run   recorded
Tile route, dd60138           fcu_tile routed    -55.2      -12.0      6.1       0        0     7,751
Tile route, e5cc998           fcu_tile routed    -18.4      -2.39      8.7       0        0     7,756
Unit route, 64eac66           fcu      routed    -37.3      -13.0      3.9       48       0     13,595
Unit route, bed58a8           fcu      routed    -7.1       not        8.1       not      0     not
                                                            recorded             recorded       recorded
Tile route, 2e02800           fcu_tile routed    2.0        0.00       10.2      0        0     7,055
Unit route, 13630b8           fcu      routed    not        not        not       0        1,056 not
                                                 reached    reached    reached                  recorded
Unit route, 31994da           fcu      routed    -24.1      -3.30      9.4       0        0     not
                                                                                                recorded
Tile route, 14e72fd           fcu_tile routed    2.2        0.00       9.6       0        0     7,005
Unit route, 1ad8352           fcu      routed    0.8        0.00       5.9       0        0     not
                                                                                                recorded

Tile route, 4da0236           fcu_tile routed    2.2        0.00       9.6       0        0     7,005
Unit route, 4da0236           fcu      routed    -1.2       -0.00      8.7       0        0     not
                                                                                                recorded
Tile route, ec807ba           fcu_tile routed    1.7        0.00       9.6       0        0     7,005
Unit route, ec807ba           fcu      routed    0.5        0.00       8.7       0        0     not
                                                                                                recorded
Unit route, c79e455           fcu      routed    2.7        0.00       8.7       0        0     not
                                                                                                recorded
Unit route, 470d109           fcu      routed    6.0        0.00       8.7       0        0     not
                                                                                                recorded
Unit route, 4ea62d8           fcu      routed    7.6        0.00       10.7      0        0     not
                                                                                                recorded
============================= ======== ========= ========== ========== ========= ======== ===== ===========

The routed rows from 2e02800 on are the revised request path (records tile_revision2 and
unit_revision2). Tile route, 14e72fd and unit route, 1ad8352 are the build of the port timing
fixes (record unit_ports): one corner a session, as sign-off times it, the unit reads +1.8 ps
setup at SS and +9.2 ps hold at FF in func. Tile route, 4da0236 and unit route, 4da0236 are the build
of the release record (signoff_release): the tile is the same as at 14e72fd, and the unit reads
+0.5 ps setup at SS and +8.7 ps hold at FF in func one corner a session, +4.4 ps and +8.5 ps at
sign-off.
Tile route, ec807ba and unit route, ec807ba are the same flow run again into an empty build folder
at four threads, timed one corner a session by ``make route-timing`` (setup at SS, hold at FF, in
``func``); they equal the build of 4da0236. Unit route, c79e455 changes only the unit's ECO, which
keeps a margin for flat timing on the tile inputs from unit ports, and unit route, 470d109 also
balances the tile trunk to the tiles' mean register arrival (record ``release_rerun``).
Unit route, 4ea62d8 is the unit laid out again from synthesis after the register port's repairs,
with the tile of ec807ba (record ``register_port_repair``). From that commit the routed sessions
read the extracted wires before the constraints, so the register that the port budgets count from
is chosen as sign-off chooses it; the earlier rows read the constraints first, which moved the
port paths by up to 12 ps against sign-off.
Hold is the least of SS and FF; overflow counts tracks short in the global route.

CI at e32b304 is the whole CI (``.ci/run``) on a fresh clone at that commit, with the window depth
at 8: the tile came to 37,272 cells and an outline of 192.7 by 49.7 um, the unit to 203.0 by
594.0 um (1:2.93). Every step passed in 22 minutes: the bench at both levels (culled stream 63.98
IDs per cycle, latency 16, workload 64 IDs per cycle), the mutant bars at both levels, the early
sign-off of both placed levels, the floorplan checks and their planted faults, and the tile's
equivalence (14 s). The surviving mutants are listed in the closing section of ``unit_placement``.

CI at 5dbdd90 ran the same steps on the tile's timing changes (configuration registered at the
tile entry, out_ready choosing between prepared outcomes, a shorter offset loop). The bench and
mutants passed at both levels, with the same figures, but the tile grew to 38,798 cells and its
placed fill to 70.2%, over the 70% bound of the floorplan check, which failed. The change was
reverted, to come back with an outline margin for the cells that repair adds.

The bench on the RTL, through the sign-off command (``--only lock,design,bench``) on the unit at
commit 2335e10: every run passed, with ``culled_ids_per_cycle`` 63.98, ``latency_cycles`` 16,
``workload_ids_per_cycle`` 64 and ``bank_busy_pct`` 100, in 764 s, most of it the simulator's
build. The record is ``unit_placement``.

The routed runs give the flow's own timing after the ECO at SS and FF with extracted wires.
Overflow is that of the global route (tracks over the router's adjusted capacity), and DRC the
detailed router's count after the ECO. Tile route, e5cc998 is the tile at the frozen RTL with the
grid that meets its drop share; its sign-off timing read setup -8.0 ps on 71 endpoints and hold
met. Unit route, 64eac66 was built on tile views of dd60138; its sign-off read setup -27.6 ps on
tile ports and hold +0.4 ps. Unit route, bed58a8 is the flow from an empty build folder on the
tile of e5cc998 (about 29 minutes at four threads for both levels). The records are
``tile_route`` and ``unit_route``.

Whole sign-off runs
^^^^^^^^^^^^^^^^^^^

Tile at fb9fbb5, routed by the flow of dd60138: SIGNOFF FAIL in 70 minutes, 23 checks passed,
including drc, lvs, equiv, rtl, bench, coverage, mutants, crossings, routing and electrical.
Setup was open at -37.3 ps, and three checks failed: gatesim (the banks' assertions fired from a
random start before the first reset, fixed in 44f4537), ir (0.52% on VSS against 0.4%, fixed by
the grid of fab46d2, 0.217% at sign-off) and record (no row in runs/signoff.csv yet). A gate-level
run of its own on the CI build at fd44e5c then passed 22 of 24 items, with only back_to_back
failing on both netlists, as on the RTL::

    FAIL  ir       drop/VSS: 0.51957 % (at most 0.4), 3.64 mV at clkbuf_leaf_1__07297_ (1.026, 41.58)
    OPEN  slack    setup/func/SS: -0.037252 ns, u_issue.bank_select[3] to u_issue.req_row[16]; 372 of 14521 endpoints miss
    PASS  drc      3 of 3 items passed, 2657 s
    SIGNOFF FAIL fcu_tile (not signed off): 23 passed; failed: gatesim, ir, record; open: slack

Unit at 64eac66, routed by the flow of that commit on tile views of dd60138, with the unit's
sign-off configuration of that commit: the run had passed lock, placement, design, size, grid,
lvs, rtl, equiv, parasitics, electrical, corners, power (with the SRAMs at 0 mW then) and macros
after 65 minutes, with setup open. These failed::

    FAIL  structure    14 unread inputs not listed: reg_wdata[18] ... reg_wdata[31]
    FAIL  crossings    68 crossings with no [[crossing]] entry
    FAIL  bench        run/test=reset_write: reg_ack fell while reg_req was held, 4 reg_clk edges after rst_n fell
                       run/test=back_to_back: group 0, batch 2 of 2 took 19 cycles, limit 18
    FAIL  ir           drop/VDD 15.277 % (at most 2), fed over the 104 M8 pin shapes
    ERROR coverage     run test=back_to_back of fcu_tb does not pass
    OPEN  slack        setup/func/SS -0.02763 ns, lane_valid[26] to u_tile_3/lane_valid[2]; min_period -0.0553 ns

Since then the unread write bits are allowed with their reason and the crossings listed
(eba059b, both checks pass in a run of their own), the drop is fed at the bumps with the SRAMs
at 2.0 mW (2.46% and 2.62%, open), and reset_write passes at 9ad60e5. back_to_back is open.
Later in the same run clocks, sdc, constrained, exceptions and routing passed, gatesim passed 20
of 24 items (back_to_back, and reset_write before its fix, on both netlists), and mutants ended
in an error because back_to_back fails. The drc check had not ended after 130 minutes, when this
was written.

Unit at 07e1a90, routed by the flow of 1aa2427 on the tile of 14e72fd (the tile's whole run above
at 3e30915 is the one in runs/signoff_tile_revision2.rst): started with ``--record`` from a clean
checkout, ``signoff run signoff/fcu.toml -D build=build -j 4 --record``. The checks that had
reported when this was written, after about 3.5 hours::

    PASS  equiv        6 of 6 items passed, 661 s
    PASS  rtl          6 of 6 items passed, 1073 s
    PASS  slack        36 of 36 items passed, 2369 s
    PASS  macros       11 of 11 items passed, 2632 s
    PASS  bench        16 of 16 items passed, 2876 s
    PASS  power        4 of 4 items passed, 3076 s
    PASS  ir           2 of 2 items passed, 3529 s
    PASS  routing      6 of 6 items passed, 5421 s
    PASS  mutants      2 of 2 items passed, 8325 s
    PASS  drc          3 of 3 items passed, 9320 s
    FAIL  crossings    9 of 10 items passed, 261 s
          fail synchroniser/u_reg_port.ack_flag: u_reg_port.ack_out reaches scan_out[39], which is no flip-flop
    FAIL  gatesim      12 of 24 items passed, 4851 s
          fail final/test=smoke,filter: fails from seed1, seed2, seed3: %Error: fcu_tile_issue.sv:371: Assertion failed in fcu_tb.dut.u_u_tile_0.u_issue.unnamedblk14.credit_overflow

lock, size, structure, placement, design, grid, lvs, electrical, parasitics and corners passed as
well. The drop is 0.69% on VDD and 0.74% on VSS against 2.0%, fed at the 507 and 324 bump points.
Setup and hold are met in both modes at both corners. The run had not given its verdict, and
clocks, sdc, constrained, exceptions, levels, goals and record had not reported, so its line in
runs/signoff.csv is missing. Both failures are in signoff/pending with their causes as far as
they are known, and the verdict can be no better than FAIL until they are fixed. The gate-level
miss is on the final netlist only, which the equivalence script proves equal to the RTL
(runs/equivalence.rst), so its cause lies in the simulation of that netlist or in the proof's
assumptions and has not been found.

Outside sign-off, the flat timing of the unit with its eight tiles (``make flat-timing``, build
of 07e1a90) meets setup and hold in both modes: func at SS +2.2 ps, hold +9.6 ps at FF.

Tile at f392b9d and unit at 939e7bd, on the build of 4da0236 with the fixes of the crossing at
chain 39's end and of the tile checks' arming: the record is ``signoff_release``. The tile gives
SIGNOFF OPEN in 120 minutes, on its outline goal alone, with the same figures as at 3e30915. The
unit's run passed every check that had reported after 3 hours 20 minutes, and drc and mutants had
not ended. The flat timing of this build misses setup by 14.0 ps at SS on lane inputs of three tiles.

Unit at bb0d978, the same build, eight workers on an otherwise quiet machine: every check passed up
to drc (8,446 s) and mutants (7,300 s), 23 checks in all. The timing audits behind clocks, sdc,
constrained and exceptions had covered 1,382 of 4,657 ports after 2 hours 10 minutes and had not
ended when the run stopped, so it has no verdict (record ``signoff_release``).

Tile at ec807ba, rebuilt from an empty build folder: SIGNOFF OPEN in 71 minutes on its outline
goal alone, with the recorded figures unchanged. Unit at c79e455 (the ECO with a flat margin) and
at 470d109 (the tile trunk balanced to the tiles' mean register arrival), each with every check
but the four that wait for the timing audits and but coverage and mutants, which read only the
RTL that is unchanged since bb0d978: at c79e455 20 checks passed (goals could not run without the
bench), at 470d109 SIGNOFF PARTIAL with 22 checks passed, drc among them, and levels open on the
tile's goal. The audits were timed: each search
from one of the unit's inputs takes about 5.4 s in the sign-off's timer, so a whole run of the
unit takes about 7 hours. Flat timing passes on the build of 470d109 (record ``release_rerun``).

Unit at 919ec72, on the build of 470d109: a whole run, stopped after 1 hour 53 minutes with 25
checks passed (coverage and mutants among them), drc and the timing audits still running; the
audits would have needed another 7 to 9 hours. Unit at 76a9c9c, the same build, with the four
checks of the audit listed as a tool item and a patience of 2: SIGNOFF OPEN in 2 hours 56 minutes,
24 checks passed, drc among them, open only clocks, sdc, constrained and exceptions (the audit
timed out at 2 hours) and levels (the tile's outline goal). The project's routed constraints
check stands in for the four and passes (record ``unit_signoff``).

Unit at 4ea62d8, laid out again from synthesis after the register port's repairs: SIGNOFF OPEN in
2 hours 39 minutes, 24 checks passed, drc among them, setup +11.3 ps and hold +9.3 ps, open the
four checks of the audit (timed out at 2 hours) and levels. The build folder held no run of the
tile, so levels found none and the power (129.51 mW) and drop (0.67% and 0.62%) leave out the
tiles' power. The tile's whole run on the same build at 98e86c8 gives SIGNOFF OPEN in 35
minutes on its outline goal alone, with its figures unchanged, and the unit's power, ir and levels
run after it count 325.78 mW with the tiles and the same drop (record ``register_port_repair``). CI at 98e86c8 on a fresh clone with an empty home
folder: 10 steps passed in 2,221 s, and its fresh build read the same routed slack as the build of
4ea62d8 (+7.6 ps setup at SS, +10.7 ps hold at FF).

Records
-------

.. toctree::

   tile_outline
   unit_placement
   tile_route
   unit_route
   bench
   netlist_checks
   power_ir
   tile_revision2
   unit_revision2
   unit_ports
   signoff_tile_revision2
   cell_growth
   equivalence
   handoff
   signoff_release
   release_rerun
   unit_signoff
   register_port_repair
