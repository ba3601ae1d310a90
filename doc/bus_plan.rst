Khiva-OC long buses
===================

The long buses of ``khiva_oc`` run between the top's logic below the
partition row and the four partitions, or between the ports and the
partitions. Each is a single hop from a launching register (or register file
macro, or the sender beyond a port) to a capturing one. No bus passes through
a partition, because ``khiva_part`` has no feedthrough ports. Commands,
uniform broadcast, exchange and dispatch reach a partition on its south edge,
operands and results on its north edge. On the south edge each bank's read
commands, write commands and hold controls lie in its bank channel, and every
other south pin lies outside the channels, over the macros. The buses that
have to cross the partition row are the load-return output and the operand
and result controls, between the top's registers below the row and ports on
the north edge.

The text below reads stations and wires from the final databases of the
partition's repair E11 (route D3, the same database as E9) and the top's
repair E12 (route DT9), and slack from the flat run FL6 on S13 and S14, with
extracted parasitics and propagated clocks, at SS and FF. The tables were
generated again from the later databases E20 and E21 and from their flat
run FL10 on S21 and S22, and where the two differ the tables hold the
current figures. In FL10 every bus passes setup at SS except the exchange
return (``xchg_ret_*``, -16.3 ps into ``u_part3``), the hold controls
(``hold_*``, -3.2 ps into ``u_part0``) and the issue input (``iss_*``,
-3.3 ps inside the top); the write-back inputs, -47.9 ps in FL9, now read
+49.1 ps, and every bus meets setup at FF and hold at both corners.
The bus figures are those of ``func`` mode. Slack on a path that starts or
ends at a register file or a uniform memory is an estimate, because those
macros have typical-only timing models.

The design does not yet meet timing. FL6 ended with "FLAT FAIL: 5
failures". Three of them are setup failures at SS in ``func`` mode. The worst
is the path from the input ``wb_valid[0]`` to ``u_wb_select/arrived[0]``
inside the top at -72.6 ps, through six hold buffers. The boundary path of the write commands misses by 57.5 ps, and in
``u_part1`` the path from ``u_bank1/read_exchange`` to
``u_collector/gen_operand[27].data[73]`` misses by 5.6 ps. The last two
failures are the same hold path at FF, counted once in ``func`` and once in
``shift`` mode. It lies in the top, from ``u_exchange/mode1[0]`` to the scan
input of ``u_exchange/entry1[1]``, at -12.3 ps. Four of the thirteen buses
below (``wr_*``, ``hold_*``, ``wb_*`` and ``xchg_ret_*``) have negative
setup slack at SS, and none has at FF. Every bus meets hold at both
corners.

Pipeline edges are those of the Khiva-OC implementation plan, sections Read
pipeline and Write-back pipeline (A0, g, D and W0 and the edges counted from
them). The load-return edges are counted from the edge n at which station 1
samples the bus, as in the Khiva-OC interface specification, section
Load-return stations. The edge given for a port is that of the register
beyond it, outside ``khiva_oc``, named in parentheses.

Issue
-----

``iss_valid`` and ``iss_pair`` enter on 137 pins of the west edge (M4 and
M6, y 41.2 to 105.2 um) and are captured at A0 by the 138 registers of
``u_issue``, placed within 50 um of the edge, and by the stall count
register. ``u_bank_sched/issue_ready`` at x 202 um captures them at A0 too,
and launches ``iss_ready`` back to the west edge, gated by the reset
synchronizer at x 259 um. The bus has 3,889 um of wire below the partition
row, mostly on M2 and M3, and none in the channels. The worst setup slack is
+54.0 ps at SS, at ``u_bank_sched/issue_ready``.

Read commands and uniform broadcast
-----------------------------------

The grant registers ``u_bank_sched/rd_*`` launch the read commands at g from
the centre below the row (x 234.3 to 295.1 um, y 53.7 to 76.4 um). Each
partition captures them at g+1 in the command registers of its banks, 15
registers a bank, through 15 pins in each bank channel. The top's share is
31,573 um of wire below the row, spread from M2 to M7, most of it on M3 and
M4. The worst setup slack is +170.6 ps at SS, at
``u_part3/u_bank2/command_row[2]`` in the partition farthest east.

The uniform tags are launched at g+1 from ``u_uniform/uni_*`` (x 219.9 to
264.7 um), and the uniform data comes straight from the two uniform memories
at the centre (x 261.4 to 318.7 um, y 55.3 to 97.3 um). The partition
captures both at g+2 in the uniform stations, data registers and arrival
matches of ``u_xbar``, through 144 pins outside the bank channels. With
81,786 um of wire below the row, mostly on M3 to M5, this is the longest of
the south-edge buses at the top. Its worst setup slack is +18.9 ps at SS, at
``u_part3/u_xbar/arrival_hit[1][5]``.

Exchange
--------

The exchange output leaves each partition at g+2 from the register file
macros' read data, selected by the banks' ``read_*`` registers at the north
end of the bank channels, through the crossbar, on 128 pins outside the bank
channels. The top captures it at g+3 in ``u_exchange/input_data`` (512
registers, x 219.3 to 378.2 um, y 66.4 to 105.8 um) with 59,495 um of wire
below the row and 11 um in the channels. On the partition side the count
of wire segments is large (M3 19,022) because the cone from these pins
includes the macros' read data nets, which also feed the rest of the
crossbar. The worst setup slack is +37.6 ps at SS, at
``u_exchange/input_data[63]``.

The exchange return is launched at g+4 by ``u_exchange/ret_*`` (519
registers, x 202.2 to 376.1 um) and captured at g+5 by the 1,290 collector
entry registers and 256 of the operand output registers. It uses 135 pins
outside the bank channels, and the top's wire is 57,666 um below the row,
with 36 um in the channels. The worst setup slack is -20.3 ps at SS, at an
operand output register of ``u_part3`` (``u_operand_out/opd_data[468]``).

