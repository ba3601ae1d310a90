Runs
====

Each row is one run of the flow. Placed timing is at the slow corner with
ideal clocks, 5% derates, 30 ps setup uncertainty, scan flops and clock gates
in, and wire parasitics estimated from placement. Hold is at the fast corner
before the clock tree. Overflow and DRC count are not available before global
routing. Area is the standard-cell area in the placed database.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Instances
     - Utilization
   * - P1
     - khiva_part
     - 02174ef RTL, 87d67be budgets
     - detailed placement
     - -55.2
     - -10,096
     - -28.5
     - not run
     - not run
     - 37,750
     - 51.8%
   * - P2
     - khiva_part
     - c2dc1b2
     - detailed placement
     - +12.5
     - 0
     - -28.5
     - not run
     - not run
     - 37,770
     - 51.9%
   * - T1
     - khiva_oc
     - f2c4fc9 top RTL with 4 entries
     - detailed placement
     - -582.4
     - -18,783
     - see T1 record
     - not run
     - not run
     - 33,231
     - 46.3%
   * - P3
     - khiva_part
     - f387b90
     - detailed placement
     - -169.3
     - -169.3
     - -28.5
     - not run
     - not run
     - 44,343
     - 51.8%
   * - T2
     - khiva_oc
     - f387b90
     - detailed placement
     - +11.8
     - 0
     - +5.8
     - not run
     - not run
     - 34,144
     - 51.4%
   * - P4
     - khiva_part
     - caaac42
     - detailed placement
     - +8.5
     - 0
     - -28.5
     - not run
     - not run
     - 44,344
     - 51.8%
   * - T3
     - khiva_oc
     - caaac42
     - detailed placement
     - +3.8
     - 0
     - +5.7
     - not run
     - not run
     - 34,171
     - 51.4%
   * - C1
     - khiva_part
     - ef8219f
     - clock tree
     - -23.3
     - -180.2
     - -71.0
     - not run
     - not run
     - 53,844
     - 57.3%
   * - G1
     - khiva_part
     - ef8219f
     - global route, stopped
     - not reported
     - not reported
     - not reported
     - left after 10 iterations
     - not run
     - 53,844
     - 57.3%
   * - C2
     - khiva_part
     - 532ec41
     - clock tree
     - +10.1
     - 0
     - +9.9
     - not run
     - not run
     - 49,593
     - 55.3%
   * - G2
     - khiva_part
     - 532ec41
     - global route, two rounds, for the congestion map
     - not reported
     - not reported
     - not reported
     - 15,436
     - not run
     - 49,593
     - 55.3%
   * - P5
     - khiva_part
     - e41e7d9
     - detailed placement, with fences
     - +5.9
     - 0
     - -28.5
     - not run
     - not run
     - 44,558
     - 52.2%
   * - C3
     - khiva_part
     - e41e7d9
     - clock tree
     - +5.0
     - 0
     - +9.6
     - not run
     - not run
     - 50,101
     - 55.8%
   * - G3
     - khiva_part
     - e41e7d9
     - global route, ten rounds
     - -785.8
     - not reported
     - -17.4
     - 2,823
     - not run
     - 50,101
     - 55.8%
   * - G4
     - khiva_part
     - e168c74
     - global route, twenty rounds, less capacity held back
     - -383.4
     - -24,125.1
     - -12.7
     - 22
     - not run
     - 50,101
     - 55.8%
   * - T4
     - khiva_oc
     - e168c74
     - detailed placement, views of P5
     - +3.8
     - 0
     - +5.7
     - not run
     - not run
     - 34,171
     - 51.4%
   * - G5
     - khiva_part
     - d651ed7
     - global route, G4 without repair
     - -383.4
     - not reported
     - -12.7
     - 22
     - not run
     - 50,101
     - 55.8%
   * - CT1
     - khiva_oc
     - d651ed7
     - clock tree, views of C3
     - -255.1
     - -28,198.8
     - +9.9
     - not run
     - not run
     - 39,727
     - 51.8%
   * - GT1
     - khiva_oc
     - d651ed7
     - global route
     - -480.8
     - not reported
     - -167.8
     - 0
     - not run
     - 39,727
     - 51.8%
   * - DT1
     - khiva_oc
     - d651ed7
     - detailed route
     - -291.9 (placement parasitics)
     - -32,515.0
     - -45.1
     - 0
     - 1 router marker
     - 39,727
     - 51.8%
   * - D1
     - khiva_part
     - d651ed7
     - detailed route, stopped at the session end
     - not reported
     - not reported
     - not reported
     - 22
     - 73,035 after the first pass, 40,517 after the second, 576 after the fourteenth
     - 50,101
     - 55.8%
   * - ST1
     - khiva_oc
     - c9ec44c
     - signoff --only timing on DT1, partition views of C3
     - -337.5
     - not reported
     - -140.4 (FF)
     - 0
     - 1 router marker
     - 39,727
     - 51.8%
   * - D2
     - khiva_part
     - 93d8fc3
     - detailed route (16 iterations) and finish, extracted
     - -706.1
     - -160,398.5
     - -19.0 (FF)
     - 22 (G5)
     - 492 router markers
     - 50,101 and fill
     - 55.8%
   * - E1
     - khiva_oc
     - 43b1881
     - repair on DT1 with D2's views, stopped in detailed route
     - -596.4 (extracted, before repair)
     - -40,708.6 (repair estimate)
     - +10.0 (repair estimate)
     - 0
     - 81,265 at 80% of the first pass
     - 45,906
     - not reported
   * - S1
     - khiva_part
     - 4c53ea3, database of D2
     - signoff, full run
     - -702 (FF)
     - not reported
     - -19.9 (TT)
     - 22 (G5)
     - 492 router markers, 98 shorts
     - 50,101 and fill
     - 55.8%
   * - S2
     - khiva_oc
     - 4c53ea3, database of DT1, views of D2
     - signoff, full run
     - -596.4
     - not reported
     - -155.4 (SS), -140.4 (FF)
     - 0 (GT1)
     - 1 router marker
     - 39,727
     - 51.8%
   * - G6
     - khiva_part
     - 992d695 with bit columns, not committed
     - global route, failed
     - -1,654.4
     - not reported
     - -491.1
     - 123,178
     - not run
     - 55,610
     - 61.0%
   * - G7
     - khiva_part
     - dcbfe0e
     - global route, failed at the gate
     - -366.1
     - not reported
     - -11.8 (FF)
     - 1,172
     - not run
     - 50,660
     - 56.1%
   * - G8
     - khiva_part
     - dcbfe0e with south pins over the macros, not committed
     - global route, failed at the gate
     - -432.8
     - not reported
     - -8.7
     - 858
     - not run
     - 50,671
     - 56.2%
   * - G9
     - khiva_part
     - dcbfe0e with read data groups, not committed
     - global route, failed at the gate
     - -389.0
     - not reported
     - -59.5
     - 8,355
     - not run
     - 53,090
     - 57.6%
   * - G10
     - khiva_part
     - G9 with south pins by their loads, not committed
     - global route, failed at the gate
     - -449.2
     - not reported
     - -51.3
     - 8,631
     - not run
     - 53,264
     - 57.7%
   * - G11
     - khiva_part
     - south pins by their loads, not committed
     - global route, failed at the gate
     - -552.0
     - not reported
     - -10.3
     - 166
     - not run
     - 50,766
     - 56.1%
   * - G12
     - khiva_part
     - G11 with 16.92 um channels, not committed
     - global route, failed at the gate
     - -440.6
     - not reported
     - -9.9
     - 107
     - not run
     - 49,391
     - 55.7%
   * - G13
     - khiva_part
     - G11 with a wire length limit on every net, not committed
     - clock tree, stopped
     - -31.3 (clock tree)
     - -144.6 (clock tree)
     - -12.7 (clock tree)
     - not run
     - not run
     - 55,141
     - 61.6%
   * - G14
     - khiva_part
     - G12 with a wire length limit on every net, not committed
     - global route, failed at the gate
     - -186.9
     - not reported
     - -46.6
     - 4,152
     - not run
     - 54,028
     - 61.2%
   * - G15
     - khiva_part
     - G12 with even south pin shares and an SLVT tree, not committed
     - global route, failed at the gate
     - -471.5
     - not reported
     - -17.1
     - 92
     - not run
     - 49,480
     - 55.7%
   * - G16
     - khiva_part
     - G15 with read net repeaters, not committed
     - global route, failed at the gate
     - -81.1
     - not reported
     - -13.1
     - 1,788
     - not run
     - 52,026
     - 60.3%
   * - G17
     - khiva_part
     - 7395e8e
     - global route, failed at the gate
     - -153.3
     - not reported
     - -8.3
     - 98
     - not run
     - 53,078
     - 60.9%
   * - G18
     - khiva_part
     - 7395e8e with the second global placement timing-driven, not committed
     - global route, failed at the gate
     - -988.8
     - not reported
     - -180.3
     - 247,204
     - not run
     - 47,433
     - 53.5%
   * - G19
     - khiva_part
     - 00751ed
     - global route, failed at the gate
     - -158.7
     - not reported
     - -13.9
     - 64
     - not run
     - 53,285
     - 60.2%
   * - G21
     - khiva_part
     - 127801b
     - global route, passed the gate
     - -55.2
     - not reported
     - -3.1
     - 23
     - not run
     - 52,407
     - 60.9%
   * - D3
     - khiva_part
     - 127801b
     - detailed route
     - -118.9 (extracted)
     - -17,554
     - -11.0 (FF, extracted)
     - 23 (G21)
     - 0 markers
     - 52,407
     - 60.9%
   * - E2c
     - khiva_part
     - 39806d7
     - repair, routed again, finish
     - -48.4 (extracted)
     - -796.3
     - +0.4 (FF)
     - not reported
     - 0 markers
     - 53,084
     - 61.2%
   * - S3
     - khiva_part
     - c34b518 on E2c
     - signoff
     - -68.3
     - -2,327
     - +6.0
     - 
     - drc and lvs pass
     - 53,084
     - 
   * - T6
     - khiva_oc
     - fde80d5 (branch of dcbfe0e), views of G7, four threads
     - global route
     - -102.9
     - not reported
     - -71.4 (FF)
     - 0
     - not run
     - 40,432
     - not reported
   * - CT2
     - khiva_oc
     - a658b61 with G16's partition changes, views of G16
     - clock tree, stopped in hold repair (RSZ-0060)
     - not reported
     - not reported
     - -221.0 before repair
     - not run
     - not run
     - not reported
     - not reported
   * - GT2
     - khiva_oc
     - b01ce3e with G16's partition changes, views of G16
     - global route
     - -200.1
     - -202.8 (placement parasitics)
     - -50.6 (FF)
     - 0
     - not run
     - 40,500
     - 51.7%
   * - T7
     - khiva_oc
     - 6961963, views of G21, four threads
     - global route
     - -119.2
     - not reported
     - -78.5 (FF)
     - 0
     - not run
     - not reported
     - not reported
   * - T8
     - khiva_oc
     - 96985eb, views of G21, four threads
     - global route
     - -84.3
     - not reported
     - -80.0 (FF)
     - 0
     - not run
     - not reported
     - not reported
   * - GT3
     - khiva_oc
     - b06ef64, views of G21
     - global route
     - -105.6
     - -205.0 (placement parasitics)
     - -65.5 (FF)
     - 0
     - not run
     - 40,405
     - 51.8%
   * - GT4
     - khiva_oc
     - 406e81e, views of G21
     - global route
     - -104.4
     - -248.9 (placement parasitics)
     - -79.7 (FF)
     - 0
     - not run
     - 42,323
     - 51.9%
   * - DT4
     - khiva_oc
     - 406e81e, views of G21
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 0 (GT4)
     - 3 router markers
     - 42,323
     - 51.9%
   * - E3
     - khiva_part
     - 5776aa6 on D3
     - repair, routed again, finish
     - -43.5 (extracted)
     - -821.3
     - -1.0 (FF)
     - not reported
     - 0 markers
     - 54,895
     - 62.1%
   * - S4
     - khiva_part
     - 5776aa6 on E3
     - signoff
     - -61.1
     - -1,603
     - +5.5
     - 
     - drc and lvs pass
     - 54,895
     - 
   * - E4
     - khiva_oc
     - 5776aa6 on DT4, views of E3
     - repair, routed again, finish
     - -155.3 (extracted)
     - -1,753.1
     - -35.2 (FF)
     - not reported
     - 4 router markers
     - 44,480
     - 52.1%
   * - S5
     - khiva_oc
     - b8fd6fa on E4
     - signoff
     - -155.4
     - -1,751
     - -35.2 (FF)
     - 
     - drc passes, 4 router markers
     - 44,480
     - 
   * - E5
     - khiva_oc
     - be46678 on DT4, views of E3
     - repair, routed again (resistance-aware global route), finish
     - -80.9 (extracted)
     - -209.8
     - +7.5 (FF)
     - not reported
     - 4 router markers
     - 44,480
     - 52.1%
   * - S6
     - khiva_oc
     - 444a2ed on E5
     - signoff
     - -80.9
     - -210
     - +7.5 (FF)
     - 
     - drc and lvs pass, 4 router markers
     - 34,065 placed, 44,480 with taps
     - 52.1%
   * - FL2
     - both
     - 444a2ed, S4 and S6
     - flat timing, extracted
     - -188.5 (SS, boundary)
     - not reported
     - +7.5 (FF)
     - 
     - 
     - 
     - 

   * - X1
     - khiva_part
     - 6dea9d2 with a trial resize stage, from G21's global placement
     - global route (trial, separate folder)
     - -75.9
     - -2,597.1 (placement parasitics)
     - +4.1 (FF)
     - 21
     - not run
     - 52,239
     - 61.1%
   * - GT5
     - khiva_oc
     - 0a90941, views of G21
     - global route
     - -170.7
     - -102.5 (placement parasitics)
     - -65.8 (FF)
     - 0
     - not run
     - 36,821
     - 51.6%
   * - X2
     - khiva_oc
     - 0a90941 with a trial fan-out step after GT5's global placement
     - global route (trial, separate folder)
     - -142.0
     - not reported
     - -65.9 (FF)
     - 0
     - not run
     - 40,411
     - 51.9%
   * - DT5
     - khiva_oc
     - 0a90941, views of G21
     - detailed route
     - -211.7 (extracted, before repair)
     - -7,778.6
     - -70.0 (FF)
     - 0 (GT5)
     - 2 router markers
     - 36,821
     - 51.6%
   * - E6
     - khiva_oc
     - 0a90941 on DT5, views of E3
     - repair, routed again, finish
     - -65.3 (extracted)
     - -156.6
     - +3.9 (FF)
     - not reported
     - 3 router markers
     - 39,042
     - 51.7%
   * - S7
     - khiva_oc
     - a9fbff6 on E6
     - signoff
     - -52.7
     - -144
     - +3.9 (FF)
     - 
     - drc and lvs pass, 3 router markers
     - 39,042
     - 
   * - FL3
     - both
     - a9fbff6, S4 and S7
     - flat timing, extracted
     - -95.9 (SS, boundary)
     - not reported
     - +3.9 (FF)
     - 
     - 
     - 
     - 

   * - C1
     - khiva_oc
     - dc6b01f, views of G21 (separate folder)
     - clock tree
     - -16.1
     - -25.3 (placement parasitics)
     - +9.9 (FF)
     - not run
     - not run
     - 41,707
     - 51.9%
   * - E7
     - khiva_part
     - 9642757 on D3 (the repair stage of be46678 again)
     - repair, routed again, finish
     - -37.7 (extracted)
     - -871.4
     - -1.5 (FF)
     - not reported
     - 0 markers
     - 54,895
     - 62.1%
   * - S8
     - khiva_part
     - 9642757 on E7
     - signoff
     - -58.7
     - -1,673
     - +7.2
     - 
     - drc and lvs pass
     - 54,895
     - 
   * - GT6
     - khiva_oc
     - b798884, views of G21
     - global route
     - -43.8
     - -380.4 (placement parasitics)
     - -46.8 (FF)
     - 0
     - not run
     - 41,707
     - 51.9%
   * - DT6
     - khiva_oc
     - b798884, views of G21
     - detailed route
     - -470.6 (extracted, before repair)
     - -13,298.4
     - -13.6 (FF)
     - 0 (GT6)
     - 0 router markers
     - 41,707
     - 51.9%
   * - E8
     - khiva_oc
     - b798884 on DT6, views of E7
     - repair, routed again, finish
     - -38.1 (extracted)
     - -144.2
     - -4.2 (FF)
     - not reported
     - 2 router markers
     - 43,449
     - 52.0%
   * - S9
     - khiva_oc
     - b798884 on E8
     - signoff
     - -38.1
     - -125
     - -4.2 (FF)
     - 
     - drc and lvs pass, 2 router markers
     - 43,449
     - 
   * - FL4
     - both
     - b798884, S8 and S9
     - flat timing, extracted
     - -137.0 (SS, boundary)
     - not reported
     - -4.2 (FF)
     - 
     - 
     - 
     - 
   * - E9
     - khiva_part
     - 5047b09 on D3
     - repair with write mask trees, routed again, finish
     - -13.0 (extracted)
     - not reported
     - +0.7 (FF)
     - not reported
     - 0 markers
     - 52,401
     - 62.0%
   * - X3
     - khiva_part
     - 5047b09 on E9, trial stage, scratch folder
     - threshold voltage swaps (trial)
     - -10.7 (extracted, first pass)
     - not reported
     - not reported
     - 
     - 
     - 
     - 
   * - S10
     - khiva_part
     - 5047b09 on E9
     - signoff (failed on a pending row with nothing under it)
     - -32.8
     - -605
     - +4.9
     - 
     - drc and lvs pass
     - 52,401
     - 
   * - S11
     - khiva_part
     - 5047b09 on E9
     - signoff
     - -32.8
     - -605
     - +4.9
     - 
     - drc and lvs pass
     - 52,401
     - 
   * - GT7
     - khiva_oc
     - ce67020, views of G21
     - global route
     - -300.7
     - not reported
     - -59.8 (FF)
     - 0
     - not run
     - 41,137
     - 51.9%
   * - DT7
     - khiva_oc
     - ce67020, views of G21
     - detailed route
     - not reported
     - not reported
     - not reported
     - 
     - 0 markers
     - 41,137
     - 51.9%
   * - E10
     - khiva_oc
     - ce67020 on DT7, views of E9
     - repair, routed again, finish
     - -16.6 (extracted)
     - -36.2
     - -6.8 (FF)
     - not reported
     - 1 router marker
     - 32,771
     - 52.0%
   * - S12
     - khiva_oc
     - ce67020 on E10
     - signoff
     - -16.6
     - -34
     - -6.8 (FF)
     - 
     - drc and lvs pass, 1 router marker
     - 32,771
     - 
   * - FL5
     - both
     - 5047b09 and ce67020, S11 and S12
     - flat timing, extracted
     - -105.9 (SS, boundary)
     - not reported
     - -6.8 (FF)
     - 
     - 
     - 
     - 
   * - X4
     - khiva_oc
     - ce67020 on GT7's clock tree database, trial global route stage with block masters shown as CORE, scratch folder
     - detailed route (trial)
     - -283.0 (global route)
     - not reported
     - -41.0 (FF, global route)
     - 0
     - 0 markers
     - 41,137
     - 51.9%
   * - X5
     - khiva_part
     - 5047b09 on the partition's clock tree database, the same trial stage, scratch folder
     - global route (trial)
     - -87.1
     - not reported
     - -4.4 (FF)
     - 0
     - not run
     - 
     - 
   * - X6
     - khiva_part
     - 3dbc578 on E9, grid rebuilt in a scratch session
     - static drop estimate (trial)
     - not run
     - not run
     - not run
     - 
     - 
     - 
     - 
   * - P6
     - khiva_part
     - 4755325, straps in the floorplan's grid
     - global route (failed, FLW-0045)
     - -65.2
     - not reported
     - -11.8 (FF)
     - 197
     - not run
     - 52,057
     - 60.7%
   * - GT8
     - khiva_oc
     - 4755325 on P6's views, placed again (T9), separate build folder
     - global route (not carried on)
     - -106.2
     - not reported
     - -48.5 (FF)
     - 0
     - not run
     - 
     - 
   * - G23
     - khiva_part
     - fa704ac on G21's clock tree database, straps at global route
     - global route (failed, FLW-0045)
     - -73.3
     - not reported
     - +1.9 (FF)
     - 788
     - not run
     - 52,407
     - 60.9%
   * - GT9
     - khiva_oc
     - 015b0c1 on GT7's clock tree database
     - global route, same database as X4
     - -283.0
     - not reported
     - -41.0 (FF)
     - 0
     - not run
     - 41,137
     - 51.9%
   * - DT9
     - khiva_oc
     - 015b0c1, X4's detailed route taken into the build
     - detailed route
     - not reported
     - not reported
     - not reported
     - 
     - 0 markers
     - 41,137
     - 51.9%
   * - G25
     - khiva_part
     - f27019a on G21's clock tree database, straps above the lowest 8 um, scratch folder
     - global route (trial)
     - -52.6
     - not reported
     - 0.0
     - 6
     - not run
     - 
     - 
   * - G24
     - khiva_part
     - f27019a on G21's clock tree database
     - global route, same database as G21
     - -55.2
     - not reported
     - -3.1 (FF)
     - 23
     - not run
     - 52,407
     - 60.9%
   * - X7
     - khiva_oc
     - 6f163d1 on DT9, views of E9, scratch folder
     - repair, routed again, finish
     - -78.3 (extracted)
     - -79.1
     - -12.3 (FF)
     - not reported
     - 2 router markers
     - 
     - 
   * - E12
     - khiva_oc
     - 6f163d1 on DT9, X7 taken into the build
     - repair, routed again, finish
     - -78.3 (extracted)
     - -79.1
     - -12.3 (FF)
     - not reported
     - 2 router markers
     - 48,600
     - 52.3%
   * - E11
     - khiva_part
     - f27019a on D3 (G24)
     - repair, routed again; finish, views and GDS found up to date
     - -13.0 (extracted)
     - not reported
     - +0.7 (FF)
     - not reported
     - 0 markers
     - 52,401
     - 62.0%
   * - S13
     - khiva_part
     - f27019a on E11
     - signoff
     - -32.8
     - -605
     - +4.9
     - 
     - drc and lvs pass
     - 52,401
     - 
   * - S14
     - khiva_oc
     - 6f163d1 on E12, views of E9 (reproduced by E11)
     - signoff
     - -66.7
     - -68
     - -12.3 (FF)
     - 
     - drc and lvs pass, 2 router markers
     - 38,329
     - 
   * - FL6
     - both
     - S13 and S14
     - flat timing, extracted
     - -57.5 (SS, boundary); -72.6 (SS, top)
     - not reported
     - -12.3 (FF)
     - 
     - 
     - 
     - 
   * - X8
     - khiva_oc
     - 6f163d1 with a 15 ps hold margin, on DT9, views of E9, scratch folder
     - repair, routed again, finish (trial)
     - -76.3 (extracted)
     - -114.9
     - -10.2 (FF)
     - not reported
     - 17 router markers
     - 
     - 
   * - G26
     - khiva_part
     - e30e199 on G21's clock tree database, register file straps stage
     - global route, same result as trial G25
     - -52.6
     - not reported
     - 0.0
     - 6
     - not run
     - 52,407
     - 60.9%
   * - D4
     - khiva_part
     - e30e199 on G26
     - detailed route
     - -110.3 (extracted)
     - -20,394
     - -1.7 (FF, extracted)
     - 6 (G26)
     - 0 markers
     - 52,407
     - 60.9%
   * - X9
     - khiva_oc
     - separate repair stage with incremental routing, on E12, views of E9, scratch folder
     - stopped in detailed route after 7 minutes (the whole level routed again)
     - -0.8 (estimate before routing)
     - -0.8
     - +10.5 (FF, estimate)
     - not reported
     - 408,134 at a fifth of the first pass
     - 
     - 
   * - X10
     - khiva_oc
     - 7ad83db's repair stage before its final bounds, on DT9, views of E9, scratch folder
     - repair and global route (trial)
     - -56.3 (global route)
     - not reported
     - -7.1 (FF, global route)
     - not reported
     - not run
     - 
     - 
   * - E13
     - khiva_part
     - 7ad83db on D4
     - repair, routed again, finish, views, GDS
     - -29.3 (extracted)
     - -386
     - +3.0 (FF)
     - not reported
     - 0 markers
     - 54,528
     - 61.9%
   * - S15
     - khiva_part
     - 7ad83db on E13
     - signoff
     - -29.3
     - -555
     - +6.7
     - 
     - drc and lvs pass
     - 54,528
     - 
   * - E14
     - khiva_oc
     - 7ad83db on DT9, views of E13
     - repair, routed again, finish
     - -71.0 (extracted)
     - -148
     - -11.3 (FF)
     - not reported
     - 3 router markers
     - 48,595
     - 52.3%
   * - S16
     - khiva_oc
     - 7ad83db on E14, views of E13
     - signoff
     - -60.3
     - -113
     - -11.3 (FF)
     - 
     - drc and lvs pass, 3 router markers
     - 38,324
     - 
   * - FL7
     - both
     - S15 and S16
     - flat timing, extracted
     - -52.6 (SS, boundary); -62.2 (SS, top)
     - not reported
     - -11.3 (FF)
     - 
     - 
     - 
     - 
   * - X11
     - both
     - 7ad83db's repair stage with placement estimates for changed nets, on DT9 (views of E13) and D4, scratch folder, 4 threads
     - repair only (trial)
     - -80.0 top, +21.2 partition (estimate)
     - -248 top, 0 partition
     - +17.6 top, +15.0 partition (FF, estimate)
     - 
     - not run
     - 
     - 
   * - X12
     - khiva_oc
     - 0f4bb10's repair stage on DT9, views of E13, scratch folder, 4 threads
     - repair and incremental global route (trial)
     - -80.0 (estimate)
     - -243
     - +15.0 (FF, estimate)
     - not reported
     - not run
     - 
     - 
   * - E15a
     - khiva_part
     - 0f4bb10's stage before its final form, on D4
     - stopped with a segmentation fault in pin access at the end of the incremental global route
     - +21.2 (estimate)
     - 0
     - +15.0 (FF, estimate)
     - 
     - 
     - 
     - 
   * - E15b
     - khiva_part
     - as E15a without pin access, on D4
     - stopped in its first detailed routing pass, when the stage file changed
     - +21.2 (estimate)
     - 0
     - +15.0 (FF, estimate)
     - 
     - 
     - 
     - 
   * - E15
     - khiva_part
     - 0f4bb10 on D4
     - repair, kept guides, detailed route, finish, views, GDS
     - -20.8 (extracted)
     - -450
     - +9.7 (FF)
     - not reported
     - 0 markers
     - 54,470
     - 61.9%
   * - S17
     - khiva_part
     - 0f4bb10 on E15
     - signoff
     - -33.8
     - -733
     - +11.7
     - 
     - drc and lvs pass
     - 54,470
     - 
   * - E16
     - khiva_oc
     - 0f4bb10 on DT9, views of E15
     - stopped in detailed route after seven passes (3,580 violations, not converging)
     - -82.1 (estimate)
     - -271
     - +15.0 (FF, estimate)
     - not reported
     - 3,580 violations at the seventh pass
     - 
     - 
   * - E17
     - khiva_oc
     - e2136c5 on DT9, views of E15, stage commands run outside make
     - repair, routed again, finish, GDS
     - -26.3 (extracted)
     - -79
     - +6.9 (FF)
     - not reported
     - 3 router markers
     - 48,131
     - 52.3%
   * - S18
     - khiva_oc
     - e2136c5 on E17, views of E15
     - signoff
     - -14.0
     - -39
     - +1.5 (FF)
     - 
     - drc passes, 3 router markers
     - 
     - 
   * - FL8
     - both
     - S17 and S18
     - flat timing, extracted
     - -53.9 (SS, boundary); +18.1 (SS, top); -12.4 (SS, partition)
     - not reported
     - +10.4 (FF)
     - 
     - 
     - 
     - 
   * - X13
     - khiva_part
     - 0163410's draft repair stage on D4, scratch folder, 4 threads
     - stopped in the select trees (GRT-0703, chains removed during the incremental global route)
     - not reached
     - 
     - 
     - 
     - not run
     - 
     - 
   * - X14
     - khiva_part
     - draft repair stage on D4, scratch folder, 4 threads
     - stopped in the write mask trees (ODB-1200, mask chains taken as select chains)
     - not reached
     - 
     - 
     - 
     - not run
     - 
     - 
   * - X15
     - khiva_part
     - 0163410's repair stage on D4, scratch folder, 4 threads
     - repair and incremental global route (trial)
     - +20.6 (estimate)
     - 0
     - +15.0 (FF, estimate)
     - not reported
     - not run
     - 
     - 
   * - X16
     - khiva_oc
     - draft repair stage on DT9, views of E15, scratch folder, 8 threads
     - stopped in the second repair (DPL-0006, macros shown as core cells)
     - -23.9 (estimate after the reroute)
     - 
     - 
     - 
     - not run
     - 
     - 
   * - X17
     - khiva_oc
     - 0163410's repair stage on DT9, views of E15, scratch folder, 4 threads
     - repair, global route, second repair and incremental route (trial)
     - -17.6 (estimate)
     - -39
     - +20.0 (FF, estimate)
     - not reported
     - not run
     - 
     - 
   * - X18
     - khiva_oc
     - E17 with E15's views rewritten by flow/view_checks.tcl, scratch session
     - timing only
     - -62.7 (SS, extracted)
     - 
     - 
     - 
     - 
     - 
     - 
   * - E18
     - khiva_part
     - 0163410 on D4
     - repair with select trees, kept guides, detailed route, finish, views, GDS
     - +17.6 (extracted, SDC read before the SPEF)
     - 0
     - +9.8 (FF)
     - not reported
     - 0 markers
     - 54,471
     - 62.2%
   * - S19
     - khiva_part
     - 1d34c9a on E18
     - signoff
     - -1.8
     - -4
     - +10.4
     - 
     - drc and lvs pass
     - 54,471
     - 
   * - X19
     - khiva_part
     - E18's final database, scratch session, SDC read again after the SPEF
     - timing only
     - -2.3 (SS, extracted)
     - 
     - +10.4 (FF)
     - 
     - 
     - 
     - 
   * - E19
     - khiva_oc
     - 1d34c9a on DT9, views of E18 with derated checks
     - repair, routed again, second repair, finish, views, GDS
     - -64.4 (extracted, SDC read before the SPEF)
     - -256
     - +15.2 (FF)
     - not reported
     - 3 router markers
     - 49,033
     - 52.4%
   * - S20
     - khiva_oc
     - 80f9b3a on E19, views of E18
     - signoff
     - -47.5
     - -143
     - +12.2 (FF)
     - 
     - drc passes, 3 router markers
     - 
     - 
   * - FL9
     - both
     - S19 and S20
     - flat timing, extracted
     - -47.9 (SS, boundary); -0.3 (SS, top); +46.5 (SS, partition)
     - not reported
     - +10.4 (FF)
     - 
     - 
     - 
     - 
   * - X20
     - khiva_part
     - D4's routed database, scratch session, the repair stage's hold chain step only
     - timing only
     - +156.6 (SS, the result clock gate enable from wb_valid[1]; E18: +76.4)
     - 
     - -4.0 (FF, the valid register before hold repair)
     - 
     - 
     - 
     - 
   * - E20
     - khiva_part
     - ffca10b on D4
     - repair with select trees and hold chains, kept guides, detailed route, finish, views, GDS
     - +1.0 (extracted, SDC read after the SPEF)
     - 0
     - +5.7 (FF)
     - not reported
     - 0 markers
     - 54,280
     - 62.2%
   * - S21
     - khiva_part
     - ffca10b on E20
     - signoff
     - +1.5
     - 0
     - +6.7 (FF)
     - 
     - drc and lvs pass, 0 router markers
     - 
     - 
   * - E21
     - khiva_oc
     - ffca10b on DT9, views of E20
     - repair, routed again, second repair, finish, views, GDS
     - -19.7 (extracted, SDC read after the SPEF)
     - -31
     - +16.1 (FF)
     - not reported
     - 1 router marker
     - 49,654
     - 52.4%
   * - S22
     - khiva_oc
     - c984ff0 on E21, views of E20
     - signoff
     - -19.7
     - -31
     - +16.1 (FF)
     - 
     - drc passes, 1 router marker
     - 
     - 
   * - FL10
     - both
     - S21 and S22
     - flat timing, extracted
     - -16.3 (SS, boundary); -3.3 (SS, top); +44.5 (SS, partition)
     - not reported
     - +11.0 (FF)
     - 
     - 
     - 
     - 
   * - D5
     - khiva_part
     - c30fb73, built from synthesis (floorplan sized after the synthesis buffers are removed, register file clock buffers on separate rails)
     - detailed route
     - -93.2 (extracted)
     - -14,491
     - -7.2 (FF, extracted)
     - 1 (global route)
     - 0 markers
     - 51,959
     - 62.4%
   * - GT10
     - khiva_oc
     - 4480557 RTL, c30fb73 flow, views of D5's placement and clock tree
     - global route
     - -141.4
     - not reported
     - -19.3 (FF)
     - 0
     - not run
     - 41,475
     - 50.5%
   * - E22
     - khiva_part
     - c30fb73 on D5
     - repair, kept guides, detailed route, finish, views, GDS
     - -61.2 (extracted, SDC read after the SPEF)
     - -2,189
     - +11.6 (FF)
     - not reported
     - 0 markers
     - 54,397
     - 64.0%
   * - S23
     - khiva_part
     - c30fb73 on E22
     - signoff
     - -60.9
     - -2,157
     - +11.6 (FF)
     - 
     - drc passes, 1 router rule marker
     - 
     - 
   * - DT10
     - khiva_oc
     - c30fb73 flow on GT10
     - detailed route
     - not reported
     - not reported
     - not reported
     - 
     - 0 markers
     - 41,475
     - 50.5%
   * - E23
     - khiva_oc
     - 5841578 on DT10, views of E22
     - repair, routed again, second repair, finish, GDS
     - -17.8 (extracted, SDC read after the SPEF)
     - -47
     - +11.8 (FF)
     - not reported
     - 2 router markers
     - 48,993
     - 51.0%
   * - S24
     - khiva_oc
     - 142f836 on E23, views of E22
     - signoff, --only timing,routing (no sign-off; clocks, sdc, constrained, exceptions and routing had not ended)
     - -17.8
     - -47
     - +11.8 (FF)
     - 
     - not known
     - 
     - 
   * - FL11
     - both
     - S23 and S24
     - flat timing, extracted
     - -16.4 (SS, boundary); -7.3 (SS, top); +51.1 (SS, partition)
     - not reported
     - +11.8 (FF)
     - 
     - 
     - 
     - 
   * - D6a
     - khiva_part
     - trial checkout, exchange return pins at the centre, M5 straps 1.8 um east, M6 centred on the core
     - global route
     - -55.8
     - not reported
     - +4.2 (FF)
     - 45
     - not run
     - 51,908
     - 62.3%
   * - D6
     - khiva_part
     - trial checkout, as D6a with the M5 straps at 0.3 um
     - global route (stopped by the stage's bar)
     - -103.8
     - not reported
     - -0.3 (FF)
     - 52
     - not run
     - 52,445
     - 62.5%
   * - D6c
     - khiva_part
     - 142f836 floorplan, trial checkout
     - global route; routed in detail in the next series
     - -51.4
     - -3,111
     - +2.1 (FF)
     - 0
     - 0 router markers after detailed route
     - 52,233
     - 62.5%
   * - S25
     - khiva_oc
     - 278b12d on E23, views of E22
     - signoff, whole run: SIGNOFF FAIL (clocks failed; routing, slack, electrical, levels open)
     - -17.8
     - -47
     - +11.8 (FF)
     - 
     - 2 router markers; drc passes
     - 38,686 placed cells
     - 51.0%
   * - F1
     - khiva_part
     - fix stage, first version (not committed), on E22
     - repair on extracted wires; detailed route of 299 nets among kept wires ended by the memory limit
     - -49.4 (estimate)
     - -2,242 (estimate)
     - +11.6 (FF)
     - 
     - not reached
     - 
     - 
   * - F2
     - both
     - fix stage with the resizer's flavour swaps, on E22 and E23
     - crashed at the first swap (global router callback)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F3
     - both
     - abf235e, on E22 and E23
     - fix stage, resizer's flavour swaps in an incremental global route; swapped nets lost their wires
     - E23 -17.8, E22 -61.2
     - E23 -36.2, E22 -2,160
     - +11.8, +11.6 (FF)
     - 
     - wires lost
     - 
     - 
   * - E24
     - khiva_part
     - 142f836 on D6c
     - repair stage, extracted by the finish stage
     - -42.9
     - -406
     - +11.8 (FF)
     - 
     - 0 router markers
     - 54,267
     - 63.9%
   * - F4
     - khiva_part
     - abf235e on E24
     - fix stage, resizer's flavour swaps; 65 nets lost their wires
     - -23.2 (estimate)
     - -191 (estimate)
     - +11.8 (FF)
     - 
     - wires lost
     - 54,267
     - 63.9%
   * - F5
     - khiva_part
     - 88427ec on E24
     - fix stage (44 cells swapped to SLVT), finish, views; the router's patch shapes were lost (1,639 of 109,151 kept)
     - -23.2
     - -191
     - +11.8 (FF)
     - 
     - 0 router markers, patches lost
     - 54,267
     - 63.9%
   * - GT11
     - khiva_oc
     - 4480557 RTL, 278b12d flow, views of D6c's placement and clock tree
     - global route
     - -145.0
     - not reported
     - -31.5 (FF)
     - 0
     - not run
     - 41,094
     - 50.5%
   * - S26
     - khiva_part
     - 88427ec on F5
     - signoff, stopped after lvs failed gds/wires (4 M2 shapes of the database missing from the GDS: F5 had lost the router's patches)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - F6
     - khiva_part
     - b9d6e09 on E24
     - fix stage (44 cells swapped to SLVT, extraction in a session of its own), finish, views
     - -23.2
     - -191
     - +11.8 (FF)
     - 
     - 0 router markers
     - 54,267
     - 63.9%
   * - S27
     - khiva_part
     - b9d6e09 on F6
     - signoff: SIGNOFF FAIL (electrical failed, slack open; ir and routing pass, with their pending rows to remove)
     - -23.1
     - -190
     - +11.8 (FF)
     - 
     - 0; drc and lvs pass
     - 
     - 
   * - DT11
     - khiva_oc
     - 4480557 RTL, 278b12d flow, on GT11
     - detailed route
     - not extracted
     - 
     - 
     - 
     - 0 router markers
     - 41,094
     - 50.5%
   * - E25
     - khiva_oc
     - 899cc2a on DT11, views of F6
     - repair stage, extracted by the fix stage
     - -65.1
     - -97
     - +16.6 (FF)
     - 
     - 5 router markers
     - 49,158
     - 51.1%
   * - F7
     - khiva_oc
     - 899cc2a on E25, views of F6
     - fix stage (3 cells swapped to SLVT), finish, stream
     - -54.6
     - -87
     - +16.6 (FF)
     - 
     - 5 router markers
     - 49,158
     - 51.1%
   * - E26
     - khiva_part
     - 01bb695 (select trees behind one repeater) on D6c
     - repair stage, extracted by the fix stage
     - -56.3
     - -148
     - +8.7 (FF)
     - 
     - 0 router markers
     - 54,314
     - 63.9%
   * - F8
     - khiva_part
     - 01bb695 on E26
     - fix stage (7 cells swapped to SLVT), finish, views
     - -8.9
     - -9
     - +8.7 (FF)
     - 
     - 0 router markers
     - 54,314
     - 63.9%
   * - S28
     - khiva_oc
     - 899cc2a on F7, views of F6
     - signoff, whole run: SIGNOFF OPEN (routing, slack, clocks, electrical, levels open)
     - -54.6
     - -87
     - +18.6
     - 
     - 5 router markers; drc passes
     - 
     - 
   * - S29
     - khiva_part
     - 01bb695 on F8
     - signoff: SIGNOFF FAIL (the stale pending row for slew; slack open)
     - -8.8
     - -9
     - +8.7 (FF)
     - 
     - 0; drc and lvs pass
     - 
     - 

P4 and T3 were repeated at commit 691a324 from global placement on, with the
stricter placement checks (every output needs a timed path), in a separate
build folder at 4 threads: both checks passed and every figure was the same.

The records below give the reports' own lines, the cause and the fix.

.. toctree::

   p1_partition_budgets
   t1_top_apb_and_result_valid
   p3_partition_five_entries
   synthesis_counts
   c1_partition_clock_tree
   c2_partition_clock_tree_and_congestion
   p5_partition_fences
   t5_top_clock_tree_and_route
   st1_top_timing_checks
   e0_top_eco_trials
   d2_partition_detailed_route
   s1_partition_signoff
   e1_top_eco
   s2_top_signoff
   g6_partition_bit_columns
   g7_partition_pins_and_channels
   t6_top_regions_and_stations
   g19_partition_pins_and_buffers
   t7_top_pins_and_broadcasts
   d3_partition_route_and_repair
   dt4_route_repair_and_signoff
   gt5_top_supply_and_north_ports
   gt6_top_strip_supply
   e9_mask_trees_and_centre_straps
   x6_register_file_straps_and_top_crossing
   g26_register_file_straps_and_top_clocks
   e15_repair_estimates_and_kept_guides
   e18_select_trees_and_view_checks
   e20_hold_chains_and_named_pins
   d5_reset_crossings_and_partition_rebuild
   dt10_top_route_and_partition_floorplan
   s25_top_signoff_and_fix_stage
   e25_top_repair_and_partition_select_trees

Pictures of both levels after detailed placement (GT11 and D6c) and of their final databases (E23 and F6) are in ``images/``, from the finish stages' pictures reduced as ``make pictures`` does.
