Khiva-OC implementation plan
============================

Khiva-OC is built as a top level, ``khiva_oc``, and four copies of one
hardened partition, ``khiva_part``. Each partition serves four lanes and holds
their 128-bit slice of every vector register bank, the collector entry data,
the bank-to-collector crossbar, the quad swizzle and the operand output
registers. The top holds the bank scheduler, the uniform register file, the
16-lane exchange, write-back bank selection, the APB registers and the
load-return stations. What is seen at the ports is specified in the interface
specification. This plan gives the structure behind it, the floorplan, the
clocking and the budgets.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``khiva_oc``
   * - Partition, four copies
     - ``khiva_part``, instances ``u_part0`` (west, lanes 0 to 3) to ``u_part3`` (east, lanes 12 to 15)
   * - Sizing parameter
     - ``oc_pkg::COLLECTOR_ENTRIES``, accepted range 3 to 6
   * - Clocks
     - ``clk`` 1.0 ns, ``pclk`` 5.0 ns, asynchronous
   * - Resets
     - ``rst_n`` (``clk`` domain), ``presetn`` (``pclk`` domain), both active low
   * - Modes
     - ``func``, and ``shift`` with ``scan_en`` high and both clocks at 10 ns

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Content
   * - ``oc_issue``
     - top
     - issue register, pair decode into bank, row and uniform address per source
   * - ``oc_bank_sched``
     - top
     - collector entry table, per-bank and per-uniform-memory grant arbiters, exchange arbitration, in-order dispatch, ``iss_ready`` admission
   * - ``oc_uniform``
     - top
     - two uniform memories, APB write requester, broadcast tags
   * - ``oc_exchange``
     - top
     - 16-lane exchange input and output registers, modes index, up, down and xor
   * - ``oc_wb_select``
     - top
     - result destination registers, per-bank write queue control, write commands
   * - ``oc_apb_regs``
     - top
     - APB slave, ``pclk`` registers, request and acknowledge handshake to the ``clk`` registers
   * - ``oc_ldret_station``
     - top
     - one load-return station, used twice
   * - ``oc_bank``
     - partition
     - two register file macros of one bank, read command and write data registers
   * - ``oc_collector``
     - partition
     - entry data storage, ``COLLECTOR_ENTRIES`` x 6 sources x 128 bits
   * - ``oc_xbar``
     - partition
     - crossbar from the four banks, the uniform stations and the exchange return to the entries and outputs
   * - ``oc_swizzle``
     - partition
     - quad lane select
   * - ``oc_operand_out``
     - partition
     - dispatch station and operand output registers
   * - ``oc_result_in``
     - partition
     - result data and mask registers at the north edge and near the banks, hold registers
   * - ``oc_sram_128x64``, ``oc_sram_256x64``
     - both
     - wrappers of ``fakeregfile_128x64`` and ``fakeram_256x64``
   * - ``oc_clock_gate``, ``oc_sync``, ``oc_reset_sync``
     - both
     - wrappers of ``ICGx1_ASAP7_75t_R``, two-flop synchronizers and reset synchronizers

Register file
-------------

Each partition holds, for each bank b, two ``fakeregfile_128x64`` macros
(``u_bank<b>/u_sram_lo`` for local lanes 0 and 1, ``u_sram_hi`` for lanes 2
and 3). Each macro has a read port and a write port with a bit mask, clocked by
``clk``. A lane's write mask bit is repeated over its 32 bits. The two uniform
memories are ``fakeram_256x64`` single-port macros in ``u_uniform``.

Read pipeline
-------------

Edges are counted from the acceptance edge A0 of a pair. A source granted at
edge g follows the same steps whatever its pair's age.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Action
   * - A0
     - top, west
     - pair accepted into the issue register
   * - A1
     - top, centre
     - decoded pair written into the collector entry at the tail of the entry ring
   * - g (A2 or later)
     - top, centre
     - grant registers per bank and uniform memory, with entry and source number
   * - g+1
     - partition, south edge
     - read command station, drives the register file read address; uniform memory address captured at the top
   * - g+2
     - macros
     - register file read; uniform data captured at the partition's uniform station
   * - g+3
     - partition
     - bank and uniform data through the crossbar into the entry storage and, when its pair leaves now, into the operand output register
   * - g+3
     - top, centre
     - for a shuffled source, the partitions' bank data captured in the exchange input register
   * - g+4
     - top, centre
     - exchange output register
   * - g+5
     - partition
     - exchanged data into the entry storage and, when its pair leaves now, into the operand output register

