Cero-FCU
========

Cero-FCU is the frontier compaction unit of the graph-analytics accelerator. It takes 64 vertex
IDs per cycle on eight tiles, drops those already visited in the current traversal, and emits the
new ones in order with an append offset. It is built in ASAP7 for 1.35 GHz.

- `Cero-FCU specification <plan.rst>`_ gives the pipeline, clocking, floorplan and power grid,
  with the sizes and margins derived.
- `Cero-FCU interface <interface.rst>`_ gives the ports, registers, resets and the outcome of
  colliding requests, fully enough to verify from.
- `Design review <design_review.rst>`_ lists the faults found in the architecture, their fixes
  and the runs that cover them.
- `Protocol model <protocol.rst>`_ gives the model checks of the bank and clear protocol and what
  they leave out.
- `Integration notes <integration.rst>`_ tell you how to place the unit and connect it.
- `Power grid and bumps <power.rst>`_ gives the bump map, the grid layer by layer and how the
  tiles and SRAMs are fed.
- `Release 1.0 <release.rst>`_ gives what the release holds, its sign-off verdicts and its
  listed misses.
