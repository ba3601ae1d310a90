E20 to FL10: hold chains ahead of clock gates and pins found by name
====================================================================

S19, S20 and FL9 left the partition 1.8 ps short of setup, the top 47.5 ps
short on its ``wb_valid`` inputs with a port skew of 57.6 ps, 4 slew pins
and 3 router markers, and the flat run 47.9 ps short on the same inputs.
This series changed the repair stage at both levels and the top's reroute,
ran the partition's repair stage again on D4 and the top's on DT9 with the
new partition's views, and ran sign-off at both levels and the flat run.
All runs are at eight threads unless a row says otherwise.

Causes and changes
------------------

FL9's worst path ran from ``wb_valid[1]`` at the top, 92.5 ps along the
top's strip, into ``u_part0`` and through two hold buffers and a BUFx2 to
the enable of a result clock gate::

   74.04 1258.23 ^ u_part0/hold16187/Y (BUFx2_ASAP7_75t_R)
   26.90 1285.13 ^ u_part0/hold9599/Y (BUFx2_ASAP7_75t_R)
   38.53 1323.66 ^ u_part0/input546/Y (BUFx2_ASAP7_75t_L)
    6.44 1330.10 ^ u_part0/u_result_in/gen_port[1].u_gate_w0/u_icg/ENA (ICGx1_ASAP7_75t_R)
   ...
  383.80 1383.80   clock network delay (propagated)
  -71.58 1282.22   library setup time
                   -47.88   slack (VIOLATED)

The port has two loads inside the partition, the valid register and the
clock gate. The gate's clock arrives about 200 ps before the port
registers' mean, and the hold buffers sat between the port and its input
buffer, where both loads paid for them, although only the valid register
needed them. The repair stage now removes a chain of hold buffers right
behind an input port whose loads reach a clock gate's enable within three
buffers, sizes that port's input buffer up to BUFx4f, and holds the port
net out of the hold repair, which then delays only the register's branch.
On D4's routed database in a scratch session (trial X20) the enable read
+156.6 ps at SS in the partition, against +76.4 ps on E18, and the valid
register -4.0 ps of hold at FF before the repair. The step found three
such ports in the partition (``wb_valid[0]``, ``wb_valid[1]`` and
``uni_valid[0]``) and none at the top.

The 24 early port register buffers that E19's repair stage reported were
never inserted. The stage passed ``insert_buffer`` a list of pin names
with escaped bus brackets, which matched no pin::

   [WARNING STA-0363] pin 'u_issue/issue_pair\\[0\\]$_DFF_P_/CLK' not found.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

A single name matches, so the stage now looks pins up one name at a time
for the early port registers, the late clock groups and the select trees.
In E18 five select tree sinks (scan inputs) had been dropped the same way
and stayed on the tree's root net.

At the top, the three M2 markers lay at the east and west edges of
``u_uniform/u_sram0``, 13 nm from the macro's obstruction, where the
floorplan's keep-out bands covered only the south and north edges. The
top's reroute adds the same 0.2 um band on M1 to M3 along the east and west
edges of both uniform macros, inside their 1 um placement halo. The second
slew repair on the global route's wires keeps a 20% margin in place of
10%, since S20 still had 4 pins up to 8% over the limit. Commit ffca10b.

Partition (E20, S21)
--------------------

E20 ran the repair stage of ffca10b on D4. The routed database read
-110.3 ps at SS and -1.7 ps of hold at FF with the SDC read after the
extracted wires (b6b313d); the repair replaced 128 select trees (1,065
repeaters removed, 843 buffers added) and 34 write mask trees, removed the
three hold chains, added 3,091 cells, resized 318 and removed 1,218, and
estimated +4.8 ps and +15.0 ps. The detailed route converged to no marker
(peak 21.4 GB, 40 minutes), and the stage took 47 minutes. The finish
stage's extraction reads +1.0 ps at SS and +5.7 ps of hold at FF; with the
SDC read after the wires it now agrees with sign-off within 0.5 ps (E18:
+17.6 ps against -1.8 ps). A scratch session on E20's final database and
SPEF reads the result gate's enable from ``wb_valid[1]`` at +153.9 ps at SS
(E18: +76.4 ps); the port drives only its BUFx4f, and the valid register
has +17.4 ps of hold at FF behind three hold buffers on its own branch.

