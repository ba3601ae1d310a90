G26 to FL7: register file straps built, and the top's clocks through the repair stage
=====================================================================================

This series built the partition with the register file straps of trial G25
and changed the top's repair stage where S14 showed its causes: the clock
nets that its reroute moved, and a register hung alone on a distant branch
of the clock tree. All runs are at eight threads in the main build folder
unless a row says otherwise.

Register file straps (G26, D4, E13)
-----------------------------------

The straps are a stage of their own, ``flow/part_straps.tcl``, between the
partition's clock tree and its global route (commit e30e199). It builds a
macro grid of M5 straps every 1.8 um over each ``fakeregfile_128x64``,
joined to the macro's M4 rails and to the M6 straps, while a temporary M5
blockage keeps them out of the lowest 8 um of each macro, where the
partition's inputs cross the macro row. In the floorplan the same straps
changed the placement (P6), so they come after the clock tree. The top's
stages do not read the file, so the top's global and detailed route stay
as they were.

G26 is the same global route as trial G25: overflow 6 (G21: 23) and
-52.6 ps of setup at SS. The detailed route D4 ended with no marker after
45 minutes.

The repair stage E13 then ran as before and ended with no marker; its
finish stage read -29.3 ps of setup at SS and +3.0 ps of hold at FF (E11:
-13.0 and +0.7 ps). S15 (``signoff run --record -j 6``, 17 minutes) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - S13 (E11, no straps)
     - S15 (E13, straps)
   * - Static drop, VSS and VDD
     - 0.854%, 0.817% (fail)
     - 0.499%, 0.361% (pass, limit 0.5%)
   * - Setup at SS
     - -32.8 ps, 68 endpoints
     - -29.3 ps, 51 endpoints
   * - Hold at FF
     - +4.9 ps
     - +6.7 ps
   * - Slew pins over 0.32 ns at SS
     - none
     - 12
   * - Verdict
     - ``SIGNOFF OPEN``, 26 passed
     - ``SIGNOFF FAIL``, 25 passed; failed ir (the pending row is now
       void) and electrical; open slack

