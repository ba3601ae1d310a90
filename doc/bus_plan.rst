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

Stations and wires are read from the final databases of the partition's
repair E3 (route D3) and the top's repair E6 (route DT5). Slack is that of
the flat run on S4 and S7, which times the top of sign-off run S7 (E6) with
four copies of the partition of sign-off run S4 (E3), with extracted
parasitics and propagated clocks, in ``func`` mode at SS and FF. Slack on a
path that starts or ends at a register file or a uniform memory is an
estimate, because those macros have typical-only timing models.

The design does not yet meet timing. The flat run ends with "FLAT FAIL: 3
failures", all of them setup at SS. The worst is the boundary path of the
write commands at -95.9 ps. The other two lie within one level, -50.4 ps in
the top on the result valid input ``wb_valid[1]`` and -21.1 ps in
``u_part1``. Four of the thirteen buses below (``wr_*``, ``xchg_ret_*``,
``wb_*`` and ``hold_*``) have negative setup slack at SS, and none has at FF.
Every hold check passes.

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
``u_issue``, placed within 49 um of the edge, and by the stall count
register. ``u_bank_sched/issue_ready`` at x 202 um captures them at A0 too,
and launches ``iss_ready`` back to the west edge, gated by the reset
synchronizer at x 259 um. The bus has 3,926 um of wire below the partition
row, mostly on M2 and M3, and 18 um in the channels. The worst setup slack is
+68.6 ps at SS, at the ``iss_ready`` port on the west edge.

Read commands and uniform broadcast
-----------------------------------

The grant registers ``u_bank_sched/rd_*`` launch the read commands at g from
the centre below the row (x 235.3 to 300.8 um, y 52.9 to 76.4 um). Each
partition captures them at g+1 in the command registers of its banks, 15
registers a bank, through 15 pins in each bank channel. The top's share is
31,803 um of wire below the row, spread from M2 to M7, most of it on M3 and
M4. The worst setup slack is +157.0 ps at SS, at
``u_part0/u_bank1/command_entry[0]`` in the partition farthest west.

The uniform tags are launched at g+1 from ``u_uniform/uni_*`` (x 219.7 to
270.6 um), and the uniform data comes straight from the two uniform memories
at the centre (x 261.4 to 318.7 um, y 55.3 to 97.3 um). The partition
captures both at g+2 in the uniform stations, data registers and arrival
matches of ``u_xbar``, through 144 pins outside the bank channels. With
81,855 um of wire below the row, mostly on M3 to M5, this is the longest of
the south-edge buses at the top. Its worst setup slack is +27.2 ps at SS, at
``u_part3/u_xbar/arrival_hit[1][5]``.

Exchange
--------

The exchange output leaves each partition at g+2 from the register file
macros' read data, selected by the banks' ``read_*`` registers at the north
end of the bank channels, through the crossbar, on 128 pins outside the bank
channels. The top captures it at g+3 in ``u_exchange/input_data`` (512
registers, x 216.5 to 378.2 um, y 64.0 to 104.0 um) with 60,682 um of wire
below the row. On the partition side the count of wire segments is large
(M3 18,454) because the cone from these pins includes the macros' read data
nets, which also feed the rest of the crossbar. The worst setup slack is
+53.8 ps at SS, at ``u_exchange/input_data[18]``.

The exchange return is launched at g+4 by ``u_exchange/ret_*`` (519
registers, x 202.3 to 376.0 um) and captured at g+5 by the 1,290 collector
entry registers and 256 of the operand output registers. It uses 135 pins
outside the bank channels, and the top's wire is 59,325 um below the row,
with 38 um in the channels. The worst setup slack is -54.6 ps at SS, at an
operand output register of ``u_part3`` (``u_operand_out/opd_data[444]``).

Dispatch and operands
---------------------

The dispatch command is launched at D-2 by ``u_bank_sched/disp_*`` (x 201.6
to 215.0 um, y 54.0 to 101.0 um) and captured at D-1 by the dispatch station
``u_operand_out/dispatch_*`` and the arrival matches ``u_xbar/arrival_hit``.
Its 58 pins lie outside the bank channels, and the dispatch station's
registers are spread over most of the partition (x 21.9 to 134.4 um, y 35.6
to 109.6 um). The top's wire is 29,252 um below the row and 142 um in the
channels. The worst setup slack is +24.5 ps at SS, at
``u_part3/u_xbar/arrival_hit[0][9]`` in the partition farthest east, which
is the smallest positive margin of any bus.

