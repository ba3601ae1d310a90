E0: trials of the top's timing repair on its routed database
============================================================

The top's routed database of DT1 (commit d651ed7, with the partition's views
from its clock tree stage) was repaired with its extracted parasitics in
three trial sessions of ``flow/eco.tcl`` at four threads, outside the build.
None of them wrote a database that the flow uses. They decided how the
repair stage repairs and how it routes again.

Repair
------

Extraction gave the same figures as DT1's final database. Slew and load
repair, then setup repair, then hold repair, with the margins of the clock
tree stage:

.. list-table::
   :header-rows: 1

   * - Session
     - repair_design
     - Setup at SS
     - Setup TNS
     - Hold at FF
     - Cells added
   * - routed (DT1, extracted)
     -
     - -337.5 ps
     - -56,004 ps
     - -140.4 ps
     -
   * - E0a
     - slew and load only
     - -305.8 ps
     - -35,493 ps
     - +10.0 ps
     - 5,366 (5,070 for hold)
   * - E0b
     - with ``-max_wire_length 200``
     - -248.4 ps
     - -30,500 ps
     - +10.0 ps
     - 6,009 (4,018 for hold)

The repaired figures are the repair's own estimate, with extracted
parasitics on the kept wires and none on new nets. The remaining setup
misses are the commands from the centre to the far partitions and the
exchange returns. The wire length limit puts repeaters on those broadcast
nets, which no slew limit marks, because the partition's views give their
inputs no transition limit.

Routing again
-------------

- E0a rerouted the repaired nets incrementally. ``global_route
  -end_incremental`` on 9,755 nets had not finished after 20 minutes, in
  the router's maze rounds. The detailed router, keeping every other wire,
  reached 10% of its first pass in 12 minutes, at 19.9 GB, and the session
  was stopped.
- E0c removed every signal wire after the repair and ran the flow's own
  global route settings: 4 min 20 s, no overflow, 1,068,494 um. Its global
  route parasitics gave -306.1 ps of setup at SS, all of it on the
  flow-only paths from the free ``scan_en`` into the APB registers' scan
  enables, -251.0 ps on the worst functional path (``u_part0/hold_select[1]``)
  and -121.3 ps of hold at FF, with the clock nets rerouted too.

The repair stage therefore routes every signal net again and keeps the clock
tree's wires, except on leaves whose sinks were resized or moved, so that the
hold repair is not undone by a new clock route. Its detailed route was not
tried in these sessions.