::

   FAIL  ir           2 of 3 items passed, 1023 s
           fail pending/*: nothing fails under the pending row khiva_part:ir: remove the row
   drop/VSS pass 0.499 % (at most 0.5), 3.49 mV at clkbuf_regfile_5 (84.483, 31.86)
   drop/VDD pass 0.36071 % (at most 0.5), 2.52 mV at clkbuf_4_10_0_u_result_in/gen_port[1].clk_w0 (110.862, 116.37)
   FAIL  electrical   7 of 13 items passed, 379 s
           fail slew/func/SS: 12 pins over; worst u_bank1/_1046_/A1 0.3584 ns (at most 0.32), u_bank1/_0743_/B 0.3581 ns (at most 0.32)

The drop now passes with almost nothing to spare on VSS, so the pending
row was removed. The slew pins come in pairs on two result data branches.
``net6682``, behind the repeater ``wire6690``, was 74 um long in E11 and
76 um after D4, and the repair stage's reroute made it 207 um (52 um of
M3, 91 um of M6). The repair stage repairs slew before it routes the
partition again, so it could not see this. The worst setup path is now a
clock gate enable in the collector, and the repair stage's own estimate
before its reroute was -13.2 ps, so the reroute cost 16 ps. The reroute
also moved the partition's clock wire up (E11: 11.6 mm on M6 after the
repair stage against 0.6 mm after detailed routing), as at the top, but the
partition's clock nets were left free in this series. Scan shift (8 chains)
and the four-state simulation pass on E13.

The top's repair stage (X9, X10, E14)
-------------------------------------

S14 left three misses at the top that the repair stage could reach:
setup at ``u_wb_select/arrived[0]`` through six hold buffers, hold at the
scan input of ``u_exchange/entry1[1]``, and the clock slew at
``u_ldret_station1/out_valid``. They were traced on E12 and its sign-off
parasitics in scratch sessions:

- The repair stage's log on E12 ends its hold repair at
  ``u_wb_select/arrived[0]`` with 13.8 ps, short of its 30 ps margin
  because setup blocks it, and sign-off read 110.6 ps of hold slack at FF
  on the same path. The stage routes the whole level again after its
  repair, and the clock nets went with the rest: on DT9 6.6 of their
  7.3 mm above M3 lay on M4 and M5, on E12 9.7 of 13.5 mm lay on M6 and M7.
  The clock arrivals that the repair worked from were therefore not those
  that sign-off saw.
- Two other explanations were ruled out. The constraints pick the
  register nearest the mean clock arrival as the reference of every port
  budget when they are read, and the repair stage reads them before its
  parasitics; on E12 the register picked that way sat 0.7 ps from the one
  picked after the parasitics, and the path's hold slack was the same
  (109.95 and 110.62 ps). A session with both corners loaded, as in the
  flow, gave sign-off's figures (110.87 ps hold, -66.31 ps setup, -12.34 ps
  at ``entry1[1]``), so the corners do not mix.
- X9 tried a separate stage after the repair stage, with incremental global
  routing of the changed nets only (76 nets on E12). The detailed router
  routed the whole level again all the same: 408,134 violations at a fifth
  of its first pass, 24 GB, and was stopped after 7 minutes. The stage
  was dropped, and its changes went into the repair stage.
- X10 ran the repair stage on DT9 with E9's views up to its global route.
  Removing the hold buffers from failing setup paths before the repair
  took six off the ``wb_valid[0]`` path, and the hold repair put six back,
  since on DT9's clock wires that path needs them. That step was dropped.
  A clock slew bound of 72 ps at SS alone picked 21 register clock pins,
  most of them 22 to 33 um from their driver, which pass at TT in S14, so
  the bound also asks for 60 um from the driver, which leaves
  ``out_valid`` (99.7 um, 149.2 ps at SS), ``u_bank_sched/head[2]``
  (84.8 um) and ``stall`` (90.4 um, the earliest port register in S14's
  port skew).

The repair stage now holds the top's clock nets to M4 and M5 in its
reroute, and gives a register clock pin more than 60 um from its driver
and over 72 ps at SS a leaf buffer half way along (commit 7ad83db).

E14 ran the new repair stage on DT9 with E13's views (84 minutes). It
buffered the three far clock sinks, and its repair ended at -62.3 ps of
setup at SS and +13.8 ps of hold at FF, again at
``u_wb_select/arrived[0]`` (E12: -80.3 and +13.8 ps). The clock nets' wire
above M3 after the reroute:

.. list-table::
   :header-rows: 1

   * - Database
     - M4
     - M5
     - M6
     - M7
   * - DT9 (detailed route)
     - 4.5 mm
     - 2.0 mm
     - 0.7 mm
     - 0.1 mm
   * - E12 (reroute, clock nets free)
     - 2.6 mm
     - 1.2 mm
     - 7.3 mm
     - 2.4 mm
   * - E14 (reroute, clock nets held to M4 and M5)
     - 6.1 mm
     - 2.8 mm
     - 3.9 mm
     - 1.0 mm

The layer range halved the clock wire on M6 and M7 but did not remove it,
so the global router does not hold clock nets to it strictly (the nets to
the partitions' clock pins need M6 and M7 in any case). The reroute ended
with 3 markers, again at ``u_uniform/u_sram0``'s pin edge on M2 and M4. The
finish stage read -71.0 ps of setup at SS and -11.3 ps of hold at FF (E12:
-78.3 and -12.3 ps). The worst setup path is still ``wb_valid[0]`` to
``u_wb_select/arrived[0]``, and the worst hold the scan input of an
exchange register (``u_exchange/input_data[257]``), so neither cause was
removed by the layer range alone.

S16 (``signoff run --record -j 8``, 75 minutes, on E14 with E13's views):

.. list-table::
   :header-rows: 1

   * - Check
     - S14 (E12)
     - S16 (E14)
   * - Setup at SS
     - -66.7 ps, 2 endpoints
     - -60.3 ps, 7 endpoints, same path
   * - Hold at FF
     - -12.3 ps, 3 endpoints
     - -11.3 ps, 6 endpoints, scan inputs in ``u_exchange``
   * - Clock slew at TT
     - 67.7 ps at ``u_ldret_station1/out_valid``
     - 29.2 ps (pass)
   * - Port skew at SS
     - 48.3 ps, mean arrival 0.541 ns
     - 53.0 ps, mean arrival 0.550 ns (fail)
   * - Slew pins over 0.32 ns
     - 3 at SS
     - 13 at SS, 2 at TT and FF
   * - Router markers
     - 2
     - 3, on one net at ``u_uniform/u_sram0``
   * - Static drop, VSS and VDD
     - 1.57%, 1.22%
     - 1.57%, 1.22%
   * - Verdict
     - ``SIGNOFF OPEN``, 24 passed
     - ``SIGNOFF OPEN``, 24 passed; open routing, slack, clocks,
       electrical, levels

::

   fail port_skew/func/SS/clk: 0.052986 ns (at most 0.05), u_issue/issue_pair[36]$_DFF_P_/CLK at 0.497, mean 0.55; 84 of 1220 port registers over
   pass slew/func/TT: 29.174 ps (at most 60), u_bank_sched/g_entry[1].stored[150]$_DFF_P_/CLK; 0 of 3885 pins over
   fail setup/func/SS: -0.060337 ns (at least 0), wb_valid[0] to u_wb_select/arrived[0]$_SDFF_PN0_/D; 7 of 10810 endpoints miss

The leaf buffers fixed the clock slew. With the clock nets lower after the
reroute the mean register arrival rose by 9 ps, and the early port
registers of ``u_issue`` now sit 53.0 ps before it, so port skew fails
where it passed by 1.7 ps before. The ``wb_valid[0]`` path needs a change
of the clock tree at ``u_wb_select`` or of the path's placement, not of
the repair stage: on DT9's clock wires its hold needs the six buffers that
cost its setup. Scan shift (8 and 38 chains) and the four-state
simulation pass on E13 and E14, and ``make handoff`` rebuilt the views.

Flat timing (FL7)
-----------------

``make flat-timing`` on S15 and S16 (16 minutes) ends with
"FLAT FAIL: 5 failures":

::

   FLAT FAIL: SS func setup partition slack -21.9 ps, u_part1/u_bank3/read_source[0]$_DFF_P_/QN to u_part1/u_collector/gen_operand[17].u_gate/u_icg/ENA
   FLAT FAIL: SS func setup top slack -62.2 ps, wb_valid[0] to u_wb_select/arrived[0]$_SDFF_PN0_/D
   FLAT FAIL: SS func setup boundary slack -52.6 ps, u_exchange/ret_entry[0]$_DFF_P_/QN to u_part3/u_operand_out/opd_data[59]$_DFF_P_/D
   FLAT FAIL: FF func hold top slack -11.3 ps, u_exchange/input_keep[12]$_DFF_P_/QN to u_exchange/input_data[257]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - FL6 (S13, S14)
     - FL7 (S15, S16)
   * - Boundary setup
     - -57.5 ps (``wr_*``)
     - -52.6 ps (``xchg_ret_*``)
   * - ``wr_*``, ``hold_*``, ``wb_*``, ``xchg_ret_*``
     - -57.5, -40.6, -21.7, -20.3 ps
     - +3.8, +9.8, -44.8, -52.6 ps
   * - Top and partition setup
     - -72.6, -5.6 ps
     - -62.2, -21.9 ps
   * - Flat register clock spread
     - 99.4 ps (FF 71.1 ps)
     - 102.9 ps (FF 67.8 ps)

The write commands now pass, and the exchange return and write-back inputs
took their place. ``make targets`` fails on the floorplan utilization
(46.5%) and the flat clock spread as before, and passes the summed static
drop (2.071% on VSS, 1.585% on VDD; FL6: 2.425% and 2.041%). ``make
bus-plan`` regenerated the bus plan table from FL7 and E14 (BUS PLAN PASS).

Not done
--------

The partition's clock nets were not held to lower layers in its reroute,
and no repair ran after any reroute, so the slew pins and the setup lost in
the reroutes at both levels stay. The top's clock tree at
``u_wb_select`` was not changed. ``make signoff`` from a clean checkout was
not run.
