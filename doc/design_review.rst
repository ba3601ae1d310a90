Design review
=============

The plan was reviewed twice before design work, each time from the
requirements and the plan alone, by working concrete cases through it. The
tables keep each failing case, its severity, the fix now in the plan or the
specification, and the test or run that covers it. Bench runs are named by
their ``+test=`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A pair with a shuffle finished at A8, and the unshuffled pair behind it waited for in-order delivery and took 8 cycles. Back-to-back double-shuffle pairs grew to 14 cycles, and the issue register accepted pairs without an entry.
     - high
     - Shuffled bank data goes from the crossbar straight to the exchange, which is arbitrated one source per cycle. ``iss_ready`` is low for a cycle after a double-shuffle pair and is raised only when an entry is certain to be free.
     - bench ``shuffle``, read and shuffle latency figures
   * - R2
     - Two results for bank 0 in one cycle and a third in the next: the third was dropped, although random traffic breaks the old rule about one cycle in nine.
     - high
     - One waiting place per bank, oldest first. The ALU rule is at most k+1 results for one bank in k cycles. A result that finds the place taken sets ``WB_OVERRUN``.
     - bench ``writeback``, write-back latency figure
   * - R3
     - The L1 left reset an edge before the core, and a beat in station 1 was cleared by the core reset and lost.
     - high
     - The stations have no reset and their valid bits are not clock-gated. ``rst_n`` does not touch the bus.
     - bench ``reset_core``, four-state simulation
   * - R4
     - Separate synchronizers in the top and one partition released on adjacent edges and tore a result across lanes.
     - medium
     - One synchronizer at the top and the same number of pipeline flops to every register of the ``clk`` domain.
     - bench ``reset_core`` (release at every phase with a result and a pair in the first cycle)
   * - R5
     - A registered ``iss_ready`` completed a transfer on the first edge of reset, and the same edge cleared the pair. ``apb_ready`` had the same fault.
     - medium
     - Both readies are gated by their reset synchronizer's output, which falls with the reset.
     - bench ``reset_core``, ``reset_apb``
   * - R6
     - With uniform memory 0 read every cycle, an APB write either waited forever or took the address of a granted read.
     - medium
     - The APB write is the uniform memory's first-priority requester. Pairs accepted after completion read the new word.
     - bench ``uniform``
   * - R7
     - Macros alone draw about 1 W/mm2, and point feeds 50 um apart drop 1.7%, over the top's share.
     - high
     - The M8/M9 mesh is fed on 16 um strap segments at a 50 um pitch. The limit is shared as 0.5% in a partition and 2.0% at the top.
     - ``signoff`` ir at both levels, own drop sum
   * - R8
     - Port buffers, stations, exchange registers and repeaters alone make about 16,500 top cells before any control logic.
     - medium
     - The plan carries about 21,000 top cells. Counts are reported per level at each synthesis.
     - synthesis reports in runs/
   * - R9
     - The south centre of a partition falls on the backs of two macros, where M1 to M4 are blocked.
     - low
     - The clock pin sits in bank 1's channel.
     - floorplan check in CI
   * - R10
     - Budgets written from 900 ps of logic per cycle ignore the scan flop's clock-to-output and setup and the derates.
     - low
     - Budgets are written from 760 ps.
     - placed timing at SS at both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a bank conflict, shuffled sources of two younger pairs were granted in the same cycle in different banks and met at the one-source exchange input.
     - high
     - The exchange is granted like a bank, one shuffled source per cycle, oldest first. Other shuffled sources are not eligible in that cycle.
     - bench ``shuffle`` (the collision case, reached 40 times), grant assertion in ``oc_bank_sched``
   * - S2
     - Pairs spaced by the issue side left bunched after an older pair's conflict, and a fixed-latency ALU returned eight bank 0 results in four cycles.
     - high
     - The rule is also stated for the warp scheduler, counted in accepted pairs. In-order delivery of at most one pair per cycle carries it to ``wb_``.
     - bench ``writeback`` (bunched delivery with a fixed-latency ALU model)
   * - S3
     - Pairs alternating between banks {0,0,1,1} and {2,2,3,3} hold each entry five cycles, so four entries give 0.8 pairs per cycle.
     - medium
     - Five collector entries, the smallest count that covers the five-cycle lifetime (the plan, section Sizing).
     - bench ``balanced`` (1,000 pairs per 1,000 cycles, 800 with four entries)
   * - S4
     - A core reset shorter than the APB handshake let a uniform write reported as failed take effect afterwards.
     - high
     - Minimum reset lengths are specified. The ``pclk`` side sees a core reset at once, and the ``clk`` side ignores a request after reset until it has seen it low.
     - bench ``reset_core`` (uniform write across a short core reset)

Review of the bit-column floorplan
----------------------------------

A later change to the partition put bits 0 to 15 of every lane in the low
macros, ordered the north pins bit by bit and moved every south pin onto M5
over the macros. It was reviewed from the requirements and the changed plan
alone. The change then failed at global route (run G6) and was not kept, so
the faults that concern only it were not fixed. Those that also hold for the
current plan are marked.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The result registers beside the banks belong to ``oc_result_in``, which is fenced above the macro row, while the channels were to hold the write data registers, so a fence by hierarchy puts them 10 to 20 um from the write data pins.
     - medium
     - None, the change was not kept. The current plan keeps the bank's write data logic in its channel by hierarchy.
     - run G6
   * - B2
     - With a 16 um channel, 12 of the 32 bit columns have no macro under them, so 144 south data pins cannot lie both under their columns and over a macro.
     - medium
     - None, the change was not kept. G6 moved such pins to the nearest macro.
     - run G6
   * - B3
     - The top's M8 and M9 supply mesh lies above M7, the top's highest routing layer. Current plan too.
     - medium
     - Open. The mesh carries no signal and stands in for the core's bumps in the drop analysis; the requirement limits signal routing. Whether the delivered top LEF and GDS keep it is for chip integration to state.
     - integration notes
   * - B4
     - The register file's typical view gives a flat 50 ps hold at every corner, and a read command flop driving ``raddr_in`` directly misses it by 10.3 ps at FF with ideal clocks. Current plan too.
     - low
     - The clock tree stage clocks the register files 50 ps (read) and 15 ps (write) ahead of the registers, and hold repair pads the rest.
     - partition runs C3 and S1 (hold -19.0 ps at S1 is on scan paths)
   * - B5
     - Port and clock root buffers for pins at the south centre join the nearest fence, a bank channel.
     - low
     - None, the change was not kept.
     - run G6

Review of the channel width and south pin placement
---------------------------------------------------

This change widened the four bank channels from 14.04 to 16.92 um and placed
each south pin by the logic that it feeds: commands in their bank's channel,
the 482 pins for the logic above the row over the macros on M5 with their
port buffers just above the row. It was reviewed from the requirements and
the changed plan alone.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - With 8 um channels the partitions would start at x = 8, 151, 294 and 437 um, 0 to 0.040 um off the top's M5 and M3 tracks, so every top wire to a partition pin would block a neighbouring track.
     - medium
     - None needed. The top's floorplan already places the partitions on a 0.432 um grid, a multiple of both pitches, and the case assumed the unrounded origins.
     - top floorplan script
   * - W2
     - The top's M5 straps outside the partitions run up to the partitions' south edges, and their 5.4 um pitch cannot line up with every partition's pins, so about 30 of the 590 M5 pins of a partition face a strap end.
     - medium
     - The partition grid's halo in the top's grid is 2.5 um on the south side, so the top's M5 straps end 2.8 to 3.0 um below the partitions, and no M5 strap runs in the strip above them. Partition pins facing a strap end fell from 124 to 0, and the top's DRC passed (S5). The fix left the rails of both bands without a strap above them, and the top's static drop rose from 1.43% (S2) to 40.9% (S5, S6). The band under the partitions now keeps no rows (0.65% there in S7). The strip, which holds the port buffers that sign-off requires at every port, has two M6 straps of its own, joined to its rails by short M5 straps in the gaps between the north pin groups, so no north pin faces a strap (0.47% on VSS and 0.68% on VDD there in S9, against 11.0% in S7). An M7 strap of each net within 1 um of every partition's centre line took the top's drop from 2.08% to 1.57% (S9, S12).
     - GT3 (count from the placed database), S5, S7, S9 and S12 (drc and ir)
   * - W3
     - The plan said that every channel pin loads a register beside it, but the write commands drive the macros' write ports directly and the hold registers of ``oc_result_in`` are fenced above the row, so the hold data climbs out of the channel and back.
     - low
     - The plan now states what each channel pin drives. Fencing the hold registers in the channel (about 37% of its area with hold buffers) is open.
     - plan, floorplan section
   * - W4
     - "Each bank's own slices" named no port: none of the 482 pins over the macros belongs to a bank.
     - low
     - The plan now names the quarters of each bus and the order of the shared control buses.
     - plan, floorplan section

Uniform writes across a reset
-----------------------------

The uniform memories keep their words through either reset, so a reset that
meets a uniform write must leave every word either old or new.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A core reset falling between ``clk`` edges while a uniform write was granted reached the uniform macros' write and enable pins between edges.
     - high
     - Every input of the uniform memories comes from ``clk`` registers. The grant register of a uniform write is gated by the core reset synchronizer's output, so no uniform write is granted from the fall of ``rst_n`` on, and a write granted at the last edge before the fall is performed at the next edge.
     - ``make reset-sim`` (each uniform memory's inputs change only at ``clk`` edges)
   * - U2
     - A ``presetn`` falling at the ``pclk`` edge where the uniform write request rises could clear part of the address and data that the ``clk`` side then wrote.
     - high
     - The address and both data words are copied at the request edge into registers that no reset clears, and the ``clk`` side writes from that copy.
     - ``make reset-sim`` (address and data registers forced to 0 just after the request edge)
