Runs
====

One row per run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty,
unless the record says otherwise. Cell counts exclude fill and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - S1
     - echo_partition, ``LANES = 2``
     - synthesis
     - -105 (estimate)
     - -2,104
     -
     -
     -
     - 13,350
     - 3,439
     - sizing_
   * - S1
     - cascavel, ``LANES = 2``
     - synthesis
     - -581 (estimate)
     - -69,264
     -
     -
     -
     - 13,134
     - 4,381
     - sizing_
   * - S2
     - echo_partition, ``LANES = 3``
     - synthesis
     - -56 (estimate)
     - -1,164
     -
     -
     -
     - 19,945
     - 5,189
     - sizing_
   * - S2
     - cascavel, ``LANES = 3``
     - synthesis
     - -74 (estimate)
     - -1,662
     -
     -
     -
     - 13,436
     - 4,434
     - sizing_
   * - P1
     - echo_partition, ``LANES = 2``
     - global placement
     - +42.3
     - 0
     -
     - 25 edges, free tracks
     -
     - 13,630
     - 3,508
     - placement_
   * - T1
     - cascavel, ``LANES = 2``
     - global placement
     - -77.6
     - -326.6
     -
     - 4 edges, free tracks
     -
     - 13,398
     - 4,425
     - placement_
   * - P2
     - echo_partition, ``LANES = 3``
     - global placement
     - +47.3
     - 0
     -
     - free tracks
     -
     - 19,945
     - 5,189
     - placement_
   * - P3
     - echo_partition, polygonal die
     - routing, 600 faults at the notch edges
     - +31.7 (ideal clocks)
     - 0
     -
     -
     - 600 router (every notch-edge pin)
     -
     -
     - partition_die_
   * - T2
     - cascavel, two-lane views
     - global placement
     - -53.8
     - -299.5
     -
     - 3 edges, free tracks
     -
     - 13,436
     - 4,434
     - placement_
   * - T3
     - cascavel, two-lane views
     - global placement
     - +17.0
     - 0
     -
     - 14 edges, free tracks
     -
     - 16,771
     -
     - placement_
   * - T4
     - cascavel, three-lane views
     - global placement
     - -348.3
     - -3,284.0
     -
     - 45 edges, free tracks
     -
     - 16,771
     -
     - placement_
   * - T5
     - cascavel, three-lane views
     - global placement
     - +18.1
     - 0
     - +14.3 (ideal clocks)
     - 3 edges, free tracks
     -
     - 18,635
     - 5,319
     - placement_
   * - R1, SO1
     - echo_partition
     - sign-off
     - +43.3
     - 0
     - +15.3 (FF)
     - 1 edge, free tracks
     - 0
     - 23,982
     - 3,915
     - routing_
   * - SO2
     - echo_partition
     - sign-off, SIGNOFF PASS
     - +43.3
     - 0
     - +15.3 (FF)
     - 1 edge, free tracks
     - 0
     - 23,982
     - 3,915
     - routing_
   * - R2
     - cascavel
     - detailed route, with violations
     - -202 (-3.2 without ``scan_en``), global route
     - -6,936
     - +17.1 (FF)
     - 2,319 edges over derated capacity
     - 2,268
     -
     -
     - routing_
   * - R3, SO3
     - cascavel
     - sign-off, failed
     - removal -72.7 (shift, SS)
     - -416
     - -19.9 (shift, FF)
     - 49 tracks at global route
     - 0 router; 1,445 router-check shorts, 21 LVS shorts
     - 24,813
     -
     - top_routing_
   * - R4, SO4
     - cascavel
     - sign-off, failed
     - +83.1
     - 0
     - +8.5 (FF, shift)
     - free tracks
     - 0 router; 165 router-check, 70 LVS shorts, 84 deck
     - 24,625
     - 3,769
     - top_routing_
   * - R6, SO5, SO6
     - echo_partition
     - sign-off, SIGNOFF PASS
     - +34.5
     - 0
     - +18.1 (FF)
     - free tracks
     - 0
     - 24,269
     - 3,937
     - top_routing_
   * - R6
     - cascavel
     - routing, LVS and deck checked
     -
     -
     -
     - free tracks
     - 0 router; 1,294 router-check, 5 deck
     -
     -
     - top_routing_
   * - R7, SO7
     - cascavel
     - sign-off, failed
     - +8.1
     - 0
     - +12.8 (FF)
     - free tracks
     - 0 router; 4 deck (V4 spacing)
     -
     - 3,848
     - top_routing_
   * - R8, SO8
     - cascavel
     - sign-off, SIGNOFF PASS
     - +37.2
     - 0
     - +11.6 (FF)
     - free tracks
     - 0
     - 25,041
     - 3,807
     - top_routing_
   * - N1
     - cascavel, 8.64 um channels
     - placement
     - -182.2 (ideal clocks)
     - -56,957.3
     -
     - 66 gcells by 1 to 4 tracks
     -
     - 20,780
     - 3,411
     - top_notch_
   * - N2
     - cascavel, 8.64 um channels
     - clock tree, repair stopped (ODB-1200)
     - -488.7 before repair
     -
     -
     -
     -
     -
     -
     - top_notch_
   * - N3
     - cascavel, 8.64 um channels
     - clock tree, repair stopped (ODB-0372)
     - -365.2 before repair
     - -16,360.6
     -
     -
     -
     -
     -
     - top_notch_
   * - N4
     - cascavel, 8.64 um channels
     - clock tree, legalization failed (175 cells)
     - -9.3 after repair
     -
     - -181.6 before repair, 3,060 ends
     -
     -
     -
     -
     - top_notch_
   * - N5
     - cascavel, 8.64 um channels
     - clock tree, hold repair at its buffer limit
     - -51.5 after repair
     -
     - -119.3 after 4,548 hold buffers
     -
     -
     -
     -
     - top_notch_
   * - N6
     - cascavel, 8.64 um channels
     - clock tree, hold repair stopped by hand
     - -16.9 after repair
     -
     - -109.2 after 4,300 iterations, 3,414 ends
     -
     -
     -
     -
     - top_notch_
   * - N7, SO9
     - cascavel, 8.616 um channels, partition stand-ins
     - sign-off, failed (electrical, ``test_mode`` slew 0.362 ns)
     - +70.4
     - 0
     - +17.2 (FF)
     -
     - 0
     -
     - 3,755
     - top_notch_
   * - N8
     - cascavel, 8.616 um channels, 20% slew margin
     - routing, electrical failed (0.368 ns)
     - +109.7
     - 0
     - +14.2 (FF)
     -
     - 0
     -
     -
     - top_notch_
   * - N9
     - cascavel, 8.616 um channels, repair with ``test_mode`` free
     - routing, electrical failed (0.352 ns)
     - +114.0
     - 0
     - +12.3 (FF)
     -
     - 0
     -
     -
     - top_notch_
   * - N10, SO10
     - cascavel, 8.616 um channels, ``test_mode`` tree sized
     - sign-off, SIGNOFF OPEN (placement and macros, faults of the command)
     - +66.4
     - 0
     - +16.8 (FF)
     - 2 tracks on M4 after global route
     - 0
     - 24,621
     - 3,755
     - top_notch_
   * - C1
     - echo_partition, 43.2 um notch, scripts of ``c6855aa``
     - global route, 2,328 hold buffers at the tree
     - +29.0 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     -
     -
     - clock_trees_
   * - C1
     - cascavel, 43.2 um notch, scripts of ``c6855aa``
     - global route, 2,580 hold buffers at the tree
     - +31.1 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     -
     -
     - clock_trees_
   * - C2
     - echo_partition, 43.2 um notch, chains by clock gate
     - global route, 2,123 hold buffers at the tree
     - +29.7 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     -
     -
     - clock_trees_
   * - C2
     - cascavel, 43.2 um notch, chains by clock gate
     - global route, 2,181 hold buffers at the tree
     -
     -
     - +20.0 (FF)
     -
     -
     -
     -
     - clock_trees_
   * - C3
     - echo_partition, 43.2 um notch, chains by clock gate, chain leaves
     - global route, 980 hold buffers at the tree
     - +26.0 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     -
     -
     - clock_trees_
   * - C3
     - cascavel, 43.2 um notch, chains by clock gate, chain leaves
     - global route, 1,638 hold buffers at the tree
     - +22.4 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     -
     -
     - clock_trees_
   * - C4
     - echo_partition, 51.84 um notch, scripts of ``6f8ef19``
     - routing, 2,460 hold buffers at the tree
     - +29.2 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     - 24,113
     -
     - clock_trees_
   * - C4
     - cascavel, 51.84 um notch, scripts of ``6f8ef19``
     - routing, 1,955 hold buffers at the tree
     - +37.6 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     - 23,569
     -
     - clock_trees_
   * - C5
     - cascavel, 51.84 um notch, chain leaves
     - routing, layout check failed (register spread 34.9 ps), 1,580 hold buffers at the tree
     - +24.1 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     -
     -
     - clock_trees_
   * - C6
     - echo_partition, 51.84 um notch, chains by clock gate, chain leaves
     - routing, 1,046 hold buffers at the tree
     - +32.5 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     - 22,803
     -
     - clock_trees_
   * - C6
     - cascavel, 51.84 um notch, chains by clock gate
     - routing, 2,410 hold buffers at the tree
     - +39.7 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     - 24,424
     -
     - clock_trees_
   * - C7
     - cascavel, C4's scripts against C6's partition views
     - global route, 2,387 hold buffers at the tree
     - +44.8 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     -
     -
     - clock_trees_
   * - C8
     - cascavel, chain leaves of 12 flops or more
     - routing, layout check failed (register spread 26.5 ps), 1,684 hold buffers at the tree
     - +12.0 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     -
     -
     - clock_trees_
   * - C9
     - echo_partition, C6 after merging main at ``37db88e``
     - routing, layout, floorplan and scan shift checks passed, 1,046 hold buffers at the tree
     - +32.5 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     - 22,803
     -
     - clock_trees_
   * - C9
     - cascavel, C6 after merging main at ``37db88e``
     - routing, layout, floorplan and scan shift checks passed, 2,410 hold buffers at the tree
     - +39.7 (tree)
     - 0
     - +20.0 (FF)
     -
     -
     - 24,424
     -
     - clock_trees_
   * - W1
     - echo_partition and cascavel, at ``c6855aa``
     - synthesis, reset and test-mode checks on its netlists
     - +5 and +4 (estimate)
     -
     -
     -
     -
     - 19,945 and 18,508
     - 5,189 and 5,304
     - synthesis_warnings_
   * - P4, SO11
     - echo_partition, 51.84 um notch
     - sign-off, failed (record only, figures of the old outline)
     - +40.9
     - 0
     - +16.5 (FF)
     -
     - 0
     - 24,113
     - 3,928
     - outline_
   * - N11, SO12
     - cascavel, 51.84 um notch, no rows in the channel arms
     - sign-off stopped, lvs failed (stale GDS merge list)
     - +40.4 (route estimate)
     - 0
     - +20.0 (margin)
     -
     - 0
     - 23,516
     - 3,663
     - outline_
   * - H1
     - both levels, hand-off views
     - hand-off, SDC and Liberty checks passed
     - +34.5 and +66.4
     - 0
     - +18.1 and +16.8 (FF)
     -
     -
     -
     -
     - handoff_
   * - TM0
     - echo_partition, 43.2 um notch, repair in the flow mode only
     - routing, sign-off slack and electrical pass
     - +34.5
     - 0
     - +18.1 (FF)
     -
     - 0 router
     - 24,269
     -
     - test_mode_repair_
   * - TM0
     - cascavel, 43.2 um notch, reset delay buffers, ``test_mode`` tree sized
     - routing, sign-off slack and electrical pass
     - +66.4
     - 0
     - +16.8 (FF)
     -
     - 0 router
     - 24,621
     -
     - test_mode_repair_
   * - TM1
     - echo_partition, 43.2 um notch, repair in the scan modes too
     - routing, sign-off slack and electrical pass
     - +55.0
     - 0
     - +18.2 (FF)
     -
     - 0 router
     - 24,367
     -
     - test_mode_repair_
   * - TM1
     - cascavel, 43.2 um notch, repair in the scan modes, no hand fixes
     - routing, sign-off slack and electrical pass
     - +123.8
     - 0
     - +8.8 (FF, shift)
     -
     - 0 router
     - 24,400
     -
     - test_mode_repair_
   * - TM2
     - echo_partition, 51.84 um notch, repair in the flow mode only
     - routing, sign-off slack and electrical pass
     - +40.9
     - 0
     - +16.5 (FF)
     -
     - 0 router
     - 24,113
     -
     - test_mode_repair_
   * - TM2
     - cascavel, 51.84 um notch, reset delay buffers, ``test_mode`` tree sized
     - routing, sign-off slack and electrical pass
     - +53.4
     - 0
     - +8.5 (FF, shift)
     -
     - 0 router
     - 23,569
     -
     - test_mode_repair_
   * - TM3
     - echo_partition, 51.84 um notch, repair in the scan modes too
     - routing, sign-off slack and electrical pass
     - +43.4
     - 0
     - +17.6 (FF)
     -
     - 0 router
     - 24,216
     -
     - test_mode_repair_
   * - TM3
     - cascavel, 51.84 um notch, repair in the scan modes, no hand fixes
     - routing, sign-off slack failed (hold in shift and capture)
     - +101.2
     - 0
     - -1.1 (FF, shift)
     -
     - 0 router
     - 24,340
     -
     - test_mode_repair_
   * - TM4
     - cascavel, as TM3 with a 30 ps hold margin
     - routing, sign-off slack and electrical pass
     - +38.6
     - 0
     - +7.5 (FF, removal in shift)
     -
     - 0 router
     - 26,719
     -
     - test_mode_repair_
   * - TM5
     - echo_partition, as TM3 with leaves formed from the scan chains
     - routing, sign-off slack and electrical pass
     - +49.8
     - 0
     - +17.1 (FF)
     -
     - 0 router
     - 22,844
     -
     - test_mode_repair_
   * - TM5
     - cascavel, as TM4 with leaves formed from the scan chains
     - routing, sign-off slack and electrical pass
     - +74.0
     - 0
     - +13.8 (FF, shift)
     -
     - 0 router
     - 25,962
     -
     - test_mode_repair_
   * - I1
     - echo_partition and cascavel at ``df9113f``
     - power and drop by sign-off (SIGNOFF PARTIAL), partition DRC, layout checks passed
     -
     -
     -
     -
     -
     - 22,803 and 24,424
     -
     - integration_
   * - AX1
     - cascavel, TM5 rebuilt at ``107af8c``
     - routing, layout check passes
     - +74.0 (TM5)
     - 0
     - +13.8 (FF, shift, TM5)
     -
     - 0 router
     - 25,962
     -
     - axi_clock_scan_
   * - AX2
     - cascavel, as AX1 with a 20 ps hold margin
     - routing, sign-off slack and electrical pass
     - +62.7
     - 0
     - +8.0 (FF, shift)
     -
     - 0 router
     - 23,410
     -
     - axi_clock_scan_
   * - P5, SO13
     - echo_partition, 51.84 um notch, chain leaves, scan-mode repair
     - sign-off, SIGNOFF PASS
     - +49.8
     - 0
     - +17.1 (FF)
     -
     - 0
     - 22,844
     - 3,856
     - outline_
   * - N12, SO14
     - cascavel, scan-mode repair at a 20 ps hold margin
     - sign-off, failed (drc, three V4 spacing faults at the notch edges)
     - +62.7
     - 0
     - +8.0 (FF)
     -
     - 3 (sign-off)
     - 23,410
     -
     - outline_
   * - N13, SO15
     - cascavel, top vias 0.2 um out of the notch edges
     - sign-off, SIGNOFF OPEN (placement and macros, faults of the command)
     - +66.1
     - 0
     - +12.6 (FF)
     -
     - 0
     - 23,421
     - 3,659
     - outline_
   * - H2
     - echo_partition and cascavel, hand-off of P5 and N13 at ``907e9f3``
     - hand-off check, Liberty passed, SDC failed on 2 of 48 rows (TT hold in shift and capture, 1.14 ps against 1 ps)
     -
     -
     -
     -
     -
     -
     -
     - handoff_
   * - V1
     - cascavel, N13 with the sign-off command 1.6d
     - placement and macro checks again, both still fail on the partitions' bounding boxes (730 and 52,694 overlaps, as in SO15)
     -
     -
     -
     -
     -
     -
     -
     - signoff_tool_rows_
   * - H3
     - echo_partition and cascavel, hand-off of P5 and N13 with the hand-off scripts of ``00b5214``
     - hand-off check passed, SDC for each mode and corner within 0.01 ps of sign-off (48 of 48), Liberty within 1.84 ps of flat timing
     -
     -
     -
     -
     -
     -
     -
     - handoff_
   * - A3
     - cascavel, N13, shift at FF, both extractions in OpenSTA
     - analysis, the AXI registers' lag is +3.5 ps (OpenROAD's extraction) and +2.8 ps (router's) by the mean, 13.5 and 12.8 ps by one hold pair; the extractions agree within 1 ps
     -
     -
     -
     -
     -
     -
     -
     - axi_clock_extraction_
   * - R1
     - echo_partition and cascavel, release 1.0, clean clone of ``00b5214``
     - make signoff (partition SIGNOFF PASS, top SIGNOFF OPEN on the two 'tool:' rows, every project step passed), make handoff, make handoff-check passed; layouts byte-identical to P5 and N13
     - +49.8 and +66.1
     - 0
     - +17.1 and +12.6 (FF)
     -
     - 0
     - 22,844 and 23,421
     - 3,856 and 3,659
     - release_
   * - H4
     - echo_partition and cascavel, hand-off of P5 and N13, the flow's views copied
     - hand-off views equal to R1's (dates aside), hand-off check passed (SDC within 0.01 ps, Liberty within 1.84 ps)
     -
     -
     -
     -
     -
     -
     -
     - handoff_
   * - E1
     - cascavel, DAC format ECO on N13, without a hold step
     - ECO routed, 0 router faults; sign-off slack failed on hold at FF (``s_axi_rdata[0]``, ``func`` and ``bist``)
     - +66.1
     - 0
     - -3.4 (FF)
     -
     - 0
     - 23,425
     -
     - eco_
   * - E2, SO16
     - cascavel, DAC format ECO on N13, with hold buffers on the patched pins
     - sign-off, SIGNOFF OPEN (placement and macros, faults of the command); 34 cells added, 27 removed, none moved
     - +66.1
     - 0
     - +12.5 (FF)
     -
     - 0
     - 23,428
     - 3,660
     - eco_
   * - H5
     - echo_partition and cascavel, hand-off of P5 and the ECO'd top of E2
     - hand-off check passed, SDC within 0.01 ps of sign-off (48 of 48), Liberty within 0.84 ps of flat timing
     -
     -
     -
     -
     -
     -
     -
     - handoff_
   * - RE1
     - echo_partition and cascavel, release 1.1, clean clone of ``f324443``
     - make signoff (partition SIGNOFF PASS, both tops SIGNOFF OPEN on the two 'tool:' rows, every project step passed), make handoff, make handoff-check passed; layouts byte-identical to P5, N13 and E2
     - +49.8 and +66.1
     - 0
     - +17.1 and +12.5 (FF)
     -
     - 0
     - 22,844 and 23,428
     - 3,856 and 3,660
     - release_
   * - PB1
     - echo_partition and cascavel, SO13 and SO16 (P5, E2)
     - power breakdown at the workload by unit and class: 136.8 mW, of which 42.7 mW memories' Liberty power, 38.0 mW memory allowance, shadow sets 7.7 mW
     -
     -
     -
     -
     -
     -
     -
     - power_
   * - V2
     - cascavel, E2 with the sign-off command 1.6d
     - placement and macro checks again, both still fail on the partitions' bounding boxes (731 and 52,700 overlaps, as in SO16)
     -
     -
     -
     -
     -
     -
     -
     - signoff_tool_rows_
   * - E3
     - cascavel, DAC format ECO on release 1.1's base with derived registers, extracted hold and spare cells
     - ECO routed, 0 router faults; sign-off's slack, frozen, equiv, structure, electrical and routing checks and the floorplan, scan shift, reset, BIST and test-mode checks passed (no whole sign-off); 38 cells added (7 hold buffers), 27 removed, none moved
     - +66.1
     - 0
     - +13.0 (FF)
     -
     - 0
     - 23,432
     -
     - eco_
   * - TH0
     - cascavel, N13's scripts rerun from the tree step in a clone
     - global route, same hold buffers (2,744), slacks and tree as N13
     - +49.0 (GRT)
     - 0
     - +20.0 (FF, GRT)
     -
     -
     -
     -
     - top_hold_
   * - TH1
     - cascavel, chains ordered by clock leaf after the tree
     - global route, 2,294 hold buffers
     - +44.5 (GRT)
     - 0
     - +20.0 (FF, GRT)
     -
     -
     -
     -
     - top_hold_
   * - TH2, SOH
     - cascavel, TH1 with no hold padding beyond the margin, one repair after global route
     - routing, 1,431 hold buffers; sign-off slack, electrical and clocks pass; layout, floorplan and flat timing checks pass
     - +58.1
     - 0
     - +1.4 (FF, shift)
     -
     - 0 router
     - 22,120
     -
     - top_hold_
   * - TH3
     - cascavel, TH2 with hold repaired after global route alone
     - global route, 1,466 hold buffers, dropped
     - +13.0 (GRT)
     - 0
     - +20.0 (FF, GRT)
     -
     -
     -
     -
     - top_hold_
   * - S3
     - echo_partition and cascavel, clock-gated RTL
     - synthesis, netlists proved equal to the RTL
     - +4 and +2 (estimate)
     -
     -
     -
     -
     - 20,370 and 18,624
     - 5,228 and 5,317
     - clock_gates_
   * - F1
     - memory wrappers, lane, core access logic, cascavel
     - clock gate proofs passed, both broken copies failed, mutant proofs passed
     -
     -
     -
     -
     -
     -
     -
     - clock_gates_
   * - M8
     - echo_partition, clock-gated RTL
     - bench, coverage and mutants passed, 26 of 30 and 19 of 20, one new survivor
     -
     -
     -
     -
     -
     -
     -
     - clock_gates_
   * - M9
     - cascavel, clock-gated RTL
     - bench, coverage and mutants passed, 28 of 30 and 17 of 20, two new survivors that change no output
     -
     -
     -
     -
     -
     -
     -
     - clock_gates_
   * - M10
     - echo_partition, clock-gated RTL with its own bench
     - bench, coverage and mutants passed, 30 of 30 and 20 of 20
     -
     -
     -
     -
     -
     -
     -
     - clock_gates_
   * - T6
     - echo_partition and cascavel, clock-gated RTL and its synthesized netlists
     - four-state bench runs, gate-level bench on the synthesized partition, reset checks, test mode checks and BIST through the TAP passed, broken copies failed
     -
     -
     -
     -
     -
     -
     -
     - clock_gates_
   * - EB1
     - cascavel, revision 2 bench on the patched RTL, the dac_format case with every offset-binary code and 16 AXI resets in mid-pulse
     - model tests (25) and bench (12 runs) passed; 0x0000, 0x7FFF, 0x8000 and 0xFFFF each seen on both outputs with the field set
     -
     -
     -
     -
     -
     -
     -
     - eco_bench_
   * - EB2
     - cascavel, EB1's bench on the patched RTL with the field clearing one AXI edge late
     - bench failed in the dac_format run alone, 4 samples after the clearing edge in offset binary, as it must
     -
     -
     -
     -
     -
     -
     -
     - eco_bench_
   * - EB3
     - cascavel, EB1's bench with release 1.1's dac_format case
     - bench failed, 7 of the 8 codes and outputs not seen in offset binary, as it must
     -
     -
     -
     -
     -
     -
     -
     - eco_bench_
   * - MP1
     - cascavel, mutant proofs on release 1.0's RTL and on the patched copy
     - both proofs passed on both; bist_fail failed at step 1 on a planted fault in the patched copy, as it must
     -
     -
     -
     -
     -
     -
     -
     - eco_bench_
   * - SP1
     - echo_partition, spares, no power recovery
     - final layout, layout checks passed
     -
     -
     -
     -
     -
     - 22,794 and 275 spares
     - 3,827
     - spares_
   * - SP2, SP3
     - echo_partition, spares and power recovery
     - final layout; layout and floorplan checks passed; sign-off slack, electrical, equiv, power, clocks, constrained, structure, placement and routing passed (SIGNOFF PARTIAL); SLVT 1.5%
     - +25.5
     - 0
     - +16.9 (FF)
     -
     - 0
     - 22,854 and 275 spares
     - 3,816
     - spares_
   * - SP5
     - echo_partition, sign-off slack on SP1
     - slack passed (SIGNOFF PARTIAL)
     - +43.7
     - 0
     - +17.4 (FF)
     -
     -
     -
     -
     - spares_
   * - SP4, SP6
     - cascavel against SP2's views, spares and threshold recovery
     - final layout; layout and floorplan checks passed; SLVT 1.0%; sign-off slack, electrical, equiv, structure, clocks, constrained and routing passed, placement open on its 'tool:' row (SIGNOFF PARTIAL)
     - +27.2
     - 0
     - +10.5 (FF, shift)
     -
     - 0
     - 23,550 and 231 spares
     - 3,676
     - spares_
   * - TB0
     - cascavel, run NT3's scripts again from its placement (netlists of S3, partition NP3)
     - routing, 1,875 hold buffers (1,674 after the tree, 201 after global route), final DEF equal to NT3's; layout check fails (partition pins 10.6 ps, AXI and core registers 33.0 ps together, AXI -23.8 ps)
     - +78.6 (GRT)
     - 0
     - +20.0 (FF, GRT)
     -
     - 0 router
     -
     -
     - top_balance_
   * - TB1
     - cascavel, AXI balance on the registers' means with estimates that foretell the router's extraction
     - routing, 1,726 hold buffers (1,637 and 89); layout check passes (AXI +0.8 ps at SS, -16.1 ps at FF; partition pins 7.3 ps, partition registers +17.1 ps)
     - +61.2 (GRT)
     - 0
     - +20.0 (FF, GRT)
     -
     - 0 router
     -
     -
     - top_balance_
   * - TB2
     - cascavel, TB1 with the balance matched at SS and FF by RVT, LVT and SLVT buffers
     - routing, 1,571 hold buffers (1,466 and 105); layout check fails on the partition pins (10.2 ps), AXI +3.3 ps
     - +70.2 (GRT)
     - 0
     - +20.0 (FF, GRT)
     -
     - 0 router
     -
     -
     - top_balance_
   * - TB3
     - cascavel, TB2 with the kit's hold buffers in the hold repairs and the partition pins' buffers sized to the latest pin
     - routing, 1,079 hold buffers (959 and 120); layout check fails, partition registers +21.0 ps (pins 1.7 ps, AXI +14.2 ps with core_clk's port wire on M5)
     - +52.2 (GRT)
     - 0
     - +20.0 (FF, GRT)
     -
     - 0 router
     -
     -
     - top_balance_
   * - TB4, SO_BAL
     - cascavel, TB3 with the partition pins' buffers sized to the pins' mean and the clock port wires held to their layers
     - routing, 984 hold cells (879 and 105); layout check passes (pins 6.6 ps, partition registers +18.8 ps, AXI +7.4 ps); sign-off slack and clocks pass, electrical fails on a test-mode slew and three scan_out ports
     - +53.9
     - 0
     - +10.2 (FF, shift)
     -
     - 0 router
     - 21,709
     -
     - top_balance_
   * - TB4, SO_BAL
     - cascavel, TB3 with the partition pins' buffers sized to the pins' mean and the clock port wires held to their layers
     - routing, 984 hold cells (879 and 105); layout check passes (pins 6.6 ps, partition registers +18.8 ps, AXI +7.4 ps); sign-off slack and clocks pass, electrical fails on a test-mode slew and three scan_out ports
     - +53.9
     - 0
     - +10.2 (FF, shift)
     -
     - 0 router
     - 21,709
     -
     - top_balance_
   * - HS0
     - cascavel, TH2's routed layout timed by the hold step after the detailed route, no rounds allowed
     - routing, stopped by the round limit; extracted hold within 1.2 ps (FF) and 5.5 ps (SS) of sign-off's per endpoint
     - +57.8 (extracted)
     - 0
     - +0.8 (FF, shift, extracted)
     -
     - 0 router
     - 22,120
     -
     - hold_stage_
   * - HS1
     - cascavel, TH2 with the hold step after the detailed route (5 ps margin at FF)
     - routing, 1,434 hold buffers (3 from the step, one round); sign-off slack and electrical pass
     - +58.1
     - 0
     - +5.9 (FF, shift)
     -
     - 0 router, 0 step
     - 22,123
     -
     - hold_stage_
   * - HS2
     - cascavel, HS1 with a 10 ps hold margin after the tree and after global route, from TH2's placement
     - routing, 817 hold buffers (728, 56 and 33 from the step, one round); sign-off slack, electrical and clocks pass; flat timing passes
     - +58.4
     - 0
     - +4.5 (FF, shift)
     -
     - 0 router, 0 step
     - 21,506
     -
     - hold_stage_
   * - HP1
     - echo_partition, release 1.1's placement with a 10 ps hold margin before routing and the hold step after the detailed route
     - routing, 759 hold buffers (release 1.1: 1,135), none from the step; sign-off slack, electrical and clocks pass; not taken
     - +38.0
     - 0
     - +10.9 (FF)
     -
     - 0 router, 0 step
     -
     -
     - hold_stage_
   * - HS3
     - cascavel, HS2's settings from synthesis against HP1's views
     - routing, 1,218 hold buffers (18 from the step); sign-off slack, electrical and clocks and flat timing pass; layout check fails on the partition clock pin spread (15.1 ps, limit 10); not taken
     - +58.2
     - 0
     - +3.8 (FF, shift)
     -
     - 0 router, 0 step
     - 21,766
     -
     - hold_stage_
   * - NP1
     - echo_partition, new base (clock-gated RTL, spares)
     - routing; pin comparison failed on all 303 rows (outline rule gave 120.96 um)
     -
     -
     -
     -
     -
     -
     -
     - new_base_
   * - NP2
     - echo_partition, release 1.0's outline kept
     - routing, 1,234 hold buffers
     - +23.8 (GRT)
     - 0
     - +20.0 (FF, GRT)
     -
     -
     -
     -
     - new_base_
   * - NP3, SO17
     - echo_partition, repair without padding beyond the margin, one repair after global route
     - sign-off, failed on ``record`` alone (release 1.1's figures); 1,117 hold buffers
     - +46.6
     - 0
     - +17.4 (FF)
     -
     - 0
     - 20,360
     -
     - new_base_
   * - NP4, SO18, SO20
     - echo_partition, NP3 with the power recovery stage
     - sign-off, SIGNOFF PASS (SO20, recorded); 1,117 hold buffers, 22.08 mW
     - +23.7
     - 0
     - +15.2 (FF)
     -
     - 0
     - 23,362
     -
     - new_base_
   * - NT2
     - cascavel, TH2's scripts against NP2's views
     - routing, 1,405 hold buffers
     - +39.1 (GRT)
     - 0
     - +20.0 (FF, GRT)
     -
     -
     -
     -
     - new_base_
   * - NT3
     - cascavel, TH2's scripts against NP3's views
     - routing, 1,875 hold buffers, layout check failed (partition pins 10.6 ps, AXI with core 33.0 ps)
     - +78.6 (GRT)
     - 0
     - +20.0 (FF, GRT)
     -
     -
     -
     -
     - new_base_
   * - NT4
     - cascavel, TB4's balance, hold cells in the hold repair alone, against NP4
     - routing, 1,065 hold cells; sign-off slack, electrical and clocks pass; layout check failed (partition registers +23.2 ps)
     - +26.0
     - 0
     - +12.0 (FF)
     -
     - 0 router
     -
     -
     - new_base_
   * - NT5, NT6
     - cascavel, NT4 with the hold step after the detailed route and a 10 ps margin before it
     - routing, 466 hold cells; layout check passes once it counts the partition's insertion from its pin (-4.2 ps)
     - +24.5 (step)
     - 0
     - +6.0 (FF, step)
     -
     - 0 router
     - 21,789
     -
     - new_base_
   * - NT7
     - cascavel, NT6 with the port nets named after their ports
     - routing, 466 hold cells, floorplan, layout and pin checks pass
     - +24.5 (step)
     - 0
     - +6.0 (FF, step)
     -
     - 0 router
     - 21,789
     -
     - new_base_
   * - E4
     - cascavel, DAC format ECO on NT7
     - ECO routed, 102 cells added and 15 spares wired in, 26 removed, none moved; floorplan, layout, flat timing, drop, scan shift, reset, BIST and test-mode checks pass
     -
     -
     - +20.4 (FF, patched pins, extracted)
     -
     - 0 router
     -
     -
     - new_base_
   * - NT7, SO21
     - cascavel, new base
     - sign-off, SIGNOFF OPEN (placement and macros, faults of the command), recorded; 466 hold cells, 104.6 mW block
     - +25.7
     - 0
     - +6.0 (FF)
     -
     - 0
     - 18,583
     -
     - new_base_
   * - E4, SO22
     - cascavel, DAC format ECO on the new base
     - sign-off, SIGNOFF OPEN (placement and macros, faults of the command), recorded; 102 cells added, 15 spares wired in, 26 removed, none moved; flat timing +11.4 ps setup, +6.1 ps hold; drop 1.58% and 1.29% at 1.25 x peak
     - +25.7
     - 0
     - +5.7 (FF)
     -
     - 0
     - 18,486
     -
     - new_base_
   * - NB1
     - echo_partition and cascavel, hand-off of NP4 and the ECO'd top of E4
     - hand-off built (49 files, spare-cell lists and chain orders of both levels), hand-off check passed (SDC within 0.01 ps, Liberty within 1.37 ps)
     -
     -
     -
     -
     -
     -
     -
     - handoff_
   * - PT1
     - echo_partition, clock-gated RTL and the final netlist of NP4, with the extended partition bench
     - bench runs ``shadow``, ``code``, ``playback`` and ``bist`` passed on both, eight planted faults failed them; coverage 100% and 100%, mutants 30 of 30 and 20 of 20; ``reset_requests`` fails (a code write during a reset is performed)
     -
     -
     -
     -
     -
     -
     -
     - partition_bench_
   * - RE2
     - echo_partition and cascavel, release 1.2, clean clone of ``4051e56``
     - make signoff with the hand-off (partition SIGNOFF PASS, both tops SIGNOFF OPEN on the two 'tool:' rows, every project step passed), handoff-check passed; layouts byte-identical to NP4, NT7 and E4
     - +23.7 and +25.7
     - 0
     - +15.2 and +5.7 (FF)
     -
     - 0
     - 23,362 and 21,191
     -
     - release_
   * - RF1
     - echo_partition, cascavel and the ECO, rebuilt from synthesis with the shared hold rounds and the chain order that keeps the scan output's net name
     - routed, ECO; final DEFs, netlists, chain files and ECO record byte-identical to RE2's; floorplan, layout, scan shift and the ECO's checks passed
     -
     -
     -
     -
     -
     -
     -
     - release_
   * - PB1
     - cascavel, the port bench on release 1.2's RTL and on the repaired RTL
     - RTL simulation; four runs fail before the repairs (4, 10, 1 and 1 errors) and pass after; the partition bench's reset_requests run passes
     -
     -
     -
     -
     -
     -
     -
     - repaired_base_
   * - NP5, SO23, SO24
     - echo_partition, repaired RTL, release 1.2's scripts
     - sign-off, SIGNOFF PASS (SO24, recorded; SO23 failed only record, whose figures were release 1.2's); 1,074 hold buffers, 21.99 mW
     - +20.3
     - 0
     - +16.0 (FF)
     -
     - 0
     - 22,557
     -
     - repaired_base_
   * - NT8, SO25, SO27
     - cascavel, repaired RTL against NP5's views
     - sign-off, SIGNOFF OPEN (placement and macros, faults of the command), recorded (SO27; SO25 failed levels, since the partition's folder was rewritten during it); 445 hold cells
     - +23.4
     - 0
     - +5.4 (FF)
     -
     - 0
     - 21,487
     -
     - repaired_base_
   * - E5, SO26, SO28
     - cascavel, DAC format ECO on NT8, far loads of the patch buffered
     - sign-off, SIGNOFF OPEN (placement and macros, faults of the command) in SO28; SO26 recorded and failed only faults (a planted fault's patch no longer applied); 36 cells added, 10 spares wired in, 21 removed, none moved; flat timing +12.3 ps setup, +5.9 ps hold
     - +23.4
     - 0
     - +5.4 (FF)
     -
     - 0
     -
     -
     - repaired_base_
   * - RB1
     - echo_partition and cascavel, hand-off of the repaired base (NP5, E5)
     - hand-off, 49 files, handoff-check passed (48 SDC rows within 0.01 ps, Liberty within 1.42 ps), its broken copy failed
     -
     -
     -
     -
     -
     -
     -
     - handoff_
   * - V3
     - cascavel, the repaired base's final top (as SO27) with the sign-off command 1.6d
     - placement and macro checks again, both still fail on the partitions' bounding boxes (801 and 52,107 overlaps, as in SO27)
     -
     -
     -
     -
     -
     -
     -
     - signoff_tool_rows_
   * - RB2
     - echo_partition and cascavel, clean-clone ``make signoff`` of the repaired base (commit 5de2d19)
     - every step passed in 209 minutes; partition SIGNOFF PASS, both tops SIGNOFF OPEN on the two tool rows alone; DEFs, netlists and ECO record byte-identical to NP5, NT8 and E5; generated tables unchanged
     - +20.3 (partition), +23.4 (top)
     - 0
     - +16.0, +5.4 (FF)
     -
     - 0
     -
     -
     - repaired_base_
   * - PB2
     - cascavel, the port bench's profile run with profile reads during playback
     - RTL simulation; passes on the repository's RTL (1,073 samples, 64 reads); fails with 24 errors on a copy whose scale register loads whenever no fetch completes
     -
     -
     -
     -
     -
     -
     -
     - profile_reads_

.. _sizing: sizing.rst
.. _placement: placement.rst
.. _routing: routing.rst
.. _top_routing: top_routing.rst
.. _top_notch: top_notch.rst
.. _partition_die: partition_die.rst
.. _clock_trees: clock_trees.rst
.. _synthesis_warnings: synthesis_warnings.rst
.. _outline: outline.rst
.. _handoff: handoff.rst
.. _test_mode_repair: test_mode_repair.rst
.. _integration: integration.rst
.. _axi_clock_scan: axi_clock_scan.rst
.. _signoff_tool_rows: signoff_tool_rows.rst
.. _axi_clock_extraction: axi_clock_extraction.rst
.. _release: release.rst
.. _eco: eco.rst
.. _power: power.rst
.. _top_hold: top_hold.rst
.. _clock_gates: clock_gates.rst
.. _eco_bench: eco_bench.rst
.. _spares: spares.rst
.. _top_balance: top_balance.rst
.. _hold_stage: hold_stage.rst
.. _new_base: new_base.rst
.. _partition_bench: partition_bench.rst
.. _repaired_base: repaired_base.rst
.. _profile_reads: profile_reads.rst
