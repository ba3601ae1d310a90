E18 to FL9: select trees, early port registers and derated view checks
======================================================================

S17 and S18 left the partition 33.8 ps short of setup on the exchange
return select, the top 14.0 ps short on its ``wb_valid`` inputs and 0.3 ps
over the port skew limit, with 8 slew pins at SS, and the flat run FL8
54 ps short on a dispatch command that the top's own run read at -0.0 ps.
This series changed the repair stage at both levels and the partition's
routed views, ran the partition's repair stage again on its detailed route
and the top's on DT9, and found why the flow's own figures on input paths
were better than sign-off's. All runs are at eight threads unless a row
says otherwise.

Causes and changes
------------------

The resize stage's slew repair strings the crossbar's decoded selects on
chains of repeaters across the crossbar band. S17's worst path ran from
``xchg_ret_source[2]`` through ``u_xbar/_26511_`` (20 loads, 85.9 ps) and
three BUFx16f (``wire6258``, ``wire6257``, ``load_slew6256``, about 27 loads
each, 254 ps). A scratch listing of E15 found 708 such roots with two or
more repeaters in series and at least 24 loads, nearly all in ``u_xbar``.
The repair stage now removes every such chain whose root is within the
50 ps setup margin on the routed wires, and gives the chain's loads one
BUFx12f for each group of at most 24, split along the longer side of their
box and placed at the group's centre. Nets wider than 200 um (the top's
broadcasts) and chains that end on macro pins (the write mask trees) are
left alone. Commit 0163410.

The first trials stopped twice. X13 removed the chains after the
incremental global route had started, and the router stopped in its merge
of the removed buffer's nets::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The chains now go before the incremental route starts, and their nets get
new guides, since the new buffers change them again. X14 took the write
mask chains as select chains, and the write mask step then failed on pins
that were no longer on its nets (``ODB-1200``); chains to macro pins are now
left to that step. X15, the partition's stage up to its incremental global
route, replaced 128 chains (1,065 repeaters removed, 843 buffers added),
among them ``u_xbar/_26511_`` (129 loads, -64.1 ps on D4's routed wires),
and estimated +20.6 ps at SS and +15.0 ps of hold at FF.

At the top the issue stage's registers, near the west edge and the clock
root, were clocked 50.3 ps before the mean of the port registers in S18.
A port register, one that reaches a port through logic alone, clocked
more than 40 ps before its clock's mean now gets its clock through a
BUFx4 shared with the other early port registers of its clock net. In the
top's trials that was 24 groups of 4 to 18 registers (earliest 60.1 ps
before the mean of 1,220); the partition has none.

The top's repair stage routes every net globally again after its repair,
and the reroute lengthened some nets after their slew repair (S18: 8 pins
at SS). The top now repairs slew, setup (10 ps margin) and hold (20 ps) once
more on the global route's estimates, legalizes only the new and resized
cells and routes only what that changes. This step is in
``flow/top_reroute.tcl``, so that the partition's stage does not depend on
it. X16 stopped in ``check_placement`` (``DPL-0006``, site alignment),
because the top's macros were still shown to the router as core cells; they
are now shown as blocks around the legalization. X17 ran the top's stage
up to its detailed route on E15's views: the reroute read -23.9 ps at SS
and -2.2 ps of hold at FF, and the second repair added 719 cells and ended
at -17.6 ps (the ``wb_valid`` inputs) and +20.0 ps, with no slew or load
miss in its estimate.

A scratch session on FL8's inputs traced the -53.9 ps dispatch path into
``u_part3`` stage by stage against S18's -0.0 ps. The launch and the top's
data path agree to 0.1 ps; the difference is inside the view::

   data, pin to D inside u_part3   510.2 flat (derated, 112.7 ps slew)   463.6 in the view
   capture clock inside u_part3    251.0 flat (early derate)             254.1 in the view

``write_timing_model`` sets the derates aside while it characterizes and
writes each input check as one number at an ideal input edge, so the view
left out 35.9 ps of derate on this path and 23.5 ps for the 103.9 ps slew
at the pin, less 12.5 ps that the pin's clock slew gives back in the flat
run. The routed views' setup and hold checks are now timed again in a
session a corner on the routed partition (``flow/view_checks.tcl``), with
the derates, no uncertainty, the clock at an ideal edge as in the view's
other arcs, and input transitions of 20, 100 and 300 ps, and written over
the scalars as tables of the input transition. On E15's views the setup
values rose by 24.7 to 69.8 ps at 100 ps (median 49.5 ps), and E17 timed
with them (trial X18) read -62.7 ps from ``wb_valid[0]`` to ``u_part0``,
-59.2 ps on ``disp_entry[1]`` to ``u_part3`` and -36.2 ps on the exchange
return to ``u_part3``, close to FL8's -51.8, -53.9 and -34.2 ps. The views
of the placed partition and of its clock tree stage, which the top's
placement, tree and routing use, are unchanged. Commit 1d34c9a.

