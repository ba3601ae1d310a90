X6 to S14: register file straps, the top's M7 crossing and its repair margins
=============================================================================

The last series left two causes to act on: the partition's static drop on
its register files (S11, 0.854%) and the global router's rule that keeps
every layer over a ``BLOCK`` instance free, which sent the top's load-return
outputs up the channels (X4, X5). This series tried three ways of adding
straps over the register files, carried the router change through the
top's routing and repair, and widened the top's repair margins. All runs
are at eight threads. The partition's repair stage ran again in the main
build folder (E11), and the top's repair ran in a scratch folder on the
main build's routed database (X7) and was then taken into the build as E12.

Register file straps (X6, P6, G23, G25)
---------------------------------------

A ``fakeregfile_128x64`` has 44 M4 rails of each supply across its whole
width (8.36 um). They join the grid only where an M5 strap of the 5.4 um
core grid crosses them, which over ``u_bank2/u_sram_lo`` is one pair at
x 70.4 to 70.8 um, and S11's worst drop sat on that macro.

X6 measured the cause in a scratch session on E9's database: the supply
wires were removed and the grid built again by ``flow/part_pdn.tcl``, once
as it is and once with a macro grid of M5 straps every 1.8 um (0.12 um wide,
joined to the M4 rails and to the M6 straps), then ``analyze_power_grid``
ran at SS with a default activity of 0.2. This is an estimate for comparing
the two grids, not a sign-off figure (VSS could not be analysed, PSM-0069
on short M5 stubs left at the south edge by the rebuilt grid):

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
     - Where
   * - as in E9
     - 5.00 mV, 0.79%
     - ``u_bank2/u_sram_lo/u_macro`` (71.7, 16.9) um
   * - straps every 1.8 um over each register file
     - 2.78 mV, 0.44%
     - standard cells at (106.2, 106.7) um, as in E9's grid

With the straps the register files no longer set the worst drop, and what
is left is the standard cells' own, which the straps do not change.

- P6 put the straps in the floorplan's grid (commit 4755325) and rebuilt
  the partition from its floorplan. The placement changed, since the
  placer's congestion estimate sees the grid, and with it the partition's
  pin positions, so the top would have had to be placed again. Its global
  route ended with 197 overflow (158 on M5), mostly in the band along the
  south edge, and failed the stage's gate (FLW-0045). A top placed on P6's views
  (T9, GT8) reached -106.2 ps at SS and -48.5 ps at FF at global route
  against X4's -283.0 and -41.0, which shows how far the top's global route
  figures move with its placement; it was not carried on.
- G23 added the same straps at the start of the global route stage, on
  G21's placement (commit fa704ac). The overflow rose from 23 to 788
  (M5 484, M4 145, M6 141), all within 5 um of the south edge, where the
  command, exchange and uniform inputs run over the macro row from their
  pins to the channels. The change was taken out again (commit f27019a).
- G25, a trial in a scratch folder on the same clock tree database, kept
  the straps out of the lowest 8 um of each register file: a temporary M5
  obstruction over that band was in place while ``pdngen`` ran and was then
  removed. The global route ended with 6 overflow (G21: 23) and -52.6 ps of
  setup (G21: -55.2 ps). The same grid in X6's analysis read 0.44% on VDD.
  This is the change to build next. It was not committed, because the
  partition's route and repair and then the top's repair would have to run
  again, about three and a half hours before sign-off, which this session
  did not have.

The partition's static drop therefore stays at S11's figure, and its
pending row names G25 as the next attempt.

The top's global route across the partitions (GT9, DT9)
-------------------------------------------------------

The global route stage now shows the top's macros to the router as core
cells while it runs and gives them back their class at once (commit
015b0c1). Its database is the same file as X4's (md5 97447ba4...), so X4's
detailed route, made by the same script at the same thread count, was taken
into the build as DT9 (0 markers, 41 min 27 s). The repair stage's global
route before its reroute does the same at the top (commit 14c76da), so that
the reroute keeps the crossing. The partition's own stages are unchanged.

In the final database E12, 438 of the 513 load-return output nets carry over
100 um of M7 (55.3 mm in all); in E10 it was 51 nets and 7.6 mm. Nets at the
partitions' outer edges still take the nearest channel on M5.

