===========
Oregano-FDB
===========

Oregano-FDB is the learned MAC address table of the campus switch ASIC. It
holds two copies of a 16,384-entry table in eight bank partitions and serves a
source and a destination lookup in every cycle at 1.41 GHz in ASAP7, with a
fixed latency of 13 cycles.

- The `Specification <specification.rst>`_ covers the table, ECC, hash,
  pipeline, update protocol, resets, clocks, floorplan, power grid, test,
  sign-off, the cell count and the results of the release run.
- `Interfaces <interface.rst>`_ gives the ports of both levels, the formats,
  the register ring, host commands, registers and the change log, and the
  outcome wherever requests meet.
- `Update protocol model <protocol_model.rst>`_ describes the model checking of
  the update protocol.
- The `Integration notes <integration.rst>`_ cover the pins and their order,
  clocks and their insertion delay, resets, port budgets, scan, bumps and power
  per rail, the SRAM model, what was not checked and the views delivered.
- The `Design review <design_review.rst>`_ lists the review findings and the
  faults found by the protocol models, their fixes, and the checks that cover
  them with what those checks have shown.
