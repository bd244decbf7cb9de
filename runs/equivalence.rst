Equivalence of the unit's final netlist
=======================================

The unit's check proves the final netlist, written after detailed routing, the ECO and fill
(``build/fcu/final.v``), equal to the unit's RTL. The eight ``fcu_tile`` instances are black
boxes and the 32 SRAMs are macros, so both are compared at their pins. Both clocks are named, both
resets are held low for the specification's minimum of 16 ``clk`` cycles, and ``scan_en`` and
``test_mode`` are held at 0. Registers are not paired by name, so the checker finds the relation
between the registers of the two designs itself. ``make equiv-fcu`` runs the check, and
``make ci`` runs it after the flow through ``ci-equiv``.

Cause of the unpaired registers
-------------------------------

The earlier run of the check on the placed unit ended with no answer at the end of a 25 minute
budget, with 524 registers left without a partner. That run compared a netlist placed from the
RTL of e57c99a with the RTL of e12ab98 in the checkout. Between the two, the group arbiter's
state changed from the upper segment (``u_group_*.u_arbiter.upper``, 32 bits a group) to the last
grant (``u_group_*.u_arbiter.last``), and the bank request moved into the SRAM address cycle.
The unpaired registers listed by the report were chiefly the arbiter state of both revisions.
The two designs really differed. None of the suspected causes was involved, because register
names changed by repair, scan flops, clock gates, the SRAM wrapper and the reset synchronizers
under ``test_mode`` are all related without help once both designs come from one revision.

With the netlist and the RTL of one revision, every register has a partner except 22 of the RTL
that synthesis removed because nothing reads them (``u_group_*.u_arbiter.last_bank_grant[7]``
and ``u_reg_port.access_write_data[31:18]``). The checker accepts those, since no compare point
rests on them. No synthesis setting was changed.

Fix
---

The Makefile's ``equiv-fcu`` now depends on the unit's final database, reads the final netlist
instead of the placed one and holds ``test_mode`` at 0 besides ``scan_en``. Because the target
depends on that database, whose stage stamps follow the RTL, make rebuilds the netlist before the
check whenever the RTL changes. A check run by hand on a netlist of another revision will end as
the earlier run did. The equivalence script now also fails unless the checker's report gives the
verdict equivalent with every compare point compared, and it prints the assumptions of the proof.

Runs
----

All runs read a routed unit whose RTL is that of 9ad60e5 (91,347 cells in the final netlist
without fill, 15,429 flops) against the RTL of 8cdd66a, which differs only in added constants of
the package. The runs through make used the script of 4771dbf and the targets of e5368c9. The
other runs wrote the same job by hand, with the held inputs and threads given in the table.

================================== ================ ======== ========== =========================
Netlist and job                    Held at 0        Threads  Result     Time
================================== ================ ======== ========== =========================
Placed, RTL of e57c99a against     ``scan_en``      4        no answer  25 min budget, 524
e12ab98 (earlier run)                                                   unpaired registers
Placed, both resets                ``scan_en``      8        pass       23 s
Final, both resets                 ``scan_en``      8        pass       17 s
Final, both resets                 both test inputs 8        pass       12 s
Final, both resets, ``make``       both test inputs 4        pass       16 s (17.6 s for make)
Final, both resets, no stages      both test inputs 4        pass       28 s
Final, no resets, no stages        both test inputs 4        no answer  530 s of a 600 s budget
Final with one gate changed        both test inputs 4        fail       134 s
================================== ================ ======== ========== =========================

The passing run through make ends with these lines of the script::

   equiv: 12193 of 12193 compare points compared, verdict EQUIVALENT
   equiv: fcu exit 0 after 16 s

The 12,193 compare points are 2,409 unit outputs and 8,032 input pins of the tile and SRAM
instances and 1,752 register inputs.

Fault run
---------

In a copy of the final netlist the 600th ``AND2x2_ASAP7_75t_R`` instance (``_055225_``, which
feeds ``u_group_4.gen_bank[0].u_bank.granted[1]`` and the arbiter state of group 4) was made an
``OR2x2_ASAP7_75t_R``. The check failed with exit 1 after 134 s and named
``u_tile_1.credit_return[4]`` as the first differing point, and make stopped with an error.

Names the check relies on
-------------------------

The check reads no internal name. It relies on the modules ``fcu``, ``fcu_tile`` and
``fakeregfile_128x64``, the ports ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``scan_en``,
``test_mode`` and ``scan_out``, and on the router's netlist writer putting one port on each line
of the module header, where the script takes ``scan_out`` off. A job that names a port which the
RTL lacks is refused and fails. The revision of the request path keeps all of these names in
its working copy. It deepens the top's queues, so the run time at that revision is not known
yet.

Not checked
-----------

- The RTL of the request path revision was not checked, because no netlist of it was routed.
- The flow itself was not rerun. The target was run with the routed database taken as up to
  date, on a copy of its netlist and synthesis stages.
- The reference holds four unknown values from case statements without a match (the
  sequencer's ``tile_clear``, ``zero_enable`` and ``zero_row``, and the register port's
  ``pending``), so the job lets an unknown of the RTL take any value. That weakens the proof for
  those registers to reachable states.
- With two clocks, glitches on clocks and resets and the crossings between the clocks are not
  checked here. The sign-off's crossing check covers the crossings.
- The tile's check still leaves ``test_mode`` free, which passes but proves more than
  functional mode needs.

Unit on the revised request path
--------------------------------

The CI trial at c4bf6e7 (a fresh clone, ``.ci/run``) built the unit of the revised request path
and ran the same script on its final netlist. The tile's proof passed (721 points, 20 s); the
unit's did not:

.. code-block:: text

   equiv: Found difference for PO: reg_ack (index 0)
   equiv: diagnosis: registers without partner (no port rests on them): golden _61402_[18], golden _61402_[19], ... and 42 more
   equiv: 15113 of 15113 compare points compared, verdict NOT-EQUIVALENT
   equiv: fcu exit 1 after 321 s

The cause has not been found: the difference at ``reg_ack`` may be the register port's reset
sequence as the job assumes it (both resets low at once, no clock tick counted) or a real
difference in the netlist. The sign-off's own equiv and rtl checks of this unit have not been
run. The unit's proof is listed as ``equiv_fcu`` in signoff/pending, and CI passes it only while
that row stands.

Cause and fix
-------------

The difference was real. The scan reorder in the unit's clock tree stage joined each chain's new
last flop to the scan output by moving the input of the first buffer on the way to the port. In
the unit that buffer also drove logic, so the logic of the old last flop was handed to the new
one in seven of the eight chains (in chain 33, the read address of bank 2 of group 7 came from
``half_partition[26]`` in place of ``granted[3]``). A gate-level run of the final netlist with
stand-in tiles showed that bank reading and writing row 0 every cycle, while the placed netlist,
written before the reorder, behaved as the RTL and was proved equal by the same script (15,113
points, 32 s). The 46 registers without a partner are ones that the checker finds unused
(``u_reg_port.access_write_data[31:18]`` and 32 bits of ``u_arbiter.last_grant``), not the cause.

Since 1aa2427 the reorder moves only a buffer from which the way to the port serves the port
alone, and fails when there is none. The tile's chains, whose first buffer fed only the port,
come out the same. On the unit of that commit (build of 07e1a90):

.. code-block:: text

   equiv: 15113 of 15113 compare points compared, verdict EQUIVALENT
   equiv: fcu exit 0 after 24 s

The row ``equiv_fcu`` was removed from signoff/pending. The unit's sign-off equiv and rtl checks
are recorded with its whole run in runs/runs.rst.