S21 (``signoff run --record -j 6``, 19 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - S19 (E18)
     - S21 (E20)
   * - Setup at SS
     - -1.8 ps, 3 endpoints
     - +1.5 ps
   * - Hold at FF
     - +10.4 ps
     - +6.7 ps
   * - Slew, capacitance
     - no pin over
     - no pin over
   * - Port skew, clock slew at TT
     - 25.8 ps, 28.7 ps
     - 26.7 ps, 28.6 ps
   * - Static drop, VSS and VDD
     - 0.487%, 0.363%
     - 0.552% (fail), VDD passes
   * - Power, workload at TT
     - 75.9 mW
     - 75.9 mW
   * - Verdict
     - ``SIGNOFF OPEN``, 27 passed
     - ``SIGNOFF FAIL``, 26 passed; failed ir, and slack only because its
       pending row is now void

::

   FAIL  slack        36 of 37 items passed, 737 s
           fail pending/*: nothing fails under the pending row khiva_part:slack: remove the row
   FAIL  ir           1 of 2 items passed, 899 s
           fail drop/VSS: 0.552 % (at most 0.5), 3.86 mV at clkbuf_regfile_3 (50.841, 31.86)

The slack row was removed. The worst drop is where it has been since S15
(0.499% at ``clkbuf_regfile_5``): at the pair of register file clock
buffers that the clock tree stage places at each bank channel's mouth,
one above the other in an N and an FS row, so that both draw their ground
current from the same point of one M1 rail. The cells in a 12 by 6 um box
around that point are the same 70 as on D4 apart from four inverters
swapped to SLVT, and the total power is unchanged, so the 0.065 point most
likely comes from the workload's activity on the new netlist at a point
that had no margin; the per-instance power was not compared. The
fix belongs to the clock tree stage (the pair side by side, or apart on
the rail), which needs the partition's tree, routing and repair again; it
was not made in this series. Scan shift (8 chains) and the four-state
simulation pass on E20.

Top (E21, S22)
--------------

E21 ran the repair stage of ffca10b on DT9 with E20's routed views. The
routed database read -362.0 ps at SS and -29.2 ps of hold at FF on those
views. The repair replaced 16 select trees (265 repeaters removed, 95
buffers added), buffered 3 slow clock sinks, the late clock group and all
24 groups of early port registers (no STA-0363 this time), found no hold
chain, added 7,190 cells, resized 448 and removed 265, and estimated
-13.9 ps and +30.0 ps (E19: -122.6 and +30.0 ps). The reroute read -19.4
and -6.4 ps, and the second repair added 1,592 cells and ended at +4.6 and
+20.0 ps (E19: -43.6 and +20.0 ps). The detailed route started from 3,800
markers (E19: 13,721) and ended with one after 16 passes; the stage took
87 minutes. The finish stage's extraction reads -19.7 ps at SS and
+16.1 ps at FF.

S22 (``signoff run --record -j 12``, 87 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - S20 (E19, E18's views)
     - S22 (E21, E20's views)
   * - Setup at SS
     - -47.5 ps, 5 endpoints, all ``wb_valid``
     - -19.7 ps, 3 endpoints, 0.031 ns in all
   * - Hold at FF
     - +12.2 ps
     - +16.1 ps
   * - Port skew at SS
     - 57.6 ps, 136 registers over
     - 32.4 ps (pass)
   * - Clock slew at TT
     - 28.5 ps
     - 27.6 ps
   * - Slew pins over 0.32 ns at SS
     - 4, worst 0.345 ns
     - 1, ``wire32008/A`` at 0.3213 ns
   * - Router markers
     - 3 (M2, ``u_uniform/u_sram0``'s east and west edges)
     - 1 (M4, the same macro's west edge)
   * - Static drop, VSS and VDD
     - 1.58%, 1.23%
     - 1.58%, 1.23%
   * - Power, workload at TT
     - 329.2 mW
     - 329.2 mW
   * - Verdict
     - ``SIGNOFF OPEN``, 24 passed
     - ``SIGNOFF FAIL``, 24 passed; failed clocks only because its pending
       row is now void; open routing, slack, electrical and levels

::

   OPEN  slack        41 of 42 items passed, 1964 s
           fail setup/func/SS: -0.019665 ns (at least 0), u_exchange/ret_entry[0]$_DFF_P_/QN to u_part3/xchg_ret_entry[0]; 3 of 10810 endpoints miss, by 0.03077 ns in all
   OPEN  routing      4 of 5 items passed, 5201 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_uniform/u_sram0/u_macro and u_bank_sched/net21305 at 261.329 57.420 um

The ``wb_valid`` paths pass. The clocks row was removed. The worst path
now runs from ``u_exchange/ret_entry[0]`` at the centre to ``u_part3``'s
``xchg_ret_entry[0]`` pin, 385 ps through an inverter, a BUFx24 and four
BUFx12f rebuffers against the view's setup of 268 ps at that pin (the
partition's worst path in S21, +1.5 ps). The two other misses are
``iss_pair[13]`` to ``u_bank_sched/issue_ready`` (-5.8 ps) and
``u_wb_select/hold_select[0]`` to ``u_part0`` (-5.3 ps). The second repair
read +4.6 ps on the global route's estimates, so the detailed route took
about 24 ps from these paths. The remaining marker is an M4 wire 61 nm from
the obstruction of the uniform macro's pinless west edge, where the new
bands stop at M3; an M4 band on the pinless edges is the next fix. Scan
shift (38 chains) and the four-state simulation pass on E21.

Flat run (FL10)
---------------

``make flat-timing`` on S21 and S22 (four sessions, about 18 minutes):

.. list-table::
   :header-rows: 1

   * - Check at SS
     - FL9 (S19, S20)
     - FL10 (S21, S22)
   * - Setup across the boundary
     - -47.9 ps, ``wb_valid[1]`` to a result clock gate in ``u_part0``
     - -16.3 ps, ``u_exchange/ret_entry[0]`` to ``u_part3/u_operand_out/opd_data[61]``
   * - Setup in the top
     - -0.3 ps, ``wb_valid[1]`` to ``u_wb_select/arrived[1]``
     - -3.3 ps, ``iss_pair[13]`` to ``u_bank_sched/issue_ready``
   * - Setup in the partitions
     - +46.5 ps
     - +44.5 ps
   * - ``wb_*``, ``xchg_ret_*``, ``hold_*``, ``disp_*``
     - -47.9, +7.6, +7.7, +29.2 ps
     - +49.1, -16.3, -3.2, +16.1 ps
   * - Hold at FF, least
     - +10.4 ps
     - +11.0 ps

::

   FLAT FAIL: SS func setup top slack -3.3 ps, iss_pair[13] to u_bank_sched/issue_ready$_SDFF_PN0_/D
   FLAT FAIL: SS func setup boundary slack -16.3 ps, u_exchange/ret_entry[0]$_DFF_P_/QN to u_part3/u_operand_out/opd_data[61]$_DFF_P_/D

Every FF setup check and every hold check passes. The flat run and the
top's run on the views agree within 3.4 ps on the exchange return (-16.3
against -19.7 ps). ``make targets`` fails utilization_floorplan (46.5%, as
before) and clock_flat_spread (107.1 ps at SS, 67.8 ps at FF), and passes
the summed drop (2.129% on VSS), the channels and the SLVT share (10.3%).
It also shows the partitions' own register clock mean at SS 14.7 to
15.5 ps above the 297.0 ps that the routed views give (8.7 to 9.4 ps at
FF), which the top's tree does not see.

``make handoff`` then wrote every view from E20 and E21. Because
``flow/view_checks.tcl`` had changed (c984ff0), it first wrote the
partition's routed views again, and all three came out byte-identical, so
the top's stages did not run again. The top's Liberty at SS, TT and FF got
7,236 derated input checks each; ``rst_n`` and ``presetn`` keep their
scalars.

What was not done
-----------------

The partition's drop, the top's last marker (an M4 band on the uniform
macros' pinless edges), the exchange return and the two small setup misses
at the top, the last slew pin and the partition's floorplan utilization
are open; each stands in ``signoff/pending``. The utilization fix (the
floorplan sized after the synthesis buffers are removed) and the clock
buffer pairs both rebuild the partition from its floorplan or tree, and
the top after it. No ``make signoff`` from a clean checkout was run.