Dispatch and operands
---------------------

The dispatch command is launched at D-2 by ``u_bank_sched/disp_*`` (x 201.3
to 215.5 um, y 52.9 to 102.9 um) and captured at D-1 by the dispatch station
``u_operand_out/dispatch_*`` and the arrival matches ``u_xbar/arrival_hit``.
Its 58 pins lie outside the bank channels, and the dispatch station's
registers are spread over most of the partition (x 21.9 to 134.4 um, y 35.6
to 109.6 um). The top's wire is 29,610 um below the row and 156 um in the
channels. The worst setup slack is +43.6 ps at SS, at
``u_part3/u_operand_out/dispatch_swizzle[34]`` in the partition farthest
east.

The operand data is launched at D by the 768 operand output registers of
each partition and leaves on the north edge. In E12 every port has a port
buffer. Those of the operand and result ports over the partitions (``opd_*``
and ``wb_*``) stand in the 5 um strip between the partitions and the north
edge, and those of the load return (``ldret_out_*``) just south of the row.
Each operand bit crosses the strip from its partition pin to its port buffer
and on to its port, and the bus has 18,095 um of wire in the strip. Sign-off
run S14 on E12 passes the ``port_buffers`` item of its electrical check.
The controls ``opd_valid``, ``opd_warp`` and ``opd_tag`` are launched by top
registers placed just below the row and reach the centre channel's pins,
with 2,852 um of wire in the channels and 315 um over the partitions. The
flat run times this bus through the partition pins, so its figure covers
``opd_data`` alone, and the controls have no slack figure of their own. The
worst setup slack is +213.7 ps at SS, at ``opd_data[2322]``.

Results and write commands
--------------------------

Results enter on the north ports and reach 266 north pins of each
partition. As for the operands, each result bit passes through the port
buffer of its port in the strip before it reaches the partition pin, and the
bus has 8,182 um of wire in the strip. The partition captures them at W0
in ``u_result_in``, whose 268 capture registers and clock gates are spread
from the north edge down to y 55.1 um. The destinations ``wb_warp`` and
``wb_reg`` and the valid bits run from the centre channel's pins down to
``u_wb_select/arrived*`` (x 286.6 to 349.9 um, y 94.8 to 104.2 um), with
2,273 um of wire in the channels. The worst setup slack is -21.7 ps at SS,
at the result clock gate of ``u_part0``
(``u_result_in/gen_port[1].u_gate_w0``). The hold slack of this bus is the
smallest of the boundary paths, +66.1 ps at SS and +18.9 ps at FF, both at
result data registers of ``u_part1``.

The write commands are launched at W1 by ``u_wb_select/wr_*`` (40
registers, x 342.1 to 378.2 um, east of the centre) and drive the register
file macros' write ports for the write at W2, ``wr_select`` through the
write data and mask multiplexers. Each bank channel has 10 of these pins,
and the top's wire is 20,219 um below the row. This bus carries the flat
run's worst boundary setup path, -57.5 ps at SS, from
``u_wb_select/wr_select[2]`` to
``u_part0/u_bank1/u_sram_hi/u_macro/wdata_in[9]`` in the partition farthest
west. The path runs from east of the centre to the far west before it
reaches the partition pin. Inside the partition the select drives the write
data multiplexers of the bank, and each eight of a register file's mask pins
have a buffer of their own. Seven buffers of the partition's hold repair
lie on this path, four of them beside the register file. At FF the bus has
+355.7 ps of setup slack.

The hold commands, ``hold_load`` and ``hold_select``, are launched at W1 by
``u_wb_select/queue_valid*`` and ``u_wb_select/hold_select*`` (x 343.9 to
357.4 um) and captured at W2 by each bank's hold registers and their clock
gate, through 2 pins per bank channel. The top's wire is 4,234 um below the
row. The worst setup slack is -40.6 ps at SS, at
``u_part0/u_bank0/hold_data[97]``, again at the far west.

Load return
-----------

The load-return input enters on 513 south pins spread under the partition
row and is captured at n by station 1. Station 1 lines the south edge (y 1.4
to 2.7 um), and this hop takes only 4,608 um of wire. Station 2 stands just
south of the partition row (y 103.4 to 106.4 um) across the same width, and
the hop between the stations carries the distance, with 57,758 um of wire.
At SS the worst setup slack is +37.8 ps on the input and +212.4 ps between
the stations. The hop between the stations has the smallest hold slack of
the load return, +24.3 ps at FF.

From station 2 the output runs to 513 north ports on M7, spread over the
width of the partition row. Each port's buffer, a ``BUFx12f``, stands in the
top row under the partitions straight below its port, and station 2 drives
it over a few microns. From the buffer the wire rises to M7 and crosses the
partition to its port: the bus has 50,855 um of wire over the partitions,
9,539 um in the channels between them, 5,695 um below the row and 3,328 um
along the north strip. The nets in the channels are those at the
partitions' outer edges, for which the nearest channel is shorter. The bus
meets timing in the flat run, with +353.1 ps of setup slack at SS, at
``ldret_out_data[262]``, and +433.6 ps at FF, and none of its pins is over
the slew limit in S14.

Tables
------

The stations table lists each bus's launching and capturing registers by
instance pattern, with their count and placed extent. The routes table
gives the partition pins by edge and bank channel, the wire segments per
layer at each level, and the top's wire length below the row, in the
channels, over the partitions and in the north strip. The slack table gives
the flat run's worst figures per bus and the bus name under which the flat
run reports them.

.. include:: bus_plan_table.rst