A source is ready at g+3, or g+5 if shuffled. An entry is ready at edge R, the
latest ready edge of its sources. Entries leave in acceptance order, one per
cycle, so the dispatch edge of entry i is ``D = max(R, D(i-1) + 1)``. The
dispatch command is registered at the top at D-2, captured at each
partition's dispatch station at D-1, and selects the output registers' inputs
at D. At D the output register of each source takes the data arriving for that
entry and source at D, or else the entry storage. The top's ``opd_valid``,
``opd_warp`` and ``opd_tag`` registers at the north strip follow the same
D-2, D-1, D pipeline.

A pair without conflict or shuffle is granted at A2, dispatched at A5, and
its entry lives from A1 to A5. The entry is reused by the pair allocated at
that same edge.

Bank scheduler
~~~~~~~~~~~~~~

The collector entries form a ring. The head is the oldest entry, the tail the
next to be allocated. Every source of every entry with a pending read is a
request to its bank (vector) or uniform memory (uniform). Each bank grants one
request per cycle, oldest entry first from the head, wrapping around the ring,
and within an entry in source order slot 0 sources 0 to 2 then slot 1 sources
0 to 2. The grant is a priority chain over the ring, built as a grouped carry
look-ahead: each entry is a group whose generate is "has a request", the
chain starts at the head, and the end-around carry closes the ring (the
grouped and simultaneous look-ahead carry of Hartman's "Summary of Binary
Adders"). A uniform memory grants the APB write first, then reads in the same
order.

The exchange is a shared resource. In each cycle at most one shuffled source
is granted: the oldest pending one. Other shuffled sources are not eligible in
that cycle and wait, and their banks grant the next eligible request, which
can be a later source of the same pair or a source of a younger pair. An
assertion checks that a bank with an eligible pending request is granted in
that cycle.

``iss_ready`` is registered. It is high in a cycle only if an entry is certain
to be free at the A1 edge of a pair accepted in that cycle, counting entries
whose dispatch command is already registered, and it is low in the cycle after
a pair with two shuffled sources is accepted. No accepted pair waits for an
entry.

Write-back pipeline
~~~~~~~~~~~~~~~~~~~

At W0 the result data and masks are captured at each partition's north edge
and the destinations at the top's north strip. At W1 the top computes bank and
row and registers one write command per bank, while each partition moves both
results' data to registers beside the banks. At W2 the macros write. The top
keeps, per bank, the state of a queue of one waiting result. A waiting
result's data is copied into the bank's hold register in the partition at the
edge its command says, and written from there one cycle later.

Partition interface
-------------------

All partition inputs come from top registers and all outputs go to top
registers, except the north-edge ports, which connect through the top's port
buffers to the top ports. Times are the edges of the read and write pipelines
above.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Timing and meaning
   * - ``rd_valid``, ``rd_row``, ``rd_entry``, ``rd_source``, ``rd_exchange``
     - in
     - per bank 1, 7, ``ENTRY_W``, 3, 1
     - Grant registered at the top at g, captured at the read command station at g+1. ``rd_exchange`` marks a shuffled source.
   * - ``uni_valid``, ``uni_entry``, ``uni_source``, ``uni_half``
     - in
     - per uniform memory 1, ``ENTRY_W``, 3, 1
     - Uniform read tags, registered at the top at g+1, captured at the uniform station at g+2.
   * - ``uni_data``
     - in
     - 2 x 64
     - Uniform memory read data after g+1, captured at the uniform station at g+2.
   * - ``xchg_out_data``
     - out
     - 128
     - The shuffled source's bank data, from the crossbar after g+2 to the top's exchange input register at g+3.
   * - ``xchg_ret_valid``, ``xchg_ret_entry``, ``xchg_ret_source``, ``xchg_ret_data``
     - in
     - 1, ``ENTRY_W``, 3, 128
     - Exchange output registered at the top at g+4, into entry storage or output registers at g+5.
   * - ``disp_valid``, ``disp_entry``, ``disp_zero``, ``disp_swizzle``
     - in
     - 1, ``ENTRY_W``, 6, 48
     - Dispatch command registered at the top at D-2, captured at the dispatch station at D-1. ``disp_zero`` marks sources that give 0 (kind none or reserved, or an invalid slot).
   * - ``wr_valid``, ``wr_row``, ``wr_select``
     - in
     - per bank 1, 7, 2
     - Write command registered at the top at W1, drives the macros' write port for the write at W2. ``wr_select`` 0 and 1 take result port 0 or 1, 2 the hold register.
   * - ``hold_load``, ``hold_select``
     - in
     - per bank 1, 1
     - Registered at the top at W1. At W2 the bank's hold register loads result port ``hold_select``.
   * - ``wb_valid``, ``wb_mask``, ``wb_data``
     - in
     - 2, 2 x 4, 2 x 128
     - North edge, captured at W0.
   * - ``opd_data``
     - out
     - 6 x 128
     - North edge, operand output registers. Source s = 3k + source, local lane l in bits (4s+l)*32+31:(4s+l)*32.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, from the top's reset pipeline.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Scan chains of the partition.

Resets and clock crossings
--------------------------

``rst_n`` passes through one reset synchronizer at the top (asynchronous
assertion, release on the second edge) and then two pipeline flops. The
first pipeline flop is at the top and feeds the partitions' ``rst_n``, which
each partition registers once. The top's own logic takes a copy delayed by the
same two flops, so every register of the ``clk`` domain leaves reset on the
same edge. Registers use synchronous reset, because ASAP7's scan flops have no
asynchronous reset. ``iss_ready`` and ``opd_valid`` are gated by the
synchronizer's output, which falls as soon as ``rst_n`` falls. The result
valid bits and the grant register of a uniform write are captured through the
same gate, so no result is taken and no uniform write is granted from the fall
of ``rst_n`` on. A uniform write granted at the last edge before the fall is
performed at the next edge. Every input of a memory that keeps its contents
through reset (the register files and the uniform memories) comes from
registers of its own clock, because a reset between edges must not change a
macro's enable, write, address or data pins.

``presetn`` has its own synchronizer in the ``pclk`` domain, which gates
``apb_ready``. APB accesses to ``clk`` registers cross by a four-phase
request and acknowledge handshake through two-flop synchronizers. At the
``pclk`` edge where the request rises, the command and the address and both
data words of a uniform write are copied into registers that no reset clears,
and the ``clk`` side takes them from that copy, which holds while the request
is high. ``UNIFORM_ADDR`` and the data registers reset on ``presetn``, but a
``presetn`` that clears them at the request edge does not change the word
that the ``clk`` side writes. The ``pclk`` side sees a core reset at once
through a synchronizer whose flops ``rst_n`` clears asynchronously, and sees
the ``clk`` domain ready again only after a ready flag from that domain has
crossed. The flag crosses through a reset synchronizer that the flag itself
clears, because a 2 ns core reset leaves it low for less than one ``pclk``
period. After its reset, the ``clk`` side ignores the request until it has
seen it low. Together these make an access that the
``pclk`` side reported as failed impossible to perform later, for any length
of core reset.

The load-return stations have no reset. Their data registers are clock-gated
by the valid bit, and the valid bits are plain flops.

Timing budget
-------------

Timing is signed at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation on cells and nets, 30 ps setup and 8 ps hold uncertainty, and hold
also at the fast corner. Of the 1,000 ps cycle, a path between two scan flops
loses 30 ps to uncertainty, about 110 ps to the flop's clock-to-output, about
35 ps to its setup and about 65 ps to the late and early derates on the data
and clock paths. That leaves about 760 ps for logic and wire, and every
budget below is written from that figure. The register file macro's
clock-to-output is 218 ps in its only (typical) view, 240 ps with the 10%
derate that a typical-only view carries. ASAP7's M7 has about 12.5 ohm and
0.15 fF per um, so a buffered 350 um run costs roughly 150 ps.

Partition budgets
~~~~~~~~~~~~~~~~~

Every path across the partition boundary is a single register-to-register hop
(or macro to register). The top's share is its register's clock-to-output
and the wire across the top, the partition's share is the rest of 760 ps.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Dir
     - Delay (ps)
     - Derivation
   * - ``rd_*``, ``disp_*``, ``wr_*``, ``hold_*``, ``rst_n``
     - in
     - 360
     - top register at the centre (110), up to 350 um of buffered M7 (150) and the fan-out to four partitions (100)
   * - ``uni_*``
     - in
     - 440
     - uniform macro clock-to-output with derate (240) and 200 ps of wire
   * - ``xchg_ret_*``
     - in
     - 360
     - top exchange output register (110) and 250 ps of wire
   * - ``wb_valid``, ``wb_mask``, ``wb_data``
     - in
     - 540
     - the top port's 500 ps and about 40 ps through the strip's port buffer
   * - ``opd_data``
     - out
     - 390
     - the top port's 350 ps and about 40 ps through the strip's port buffer
   * - ``xchg_out_data``
     - out
     - 300
     - 250 ps of wire to the exchange input register and 50 ps for its setup

The partition's timing views for the top are written from its placed or
routed database, one session per corner, from constraints without a driving
cell on the inputs, so that each view keeps its own clock-to-output.

Floorplan
---------

The partition is 135 um wide. Its eight register file macros (8.36 x 33.6 um)
stand in one row flush with the south edge. The two macros of a bank face each
other across a 16.92 um bank channel that holds the bank's read command and
write data registers, the west one mirrored so that both pin edges face the
channel, and neighbouring banks stand back to back. The row is 4 x (2 x 8.36
+ 16.92) = 134.56 um wide, nearly the partition's width. The collector
entries, crossbar, swizzle and output registers fill the area between the
macro row and the north edge, and the output and result registers line the
north edge.

Two kinds of placement fence hold this arrangement. The crossbar, collector,
swizzle, operand output and result units are fenced above the macro row from
the floorplan on, and each bank's own cells are fenced in its channel once
global placement is done. Over a macro only M5 and M6 are free, so a bus
whose cells stand at the macros' height would run across the macros on M6
alone. Buffers that repair and the clock tree add join the nearest fence. The
partition's height follows from its measured cell area at 48% utilization
(cells and macros over the core), counted after the synthesis buffers are
removed.

Partition pins for ``opd_`` and ``wb_`` (1,034) lie on the north edge on M5
and M3, in the same x order as the top ports above them. On the south edge,
a pin is placed by the logic that it feeds, found from its net's loads. A
pin with a load in a bank (the bank's read and write commands and its hold
controls, 27 pins a bank) lies in that bank's channel on M5 and M3, and the
clock and reset lie in bank 1's channel. The write commands drive the
macros' write ports and the read commands load the bank's read command
registers in the channel. Every other south pin (exchange out and return,
uniform broadcast, dispatch and scan, 482 pins) feeds the logic above the
row and lies over the macros on M5, above the macros' obstructions. Quarter
k of ``xchg_out_data``, ``xchg_ret_data``, ``uni_data``, ``scan_in`` and
``scan_out`` lies over bank k's two macros, and the shared control buses
(``uni_`` tags, ``disp_`` and ``scan_en``) follow in bus order until every
bank holds an even share, about 121 pins over 16.7 um. The ``xchg_ret_``
tags select the source of every lane's output registers, so they end bank
1's share, at the centre of the edge. Their port buffers stand just above the macro row, straight
north of their pins, so that these nets cross the macros on M5 and leave the
channels to the banks' own nets.

The M5 straps stop 0.4 to 0.8 um short of the die edges, and a pin in line
with one could only be left sideways along the edge. The supply grid is
therefore built before the pins, and each layer's pins are spread evenly over
that layer's tracks that no strap closes within 2 um of the edge. The
placer counts the pins, so every port register stands by its pin.

The top is about 580 x 232 um (2.5:1). The four partitions sit in one row
along the north edge with 8 um channels between them and at both ends
(4 x 135 + 5 x 8 = 580 um). A strip of about 5 um between the partitions and
the north die edge holds the top's port buffers for ``opd_`` and ``wb_``,
and the top ports lie in the same x order as the partition pins so that each
connection runs straight north. The ``ldret_out_`` ports lie on M7 over the
partitions, and their buffers stand in the top row under the partitions,
each straight below its port. Below the row, the bank
scheduler, write-back selection, exchange and the two uniform macros stand at
the centre, so that every partition is at most about 350 um away. Issue and
APB logic stand at the west edge beside their ports. Load-return station 1
lines the south edge and station 2 stands just south of the partition row,
from where the bus crosses the partitions on M7 to the north strip.

Partitions route up to M6 and have their supply pins on M6. The top routes up
to M7 and crosses the partitions on M7 only.

Power grid
----------

The partition grid has M1 and M2 rails, M5 straps at a 5.604 um pitch and M6
straps at a 5.4 um pitch. Six M5 pitches make one bank, so every bank
channel holds three M5 pairs, the middle one on its centre line, and no
pair lies in a register file's halo, where a strap meets no rail. The top
M6 pair lies in the 1.08 um pin strip along the north edge, beside the top
rows and their port buffers, and the pairs below it stop above the pin
strip along the south edge, where the pins over the macros need M6 for
their first jog.
Over each register file, whose M4 rails meet the core grid only once or twice,
M5 straps every 1.8 um join the rails to the M6 straps. They stop 8 um above
the macro's lower edge, where the partition's inputs cross the macro row on
M5, and they are added after the clock tree, since in the floorplan they
would change the placement. The top grid has rails,
M5 and M6 straps outside the partitions, M7 straps over everything that join
the partitions' M6, and an M8 and M9 mesh of 1.6 um straps at a 12.5 um
pitch, which stands in for the core grid's bumps. For the static drop,
each ``fakeregfile_128x64`` counts 1.5 mW and each ``fakeram_256x64`` 2 mW.
The limit of 2.5% per rail is shared as 0.5% inside a partition and 2.0% at
the top, because the two levels' drops add.

The top's M5 straps end at least 2.5 um below the partitions' south edges
and do not run in the strip above them, so that no partition pin faces a
strap end. The rows in the band under the partitions that no strap reaches
are removed. The strip above the partitions holds the north ports' buffers
and has a supply of its own. Two M6 straps run along it, VDD on its lowest
VDD rail and VSS three rows higher, and the M7 straps of each net are
carried up to them. Short M5 straps with the channels' via stacks join them
to every rail of the strip. These stand only in the gaps between the groups
of 24 north pins on M3 and M5, which repeat every 5.4 um over each
partition, and keep one free track beyond spacing from the nearest pin.
Where a gap is wide enough it takes a VDD and a VSS strap, otherwise one of
them.

A partition draws its current through its M6 pins to the nearest top M7
strap of each net, and its supply point for the static drop lies on its
centre line. Because the 10.8 um strap pitch does not divide the 143 um
partition pitch, each partition sees the straps at another phase, so the
grid adds an M7 strap of each net within 1 um of every centre where the
pitch leaves none. These straps run from the partition's south edge to the
strip's M6 strap of their net and join the partition's M6 pins and the M8
mesh.

Clock and scan
--------------

``clk`` enters at the south centre. The top's tree balances its registers,
its two macros and the four partition clock pins against the insertion delay
that the partition's timing view states. Wide data registers (collector
entries, output registers, uniform stations, exchange, load-return data) are
clock-gated through ``oc_clock_gate`` with ``scan_en`` as the test enable.

