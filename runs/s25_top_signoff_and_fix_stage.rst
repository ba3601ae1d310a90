S25 to S27: the top's whole sign-off, a fix stage, and the partition of 142f836's floorplan routed and run through sign-off
===========================================================================================================================

This series runs the whole sign-off of the top of 4480557's RTL (E23 with
E22's views), adds a fix stage after each level's repair stage, routes and
repairs D6c, the partition of the floorplan of 142f836, and builds the top
again against it. The partition and the new top were built in a separate
checkout of the same flow with its own build folder, so that ``build/``
kept E22 and E23 until S25 had ended. Every stage ran at eight threads.

Top sign-off (S25)
------------------

S25 is ``signoff run signoff/khiva_oc.toml --record -j 7`` on E23, beside
the partition's detailed route. It took 2 h 29 min (S22: 87 minutes at
``-j 12``)::

  PASS  drc          3 of 3 items passed, 5861 s
  PASS  lvs          7 of 7 items passed, 2724 s
  PASS  ir           2 of 2 items passed, 8004 s
  FAIL  clocks       15 of 16 items passed, 6563 s
        fail port_skew/func/SS/clk: 0.053763 ns (at most 0.05), u_ldret_station1/out_valid$_DFF_P_/CLK at 0.4961, mean 0.5499; 1 of 1220 port registers over
  OPEN  routing      4 of 5 items passed, 8948 s
  OPEN  slack        41 of 42 items passed, 4593 s
  OPEN  electrical   7 of 13 items passed, 4592 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL khiva_oc (not signed off): 24 passed; failed: clocks; open: routing, slack, electrical, levels

Slack, slew and the two router markers are those of S24 and E23 (-17.8 ps
at SS on 5 endpoints, ``u_part3/uni_data[94]`` at 0.3349 ns, two M3
markers at the uniform macros' north band). The whole run adds what S24
left out. DRC, LVS and the crossings pass, and so do the static drop (VSS
1.553%, VDD 1.262% against the top's 2.0% share), power (327.4 mW at TT on
the workload run) and clock slew (39.7 ps at TT). One load-return station
register, ``u_ldret_station1/out_valid``, is clocked 53.8 ps before the
mean of the 1,220 port registers at SS, against 50 ps (41.9 ps at TT,
35.2 ps at FF). The repair stage buffers port registers more than 40 ps
early before the top's full reroute, and the reroute moved this one; it
was not traced further. The partition's own run S23 fails, so ``levels``
is open.

On E22, E23 and their runs, ``make targets`` gives TARGETS FAIL on the
flat clock spread only (124.8 ps at SS, 83.4 ps at FF, judged by FL11's
flat slack), with the summed static drop at 2.110% (VSS 0.468% + 1.553%,
VDD 0.556% + 1.262%), SLVT at 10.7% of both levels and the partition's
floorplan at 47.9%. ``make scan-sim-top`` passes its 38 chains on E23 and
``make four-state-top`` passes.

Fix stage (F1 to F3)
--------------------

The repair stage routes every net again, and on the top the detailed route
took about 28 ps of setup from what the repair had reached on its global
route estimates, and lengthened one broadcast net past the slew limit
(E23). The fix stage after it, ``flow/eco_fix.tcl``, repairs what still
misses on the extracted wires.

F1, the first version, repaired slew, setup and hold with margins of 10 ps
and 10% on the extracted wires of E22, legalized only the new cells and
routed in detail only the nets whose pins had changed, keeping every other
wire. On E22 the repair took setup at SS from -61.2 to -49.4 ps on its
estimates, with 70 cells added, 38 resized or moved and 299 nets to route
again. The detailed route among the kept wires was stopped by the memory
limit of the machine (the kernel ended it at 14.5 GB, four threads, early
in the first pass), as E3b and E3c were. Two earlier attempts had
stopped sooner: one in STA's fanout violation count (a crash in
``sta::CheckFanouts::check``, so the stage counts slew and load only), one
in the setup repair's buffer removal, with GRT-0703 from the incremental
global route.

The stage was then made to swap threshold voltage flavours only. The
kit's L, R and SL flavours of each of its 212 cells have the same outline
and pins in the LEFs (compared by script, only the implant layers in
their obstructions differ), so a swap changes no wire. F2 ran the
resizer's own swaps (``repair_timing -setup -sequence vt_swap``) and
crashed at the first one, in the global router's database callback
(``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``). F3
opened an incremental global route around the same swaps::

  E23  routed   ss setup -17.8 ps  ff hold 11.8 ps  setup tns -47.3 ps
       routed   slew 1  capacitance 0  setup endpoints 5  hold endpoints 0
       round 1  ss setup -17.8 ps  ff hold 11.8 ps  setup tns -36.2 ps
       round 1  slew 1  capacitance 0  setup endpoints 3  hold endpoints 0
  E22  routed   ss setup -61.2 ps  ff hold 11.6 ps  setup tns -2189.3 ps
       round 1  ss setup -61.2 ps  ff hold 11.6 ps  setup tns -2160.3 ps