Repair margins at the top (X7, E12)
-----------------------------------

E10 had left 57 slew pins at S12, most at the exchange's return data
registers. Their nets had been below the repair's 20% slew margin before the
reroute and doubled afterwards (``u_exchange/_5624_`` from 14.5 to 31.0 fF,
232 to 495 ps, read on DT7's and E10's extracted wires). The top now repairs
slew and load with 40% margins and hold with 30 ps (commit 6f163d1); the
partition keeps 20% and 15 ps.

::

  routed   ss setup -362.0 ps  hold 8.4 ps
  routed   ff setup 197.2 ps  hold -29.2 ps
  [INFO RSZ-0038] Inserted 1399 buffers in 1005 nets.
  [INFO RSZ-0032] Inserted 6063 hold buffers.
  repaired ss setup -80.3 ps  hold 49.7 ps
  repaired ff setup 198.1 ps  hold 13.8 ps
  router markers 2
  10_final     ss setup -78.3 ps  hold 12.7 ps, ff hold -12.3 ps

The repair took 67 min, 53 min of it in the detailed route (peak 25.1 GB).

.. list-table::
   :header-rows: 1

   * - Finish stage, extracted
     - E10 (ce67020, DT7)
     - E12 (6f163d1, DT9)
   * - setup at SS
     - -16.6 ps, TNS -36.2 ps
     - -78.3 ps, TNS -79.1 ps
   * - hold at FF
     - -6.8 ps
     - -12.3 ps
   * - slew pins at SS
     - 57
     - 3
   * - router markers
     - 1
     - 2
   * - added cells
     - 1,905
     - 7,463

The slew margin did what it was for. The hold margin did not: the hold
repair put 6,063 buffers in (E10: 1,245) and still reached only +13.8 ps at
FF before the reroute. The top's worst paths are now these:

- setup: six hold buffers on the path from the input ``wb_valid[0]``
  (500 ps input delay) to ``u_wb_select/arrived[0]`` take about 300 ps,
  three of them from the stages before routing and three from the repair
  stage; the other endpoints are at -0.8 ps and better.
- hold: ``u_exchange/mode1[0]`` to ``u_exchange/entry1[1]/SI`` misses by
  12.3 ps because the capturing clock arrives 66 ps after the launching
  one at FF. The reroute changes the clock nets' wires too, and the repair
  cannot see that skew beforehand.