The operand data is launched at D by the 768 operand output registers of
each partition and leaves on the north edge. In E6 the north ports that lie
over the partitions (``opd_data``, ``wb_data``, ``wb_mask`` and
``ldret_out_*``) have no port buffers in the strip. Each operand bit crosses
the 5 um strip to its port on a straight wire, and the bus has 16,725 um of
wire in the strip. Sign-off run S7 failed the ``port_buffers`` item of its
electrical check on the 3,021 ports without a buffer. The flow has since
restored these port buffers, and the next routed top will have them again.
The controls ``opd_valid``, ``opd_warp`` and ``opd_tag`` are launched by 26
top registers placed from just below the row up into the centre channel
(x 238.9 to 290.0 um, y 105.3 to 157.7 um) and reach the centre channel's
pins, with 2,293 um of wire in the channels and 80 um over the partitions.
The flat run times this bus through the partition pins, so its figure covers
``opd_data`` alone, and the controls have no slack figure of their own. The
worst setup slack is +242.0 ps at SS, at ``opd_data[2194]``.

Results and write commands
--------------------------

Results enter on the north ports and reach 266 north pins of each
partition. As for the operands, E6 has no port buffers there, and each
result bit crosses the strip on a straight wire (6,486 um of wire in the
strip). The partition captures them at W0 in ``u_result_in``, whose 268
capture registers and clock gates are spread from the north edge down to
y 55.1 um. The destinations
``wb_warp`` and ``wb_reg`` and the valid bits run from the centre channel's
pins down to ``u_wb_select/arrived*`` (x 277.5 to 347.3 um, y 92.6 to
102.6 um), with 2,385 um of wire in the channels. The worst setup slack is
-26.4 ps at SS, at the result clock gate of ``u_part0``
(``u_result_in/gen_port[1].u_gate_w0``). The top's own worst setup path,
-50.4 ps at SS, also belongs to this bus, from the port ``wb_valid[1]`` to
``u_wb_select/arrived[1]``. The flat run reports it as a path of the top and
leaves it out of the bus figure. The hold slack of this bus is the smallest
of the boundary paths, +56.1 ps at SS and +13.9 ps at FF, both at result
data registers of ``u_part2``.

The write commands are launched at W1 by ``u_wb_select/wr_*`` (40
registers, x 341.6 to 372.0 um, east of the centre) and drive the register
file macros' write ports for the write at W2, ``wr_select`` through the
write data and mask multiplexers. Each bank channel has 10 of these pins,
and the top's wire is 20,471 um below the row. This bus carries the flat
run's worst boundary setup path, -95.9 ps at SS, from
``u_wb_select/wr_select[1]`` to
``u_part0/u_bank0/u_sram_hi/u_macro/wmask_in[33]`` in the partition
farthest west. The path runs from east of the centre to the far west before
it reaches the partition pin. Inside the partition the mask select drives
the macro's mask pins through a chain of repeaters along its pin edge. The
partition misses on the same structure in its own sign-off S4, at SS from
``wr_select[6]`` to ``u_bank3/u_sram_hi/u_macro/wmask_in[33]``. At FF the
bus has +289.4 ps of setup slack.

The hold commands, ``hold_load`` and ``hold_select``, are launched at W1 by
``u_wb_select/queue_valid*`` and ``u_wb_select/hold_select*`` (x 344.2 to
357.4 um) and captured at W2 by each bank's hold registers and their clock
gate, through 2 pins per bank channel. The top's wire is 4,259 um below the
row. The worst setup slack is -10.3 ps at SS, at
``u_part0/u_bank0/hold_data[97]``, again at the far west.

Load return
-----------

The load-return input enters on 513 south pins spread under the partition
row and is captured at n by station 1. Station 1 lines the south edge (y 1.4
to 2.7 um), and this hop takes only 4,135 um of wire. Station 2 stands just
south of the partition row (y 103.1 to 105.3 um) across the same width, and
the hop between the stations carries the distance, with 57,185 um of wire.
At SS the worst setup slack is +87.3 ps on the input and +31.6 ps between
the stations. The hop between the stations has the smallest hold slack of
the load return, +21.7 ps at FF.

From station 2 the output runs to 513 north ports on M7, spread over the
width of the partition row. As for the operands, E6 has no port buffers on
these ports, and station 2's inverters drive them directly. The routed wire
climbs the channels instead of crossing the partitions on M7. It takes
24,498 um below the row, 60,205 um in the channels between the partitions,
19,694 um along the north strip and only 235 um over the partitions, with
659 of its segments on M7. The bus meets timing in the flat run, with
+128.9 ps at SS and +221.6 ps at FF, at ``ldret_out_data[312]``.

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