F4 ran the same stage on E24 in the flow (-42.9 to -23.2 ps). Its output
DEF was half the size of its input's, and a count showed 65 nets without
wires: closing the incremental session routed the swapped cells' nets
again globally and removed their detailed wires, and F3's outputs had
lost theirs the same way. With the session left open, the resizer's swaps
still removed a net's wires (``bank_data\[21\]``), now caught by the
stage's new check (FLW-117, which fails on F4's database and passes on
E24's). A plain ``swapMaster`` on the database, without the resizer and
without a global route session, changed no wire in a test of 20 swaps.

F5 is the stage as committed in 88427ec: it swaps to SLVT, on the database, the
combinational cells on every failing setup path (up to 1,000 endpoints)
and the drivers of pins over a limit, leaving registers, clock gates and
clock tree cells as they are, for up to three rounds; a swap on a path
that then misses hold goes back. It checks that every changed cell keeps
its base name, that no cell was added and that every net keeps its wires::

  E24  routed   ss setup -42.9 ps  ff hold 11.8 ps  setup tns -406.0 ps
       routed   slew 44  capacitance 0  setup endpoints 31  hold endpoints 0
       round 1: 42 cells on failing paths and 2 drivers of pins over a limit swapped to SLVT
       round 1  ss setup -23.2 ps  ff hold 11.8 ps  setup tns -191.3 ps
       round 1  slew 46  capacitance 0  setup endpoints 18  hold endpoints 0
       cells swapped to another flavour 44

The finish stage on F5 read the same -23.2 ps. Its sign-off run (S26,
``-j 5``) then failed ``lvs``::

  FAIL  lvs          6 of 7 items passed, 336 s
        fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 46.734 29.043 um, on M2 at 132.816 70.857 um, on M2 at 56.994 76.257 um, on M2 at 13.116 85.437 um

The fix stage's DEF held 1,639 ``RECT`` patch shapes against the repair
stage's 109,151: extraction drops the router's patch shapes from the
database that it reads, as the finish stage's comment states, and the fix
stage had written its database from the session in which it extracted.
S26 was stopped there. F6 is the stage of b9d6e09, which extracts in a
child session (``flow/extract.tcl``) and only reads the SPEF.

On E23 the swaps mended two of the top's five endpoints, but neither worst
path: the top's worst runs from ``u_wb_select/hold_select[0]`` through
three SLVT repeaters over about 220 ps of wire into ``u_part0``, and the
slew pin stays over its limit with its driver swapped to SLVT. F1 to F3 ran on copies outside
``build/``, so E22 and E23 are unchanged.

Partition of the floorplan of 142f836 (D6c, E24)
----------------------------------------------------

D6c's global route from the last series (-51.4 ps at SS, +2.1 ps at FF,
overflow 0) was routed in detail in its own checkout, beside S25::

  violations per iteration: 26213 7623 7328 385 48 37 14 13 13 0
  [INFO DRT-0267] cpu time = 10:19:43, elapsed time = 01:39:59, ..., peak = 19392.83 (MB)
  [INFO FLW-0051] detailed route: 0 router markers, 0 antenna violations

E24 is the repair stage on it. It replaced 113 select trees (943
repeaters removed, 756 buffers added) and 43 write mask chains, and
buffered two early port registers::

  routed   ss setup -107.2 ps  hold 1.8 ps
  cells added 3156, resized 687, removed 1122
  repaired ss setup -3.6 ps  hold 32.0 ps
  repaired ff setup 189.0 ps  hold 15.0 ps
  router markers 0