X8 ran the same repair with a 15 ps hold margin in a scratch folder (copy
of the repair script with that one change, E9's views). It was killed once
by the kernel's out-of-memory handling while a second run of the top's
repair, started by mistake in the main build folder when its input records
were written and stopped there, ran beside it, and then ran again, 84 min, most of it in a detailed route
that ended with 17 markers after 16 iterations:

::

  [INFO RSZ-0032] Inserted 1204 hold buffers.
  [INFO FLW-0080] eco: 2604 cells added, 521 resized, 0 removed
  repaired ss setup -84.9 ps  hold 37.4 ps
  repaired ff setup 198.1 ps  hold 13.8 ps
  router markers 17
  10_final     ss setup -76.3 ps, ff hold -10.2 ps, 9 slew pins at SS

The same six buffers stand on the ``wb_valid[0]`` path, so the margin is
not its cause, and the hold miss at ``entry1[1]/SI`` stays. The next
attempts are at their causes: the clock nets keep their wires through the
reroute, and the hold buffers on the ``wb_valid`` path are traced to the
stage and check that asked for them. Neither was tried.

The partition's repair again (E11)
----------------------------------

The global route stage's change left the partition's stages as they were,
but its script changed, so make ran the partition's global route again
(G24), and then its repair stage, whose script had also changed. G24's
database was the same file as G21's (md5 948e04cb...), so the detailed
route D3 stood. E11 is the repair stage of the current script on D3.

E11 wrote a repair database with the same md5 as E9's (c89cb505...), and
make then found the finish stage, the views and the GDS up to date. The
partition's routed views are therefore E9's, and the top's repair X7, which
had read copies of them, is what make would have built. S13 ran the
partition's sign-off on it and read the same figures as S11.

Sign-off (S13, S14) and flat timing (FL6)
-----------------------------------------

``signoff run signoff/khiva_oc.toml --record -j 8`` on E12 (S14) read the
partition from a copy of E9's views and GDS (``-D part=``), since the
partition's build folder was being rewritten at the time; E11 then
reproduced those files. It took 76 min beside X8 and E11's reroute. S13 was
``signoff run signoff/khiva_part.toml --record -j 6`` on E11, 15 min.

.. list-table::
   :header-rows: 1

   * - Check
     - S12 (E10)
     - S14 (E12)
   * - setup at SS
     - -16.6 ps, 4 endpoints
     - -66.7 ps, 2 endpoints (``wb_valid[0]`` to ``u_wb_select/arrived[0]``)
   * - hold at FF
     - -6.8 ps, 8 endpoints
     - -12.3 ps, 3 endpoints (``u_exchange/entry1[1]/SI``); -2.4 ps at TT
   * - slew pins at SS, TT
     - 57, 4
     - 3, 0
   * - clock slew at TT
     - 60.97 ps
     - 67.7 ps, the same pin (``u_ldret_station1/out_valid``)
   * - port skew at SS
     - 49.4 ps
     - 48.3 ps
   * - static drop VSS, VDD
     - 1.57%, 1.22%
     - 1.57%, 1.22%
   * - router markers
     - 1
     - 2, both M2 at ``u_uniform/u_sram0``'s pin edge
   * - power at TT
     - 327.9 mW
     - 327.7 mW

S14 ended ``SIGNOFF OPEN`` with 24 checks passed and routing, slack,
clocks, electrical and levels open. S13 ended ``SIGNOFF OPEN`` with 26
passed and ir and slack open, as S11. The clock slew at station 1 is on
the same tree as in S12. The tree builder hangs this register alone on a
branch net (``clknet_3_5_0_clk_regs``) whose other loads are ten leaf
buffers at y 41.6 to 72.1 um, so its wire runs 70 um south to the register
on the south edge. Every repair stage routes that net again. A leaf buffer
of its own near station 1 is the fix at the clock tree stage. Scan shift (8 and 38 chains) and four-state simulations
pass on E11 and E12.

``make flat-timing`` on S13 and S14 (FL6) and ``make targets``:

.. list-table::
   :header-rows: 1

   * - Flat figure
     - FL5 (S11, S12)
     - FL6 (S13, S14)
   * - setup at SS across the boundary
     - -105.9 ps (``wr_*`` to ``u_part0``)
     - -57.5 ps, the same path
   * - setup at SS inside the top
     - -16.6 ps
     - -72.6 ps (``wb_valid[0]``)
   * - setup at SS inside a partition
     - -5.6 ps
     - -5.6 ps
   * - hold at FF
     - -6.8 ps
     - -12.3 ps, func and shift
   * - ``ldret_out_*`` setup at SS
     - +114.5 ps
     - +353.1 ps
   * - buses with negative SS setup
     - ``wr_*`` -105.9, ``xchg_ret_*`` -40.8, ``wb_*`` -36.1, ``hold_*`` -29.3 ps
     - ``wr_*`` -57.5, ``hold_*`` -40.6, ``wb_*`` -21.7, ``xchg_ret_*`` -20.3 ps
   * - flat clock spread, SS and FF
     - 108.9 ps, 78.8 ps
     - 99.4 ps, 71.1 ps

On the write data path the top's repeater ahead of ``u_part0`` now drives
the partition's input with a sharper edge, and the first buffer inside the
partition went from 150.1 to 108.2 ps; the partition still holds seven hold
buffers on that path. ``make targets`` fails on ``utilization_floorplan``
(46.5%) and ``clock_flat_spread``, as before, and passes the summed drop
(2.425% VSS, 2.041% VDD), channels and SLVT (10.3%, 4.9%, 9.4%).

What was not run
----------------

- G25 was judged at global route only; it was not routed, repaired or
  signed off, and its drop is X6's estimate.
- X8 was not taken further; its figures are from its own finish stage.
- X7's repair ran outside make in a scratch folder and was then copied into
  the build with make's input records written for it; the inputs were the
  same files that make would have given it (the routed database DT9, the
  repair script of commit 6f163d1 and the partition views of E9, which E11
  reproduced).