Partition (E18, S19)
--------------------

E18 ran the repair stage of 0163410 on the partition's detailed route D4:
3,279 cells added, 354 resized and 1,215
removed, and 128 select trees with 843 buffers. The detailed route took
39 minutes (peak 21.5 GB) and converged to no marker in nine passes
(30,626, 8,140, 7,073, 436, 36, 13, 8, 8, 0); the stage took 45 minutes.

S19 (``signoff run --record -j 6``, 17 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - S17 (E15)
     - S19 (E18, select trees)
   * - Setup at SS
     - -33.8 ps, 72 endpoints, 0.733 ns in all; output setup -2.7 ps
     - -1.8 ps, 3 endpoints, 0.004 ns in all; output setup met
   * - Hold at FF
     - +11.7 ps
     - +10.4 ps
   * - Slew, capacitance
     - no pin over
     - no pin over
   * - Port skew, clock slew at TT
     - 26.3 ps, 28.7 ps
     - 25.8 ps, 28.7 ps
   * - Static drop, VSS and VDD
     - 0.488%, 0.362%
     - 0.487%, 0.363%
   * - Power, workload at TT
     - 75.7 mW
     - 75.9 mW
   * - Verdict
     - ``SIGNOFF FAIL``, 26 passed
     - ``SIGNOFF OPEN``, 27 passed; open slack

::

   OPEN  slack        35 of 36 items passed, 343 s
           fail setup/func/SS: -0.0018 ns (at least 0), xchg_ret_entry[0] to u_operand_out/opd_data[489]$_DFF_P_/D; 3 of 13186 endpoints miss, by 0.003736 ns in all

The worst path now runs from ``xchg_ret_entry[0]`` through the exchange
return decode and one of the new trees in ``u_operand_out``
(``select_buffer19814826``, 96 ps behind a CKINVDCx10 that drives eight
such buffers on 45.6 fF) and a quad swizzle into ``opd_data[489]``. Scan
shift (8 chains) and the four-state simulation pass on E18.

Why the flow reads input paths better than sign-off
---------------------------------------------------

The finish stage's extraction of E18 reads +17.6 ps at SS, and sign-off
-1.8 ps, on the same endpoint. A scratch session on E18's final database
gave +17.6 ps with the SDC read before the SPEF, as every flow stage reads
them, and -2.3 ps with the same SDC read again after the SPEF (hold +10.4
ps in both it and S19)::

   SDC-FIRST ss setup 17.6 ff hold 9.8
   SDC-AGAIN ss setup -2.3 ff hold 10.4

The port budgets count from the mean clock arrival, which is taken when the
SDC is read, so in the flow's sessions it came from clock nets without
their extracted wires, about 20 ps early at the partition. Every input path
therefore read about 20 ps better, and every output path worse, than in
sign-off; this accounts for most of the step from the repair's estimate to
sign-off that E13 and E15 showed. The via resistances were ruled out:
setting the platform's via values on the technology before the extraction
left the figure at +17.6 ps. The repair stage and the finish stage now read
the SDC again after the extracted wires (commit b6b313d); the global route
and detailed route stages read it before any wire estimate too, and have
not been changed. No run has used the change yet, so the next ``make``
runs both levels' repair stages again.

Top (E19, S20)
--------------

E19 ran the repair stage of 1d34c9a (the stage of 0163410) on DT9 with
E18's routed views, whose input checks are now derated tables. The make
run first wrote those views again (the routed views' rule had gained the
check step), then ran the stage: 7,199 cells added, 490 resized and 265
removed in the first repair, 16 select trees (265 repeaters removed, 95
buffers added), the late clock group of E17 and 24 groups of early port
registers. The repair ended at -122.6 ps at SS and +30.0 ps of hold at FF
on its estimates (E17: -82.1 and +30.0 ps, on views without the derates),
the reroute read -46.4 and -0.7 ps, and the second repair added 962 cells
and ended at -43.6 and +20.0 ps. The detailed route converged to 3 markers
in 16 passes (13,721 after the first), and the stage took 86 minutes. The
finish stage's extraction reads -64.4 ps at SS and +15.2 ps at FF, every
setup miss from a ``wb_valid`` input, with 4 slew pins over at SS.

S20 (``signoff run --record -j 12``, 68 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - S18 (E17, views without derates)
     - S20 (E19, derated views)
   * - Setup at SS
     - -14.0 ps, 4 endpoints
     - -47.5 ps, 5 endpoints, all ``wb_valid`` to the pins of ``u_part0``,
       ``u_part3`` and ``u_part1``
   * - Hold at FF
     - +1.5 ps
     - +12.2 ps
   * - Port skew at SS
     - 50.3 ps, 7 registers over
     - 57.6 ps, 136 registers over (``u_issue/issue_pair[36]`` 0.4955 ns,
       mean 0.5531 ns)
   * - Slew pins over 0.32 ns
     - 8 at SS, 1 at TT
     - 4 at SS (worst ``wire31984/A``, 0.345 ns), none at TT and FF
   * - Router markers
     - 3
     - 3, all M2 spacing at the pin edges of ``u_uniform/u_sram0``
   * - Static drop, VSS and VDD
     - 1.572%, 1.224%
     - 1.58%, 1.23%
   * - Power, workload at TT
     - 327.8 mW
     - 329.2 mW
   * - Verdict
     - ``SIGNOFF OPEN``, 24 passed
     - ``SIGNOFF OPEN``, 24 passed; open routing, slack, clocks,
       electrical and levels

::

   OPEN  slack        41 of 42 items passed, 1875 s
           fail setup/func/SS: -0.047542 ns (at least 0), wb_valid[1] to u_part0/wb_valid[1]; 5 of 10810 endpoints miss, by 0.1432 ns in all
   OPEN  clocks       15 of 16 items passed, 3072 s
           fail port_skew/func/SS/clk: 0.057604 ns (at most 0.05), u_issue/issue_pair[36]$_DFF_P_/CLK at 0.4955, mean 0.5531; 136 of 1220 port registers over

With the derated views every boundary miss that S20 sees comes from the
``wb_valid`` inputs; the dispatch and exchange return paths that X18 read at
-59.2 and -36.2 ps on E17 were repaired at the top. The ``wb_valid`` paths
need the partition: its budget for ``wb_*`` assumes 40 ps in the strip,
where the top spends about 110 ps, and inside it the bit passes two hold
buffers to a clock gate's enable.

The early port registers were not fixed. The stage reported 24 buffered
groups (``FLW-0096``), but a scratch query of E19's final database finds no
``early_clock_buffer`` instance, while the late clock group's buffer is
there, and S20's clock path to ``u_issue/issue_pair[36]``, on one of the
listed leaf nets (``clknet_4_13__leaf_u_issue/issue_clk``), ends at its
leaf buffer. Why the buffers went was not traced. The
port skew got worse than in S18: the issue stage's registers stay early
and the ``u_wb_select`` registers are again about 53 ps after the mean. The
slew class went from 8 pins at SS and 1 at TT to 4 at SS, so the second
repair on the global route's wires helps but does not close it. Scan shift
(38 chains) and the four-state simulation pass on E19, and ``make handoff``
built every view from E18 and E19.

Flat run and targets (FL9)
--------------------------

FL9 (``make flat-timing`` on S19 and S20, 17 minutes) ends with two
failures, both setup at SS on the write-back valid inputs::

   FLAT FAIL: SS func setup top slack -0.3 ps, wb_valid[1] to u_wb_select/arrived[1]$_SDFF_PN0_/D
   FLAT FAIL: SS func setup boundary slack -47.9 ps, wb_valid[1] to u_part0/u_result_in/gen_port[1].u_gate_w0/u_icg/ENA

.. list-table::
   :header-rows: 1

   * - Flat figure at SS
     - FL8 (S17, S18)
     - FL9 (S19, S20)
   * - Boundary setup
     - -53.9 ps (``disp_*``)
     - -47.9 ps (``wb_*``)
   * - Top setup
     - +18.1 ps
     - -0.3 ps (``wb_valid[1]``)
   * - Partition setup
     - -12.4 ps
     - +46.5 ps
   * - ``disp_*``, ``xchg_ret_*``, ``wb_*``
     - -53.9, -34.2, -51.8 ps
     - +29.2, +7.6, -47.9 ps
   * - Hold at FF, worst
     - +10.4 ps
     - +10.4 ps

The boundary miss that S20 reads on the views (-47.5 ps) and the flat run's
(-47.9 ps) now agree. Every FF setup check and every hold check passes.
``make targets`` on E18 and E19 fails on the partition's utilization at
floorplan (46.5%, unchanged) and the flat clock spread (114.7 ps at SS,
72.9 ps at FF); the summed static drop is 2.065% on VSS and 1.591% on VDD,
the channels are at most 8.21 um, and SLVT is 11.5% of the partition's
cells, 4.2% of the top's and 10.4% of both. ``make bus-plan`` and ``make
pin-order`` pass; the pin table did not change.

Not done
--------

No run has used commit b6b313d (the SDC read again after the wires). The
top's hand-off Liberty still has the timing model writer's input checks,
without the derates. The trial of a small repair round on E18's routed
database, with a 15 ps setup margin, saw +17.6 ps with the SDC read first
and found nothing to repair; it was stopped in its detailed route, which
needed 20 GB beside the top's, and left no result. The next steps are the
partition's ``wb_*`` budget and enable path with a partition built again,
both repair stages run again with b6b313d, the cause of the lost early
clock buffers, and a keep-out at the uniform memory's M2 pin edges.
