G19 to G21: the partition's pins, its placement and its synthesis buffers
=========================================================================

G17 (commit 7395e8e) had reached global route with 98 overflows and setup
-153.3 ps. These runs took the partition from the floorplan to global route
at eight threads, one change at a time, each judged at global route. G21 met
the flow's gate before detailed routing, and its database went on to the
detailed route D3.

Causes
------

Forty of G17's overflows lay in the bottom three routing cells of the south
edge, over the macros. Their x positions matched the M5 straps (5.4 um
pitch, offset 0.3 um), which stop 0.37 to 0.75 um above the die edge. The
floorplan placed the pins before the supply grid and on a uniform spacing,
so 72 south and north pins stood in line with a strap, whose end closes the
track above the pin, and the router left those pins sideways along the
edge on M6:

::

  violation type: Horizontal congestion
    srcs: net:xchg_ret_data[116] net:xchg_ret_data[117] ... net:xchg_ret_data[121]
    comment: capacity:4 usage:6 overflow:2
    bbox = (108.3000, 0.0000) - (108.8700, 0.5700) on Layer -

G17's worst path left an operand output register far from its pin
(``opd_data[539]``). In G18's database, which shares G17's first placement,
that register stood at (117.3, 75.6) um and its pin at x 21.0 um on the
north edge. The first global placement ran with ``-skip_io``, so it never
saw the pins that the floorplan had placed from the data flow.

G19's worst paths ran through buffer trees that synthesis had built for
high-fanout enables. One bank's exchange enable passed three ``BUFx2``
cells in series, each driving ten loads spread over 100 um of the
partition's width:

::

     10   28.8  162.7   79.3  664.7 ^ u_xbar/_32008_/Y (BUFx2_ASAP7_75t_SL)
     10   50.2  279.9  122.8  787.5 ^ u_xbar/_32009_/Y (BUFx2_ASAP7_75t_SL)
     10   16.2  104.8  217.3 1004.8 ^ u_xbar/_32037_/Y (BUFx2_ASAP7_75t_SL)
  ...
                            -158.7   slack (VIOLATED)

Fixes
-----

- The supply grid is built before the pins, and each pin keeps off every
  strap of its layer that ends within 2 um of the edge (G19: moved just past
  the strap; G21: each layer's pins spread evenly over the free tracks). The
  floorplan check fails a pin in line with a strap (72 on G7's placed
  database, none since), and CI checks that it rejects one moved under a
  strap.
- The first global placement counts the pins. With them, its timing-driven
  mode diverged twice in the bank channels (GPL-0305), so it now runs on
  wire length and routability only. ``opd_data[539]``'s register stood
  4.5 um below its pin after it.
- The 3,094 synthesis buffers are removed after the outline is set, so that
  repair builds every tree from the placed loads. The outline still counts
  them, as synthesized.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Placement wire length (um)
     - Clock tree setup, hold (ps)
     - Overflow
     - Global route wire length (um)
     - Setup SS, hold FF at global route (ps)
     - Cells after the tree
   * - G17
     - 7395e8e
     - not comparable (pins left out)
     - +10.5, +9.9
     - 98
     - 885,688
     - -153.3, -8.3
     - 53,078
   * - G19
     - 00751ed (pins past the straps, placement with the pins)
     - 453,792
     - +1.1, +9.7
     - 64
     - 822,357
     - -158.7, -13.9
     - 53,285
   * - G21
     - 127801b (pins over free tracks, synthesis buffers removed)
     - 331,079
     - -4.8, +4.2
     - 23
     - 654,570
     - -55.2, -3.1
     - 52,407

The placer reports wire length with the pins only where it counts them, so
G17's figure is not comparable (G15's placement, with the same flow, gave
341,081 um without the pin nets). The message of commit 00751ed gives
8.9e5 um for the placement without the pins; that figure came from the
diverged trial, not from G17.

G20 (the pin spread alone) was stopped in global placement and gave no
figure. G21's routing usage fell from 61.1% (G19) to 47.9%. All 23
remaining overflows are single M5 overflows in the bottom two routing cells
of the south edge, beside the pins. The mean register clock arrival after
the tree was 334.3 ps over 5,997 registers.

G21's worst path at global route is a crossbar select, from a bank's read
entry register through seven repeaters that repair placed along the select
wire, to an entry register (-55.2 ps). It is left to the repair stage on the
routed database.

Not run: the timing-driven first placement with the pins counted and the
macro halos removed (it diverged in a trial outside the build, GPL-0305).