The detailed route after the repair took 1 h 41 min (27895 8598 8045 630
96 14 8 8 0, peak 21.0 GB). The finish stage's extraction of E24, before
the fix stage existed in that checkout, reads::

  ss setup -42.9 ps  hold 30.4 ps
  ff setup 184.8 ps  hold 11.8 ps
  tns max -406.0
  u_xbar/arrival_hit[1][0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1240.90 1283.83  -42.93 (VIOLATED)
  u_xbar/arrival_hit[0][6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1245.38 1273.89  -28.51 (VIOLATED)
  xchg_out_data[8] (output)            1038.21 1063.69  -25.49 (VIOLATED)
  u_operand_out/opd_data[30]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1263.90 1287.10  -23.20 (VIOLATED)

Against E22 (-61.2 ps, 2,189 ps in all) the exchange return paths no
longer lead, and the total is a fifth of E22's. The worst path is now the
crossbar's arrival match register, and the exchange outputs follow.

Top against D6c's views (GT11, DT11)
------------------------------------

The top was built again from its floorplan against D6c's views (placed
views for the floorplan and placement, the clock tree stage's for the
tree and routing), in the same checkout and beside the partition's runs,
with its netlist copied from ``build/`` (the same synthesis inputs). The
floorplan comment of ``flow/top_pdn.tcl`` on the partition's north pin
groups changed with it, so the top was due to be built again from there
in any case. Its global route::

  [INFO FLW-0041] global route overflow 0
  [INFO FLW-0043] global route setup -145.0 ps, hold -31.5 ps
  u_part0/wb_valid[1] (khiva_part)     1258.59 1403.63 -145.04 (VIOLATED)
  u_part3/scan_in[6] (khiva_part)      1346.47 1473.94 -127.47 (VIOLATED)
  u_bank_sched/xchg_mode[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1502.01 1622.30 -120.29 (VIOLATED)

GT10 read -141.4 ps and -19.3 ps with overflow 0 on D5's views; the
scheduler's exchange registers now lead where the uniform read registers
did. DT11, its detailed route, ran beside the partition's repair stage,
fix stage and sign-off run::

  violations per iteration: 7750 1573 1105 69 41 41 0
  [INFO DRT-0267] cpu time = 15:34:39, elapsed time = 02:13:08, ..., peak = 26286.85 (MB)
  [INFO FLW-0051] detailed route: 0 router markers, 0 antenna violations

The top's repair, fix and finish stages against F6's routed views, and
its sign-off run, were not run in this series.

Partition sign-off (S27)
------------------------

S27 is ``signoff run signoff/khiva_part.toml --record -j 6`` on F6, beside
the top's detailed route, in 40 minutes::

  PASS  lvs          7 of 7 items passed, 498 s
  PASS  drc          3 of 3 items passed, 2259 s
  PASS  clocks       10 of 10 items passed, 2408 s
  FAIL  electrical   7 of 13 items passed, 1053 s
        fail slew/func/SS: 26 pins over; worst u_xbar/_28609_/C1 0.3501 ns (at most 0.32), u_xbar/_28626_/A2 0.3498 ns (at most 0.32)
        fail slew/func/FF: 46 pins over; worst u_xbar/_28609_/C1 0.3693 ns (at most 0.32), u_xbar/_28626_/A2 0.369 ns (at most 0.32)
  OPEN  slack        35 of 36 items passed, 1056 s
        fail setup/func/SS: -0.023135 ns (at least 0), xchg_ret_entry[0] to u_operand_out/opd_data[30]$_DFF_P_/D; 18 of 13186 endpoints miss, by 0.1902 ns in all
  FAIL  routing      5 of 6 items passed, 1775 s
        fail pending/*: nothing fails under the pending row khiva_part:routing: remove the row
  FAIL  ir           2 of 3 items passed, 2032 s
        fail pending/*: nothing fails under the pending row khiva_part:ir: remove the row
  SIGNOFF FAIL khiva_part (not signed off): 24 passed; failed: routing, ir, electrical; open: slack

The floorplan of 142f836 meets the partition's share of the static drop
(VSS 0.465%, VDD 0.355%, against S23's 0.468% and 0.556%) and leaves no
router marker, so the rows for ir and routing are removed. Setup misses by
23.1 ps on 18 endpoints (S23: 60.9 ps on 102), hold passes at every
corner (+11.8 ps at FF), port skew reads 28.0 ps and clock slew 49.7 ps.
The new miss is slew on crossbar inputs (26 pins at SS, 28 at TT, 46 at
FF), where E22 had none. Every one of the 46 pins lies on one of three nets,
``u_xbar/net15284`` to ``net15286``, each driven by a BUFx16f that the
repair stage's slew repair added (``wire15292`` to ``wire15294``) and
carrying 50 to 54 loads over about 56 um. Their roots are three decoded
selects of 128 loads each (``u_xbar/_31997_``, ``_32001_``, ``_32007_``),
which on D6c's wires stood behind a single repeater with 455 to 492 ps of
slew, so the repair stage's select trees, which then took only chains of two
or more repeaters, left them to the slew repair on estimated wires. No
flavour swap changes a BUFx16f that is already SLVT. ``make scan-sim-part``
(8 chains) and ``make four-state-part`` pass on F6.

.. list-table::
   :header-rows: 1

   * - Figure
     - S23 (E22, floorplan of c30fb73)
     - S27 (F6, floorplan of 142f836)
   * - Setup at SS
     - -60.9 ps, 102 endpoints, 2.157 ns in all
     - -23.1 ps, 18 endpoints, 0.190 ns in all
   * - Hold at FF
     - +11.6 ps
     - +11.8 ps
   * - Static drop, VSS and VDD
     - 0.468%, 0.556%
     - 0.465%, 0.355%
   * - Router markers
     - 1
     - 0
   * - Slew pins at SS
     - 0
     - 26

Not run in this series: the top's repair, fix and finish stages against
F6's views and its sign-off, the flat run and ``make targets`` on F6, and
the hand-off views.
