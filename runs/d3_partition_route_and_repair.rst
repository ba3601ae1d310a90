D3, E2 and S3: the partition routed, repaired and signed off once
=================================================================

D3 routed G21's global route (commit 127801b) at eight threads. E2 repaired
the routed database with the repair stage (``flow/eco.tcl``), in three
attempts, the last of which is the committed stage (commit 39806d7). The
finish stage extracted the result, and S3 is the full ``signoff`` run on it
(commit c34b518 holds its pending rows and ``runs/signoff.csv``).

Detailed route
--------------

D3 ended with no router marker after seven iterations, in 43 min 16 s, at a
peak of 19.7 GB. D2, on the old floorplan, had 73,035 markers after its
first iteration and 492 after sixteen (3 h 16 min).

::

  iteration   0      1      2    3  4  5  6  7
  D3 markers  28,934 7,759  6,976 265 9  4  4  0
  E2c markers 29,833 8,304  7,189 268 5  2  2  0

Repair on the routed database
-----------------------------

Extracted, D3 gave setup -118.9 ps at SS (17,554 ps in all) and hold
-11.0 ps at FF. Slew and load repair, then setup and hold repair, added 677
cells and resized 164, for +1.3 ps and +9.0 ps in the repair's own estimate.
Routing the changes again was tried three ways:

- E2a kept every wire but those of the 1,770 nets at new, resized or moved
  cells (1,093 of them routed) and ran the incremental global route
  (``-start_incremental``, ``-end_incremental``). It was still in its rounds,
  on one core, after 15 minutes, as E0a had been at the top, and was
  stopped.
- E2b kept the same wires and ran a full global route. The detailed route's
  first pass reached 1,175,435 markers half way, because the kept wires no
  longer lay on their new guides, and was stopped.
- E2c removes every wire and routes the whole partition again with the
  routing stages' settings: no marker after seven iterations, 42 min 56 s,
  peak 20.5 GB, beside the top's detailed route at four threads.

The stage's own record, ``reports/9_eco.timing.txt``, is overwritten by the
stage report of the same name at the end of the stage, so its lines were read
from the log. This is to be fixed with the next change to the stage.

Finish and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S1 (D2)
     - F3, finish stage
     - S3, ``signoff``
   * - Setup at SS
     - -698 ps
     - -48.4 ps
     - -68.3 ps (186 of 13,186 endpoints)
   * - Hold at FF (worst corner for S3)
     - -19.9 ps (TT)
     - +0.4 ps
     - +6.0 ps
   * - Slew over 0.32 ns at SS
     - 810 pins
     - not reported
     - 20 pins, worst 0.382 ns
   * - Router markers, DRC, LVS
     - 492, 8, 52 shorts
     - 0
     - pass, pass, pass
   * - Static IR drop (limit 0.5%)
     - not computed
     - not run
     - 0.854% VSS, 0.817% VDD
   * - Workload power
     - workload failed
     - not run
     - 75.5 mW
   * - Wire length
     - 789,504 um
     - 558,075 um (router)
     - 557,300 um

S3 passed structure, constrained, equiv, rtl, gatesim (every run, the
assertions starting after the reset pipeline has filled), power, clocks,
routing, drc, lvs, crossings, grid, macros, mutants, coverage and bench. Its
verdict was FAIL only because ten pending rows had nothing left to fail under
them; they were removed. Open:

- Slack: the worst path runs from ``wr_select[6]`` through the bank's write
  mask select and a chain of ten repeaters that repair placed along the
  register file's pin edge, to ``u_bank3/u_sram_hi/u_macro/wmask_in[33]``
  (-68.3 ps). The setup that the repair estimated (+1.3 ps) was lost when the
  partition was routed again, and no second round was run.
- Electrical: 20 pins over the slew limit, worst ``u_operand_out/_1425_/A``
  at 0.382 ns.
- IR: the worst drop lies on ``u_bank2/u_sram_lo/u_macro``. A register
  file's M4 supply rails join the grid only where the partition's M5 straps
  (5.4 um pitch) cross them, and over this macro (x 67.5 to 75.9 um) those
  are one VDD and VSS pair at x 70.4 to 70.8 um and a VSS strap at its east
  edge, read from the floorplan's straps. A denser grid over the macros
  would take M5 tracks from the south pins' nets; it was not tried.

On the final database, ``make scan-sim-part`` traced and shifted all eight
chains (749 or 750 flops each) and passed, and ``make four-state-part``
passed (no control output unknown after reset).

The clock tree's insertion at the final database ran from 138.8 ps (the
register files' read clocks) to 397.7 ps at SS; the views give the top
296.1 ps of latency at SS, 227.9 ps at TT and 190.3 ps at FF.