Flops become scan flops after floorplan and are stitched by location after
global placement, at most 1,000 flops a chain. A partition has 8 chains and
the top 6 of its own. Reset synchronizer flops stay out of the chains.

Sizing
------

``COLLECTOR_ENTRIES`` is the parameter that moves the partition's size most.
The table gives the partition's synthesized cells and area (cells and macros)
for each accepted value, from the flow's synthesis script on the RTL of
commit f387b90. The eight macros account for 2,201 um2 of each area.

.. list-table::
   :header-rows: 1

   * - Entries
     - Cells
     - Area (um2)
     - Step (cells)
     - Throughput
   * - 3
     - 26,597
     - 5,740
     -
     - 750 pairs per 1,000 cycles in the workload run (entry lifetime of 4 cycles), 600 in the balanced run
   * - 4
     - 31,524
     - 6,385
     - +4,927
     - 1,000 in the workload run, 800 in the balanced run
   * - 5
     - 37,555
     - 7,130
     - +6,031
     - 1,000 in both
   * - 6
     - 38,077
     - 7,610
     - +522
     - 1,000 in both

Each entry adds 768 storage flops with their clock gates and a crossbar leg
from the four banks, the two uniform stations and the exchange return into
each of its six sources. Pairs that read two sources from each of two banks
hold their entry five cycles (A1 to A6), so one pair per cycle needs five
entries. Five is the smallest value that keeps the throughput target for
such traffic, and therefore the value nearest the 24,000-cell estimate that
keeps it. The estimate itself is not met: the crossbar alone is about 19,000
cells at five entries. The step from 5 to 6 entries moves few cells because
synthesis maps the wider entry decode into larger cells (area still grows by
480 um2).
